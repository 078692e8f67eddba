# Full-chip place and route

Each run is `make pnr` on the committed seed (`flow/seed`, 2): yosys
`synth_ecp5 -nowidelut` of the whole image, then nextpnr-ecp5 0.11.1 with
`--85k --package CABGA381 --speed 8 --placer static`, the generated LPF and the
MAC floorplan (`flow/floorplan.py`, which pins the 96 multipliers and 48
operand RAMs as the unit's out-of-context run does). No allow-fail or
allow-unconstrained option is used, so a missed clock ends the run with an
error after the router, and `flow/report_pnr.py` then reads the report.

## Run 1: first full route

The first route took 8 min 18 s. Every clock but core_clock met its target,
and core_clock reached 97.9 MHz against 120. The worst path was a loop through
three units in one cycle: the MAC array's y loader computed `y_ready` from its
buffer state, the top level steered it to the replay FIFO of one bank, whose
fetch logic produced the next `read_valid`, which came back through the bank
multiplexer into the loader's counter enables.

```
Info: Max frequency for clock '$glbnet$core_clock': 97.89 MHz (FAIL at 120.00 MHz)
routing 1.45 mac.y_accept_LUT4_Z -> mac.load_word_TRELLIS_FF_Q_CE_LUT4_Z
11 logic levels, 10.22 ns
```

We put a register slice (`skid_buffer`, registered valid and ready) between
the bank multiplexer and the MAC array's y port, cleared at every ping start
so that no word of an old replay stream survives it. The unit's own run could
not show this, because its out-of-context inputs are registered at the pins.

## Run 2: replay stream registered

Routing took 11 min 20 s in all. core_clock rose to 111.5 MHz and still
missed. The new worst path is in the ping sequencer: the window end
(`active_window_start + active_window_length`, a carry chain) feeds the link
receiver's last-frame compare and a sequencer register in the same cycle,
across 23 tiles of the die.

| Clock | Target MHz | Run 1 | Run 2 |
|---|---|---|---|
| core_clock | 120 | 97.9 | 111.5 |
| sram_clock | 100 | 132.1 | 135.2 |
| link_clock | 125 | 168.5 | 173.2 |
| tx_clock | 125 | 156.7 | 160.0 |
| rx_clock | 125 | 188.9 | 194.9 |

Run 2 used 24,049 LUT4 and carry halves, 17,064 flip-flops, 109 EBR, 104
MULT18X18D, 165 I/O and 135 I/O logic cells. All 141 SRAM and RGMII pads that
carry data or controls have their registers in the I/O cell, which
`flow/report_pnr.py` checks on the routed netlist.

## Run 3: sequencer window registered, seeds 1 and 2

The sequencer had since registered its window end and last cell, so Run 2's
worst path was gone before this run. This run and the ones after it used the
same nextpnr command with `--threads 1` and `--detailed-timing-report`, on
seeds 1 and 2 side by side. core_clock reached 114.6 MHz on seed 1 and
109.4 MHz on seed 2. nextpnr prints only the worst path of each clock, so we
read the routed net delays back through nextpnr's Python interface and added
them up along the netlist with the cell delays of the log (0.40 ns clock to
output, 0.18 ns a LUT, 0.33 ns into a carry chain). That listing matched
nextpnr's worst path to 0.01 ns and found about 120 core_clock endpoints over
7.5 ns on each seed, in these groups:

| Path | Seed 1 ns | Seed 2 ns | Cause |
|---|---|---|---|
| transmit FIFO full flag to the packet engine's pipeline enables | 8.44 | 8.86 | the FIFO's pointer compare fed `advance`, which enables about 130 flops |
| report word select to `pick_payload` | 8.42 | 9.13 | a 12-way mux decoded from the 7-bit word count, 7 LUT levels to the solver's report register |
| sequencer drop terms to the slot table | 7.72 | 8.52 | `any_drop` came out as a chain of 5 LUTs, one per cause |
| MAC y loader `load_cell < partner_cells_held` to `y_ready` | 8.34 | 8.29 | the compare sat in front of the loader's enables |
| link tracker header checks | 8.20 | | 16-bit ping and index compares and the error priority, 12 levels behind the sample FIFO |
| quantizer x queue (LUT RAM) to the MAC's cell bookkeeping | | 8.05 | the last-beat decode ran straight off the quantizer's LUT RAM |
| register file to `flag_outside`, `record_limit`, `partner_cells` | 7.80 | 8.19 | clamps, the window end adder and its compare in front of the start |
| calibrated sample to `magnitude7` | 7.92 | | two carry chains after 3.0 ns of routing from the multipliers |

```
ERROR: Max frequency for clock                   '$glbnet$core_clock': 114.65 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock                   '$glbnet$core_clock': 109.37 MHz (FAIL at 120.00 MHz)
```

## Run 4: seven causes registered

Every fix below keeps the behaviour that other units see, except where a
stage was added on a stream that any latency suits:

- The packet engine moves its pipeline on a registered `out_room` and keeps
  one spare word, so the FIFO's full flag only reaches the output word. The
  report word is picked with a one-hot copy of the word count.
- The sequencer registers the merged drop terms (`link_fault_in`,
  `forced_drop_in`) and the selected bank's write-idle flag, and its clamped
  ping registers, window end, `next_outside` and both time limits.
- The MAC array keeps `load_cell < partner_cells_held` in a register that is
  updated with both operands.
- The link tracker registers each word once and takes the header compares then,
  against every value that the ping number and the expected index can hold a
  cycle later. This adds a cycle to the link words.
- The x stream passes a `skid_buffer` at the top level, cleared at ping start
  like the replay slice. This adds a cycle to the x stream.

Both seeds met every clock. The routes took 20 min on seed 1 and 32 min on
seed 2, where the router spent 25 min on its last 2,000 arcs.

| Clock | Target MHz | Run 3 seed 1 | Run 3 seed 2 | Run 4 seed 1 | Run 4 seed 2 |
|---|---|---|---|---|---|
| core_clock | 120 | 114.6 | 109.4 | 123.8 | 120.1 |
| sram_clock | 100 | 136.9 | 134.2 | 136.5 | 134.5 |
| link_clock | 125 | 157.1 | 165.4 | 159.3 | 171.6 |
| tx_clock | 125 | 167.6 | 166.5 | 147.3 | 162.1 |
| rx_clock | 125 | 192.0 | 200.1 | 193.1 | 195.4 |

Seed 2 passed with 0.01 ns to spare. Its worst paths all start at the
sequencer's start decision: `start_now` (from `run_in`, the countdown, the
bank flags and `ping_active`) loads a few hundred registers, and the path to
`ping_timer` and the time-out compares took 8.33 ns. Next come the MAC's y
loader cleared by `ping_start` from across the die (7.84 ns), the PPS
stamper's `age + 3` behind its edge decision (7.85 ns on seed 1), the
calibrated magnitude (7.9 ns) and the register file's read mux (7.7 ns).
Hold was not reported, because nextpnr 0.11 prints no hold figures for ECP5.

## Run 5: registered start, four seeds

This run fixed the causes that Run 4 left within 0.5 ns of the period:

- The sequencer registers its start decision (`start_go`) and starts a cycle
  later. The countdown is loaded one shorter so that `T` stays period × 120
  edges, and `start_overdue` keeps the stretched flag as it was at the
  decision. The sequencer's unit test caught the first version, which had
  left the countdown alone and made every interval a cycle long.
- The PPS stamper counts `age_ahead` (age + 3) beside `age`, so a stamp loads
  a register instead of an adder.
- The calibration forms both magnitudes beside its multipliers, so only the
  compare is left after the long route to the peak tracker.
- The packet engine registers the last word of a frame, whose inputs settle
  three cycles or more before it is read.

The tree also had the host port's new four-entry retry table by then. Seeds 3
and 4 ran after seeds 1 and 2 on the same netlist. Every clock met on all four
seeds, again with no allow-fail option.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clock | 120 | 127.0 | 121.2 | 122.6 | 122.5 |
| sram_clock | 100 | 134.7 | 128.1 | 141.0 | 134.6 |
| link_clock | 125 | 156.8 | 171.5 | 177.3 | 162.1 |
| tx_clock | 125 | 177.6 | 169.4 | 166.9 | 172.8 |
| rx_clock | 125 | 190.4 | 203.1 | 196.4 | 198.7 |

```
Info: Max frequency for clock                   '$glbnet$core_clock': 126.95 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                   '$glbnet$core_clock': 121.20 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                   '$glbnet$core_clock': 122.56 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                   '$glbnet$core_clock': 122.55 MHz (PASS at 120.00 MHz)
```

The runs took 22, 17, 15 and 8 minutes. Seed 1 was also placed and routed
with the Makefile's own command (no `--threads` and no detailed report), and it
gave the same routing iterations and the same figures, so the thread setting
does not change the result here. Seed 1 used 24,893 LUT4 and carry
halves and 17,785 flip-flops, about 750 and 700 more than Run 3 with the
retry table included. `flow/report_pnr.py` found every one of the 141 SRAM
and RGMII pads with its register in the I/O cell on all four seeds.

The worst paths are now spread across the die rather than deep. On seeds 1
and 2 (7.88 and 8.25 ns) it is the register file's write decode, from the
packet engine's `bus_address` to the enables of registers that sit beside
their users in the sequencer and the host port. On seed 3 (8.16 ns) it is the
window clamp in front of `next_outside`, fed from the register file across
the die. Both could take one more register stage. On seed 4 (8.16 ns) it is
`ping_start` itself, which reaches lag binning's energy sums through 7.4 ns
of routing. The same net clears the MAC's y loader (7.8 ns on seeds 1 and 2),
so a copy of `ping_start` per unit is the next step. The register file's
read mux follows at 7.7 ns.

The top-level cases (`sim-ci`) passed before this run, except
`domain_reset_link`, a listed miss. Hold was again not reported.

The link reset flag (three lines in the sequencer and one port at the top
level) went in after this run's netlist was built. That tree passed `sim-ci`
with 13 of 13 cases and was placed and routed again on seeds 1 and 4. Both
met every clock with all 141 pad registers in their I/O cells. Run 6 below
adds seed 2 of the same tree, and seed 3 was not run on it.

| Clock | Target MHz | Seed 1 | Seed 4 |
|---|---|---|---|
| core_clock | 120 | 123.0 | 123.7 |
| sram_clock | 100 | 139.0 | 135.0 |
| link_clock | 125 | 179.3 | 188.5 |
| tx_clock | 125 | 162.0 | 162.1 |
| rx_clock | 125 | 181.5 | 198.5 |

## Run 6: the committed tree through `make pnr`

At commit 0e49d98, with the link reset flag, `make pnr` ran the whole flow
from synthesis on the committed seed 1 (16 min 21 s), and the same netlist
was routed on seed 2 beside it. Both met every clock with no allow-fail
option, and `flow/report_pnr.py` found all 141 SRAM and RGMII pads with their
registers in the I/O cells.

| Clock | Target MHz | Seed 1 (committed) | Seed 2 |
|---|---|---|---|
| core_clock | 120 | 123.0 | 133.1 |
| sram_clock | 100 | 139.0 | 128.8 |
| link_clock | 125 | 179.3 | 173.9 |
| tx_clock | 125 | 162.0 | 183.5 |
| rx_clock | 125 | 181.5 | 186.5 |

The image used 24,872 LUT4 and carry halves, 17,786 flip-flops, 109 EBR,
104 MULT18X18D, 165 I/O and 135 I/O logic cells. The worst core_clock path
on seed 1 is 8.13 ns with 8 logic levels, so the committed seed keeps 2.5 %.
The worst routed delays between clock domains are all single register-to-
register hops of 1.6 to 5.5 ns, each into a synchronizer or a FIFO pointer
register. Seed 4 of this tree met every clock in the follow-up to run 5
above, and seed 3 was not run on it. Hold was not reported.
`runs/placement.png` is seed 1 of this run.

## Run 7: the integrated image, sequencer paths shortened

The first full route of the integrated image (seed 1, static placer,
floorplan) missed core_clock at 100.5 MHz. Its worst path ran inside the ping
sequencer, from the hold request's registered operation through the hold
decision, the start's slot choice and the slot table's complete bits, 6 LUT
levels with 8.3 ns of routing between x 41 and 78:

```
Info:   clk-to-q  0.40  0.40 Source sequencer.hold_evaluate_operation_TRELLIS_FF_Q_1.Q
Info:    routing  1.70  3.16 Net sequencer.held_index_after_LUT4_Z_C_LUT4_D_Z[2] (42,39) -> (75,40)
Info:    routing  1.68  7.68 Net sequencer.start_second (76,40) -> (52,44)
Info: 1.65 ns logic, 8.29 ns routing
```

The sequencer touches every unit, so the placer spreads its registers across
the die and each LUT level costs a long route. Counted in the synthesized
netlist, 369 of its registers had more than 5 LUT levels in front of them, up
to 9, because yosys's LUT mapper deepens paths wherever the whole image's
slack allows. The fix keeps the logic in front of each register small: the
start takes its slot from a choice worked out in the hold request's second
cycle, the window arithmetic, the energy compares and the period conversion
have a register stage each, every wide compare is the sign of a subtraction
on a carry chain, the stamp copies registered edge events, and the start
decision has two more copies for its loads. Hold and start offsets are
unchanged. The counted depth fell to at most 6 levels, on 7 registers.

The tree with these changes (the working tree of the integrated image, with
`rtl/seq` as in `doc/units/ping_sequencer.rst`) was synthesized and routed
on seeds 1 and 2 side by side with `make -k -j2 build/pnr/1/routed.json
build/pnr/2/routed.json`.

| Clock | Target MHz | Before, seed 1 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| core_clock | 120 | 100.5 | 117.3 | 124.6 |
| sram_clock | 100 | 145.0 | 130.7 | 135.9 |
| link_clock | 125 | 173.4 | 174.8 | 175.0 |
| tx_clock | 125 | 178.2 | 173.7 | 169.6 |
| rx_clock | 125 | 158.4 | 152.3 | 145.3 |

Seed 2 met every clock and seed 1 missed core_clock by 0.19 ns. On both
seeds the worst core_clock path is the register file's address decode into
its page select (8.52 ns on seed 1, 1.84 ns logic and 6.69 ns routing, 8
levels), and no sequencer path is the worst. `flow/report_pnr.py`
found all 141 SRAM and RGMII pads with their registers in the I/O cells.
`flow/crossings.py` reported one unplanned crossing on both seeds, from the
flash MISO pad into a core register.

```
Info:   clk-to-q  0.40  0.40 Source registers.access_address_TRELLIS_FF_Q_10.Q
Info:      setup  0.00  8.52 Source registers.in_page_LUT4_B_D_LUT4_C_Z_TRELLIS_FF_DI.DI
Info: 1.84 ns logic, 6.69 ns routing
```

An earlier version of the same changes, without the carry-chain compares,
reached 118.0 MHz on seed 1 and 121.3 MHz on seed 2, with the readback
engine's ping compare as the worst path of both.

Seeds 3 and 4 were not run on this tree.

## Run 8: register file decode registered, seeds 1 to 4

The register file now registers its address decode with the address
(stage 1), so the next stage starts from flip-flops. The readback engine
compares the end of a request a cycle after it adds it up. The tree
(commit below, the one that lands) was synthesized once (27,150 LUT4 and
carry halves after synthesis) and routed on seeds 1 and 2 side by side
(13 and 18.5 minutes), then seeds 3 and 4 side by side (about 20 minutes).
Seeds 2, 3 and 4 met every clock with no allow-fail option.

| Clock | Target MHz | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clock | 120 | 119.1 | 129.6 | 126.6 | 123.8 |
| sram_clock | 100 | 126.7 | 121.2 | 137.6 | 127.2 |
| link_clock | 125 | 177.5 | 182.0 | 174.7 | 185.7 |
| tx_clock | 125 | 176.3 | 161.6 | 173.5 | 172.1 |
| rx_clock | 125 | 150.6 | 143.3 | 144.7 | 167.4 |

Seed 1 misses core_clock by 0.07 ns. Its worst path starts at the packet
engine's command header (the word count), runs through the compare of the
issue count with it and the bus-busy and data-age terms, and ends at the
clock enable of the register bus's write data, 8.40 ns with 1.84 ns of logic
and 6.56 ns of routing across x 61 to 43 and back to 46. The fix is to keep
a registered "more words to issue" flag in the packet engine; it was not
made before this landing. The committed seed is now 2, and every figure of
the README comes from it.

`flow/report_pnr.py` found all 141 SRAM and RGMII pads with their registers
in the I/O cells on every seed, and on each of them it reports:

```
Hold: nextpnr's post-route analysis checked every register input against its own clock in 5 clocks and listed 0 violations, with 0 related clock pairs.
```

`flow/crossings.py` first reported one unplanned crossing on both seeds,
the flash MISO pad into the SPI agent's shift register, which takes it on a
fixed core cycle under the SPI budget of the I/O timing description. The
crossing table now lists it as a timed input, bounded by one core period,
and every part passes on seeds 1 and 2 (flash MISO 3.18 ns against
8.33 ns on seed 2).

The image uses 30,186 LUT4 and carry halves, 21,392 flip-flops, 120 EBR,
104 MULT18X18D, 165 I/O, 76 IOLOGIC and 59 SIOLOGIC cells on seed 2.
`runs/placement.png` is seed 2 of this run.

## Run 9: packet engine flags and SRAM output enable, seeds 1 to 4

The packet engine now keeps its word-count compares in two flip-flops, and
the SRAM pads keep output enable on through a reset for the reads still in
the SRAM's pipeline. The tree of commit ac003b5 was synthesized once and
routed on seeds 1 to 4 side by side with `make pnr-seeds` (23 minutes in
all, on a machine shared with simulations). Every seed met every clock.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clock | 120 | 122.8 | 125.1 | 122.2 | 124.2 |
| sram_clock | 100 | 135.5 | 123.5 | 140.1 | 145.0 |
| link_clock | 125 | 177.6 | 178.6 | 177.8 | 178.6 |
| tx_clock | 125 | 174.5 | 163.2 | 162.7 | 171.9 |
| rx_clock | 125 | 142.2 | 149.1 | 143.9 | 154.8 |

Seed 1, which missed core_clock by 0.07 ns in run 8 on the packet engine's
bus enable, now meets it with 0.19 ns to spare. Its worst core path runs from the
register file's sub-address through LUTs named after the sequencer's hold
compare to an address input of the flash agent's buffer RAM (1.86 ns of
logic, 6.29 ns of routing). Seed 2 fell from 129.6 MHz to 125.1 MHz with the
same placement seed, because the netlist changed. On every seed all 141 SRAM
and RGMII pads kept their registers in the I/O cells, nextpnr's hold analysis
listed 0 violations in 5 clocks, and `flow/crossings.py` found every crossing
within its bound. The image uses 30,238 LUT4 and carry halves.

## Run 10: link PLL feedback through the global network, transmit delay lines, seeds 1 to 4

The link PLL now drives `link_clock` through an explicit DCCA and takes its
feedback from that buffer, and every RGMII transmit data and control pin has
a delay line at 0 steps beside the clock pin's. The tree of commit bb44e27
was synthesized once and routed on seeds 1 to 4 side by side with
`make pnr-seeds` (54 minutes in all). Every seed met every clock.

| Clock | Target MHz | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clock | 120 | 128.3 | 131.4 | 123.6 | 129.8 |
| sram_clock | 100 | 127.9 | 132.4 | 141.5 | 131.0 |
| link_clock | 125 | 160.3 | 179.4 | 178.8 | 167.4 |
| tx_clock | 125 | 160.6 | 171.6 | 159.8 | 167.5 |
| rx_clock | 125 | 161.8 | 166.8 | 154.1 | 154.6 |

Seeds 1, 2 and 4 routed in about 10 minutes each. Seed 3 took 43 minutes of
routing (2,598 s in Router1), with congestion that cleared slowly after the
100,000th iteration, and still met every clock. On every seed all 141 SRAM
and RGMII pads kept their registers in the I/O cells, `flow/crossings.py`
found every crossing within its bound, and each report gives:

```
Hold: nextpnr's post-route analysis checked every register input against its own clock in 5 clocks and listed 0 violations, with 0 related clock pairs.
```

The link clock is now reported under its own net name (`link_clock`), as
the DCCA is part of the netlist. The image uses 30,226 LUT4 and carry
halves, 21,402 flip-flops, 120 EBR and 104 MULT18X18D.

The next commit, a0617dc, set the link lanes' delay from 6 steps to 0 and
changed comments. `make pnr` on that tree (the RTL that lands, seed 2, 16 min
with synthesis) gave the same clock figures as seed 2 above, 0 hold
violations, 141 of 141 registered pads and every crossing within its bound,
and a configuration that differs from this run's seed 2 only in the four
link lanes' words:

```
< word: IOLOGICA.DELAY.DEL_VALUE 0000110
---
> word: IOLOGICA.DELAY.DEL_VALUE 0000000
```

`runs/placement.png` is that route.

## Run 11: PLLs pinned by the pre-place script

Every route so far had put the transmit PLL at `X1/Y4` (EHXPLL_UL), the link
PLL at `X2/Y94` (EHXPLL_LL) and the core PLL at `X125/Y4` (EHXPLL_UR), so
`flow/floorplan.py` now pins them there (commit 03d280e), and the floorplan
document can give their sites. Seed 2 on the RTL of a0617dc routed to the
same 131.4 MHz core figure as run 10. A pre-place script with a misspelt PLL
name stopped the run with an error before placement, as it should.

## Run 12: release run of 1790bc9, core_clock missed on three seeds

The release run routed the RTL of 1790bc9 (start count, reboot split by
target image, ping register hold, trim store without its copy) on seeds 1
to 4. Every other clock was met, hold listed 0 violations, all 141 pads
kept their registers and every crossing was within its bound, but
core_clock was not met on three seeds.

| Seed | core_clock MHz | Worst path |
|---|---|---|
| 1 | 116.5 | `mac_ping_start` through the x handshake to the ping store's exponent write address |
| 2 (committed) | 119.9 | `report_valid` from the solver into the packet engine's frame set-up, 3.97 ns of route |
| 3 | 121.5 | met |
| 4 | 118.8 | the flash agent's reboot counter enable, 9 LUT levels from the 32-bit command decode |

Each cause got a register stage (commit 025e5cd): the ping store registers
its exponent writes, the packet engine registers the report request, and
the flash agent loads its reboot counter a cycle after the answer. Out of
context on seed 1 the three units then reached 163.1, 167.0 and 172.4 MHz.

## Run 13: the three register stages and the PHY reset change, seeds 1 to 4

The tree of commit 8f4c066 (run 12's RTL with the three register stages and
the PHY reset counter on the lock reset) was synthesized once and routed on
seeds 1 to 4 side by side with `make pnr-seeds` in 21 minutes. Every seed
met every clock.

| Clock | Target MHz | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clock | 120 | 125.1 | 127.4 | 128.9 | 126.7 |
| sram_clock | 100 | 147.3 | 148.8 | 128.7 | 143.5 |
| link_clock | 125 | 172.3 | 168.7 | 172.0 | 184.3 |
| tx_clock | 125 | 180.9 | 173.9 | 177.7 | 173.2 |
| rx_clock | 125 | 152.3 | 163.1 | 160.2 | 161.7 |

The worst core paths are now the register file's read multiplexer on seeds
1, 2 and 4 (access address to the trim read word, 8.0 ns at 9 levels on
seed 1) and `ping_start` to the trim store's active bits on seed 3 (3.0 ns
of route across the die). Hold listed 0 violations in 5 clocks on every
seed, all 141 pads kept their registers and every crossing was within its
bound. The image uses 30,446 LUT4 and carry halves, 21,544 flip-flops, 120
EBR and 104 MULT18X18D.

## Run 14: release run of 84052d4, the update image missed core_clock

`scripts/release_run.sh` on commit 84052d4 routed the golden image on seeds
1 to 4 with the same figures as run 13, since the netlist was the same. The
update image (the same RTL with `UPDATE_IMAGE` set, synthesized and routed
again on seed 2) missed core_clock:

```
ERROR: Max frequency for clock                   '$glbnet$core_clock': 119.60 MHz (FAIL at 120.00 MHz)
```

Its worst path ran from the register file's sub-bus address through the
flash agent's page buffer decode (`flash_address[15:6] == 0x010`), the host
or agent select and the address multiplexer into the buffer RAM's address
pin: 7 LUT levels, 1.86 ns of logic and 6.50 ns of routing. The register file
now decodes the page range with the address and hands the agent a registered
`flash_page`, so the select depends on registers alone and every cycle stays
as it was (run 15).

The same run showed a fault in the flow. nextpnr writes `routed.json` even
when a clock fails, so `make bitstream` packed the failed update route and
passed. Each image's route report must now pass before it is packed. On the
failed route that check stops the target:

```
make: *** [flow/bitstream.mk:50: build/bitstream/update.bit] Error 1
```

## Run 15: page decode registered, seeds 1 to 4 and the update image

The tree with the registered page decode was synthesized once and routed on
seeds 1 to 4 side by side, with the update image beside them. Every route
met every clock.

| Clock | Target MHz | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 | Update, seed 2 |
|---|---|---|---|---|---|---|
| core_clock | 120 | 120.4 | 129.3 | 128.2 | 122.1 | 123.0 |
| sram_clock | 100 | 135.4 | 127.6 | 133.7 | 141.1 | 134.6 |
| link_clock | 125 | 169.8 | 170.2 | 162.3 | 170.6 | 179.7 |
| tx_clock | 125 | 183.4 | 178.4 | 174.9 | 164.4 | 173.0 |
| rx_clock | 125 | 147.0 | 150.0 | 148.9 | 151.7 | 168.0 |

Seed 1 has 0.3 % of margin. Its worst path starts at the packet engine's
`halves_last` register, and seed 4's from `ping_start`
across the die to the trim store's active bits, each about 6.7 ns of routing
against 1.5 ns of logic. Hold listed 0 violations in 5 clocks on every seed,
all 141 pads kept their registers and every crossing was within its bound.
The image uses 30,422 LUT4 and carry halves.
