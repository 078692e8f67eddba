# Top-level verification runs

Every case in `tests/cases/` runs the whole image in Verilator 5.046 through
its pins, at full array size (128 elements, all 16,384 pairs per cell) with
one- and two-cell records, and `python3 -m model.check` compares every reply
and every report byte with the bit-exact model. The figures below come from
`make -f tb/sim.mk sim-ci` at commit 94e6d98 plus the directed cases, four
cases at a time on a machine shared with other builds, seed 1.

| Case | Core cycles | Wall time | Result |
|---|---|---|---|
| `two_ping_basic` | 485,951 | 15.0 s | pass, 8 of 8 |
| `two_ping_two_cells` | 619,391 | 25.9 s | pass, 8 of 8 |
| `drop_mid_ping` | 579,059 | 22.9 s | pass, 9 of 9 |
| `window_moves` | 835,403 | 32.0 s | pass, 10 of 10 |
| `min_period` | 603,563 | 18.5 s | pass, 10 of 10 |
| `link_clock_stop` | 773,963 | 26.3 s | pass, 10 of 10 |
| `domain_reset_link` | 773,963 | 26.4 s | fail, ping 1 flags 0x7001 where 0x7201 is expected |
| `domain_reset_sram` | 937,156 | 32.2 s | pass, 12 of 12 |
| `domain_reset_ethernet` | 773,963 | 23.0 s | pass, 14 of 14 |
| `first_ping_after_reset` | 619,391 | 18.9 s | pass, 8 of 8 |
| `pps_glitch_and_outage` | 1,061,951 | 41.5 s | pass, 13 of 13 |
| `retry_and_new_session` | 487,808 | 18.5 s | pass, 14 of 14 |

The whole set took 2 min 25 s including the 48 s Verilator build. The
simulation runs at 16,000 to 28,000 core cycles a second with one thread; two
threads were slower.

`domain_reset_link` failed in this run and was entered in
`tests/known_misses.tsv`. A reset of the link domain alone reached the
sequencer only as a link error with cause 6, so the dropped ping lacked flag 9,
which the interface description sets for any ping dropped by a domain reset.
The sequencer now takes the link domain's reset request and marks a ping that
it drops with flag 9 as well, and the case passes (below).

## After the fixes

At commit 0e49d98, with the core-clock timing fixes, the per-client retry
table and the link reset flag, the CI run of `runs/ci_time.md` gave:

| Case | Result |
|---|---|
| the twelve cases above | pass, `domain_reset_link` now 12 of 12 |
| `retry_two_hosts_and_stale_copy` | pass, 14 of 14 |

```
sim-ci: 13 passed, 0 failed
sim-ci: 0 of the failures are listed misses, 0 listed misses passed
```

`retry_two_hosts_and_stale_copy` failed as it should on the host port with
one stored reply: the delayed copy drew a reply and the read-back showed the
other host's write undone (12 passed, 2 failed in the checker).

`domain_reset_sram` passes, but the reset shows a weakness: after an SRAM reset
in mid-correlation the MAC array keeps waiting for replay words that were
thrown away, so the ping ends only at the sequencer's whole-ping time-out and
the next ping starts 2.56 ms late with flag 6.

## Coverage and four-state run

`make -f tb/sim.mk sim-coverage` merged Verilator line coverage over every case:
2,929 of 3,048 lines of `rtl/`, 96.1 %. The target reports failure while
`domain_reset_link` fails. `make -f tb/sim.mk sim-four-state` runs the image
in Icarus from reset with the SRAMs unwritten and found no unknown control
output after reset (81 s).

## Checks seen to fail

A design copy whose slot table came out of reset with every slot complete
failed `first_ping_after_reset` (ping 0 read 8,192 never-written words and
reported a velocity). A copy whose PPS stamper accepted any edge while locked
failed `pps_glitch_and_outage` with five wrong seconds counts. The checker
fails on a flipped report byte, a missing report, a missing flag 9, a retry
that ran again and an unparsed line.

## Not covered

Hold and readback are not built, so the held-ping readback after an SRAM
reset, readback during correlation and readback from the bank being written
(design review findings 6 and 10) have no case. A core reset happens only on
loss of PLL lock and has no case. Every figure comes from one seed.

## The integrated image

At commit 64e4215 (the RTL that lands), `make -f tb/sim.mk sim-ci` ran all
39 cases nine at a time on a machine shared with four place-and-route runs
and other simulations (15 min 54 s including the 82 s Verilator build).
36 passed and 3 failed. `flash_update_trial` and `flash_reboot_retry` failed
only on the testbench's PROGRAMN check: a reboot of the golden image with the
record at armed writes tried first (1.52 ms with the flash model's times),
and the testbench's 5 ms limit for it was an unsized literal that overflowed
to 705 µs. With the literal fixed both passed (26 and 12 checks) in a run of
their own. `readback_sram_reset` fails on the SRAM model's check that read
data is not held back by output enable: the SRAM reset ends two reads that
are still in the SRAM's pipeline, and the pads drive output enable inactive
at once. A separate run of the same case on the same RTL, with the model
check run on its observations, matched 18 of 18. It is a listed miss.

| Case | Core cycles | Wall time | Result |
|---|---|---|---|
| `bottom_tracking_no_return` | 1,785,895 | 360.0 s | pass, 17 of 17 |
| `bottom_tracking_walk` | 1,521,872 | 307.7 s | pass, 14 of 14 |
| `core_reset_mid_traffic` | 1,320,572 | 253.4 s | pass, 24 of 24 |
| `domain_reset_ethernet` | 774,689 | 157.4 s | pass, 14 of 14 |
| `domain_reset_sram` | 774,689 | 153.5 s | pass, 15 of 15 |
| `drop_after_window` | 1,137,785 | 230.7 s | pass, 13 of 13 |
| `drop_mid_ping` | 579,785 | 109.8 s | pass, 11 of 11 |
| `first_access_core` | 1,156,490 | 223.2 s | pass, 23 of 23 |
| `first_access_link` | 774,689 | 160.0 s | pass, 15 of 15 |
| `first_access_receive` | 630,689 | 115.8 s | pass, 13 of 13 |
| `first_access_sram` | 870,699 | 175.2 s | pass, 15 of 15 |
| `first_access_transmit` | 630,689 | 121.3 s | pass, 12 of 12 |
| `first_ping_after_reset` | 620,129 | 125.9 s | pass, 10 of 10 |
| `flash_command_during_load` | 415,230 | 73.7 s | pass, 12 of 12 |
| `flash_golden_protected` | 361,867 | 72.5 s | pass, 51 of 51 |
| `flash_interrupted_config` | 1,984,585 | 400.7 s | pass, 30 of 30 |
| `flash_update_replace` | 1,748,057 | 357.5 s | pass, 49 of 49 |
| `hold_across_core_reset` | 1,176,148 | 243.5 s | pass, 27 of 27 |
| `hold_and_start_same_cycle` | 1,062,689 | 222.0 s | pass, 20 of 20 |
| `icmp_echo` | 233,875 | 45.1 s | pass, 7 of 7 |
| `link_clock_stop` | 774,689 | 155.7 s | pass, 12 of 12 |
| `min_period` | 604,289 | 125.3 s | pass, 12 of 12 |
| `phy_management` | 156,319 | 28.4 s | pass, 18 of 18 |
| `pps_glitch_and_outage` | 1,062,689 | 223.0 s | pass, 15 of 15 |
| `readback_after_release` | 918,689 | 181.7 s | pass, 30 of 30 |
| `readback_bank_being_written` | 1,110,689 | 226.2 s | pass, 46 of 46 |
| `readback_during_correlation` | 918,689 | 184.8 s | pass, 34 of 34 |
| `readback_release` | 774,689 | 160.1 s | pass, 17 of 17 |
| `retry_and_new_session` | 488,546 | 94.9 s | pass, 16 of 16 |
| `retry_two_hosts_and_stale_copy` | 512,309 | 103.1 s | pass, 16 of 16 |
| `stale_sample_zero` | 736,541 | 156.2 s | pass, 12 of 12 |
| `two_ping_basic` | 486,689 | 98.1 s | pass, 10 of 10 |
| `two_ping_two_cells` | 620,117 | 130.4 s | pass, 10 of 10 |
| `window_moves` | 836,141 | 186.8 s | pass, 12 of 12 |
| `zero_energy_surface` | 774,689 | 171.8 s | pass, 12 of 12 |
| `flash_update_trial` | 1,284,110 | 181.7 s | fail on the PROGRAMN limit; pass, 26 of 26, with it fixed |
| `flash_reboot_retry` | 1,035,468 | | fail on the PROGRAMN limit; pass, 12 of 12, with it fixed |
| `readback_sram_reset` | | | fail in the SRAM model, a listed miss |

The simulation ran at 4,100 to 7,100 core cycles a second, against 16,000 to
28,000 before this round. The new pin models with their setup and hold
checks (DELAYG, IDDRX1F, SRAM, PHY) doubled the time of `two_ping_basic` in
the runs that added them (`runs/io_capture.md`,
`runs/bank_controller_readback.md`), and the CI time of `runs/ci_time.md`
carries it.

### Line coverage

`make -f tb/sim.mk sim-coverage` ran every case of the landing RTL five at a
time with Verilator's line coverage (31 min, 38 passed and the listed miss
failed as in `sim-ci`):

```
sim-coverage: rtl/bin       100 of   100 lines, 100.0 %
sim-coverage: rtl/common     68 of    68 lines, 100.0 %
sim-coverage: rtl/flash     550 of   554 lines,  99.3 %
sim-coverage: rtl/host      946 of   976 lines,  96.9 %
sim-coverage: rtl/link      452 of   492 lines,  91.9 %
sim-coverage: rtl/mac       343 of   343 lines, 100.0 %
sim-coverage: rtl/quant     285 of   288 lines,  99.0 %
sim-coverage: rtl/seq       599 of   620 lines,  96.6 %
sim-coverage: rtl/solve     609 of   613 lines,  99.3 %
sim-coverage: rtl/sram      352 of   363 lines,  97.0 %
sim-coverage: rtl/top        69 of    69 lines, 100.0 %
sim-coverage: 4373 of 4486 rtl lines, 97.5 %
```

Every unit is above 90 %. The four-state Icarus run was not repeated on this
RTL.

## Self-test and four-state run on the landing RTL

Both were run on copies of two trees: commit 5f05fc9, which brought the
faster board models, and commit f1bd9a8, which adds the I/O and timing
changes after it. The results below are those of f1bd9a8 unless a row says
otherwise.

`make -f tb/sim.mk tb-selftest` builds again. The testbench reaches the
flash agent only for `update_image`, so the stand-in's missing `boot_state`
no longer matters. Two faults of the stand-in were left:

- Since commit 64e4215 the testbench wants a ping start that waited for an
  SRAM reset exactly three cycles after both banks are ready, as the image
  registers the ready, the sequencer's copy of it and the start decision.
  The stand-in started in the first ready cycle, and `top_resets` stopped
  with `ERROR ping start 0 core edges after both banks were ready`. It now
  registers the same three stages.
- Since the PHY model checks the transmit clock's high and low times, every
  run of the stand-in and the PHY loopback failed with
  `phy: ERROR transmit clock low for 3724 ps, less than 3884 ps` at 5.8 ns.
  Before its first clock edge the forwarding DDR register shows its
  power-up state, which made a short first pulse. Both now start the
  forwarded clock four cycles after the receive clock.

| Run | Result |
|---|---|
| 5f05fc9, stand-in as committed | 36 passed, 1 failed (`top_resets`) |
| 5f05fc9, three stages in the stand-in | 37 passed, 0 failed, 3 min 37 s |
| f1bd9a8, three stages only | 25 passed, 12 failed (`phy`, the ten `top` runs that should pass, and `top_trigger_shift`, which failed without its message) |
| f1bd9a8, both fixes | 37 passed, 0 failed, 2 min 54 s |
| f1bd9a8 and 5f05fc9, one 5b/6b entry of the line code model wrong (D.11 sent as D.19) | 35 passed, 2 failed: `line_code` (`D11.7 RD+ gives 1100101000`) and `link` |

`top_resets_late_start` (`+stub_start_late=5`) fails as it must, with the
start 8 edges after both banks were ready.

`make -f tb/sim.mk sim-four-state` compiles in Icarus on both trees, since
`ping_interval` is declared before its first use in the sequencer. It
passed on f1bd9a8 in 61 s with the build (1 min 47 s on 5f05fc9 on a more
loaded machine). No control output was unknown from 20 µs to the end of the
40 µs run. The same run with `+unknown_check_us=0` failed as it must, at
220 ns:

```
[220000] tb: ERROR unknown control output 00x00000000000000000000110010000x000...
```

The Icarus log also shows `VVP ERROR: %cmp/u operand width mismatch` at the
first script step. Icarus compares a string with `case` labels of other
lengths as an empty vector, so the argument count of a step is not checked
there. The step runs anyway, and the run passes. With the three `case`
statements on step and event names in `tb/tb_top.v` written as comparisons,
a copy of 5f05fc9 ran without the message and passed as well. That change
is not in the tree.

## Icarus errors fail the four-state run

Icarus 13 compares a string with `case` labels of another length as an empty
vector, and printed `VVP ERROR: %cmp/u operand width mismatch` at the first
script step of the four-state run, which still ended in `tb: PASS`. The step
names and event names of `tb_top.v` are now compared with `if` chains, and
`sim-four-state` fails on any `VVP ERROR` line. On a copy of the working tree
after commit 306978c, `sim-four-state` passed with no such line, and
`sim-ci` passed 41 of 41 cases (10 min 57 s, eight at a time). With the old
`tb_top.v` and the new check, `sim-four-state` failed on the error line.

## Line coverage of the landing tree

`make -f tb/sim.mk sim-coverage SIM_JOBS=12` on a copy of commit 20968e2
ran all 41 cases with line coverage (41 passed, 8 min 23 s):

```
sim-coverage: rtl/bin       100 of   100 lines, 100.0 %
sim-coverage: rtl/common     68 of    68 lines, 100.0 %
sim-coverage: rtl/flash     550 of   554 lines,  99.3 %
sim-coverage: rtl/host      954 of   984 lines,  97.0 %
sim-coverage: rtl/link      452 of   492 lines,  91.9 %
sim-coverage: rtl/mac       343 of   343 lines, 100.0 %
sim-coverage: rtl/quant     285 of   288 lines,  99.0 %
sim-coverage: rtl/seq       599 of   620 lines,  96.6 %
sim-coverage: rtl/solve     609 of   613 lines,  99.3 %
sim-coverage: rtl/sram      362 of   369 lines,  98.1 %
sim-coverage: rtl/top        69 of    69 lines, 100.0 %
sim-coverage: 4391 of 4500 rtl lines, 97.6 %
```

Every unit stays above the 90 % of the sign-off, and the link receiver is
again the lowest. The uncovered lines were not listed one by one for this
run.

## Self-test on the landing tree

`make -f tb/sim.mk tb-selftest` on a copy of commit 030f417 gave 36 passed
and 1 failed: the link self-test's centring check (`clock edge 2800 ps after
a lane 0 change`) did not allow for the duty shift that the front-end model
now applies in every run. With the shift added to the check's window, the
self-test gave 37 passed, 0 failed.

## Release run of 4e05753

The release run of commit 4e05753 (`runs/release_run.md`) ran every case
of `tests/cases/` twice, in CI (47 passed, 0 failed) and with line coverage
(`sim-coverage SIM_JOBS=6`, 47 passed, 407 s):

```
sim-coverage: rtl/bin       100 of   100 lines, 100.0 %
sim-coverage: rtl/common     68 of    68 lines, 100.0 %
sim-coverage: rtl/flash     550 of   554 lines,  99.3 %
sim-coverage: rtl/host      964 of   994 lines,  97.0 %
sim-coverage: rtl/link      452 of   492 lines,  91.9 %
sim-coverage: rtl/mac       343 of   343 lines, 100.0 %
sim-coverage: rtl/quant     281 of   283 lines,  99.3 %
sim-coverage: rtl/seq       627 of   648 lines,  96.8 %
sim-coverage: rtl/solve     609 of   613 lines,  99.3 %
sim-coverage: rtl/sram      366 of   373 lines,  98.1 %
sim-coverage: rtl/top        75 of    75 lines, 100.0 %
sim-coverage: 4435 of 4543 rtl lines, 97.6 %
```

The four-state run passed with no Icarus error and no unknown control
output after 20 µs, and the testbench self-test gave 37 passed, 0 failed.
The uncovered lines were not listed one by one.

The new case `phy_across_core_reset` was run on the previous `clock_reset`
before the PHY reset counter moved to the lock reset. It failed as it
should, with the testbench's error and PHY register 0 read back at its
reset value after the core reset:

```
[1158728333] tb: ERROR phy_reset_n fell outside a power cycle or a reconfiguration
[2288554090] phy: reply 4352018272f477f9000099d7002800010000000000001140
sim phy_across_core_reset: FAIL, simulation exit status 1 (124 is the 1800 s limit)
```
