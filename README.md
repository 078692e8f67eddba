# CVL spatial correlator

The shipping image of a correlation velocity log's 128-element spatial
correlator on an LFE5U-85F (speed grade 8, CABGA381). Echo samples from an
8 × 16 transducer array arrive over a four-lane LVDS link, are trimmed,
quantized to INT8 per element and range cell, and written to one of two
external 1M × 36 SRAM banks while the other bank replays the previous ping.
A 24-lane complex MAC array forms all 16,384 cross-ping element-pair
correlations of every range cell, lag binning folds the bottom window's pairs
into a 15 × 31 surface, and the velocity solver turns the surface peak into a
velocity report that leaves as a UDP datagram on the gigabit Ethernet port.

The design is described in `doc/`: the specification (formats, arithmetic,
sequencing and the units), the interface description (pins, registers,
command protocol, report), the pin and bank plan, the clock and reset plan,
the floorplan, the I/O timing budgets, the verification plan and the design
review table.

## Test command

```
make test
```

`.ci/run` installs what the checks use and runs exactly this command. It lints
the RTL, runs the model's unit tests and a 50-ping accuracy run, simulates
every case in `tests/cases/` at full array size through the real pins in
Verilator and compares every reply and report byte with the bit-exact model,
compares the clock constraints and PLL settings with the clock plan,
synthesizes the whole design, checks the pin plan and packs it for the device,
and plants the committed faults of `tests/planted_bugs.tsv` to show that the
checks catch them.

## Other targets

| Target | What it runs |
|---|---|
| `make sim CASE=<name>` | one top-level case and its model check |
| `make pnr` | full place and route on the committed seed, with the clock, hold, pad register and crossing reports and the placement picture |
| `make pnr-seeds` | seeds 1 to 4 side by side, each reported |
| `make bitstream` | the golden and the update image with their boot addresses, and a combined flash image |
| `make -f tb/sim.mk sim-full-length` | the full-length run: 128-cell records at the minimum period, with its rates |
| `make -f tb/sim.mk sim-coverage` | every case with line coverage, per unit and in total |
| `make -f tb/sim.mk sim-four-state` | a short Icarus run with no unknown control output |
| `make -f tb/netlist/netlist.mk sim-netlist CASE=<name>` | one case on the synthesized netlist |
| `make -f tb/netlist/netlist.mk netlist-collisions CASE=<name>` | the case twice on the netlist, block RAM collisions read as the old and as the inverted word, states compared |
| `make accuracy` | the 1,000-ping accuracy run of the model |
| `make model` | both Murphi models with rumur |
| `make unit-tests` | every unit testbench, each reported |
| `make ooc-units` | every unit out of context on two seeds, a third above its clock |
| `flow/ooc.sh` | one unit out of context |
| `scripts/release_run.sh <commit> <folder>` | every target above from a fresh clone of one commit with an empty HOME, each step's status and time in `logs/steps.tsv` |

`build/` is where every result goes. Stages are redone when the content of
their inputs changes, not their dates.

## Status

Every figure below comes from one release run of commit 4e05753
(`runs/release_run.md`): a fresh clone with an empty HOME, the CI command
and then every full-size target. Later commits change only documents and
run records, and a second release run of e3dbe96 on another machine gave
the same figures. The external interface budgets and the pin count are worked
out in the documents named, not measured by a run, and the pads they cover
are unchanged since those budgets were made.

| Target | Status | Figure | Run |
|---|---|---|---|
| Every report and reply matches the bit-exact model bit for bit | met | 47 of 47 cases, no listed miss | `runs/release_run.md` |
| INT8 velocity spread at most 1.10 × double precision, per axis, 1,000 pings | met | 1.003, 1.001, 0.998 | `runs/release_run.md`, `runs/accuracy.md` |
| core_clock 120 MHz in the full place and route, committed seed and one other | met on all four seeds | 120.4, 129.3 (committed), 128.2 and 122.1 MHz on seeds 1 to 4 | `runs/release_run.md`, `runs/pnr_full_chip.md`, run 15 |
| sram_clock 100, link_clock 125, Ethernet 125 MHz | met on all four seeds | 127.6, 170.2, 178.4 (transmit) and 150.0 (receive) MHz on seed 2 | `runs/release_run.md` |
| Hold met on the committed seed and one other | met within each clock | 0 violations in 5 clocks on all four seeds | `runs/release_run.md`, `runs/hold_probe.md` |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | 75 of 75 crossings within their bounds on all four seeds | `runs/release_run.md`, `runs/crossings.md` |
| Every SRAM and RGMII signal registered in its I/O cell | met | 141 of 141 pads on all four seeds | `runs/release_run.md` |
| The update image meets every clock | met | core_clock 123.0 MHz on seed 2, every other clock met | `runs/release_run.md` |
| Bitstreams pack | met | golden and update images, each after its route report passed, and the combined flash image | `runs/release_run.md` |
| MAC array out of context at 160 MHz in its floorplan | met | 198.0 and 199.6 MHz | `runs/ooc_units.md` |
| Every unit out of context a third above its clock | met | 16 unit and clock pairs on two seeds, the least 163.1 MHz (ping store) | `runs/ooc_units.md` |
| Every unit testbench passes | met | 14 of 14 | `runs/release_run.md` |
| Report within 2 ms of the last bottom-window sample | met | 497 µs at most over the 47 cases and the full-length run, 771 µs bound | `runs/release_run.md`, `runs/full_length.md`, specification |
| External interface budgets close on their marked figures | met | SRAM 0.63 ns (write-data hold), link 0.79 ns (falling-edge setup, lanes at 0 steps), RGMII transmit 0.21 ns and 0.11 ns on the clock's high and low times, RGMII receive 0.51 ns at the shortest 3.24 ns half period | `runs/io_capture.md` |
| Pins 175 of 205 | met | 172 balls | `doc/pins.rst` |
| Smoke test on the synthesized netlist | met | `two_ping_basic` bit for bit on the synthesized netlist, observations identical to the RTL run | `runs/release_run.md`, `runs/netlist_smoke.md` |
| Line coverage of the testbench at least 90 % | met | 97.6 % in all (4,435 of 4,543 lines), every unit folder 91.9 % or more, 47 cases | `runs/release_run.md` |
| No unknown control output after reset in Icarus | met | `sim-four-state` passes with no Icarus error | `runs/release_run.md` |
| Full-length runs show the stated rates | met | four 128-cell pings at the minimum period, 95 of 95 model checks, 49,195 of 61,440 cycles a cell, 7.93 M words/s a bank, 497 µs latency, readback 15.21 M words/s | `runs/release_run.md`, `runs/full_length.md` |
| Murphi models of the host protocol and the slot table | met, with a protocol change | 8 runs pass, 21 planted faults found | `runs/release_run.md`, `runs/model_check.md` |
| CI within twenty minutes | met | 3 min 11 s from a clean clone with an empty HOME | `runs/release_run.md` |

Resources of the full image (seed 2 of the release run): 30,422 LUT4 and
carry halves, 21,546 flip-flops, 120 EBR, 104 MULT18X18D, 165 I/O and 135
I/O logic cells. These are the base against which the field upgrade's tenth
is counted. The customer's table estimates 43,500 LUTs, 122 EBR and 116
multipliers. The design was neither padded nor cut to meet it, and the
water-track window is not built yet.

## Not built yet

- The water-track window of the field upgrade.

## Known issues

Every missed target, failing test, unbuilt part and weakness found is listed
here once.

1. **Clock insertion.** The link PLL's feedback runs through
   `link_clock_buffer`, so the global network is inside its loop, and only
   an assumed offset between the lanes' branch and the feedback's branch
   stays. The RGMII receive clock has no PLL, and its budget closes for 1.39
   to 2.41 ns of assumed global network delay (`runs/io_capture.md`). The
   PHY's receive and transmit delays must be strapped off.
2. **Every interface figure is unmeasured.** The ECP5 register and buffer
   figures come from the Project Trellis timing database (one corner for the
   registers), the board, PHY, SRAM and clock insertion figures are assumed,
   and the DELAYG step is assumed at 25 ps ± 10 %. The rise and fall
   difference and the fixed delay of a delay line, the skew between banks,
   simultaneous switching and the SRAM's tKQLZ and tKQHZ are assumed too.
   None has been checked on a board. The transmit margin rests on the
   assumed ±0.2 ns duty error of `tx_clock`, and reaches 0 at 0.41 ns.
3. **Hold is checked within each clock only.** nextpnr-ecp5 0.11.1 checks hold
   on every register input against its own clock and prints a section only
   when a path fails. It gives the global clock network no delay or skew,
   skips pad inputs, and gets related clocks wrong, which the image has none
   of (`runs/hold_probe.md`).
4. **Thin core_clock margin on two seeds.** Seed 1 reaches 120.4 MHz and
   seed 4 122.1 MHz, against 129.3 MHz on the committed seed. Their worst
   paths are about 6.7 ns of routing between units (`runs/pnr_full_chip.md`,
   run 15), so a small change of the netlist can take one of them below
   120 MHz, as happened to three seeds in run 12 and to the update image in
   run 14.
5. **core_pll's reference on general routing.** The oscillator ball is the
   dedicated input of the upper-left PLL, which `tx_pll` takes, so
   `core_pll`'s reference crosses the top of the die on general routing
   (the floorplan description, section PLLs and global buffers). No budget
   holds a figure for the jitter that adds to `core_clock` and `sram_clock`.
6. **Start count after a power cycle.** The start count of the hold is 0
   again after a power cycle, and its bit 6 only tells the two images apart,
   so a hold or readback whose reply was lost and that is retried after a
   power cycle, or after 64 core resets, can meet a new ping with the same
   ping count and start count.
7. **Minimum period.** The sequencer waits for a ping's report to leave before
   the next start, which adds the solve and hand-off (about 18 µs) to the
   specification's minimum period. A PHY management write or a readback ahead
   of a report can stretch a ping at a period the specification allows
   (flag 6).
8. **Flash and configuration not tried on a device.** Simulation covers the
   agent, the SPI model and the boot rule. The ECP5 configuration engine,
   the boot address in the bitstream, PROGRAMN and real flash times are not
   checked. `make bitstream` packs both images, and neither was loaded into
   a device.
9. **Block scale before normalization** keeps only about 10 bits in the peak
   bin, which is most of the INT8 path's loss (ratio up to 1.014 in trials).
   The accuracy target is still met with margin.
10. **CORDIC precision.** The phase has a floor of about 4 counts (the last
    arctangent entry is 0), and the mounting rotation is accurate to about
    3.7 × 10⁻⁴.
11. **Frames lost to resets.** A report waiting for the host port is lost on a
    core reset, and an Ethernet transmit reset loses frames in flight,
    including a report, which is not sent again. The receive buffer holds two
    frames, so a host sending large commands faster than the replies leave
    has frames dropped. A command sent to the saved address during the
    start-up load (0.4 ms) is lost.
12. **Retry memory limits.** A fifth client evicts the least recently used
    entry, and a retry after eviction runs again, which the rule accepts. A
    host restarting on the same address and port must wait one second. The
    eviction order was tested but not model-checked.
13. **Binning contracts are not enforced in hardware:** two pairs of one bin
    must be at least four cycles apart, and no pair may arrive within about
    470 cycles of a ping start. The MAC array's schedule keeps both.
14. **Planted faults.** Four of eight drawn faults were equivalent (unused DSP
    outputs, one-cycle reset pulses).
15. **One seed** for every simulation.
16. **Pin count.** 172 balls are used against the customer's 175 of 205. The
    pin plan's count by interface finds no port for the other three, and 175
    is kept as the ceiling.
17. **The Murphi slot model** is cut down to five minutes a run: the runs with
    two resets or one-cell records have no readback, a stopped readback is
    assumed gone before the next starts, and the exponent and context regions
    are not modelled. The bank ignores a readback stop while `bank_ready` is
    low, which only a reset makes low today (`runs/murphi_readback.md`).
18. **Block RAM collisions in the netlist run.** 84 of 120 block RAMs see
    263 reads in the edge that writes the same word in `two_ping_basic`, all
    from port B against a write on port A. `netlist-collisions` runs the case
    with the old and with the inverted word, and neither the reports nor the
    final state change. The MAC operand RAMs' idle reads reach the
    accumulators until the next pair reloads them. One case and one seed were
    run (`runs/netlist_smoke.md`).

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the design, one folder per unit, `rtl/top` for the top level |
| `constraints/` | the LPF, generated by `flow/pinplan.py` |
| `flow/` | synthesis, place and route, reports and the pin plan |
| `model/` | the NumPy reference model, stimulus writer and checker |
| `tb/` | the top-level testbench, its models and the unit testbenches |
| `tests/cases/` | the top-level cases, `tests/known_misses.tsv`, `tests/planted_bugs.tsv` |
| `formal/` | the Murphi models |
| `doc/` | specification, interface, pins, clocks and resets, floorplan, I/O timing, verification, review |
| `scripts/` | the release run and the planting of faults for CI |
| `runs/` | run records and the placement picture |

The tools are those on this machine's image: yosys 0.69 with synth_ecp5,
nextpnr-ecp5 0.11.1 and ecppack, Verilator 5.046, Icarus Verilog 13, Python 3
with NumPy, and rumur from Debian for `make model`.
