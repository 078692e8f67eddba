# Release runs

A release run is `scripts/release_run.sh <commit> <folder>`. It clones the
commit into a fresh folder with an empty build folder and an empty HOME,
runs the CI command alone and then every full-size target side by side:
`make pnr-seeds` and `make pnr`, the update image's route and
`make bitstream`, the full-length run, coverage, the four-state run, the
testbench self-test, the netlist smoke test and the block RAM collision
run, `make accuracy` and `make model`, `make unit-tests` and
`make ooc-units`. Each step's exit status and wall time go to
`logs/steps.tsv`, and the run fails when any step fails. Four runs were
made up to 4e05753, and only the last of them passed every step. A fifth,
of e3dbe96, repeated it on another machine.

Tools: yosys 0.69+post, nextpnr-ecp5 0.11.1, ecppack 1.4-12-ge821bcb,
Verilator 5.046, Icarus Verilog 13.0, Python 3.11.7 with NumPy 2.4.6, rumur
v2025.02.02-1 (from `logs/versions.txt`).

## 292a7f1: CI failed

The CI step failed on two cases of the model's start count test. They
expected status 2 for a readback that named both a bad region or count and
an old start count, where the interface description checks the start count
first and answers status 8, as the model did. The test was changed to follow
the interface description (commit 1790bc9). No other step was judged.

## 1790bc9: core_clock missed on three seeds

CI passed (449 s), and so did accuracy, coverage, the four-state run, the
self-test and the update image's route. `make pnr-seeds` missed core_clock
on seeds 1, 2 and 4 (116.5, 119.9 and 118.8 MHz, seed 3 121.5 MHz), with
every other clock, hold, the pad registers and the crossings met. Run 12 of
`runs/pnr_full_chip.md` gives each seed's path and its register stage.
`make unit-tests` failed twice: `trim_store_tb.v` had not been committed,
and the sequencer's logic depth check found 7 LUT levels into `flag_cause`
against its limit of 6. The first was fixed by committing the testbench
(025e5cd). The depth check passed at 6 levels on the next synthesis, after
the three register stages, with no change to the sequencer.

## 84052d4: the update image missed core_clock

Every step passed apart from the update image's route, which reached 119.60
MHz on core_clock (run 14 of `runs/pnr_full_chip.md`). `make bitstream`
passed all the same, because nextpnr writes its result even when a clock
fails and the bitstream target packed it. The page range decode moved into
the register file, and each image's route report must now pass before it
is packed (commit 9ed59a2). The golden image's four seeds gave the figures
of run 13 (core 125.1, 127.4, 128.9 and 126.7 MHz), and every other step
passed. Their figures are not kept here, because the RTL changed after.

## 4e05753: every step passed

The run started at 23:13 and its last step ended 35 minutes later. Its
golden and update routes, reports and bitstreams came from the same clone.

| Step | Status | Wall time (s) | Figure |
|---|---|---|---|
| ci | pass | 191 | 47 of 47 cases, 291 model tests, 4 of 4 planted faults caught |
| accuracy | pass | 13 | ratios 1.003, 1.001 and 0.998 against 1.10 |
| pnr-seeds | pass | 373 | core_clock 120.4, 129.3, 128.2 and 122.1 MHz on seeds 1 to 4, every other clock met, 0 hold violations, 141 of 141 pad registers and 75 of 75 crossings on every seed |
| pnr | pass | 7 | seed 2 reported again and `runs/placement.png` drawn |
| update-route | pass | 455 | core_clock 123.0 MHz on seed 2, every other clock met, 0 hold violations, 141 of 141 pad registers |
| bitstream | pass | 12 | golden 1,071,458 bytes, update 1,077,632 bytes, each after its route report passed, and the combined flash image |
| unit-tests | pass | 398 | 14 of 14, the sequencer's depth check at 6 levels against 6 |
| coverage | pass | 407 | 97.6 % of 4,543 lines, every unit folder 91.9 % or more |
| four-state | pass | 29 | no unknown control output after 20 µs |
| self-test | pass | 101 | 37 passed, 0 failed |
| model | pass | 721 | 8 design runs pass, 21 planted faults found |
| ooc-units | pass | 550 | every unit a third above its clock on seeds 1 and 2 |
| full-length | pass | 1,285 | 49,195 of 61,440 cycles a cell, 7.93 M words/s a bank, 497 µs report latency, 95 of 95 model checks |
| netlist | pass | 929 | `two_ping_basic` on the synthesized netlist, 10 of 10 model checks, observations identical to the RTL run |
| collisions | pass | 300 | 263 colliding reads in 84 block RAMs, the old and the inverted word give the same final state and observations |

```
== seed 2
| core (`$glbnet$core_clock`) | 120.0 | 129.3 | met |
| ethernet rx (`$glbnet$rgmii_rx_clock$TRELLIS_IO_IN`) | 125.0 | 150.0 | met |
| sram (`$glbnet$sram_clock`) | 100.0 | 127.6 | met |
| ethernet tx (`$glbnet$tx_clock`) | 125.0 | 178.4 | met |
| link (`link_clock`) | 125.0 | 170.2 | met |
Hold: nextpnr's post-route analysis checked every register input against its own clock in 5 clocks and listed 0 violations, with 0 related clock pairs.
I/O registers: 141 SRAM and RGMII pads checked, 0 without a register.
```

Seed 1 met core_clock with 0.3 % to spare and seed 4 with 1.8 %, so the
requirement of the committed seed and one other rests on seeds 2 and 3
(7.7 % and 6.8 %). The run was on a machine with nothing else running, so
its wall times are shorter than those of the earlier records.

## e3dbe96: the same figures on another machine

Commits after 4e05753 change only documents and run records, so e3dbe96
builds the same RTL, constraints and flow. It was run again on a machine
that had been replaced, with the same tool versions, and every step passed
with the same figures: the same four seeds' clocks to 0.1 MHz, 0 hold
violations, 141 of 141 pads and 75 of 75 crossings on every seed, the
update image at 123.0 MHz, bitstreams of the same sizes, 97.6 % coverage,
37 of 37 self-test checks, 8 model runs and 21 planted faults, 49,195
cycles a cell and 497 µs in the full-length run, and the same netlist state
(5cb0be094b0a3d92) with the old and the inverted colliding word.

| Step | Wall time (s) | Step | Wall time (s) |
|---|---|---|---|
| ci | 189 | self-test | 100 |
| accuracy | 12 | model | 814 |
| pnr-seeds | 370 | ooc-units | 608 |
| update-route | 450 | full-length | 1,224 |
| bitstream | 14 | netlist | 1,000 |
| unit-tests | 424 | collisions | 349 |
| coverage | 394 | four-state | 30 |

rumur was not installed when the run began, and `make model` installed it
from Debian before its first model, as it is written to.

## Not run or not checked

- Hold across clocks, and the I/O timing at the pins, are not reported by
  nextpnr. The I/O budgets are worked out in the I/O timing description and
  were not repeated here.
- Neither bitstream was loaded into a device.
- Every simulation used one seed.
