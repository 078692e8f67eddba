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
the verification plan and the design review table.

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
| `make accuracy` | the 1,000-ping accuracy run of the model |
| `make model` | both Murphi models with rumur |
| `flow/ooc.sh` | one unit out of context |

`build/` is where every result goes. Stages are redone when the content of
their inputs changes, not their dates.

## Status

Each figure names its run record in `runs/`. The place-and-route and
top-level case figures were measured on the RTL of commit 64e4215, which is
the RTL that lands. The CI run is of commit 9c6c411, which adds only a
testbench fix, a model test and the seed to that RTL, and later commits
change only documents, records and the number of cases run side by side. The
accuracy, full-length, four-state, netlist and model-check figures were
measured at the commits that added their records, before this round's
changes, and were not repeated.

| Target | Status | Figure | Run |
|---|---|---|---|
| Every report and reply matches the bit-exact model bit for bit | met in the cases run | 38 of 39 cases at commit 28bb21f, and `readback_sram_reset` passes since the output-enable fix, with four other SRAM reset cases | `runs/ci_time.md`, `runs/verification.md`, `runs/bank_controller_readback.md` |
| INT8 velocity spread at most 1.10 × double precision, per axis, 1,000 pings | met | 1.003, 1.001, 0.998 | `runs/accuracy.md` |
| core_clock 120 MHz in the full place and route, committed seed and one other | met on seeds 2 (committed), 3 and 4, **missed on seed 1** | 129.6, 126.6 and 123.8 MHz on seeds 2, 3 and 4, 119.1 MHz on seed 1 | `runs/pnr_full_chip.md`, run 8 |
| sram_clock 100, link_clock 125, Ethernet 125 MHz | met on all four seeds | 121.2, 182.0, 161.6 and 143.3 MHz on seed 2 | `runs/pnr_full_chip.md`, run 8 |
| Hold met on the committed seed and one other | met within each clock | 0 violations in 5 clocks on all four seeds | `runs/pnr_full_chip.md`, run 8, `runs/hold_probe.md` |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | every part of the table within its bound on all four seeds | `runs/pnr_full_chip.md`, run 8, `runs/crossings.md` |
| MAC array out of context at 160 MHz in its floorplan | met | 198.0 and 199.6 MHz | `runs/ooc_units.md` |
| Every unit out of context a third above its clock | met | see the record | `runs/ooc_units.md` |
| Report within 2 ms of the last bottom-window sample | met | 497 µs at most over all 39 cases, 771 µs bound | `runs/verification.md`, specification |
| External interface budgets close on their marked figures | met | SRAM 0.63 ns (write-data hold), link 0.79 ns (falling-edge setup, lanes at 0 steps), RGMII transmit 0.21 ns and 0.11 ns on the clock's high and low times, RGMII receive 0.51 ns at the shortest 3.24 ns half period | `runs/io_capture.md` |
| Pins 175 of 205 | met | 172 balls | `doc/pins.rst` |
| Every SRAM and RGMII signal registered in its I/O cell | met | 141 of 141 pads | `runs/pnr_full_chip.md`, run 8 |
| Smoke test on the synthesized netlist | met on an earlier tree | `two_ping_basic` bit for bit at commit 18d2e4d | `runs/netlist_smoke.md` |
| Line coverage of the testbench at least 90 % | met | 97.5 % in all, every unit 91.9 % or more | `runs/verification.md` |
| No unknown control output after reset in Icarus | not measured on this RTL | met before this round | `runs/verification.md` |
| Full-length runs show the stated rates | met at commit 5f05fc9 | four 128-cell pings at the minimum period, 95 of 95 model checks, 49,195 of 61,440 cycles a cell, 7.93 M words/s a bank, 497 µs latency, readback 15.21 M words/s | `runs/full_length.md` |
| Murphi models of the host protocol and the slot table | met, with a protocol change | 8 runs, 20 planted faults found | `runs/model_check.md`, `runs/murphi_readback.md` |
| CI within twenty minutes | **not met** on a loaded machine | 22 min 57 s, passing, with 12 cases side by side not yet timed | `runs/ci_time.md` |

Resources of the full image (seed 2 of run 8): 30,186 LUT4 and carry halves,
21,392 flip-flops, 120 EBR, 104 MULT18X18D, 165 I/O and 135 I/O logic cells.
The customer's table estimates 43,500 LUTs, 122 EBR and 116 multipliers. The
design was neither padded nor cut to meet it, and the water-track window is
not built yet.

## Not built yet

- The water-track window of the field upgrade.

## Known issues

Every missed target, failing test, unbuilt part and weakness found is listed
here once.

1. **core_clock on seed 1.** Seed 1 misses 120 MHz by 0.07 ns (119.1 MHz) on
   the packet engine's register bus issue path, so the committed seed is 2,
   which meets every clock, with seeds 3 and 4 meeting them too (run 8). The
   packet engine now keeps its word-count compares in flip-flops, which takes
   the bus enables from 8 LUT levels to 4 (`runs/ooc_units.md`), and the full
   route has not been repeated on it.
2. **Clock insertion.** The link PLL's feedback runs through
   `link_clock_buffer`, so the global network is inside its loop, and only
   an assumed offset between the lanes' branch and the feedback's branch
   stays. The RGMII receive clock has no PLL, and its budget closes for 1.39
   to 2.41 ns of assumed global network delay (`runs/io_capture.md`). The
   PHY's receive and transmit delays must be strapped off.
3. **Every interface figure is unmeasured.** The ECP5 register and buffer
   figures come from the Project Trellis timing database (one corner for the
   registers), the board, PHY, SRAM and clock insertion figures are assumed,
   and the DELAYG step is assumed at 25 ps ± 10 %. The rise and fall
   difference and the fixed delay of a delay line, the skew between banks,
   simultaneous switching and the SRAM's tKQLZ and tKQHZ are assumed too.
   None has been checked on a board. The transmit margin rests on the
   assumed ±0.2 ns duty error of `tx_clock`, and reaches 0 at 0.41 ns.
4. **Hold is checked within each clock only.** nextpnr-ecp5 0.11.1 checks hold
   on every register input against its own clock and prints a section only
   when a path fails. It gives the global clock network no delay or skew,
   skips pad inputs, and gets related clocks wrong, which the image has none
   of (`runs/hold_probe.md`).
5. **Listed misses.** None at present. `readback_sram_reset` was one until
   the pads kept output enable on through an SRAM reset for the reads still in
   the SRAM's pipeline (`runs/bank_controller_readback.md`).
6. **Ping registers across commands.** The 128 trims take two commands, and a
   ping that starts between two commands takes some old and some new values
   without a flag. A host that must not mix them clears the run bit first.
7. **Minimum period.** The sequencer waits for a ping's report to leave before
   the next start, which adds the solve and hand-off (about 18 µs) to the
   specification's minimum period. A PHY management write or a readback ahead
   of a report can stretch a ping at a period the specification allows
   (flag 6).
8. **Retries across an image restart.** A reboot or hold command whose reply
   was lost and that is retried in the image that came up runs again there.
   Splitting the reboot by target image and a reset count in the hold would
   refuse them.
9. **Four-state, full-length and netlist runs** were not repeated on this
   round's RTL (see the status table). The full-length run takes about two
   hours at the present simulation speed.
10. **Flash and configuration not tried on a device.** Simulation covers the
    agent, the SPI model and the boot rule. The ECP5 configuration engine,
    the boot address in the bitstream, PROGRAMN and real flash times are not
    checked, and `make bitstream` has not been run on this RTL.
11. **Block scale before normalization** keeps only about 10 bits in the peak
    bin, which is most of the INT8 path's loss (ratio up to 1.014 in trials).
    The accuracy target is still met with margin.
12. **CORDIC precision.** The phase has a floor of about 4 counts (the last
    arctangent entry is 0), and the mounting rotation is accurate to about
    3.7 × 10⁻⁴.
13. **Frames lost to resets.** A report waiting for the host port is lost on a
    core reset, and an Ethernet transmit reset loses frames in flight,
    including a report, which is not sent again. The receive buffer holds two
    frames, so a host sending large commands faster than the replies leave
    has frames dropped. A command sent to the saved address during the
    start-up load (0.4 ms) is lost.
14. **Retry memory limits.** A fifth client evicts the least recently used
    entry, and a retry after eviction runs again, which the rule accepts. A
    host restarting on the same address and port must wait one second. The
    eviction order was tested but not model-checked.
15. **Binning contracts are not enforced in hardware:** two pairs of one bin
    must be at least four cycles apart, and no pair may arrive within about
    470 cycles of a ping start. The MAC array's schedule keeps both.
16. **A trim hazard.** If a ping starts within about 640 core cycles of the
    previous start, the trim swap is deferred and trims written in between
    apply to the current ping. The sequencer's minimum period prevents it.
17. **Planted faults.** Four of eight drawn faults were equivalent (unused DSP
    outputs, one-cycle reset pulses).
18. **One seed** for every simulation.
19. **Pin count.** 172 balls are used against the customer's 175 of 205. The
    pin plan's count by interface finds no port for the other three, and 175
    is kept as the ceiling.
20. **The Murphi slot model** is cut down to five minutes a run: the runs with
    two resets or one-cell records have no readback, a stopped readback is
    assumed gone before the next starts, and the exponent and context regions
    are not modelled. The bank ignores a readback stop while `bank_ready` is
    low, which only a reset makes low today (`runs/murphi_readback.md`).
21. **CI time.** The last CI run passed in 22 min 57 s on a machine loaded
    with other simulations, over the twenty minutes aimed at. The cases now
    run twelve at a time, which was not timed (`runs/ci_time.md`).
22. **Testbench self-test.** `make -f tb/sim.mk tb-selftest` does not build
    on this tree: `tb_top.v` reads the flash agent's `boot_state`, which the
    stand-in image of the self-test lacks.
23. **Block RAM collisions in the netlist run.** 82 of 109 block RAMs read a
    word in the edge that writes it in `two_ping_basic`, which the netlist
    model answers with random data; the reports still matched in that one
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
| `doc/` | specification, interface, pins, clocks and resets, I/O timing, verification, review |
| `runs/` | run records and the placement picture |

The tools are those on this machine's image: yosys 0.69 with synth_ecp5,
nextpnr-ecp5 0.11.1 and ecppack, Verilator 5.046, Icarus Verilog 13, Python 3
with NumPy, and rumur from Debian for `make model`.
