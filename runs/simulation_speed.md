# Top-level simulation speed

The I/O delay lines, the setup and hold checks of the IDDRX1F, SRAM and PHY
models, the SPI flash model and the PHY management model brought
`two_ping_basic` down to about 6,000 core cycles a second. The time went into
Verilator's scheduling, not into the models' own code. Every time step in
which anything happens costs about four passes over every trigger of the
design and over every list of processes waiting on a condition, and the new
models had added both time steps and triggers. The board models and
primitives now produce the same pin waveforms with fewer of each, and the
simulation runs about 1.5 times as fast. The rest of the cost sits in the
testbench, the RTL and in the pad timing itself, and the figure asked for
(15,000 core cycles a second) is not reached.

## Cause

`perf` on the Verilator binary, first 2.5 ms of `two_ping_basic`, before the
change:

```
32.74%  Vtb_top___024root___eval_triggers_vec__act
 8.38%  Vtb_top___024root___eval_nba
 7.67%  VlTriggerScheduler::resume
 5.15%  VlTriggerScheduler::moveToResumeQueue
 4.90%  Vtb_top___024root___eval_act
 3.13%  VL_MULS_WWW
```

The trigger function recomputes all 250 triggers on every pass, and
`timing_resume` visits all 42 lists of waiting processes on every pass. We
counted the passes with uprobes on the first 1.8 ms of `two_ping_basic`:
5,685,138 time steps and 21,749,644 trigger evaluations, so 3.8 passes per
time step.

Three constructs in the models were the main sources:

- A delayed continuous assignment (`assign #d`) becomes a process in
  Verilator with four triggers of its own. DELAYG had two per instance (early
  and late copy), the front-end and PHY models four more, the flash model one
  and `bank_pads.v` two, so 108 of the 250 triggers. Each also makes a time
  step at every input change, including the copy that leaves the output as it
  was.
- Every `wait (condition)` in a model adds its own list of waiting processes:
  nine in the PLL model, two each in the front-end, SRAM and PPS models, four
  in the PHY model.
- Separate sensitivity lists for the control, address and data groups of each
  SRAM model added eight triggers per bank.

`MULT18X18D` also formed a 74-bit product, which Verilator multiplies in wide
words (`VL_MULS_WWW` above).

## Fix

| File | Change |
|---|---|
| `tb/primitives/DELAYG.v` | the early and late copies are variables, brought up to date at the next input change, and only the update that moves Z is scheduled, normally one per change |
| `tb/models/front_end_link_model.v` | a falling lane is delayed by a forked update, only when a lane falls; producer and serializer wait on one change count |
| `tb/models/rgmii_phy_model.v` | the late receive pins and the late receive clock are forked updates; transmit and link waits share one change count |
| `tb/models/sync_sram_model.v` | one sensitivity on all inputs, groups found by comparison; output changes are forked updates instead of a queue with its own process |
| `tb/models/spi_flash_model.v` | an operation's timer is started with it and sleeps to its end instead of waking every 20 ns |
| `tb/models/pps_source.v`, `tb/primitives/EHXPLLL.v` | waits on one change count per instance |
| `tb/primitives/IDDRX1F.v`, PHY transmit check | edge checks named as posedge and negedge, so the registers' triggers serve them |
| `tb/primitives/MULT18X18D.v` | 64-bit product, of which 36 bits are used as before |

The new DELAYG was compared with the old one on 200,000 random input changes
with pulses from 1 ps to 8 ns, for 20, 60 and 100 steps: the outputs were
equal change for change after the first 3 ns in Verilator (with and without
zero-delay scheduling) and in Icarus, where the input also took x and z.
The first 3 ns differ only in the power-up value, which the old model took at
random. The flash model's output keeps its delayed continuous assignment. A
variable holding z reads as 0 in Verilator, and the first version that tried
it failed `flash_golden_protected` with `command while busy`.

The same edit also carries two parameters asked for by the I/O timing work,
`RX_HIGH_PERCENT` (default 50) in the PHY model and `LINK_CLOCK_DUTY_PS`
(default 0) in the front-end model. At their defaults they change nothing.

## Runs

All runs used the working tree of commit ac6d696 copied to a build folder of
its own, once with the old and once with the new model files. The machine was
shared with other builds, and one run of `two_ping_basic` took from 36 s to
57 s from one time to the next with the same binary, so the figures below are
paired where that matters.

Scheduling counts, first 1.8 ms of `two_ping_basic`:

| | Before | After |
|---|---|---|
| time steps | 5,685,138 | 4,340,715 |
| trigger evaluations | 21,749,644 | 18,297,920 |
| triggers | 250 | 186 |
| lists of waiting processes | 42 | 30 |

`two_ping_basic` (486,689 core cycles), one binary at a time on a quiet
machine: 81.6 s (5,967 cycles/s) before, 54.0 s (9,020 cycles/s) after. Two
further runs with both binaries side by side gave 88.2 s and 52.6 s, and
89.1 s and 57.6 s.

The 13 oldest cases, three at a time with `sim-ci SIM_JOBS=3` (the after
column is from the run of all 39 cases, so the load differed):

| Case | Core cycles | Before | After |
|---|---|---|---|
| `two_ping_basic` | 486,689 | 5,509 | 13,541 |
| `two_ping_two_cells` | 620,117 | 5,089 | 11,499 |
| `window_moves` | 836,141 | 5,041 | 11,866 |
| `min_period` | 604,289 | 4,973 | 10,329 |
| `drop_mid_ping` | 579,785 | 4,967 | 9,614 |
| `link_clock_stop` | 774,689 | 5,041 | 10,057 |
| `domain_reset_link` | 774,689 | 4,926 | 11,508 |
| `domain_reset_sram` | 774,689 | 5,039 | 10,979 |
| `domain_reset_ethernet` | 774,689 | 4,944 | 11,817 |
| `first_ping_after_reset` | 620,129 | 5,105 | 8,974 |
| `pps_glitch_and_outage` | 1,062,689 | 4,879 | 9,083 |
| `retry_and_new_session` | 488,546 | 5,066 | 9,590 |
| `retry_two_hosts_and_stale_copy` | 512,309 | 5,055 | 9,335 |

Figures are core cycles a second.

Every one of the 39 cases in `tests/cases/` gave the same result with both
model sets, 32 passing and 7 failing, with `observed.txt` and `sim.log` equal
line for line apart from wall-clock figures and folder names. The 7 failing
cases (`bottom_tracking_no_return`, `bottom_tracking_walk`,
`drop_after_window`, `first_access_sram`, `flash_reboot_retry`,
`flash_update_trial`, `readback_sram_reset`) end with the same errors with
both. Because `sim.log` holds the least margins of every IDDRX1F and of the
PHY transmit check, those margins are unchanged as well.

Each timing check still fails on its bad setting, with both model sets, and
`sim.log` is again equal line for line:

| Setting | Case | First error |
|---|---|---|
| SRAM clock forwarded in phase, no delay | `two_ping_basic` | `sram_a: ERROR hold violated on a control input`, 33,136 errors |
| link delay lines at 0 steps | `two_ping_basic` | `IDDRX1F ...link.capture[1]...: ERROR hold of D at a falling edge is 1500 ps, the budget needs 1600 ps` |
| RGMII receive delay lines at 0 steps | `two_ping_basic` | `IDDRX1F ...host.receive_pad[0]...: ERROR hold of D at a falling edge is 300 ps, the budget needs 1600 ps` |
| PHY transmit delay on (2.0 ns ± 0.5 ns) | `two_ping_basic` | `phy: ERROR transmit pins change 1910 ps after a clock edge, inside the capture window from 0 to 4200 ps`, 4,185 errors |
| flash MOSI setup of 100 ns | `flash_golden_protected` | `spi_flash_model: ERROR MOSI setup before SCK rise`, 13,325 errors |

Other runs with the new models:

| Run | Result |
|---|---|
| `make -f tb/sim.mk tb-selftest` | 12 passed, 1 failed: `tb_top` does not build against the stand-in top level, which has no `boot_state` in its flash agent. The old models fail the same way |
| the same with `boot_state` added to the stand-in in a scratch copy | 37 passed, 0 failed, logs equal to the old models' |
| `sim-four-state` | the Icarus build stops on `ping_interval` being used before its declaration in `ping_sequencer.v`; with the declaration moved up in a scratch copy, `tb: PASS` and a log equal to the old models' |
| `unit_mac_array`, `unit-block-quantizer`, `unit-velocity-solver` with the new `MULT18X18D` | pass |
| `unit-link-receiver` with the new DELAYG and IDDRX1F | 55,326 of 55,326 events, margins 350 and 350 ps on every lane and edge |
| `unit-clock-reset`, `unit-flash-model`, `unit-flash-agent` | pass |

## What the time goes into now

A census of the time steps of the first 1.8 ms of `two_ping_basic`, per
microsecond of simulated time, taken with a scratch monitor module:

| Source | Time steps |
|---|---|
| link lanes at the pins (rising and falling ends of the skew window) | 350 |
| link delay line outputs | 350 |
| forwarded link clock and the link PLL | 280 |
| core, SRAM and transmit PLL outputs | 550 |
| transmit clock delay line | 250 |
| SRAM pad clock delay (`bank_pads.v`) | 200 |
| 1 ps samplers after each core edge in `tb_top.v` | 120 |
| RGMII receive clock, after the PHY leaves reset | about 100 |

All but the last two rows are the pad timing that the checks need. After the
change the profile still shows 32 % in the trigger function and 15 % in the
lists of waiting processes. Of the 186 triggers, 39 come from `force` and
`release` in `tb_top.v` and about 40 from its other sensitivities and step
waits. Most of the rest are the RTL's clocks and the asynchronous resets of its
FIFOs. Of the 30 lists, 8 are the models' and 22 the testbench's.

Measured with the new models and changes outside the model files:

| Change | Effect |
|---|---|
| the three 1 ps samplers in `tb_top.v` moved to the falling core edge | time steps −5 %, `two_ping_basic` 51.2 s against 54.0 s. The 13 oldest cases and the 7 hold and readback cases gave the same `observed.txt`, but a `wait_triggers` step now sees its trigger one 100 ns poll later when the falling edge comes after the poll (one step in `hold_and_start_same_cycle`) |
| the feature defines of `tb_top.v` switched off (an upper bound for fewer forces and waits, not usable as it is) | 156 triggers, 24 lists, 11 % less CPU time over the first 1.8 ms of `two_ping_basic` |
| GCC profile feedback (`-fprofile-generate`, a 1.5 ms training run, `-fprofile-use`) | 16 % and 9 % faster side by side, in two states of the tree, the second with the same `observed.txt` |
| `-CFLAGS -O3`, `-flto` | no difference within the noise |

## Not checked

The gate-level run of `tb/netlist/netlist.mk` uses the same models and was not
run. The speed figures depend on the load of a shared machine, which varied by
more than the gain of any single change above. The 15,000 core cycles a
second asked for was not reached with the models alone.

## On the landing tree

The new model files were then run with the RTL of commit 28bb21f, from a
copy of the tree in a build folder of its own, with
`make -f tb/sim.mk sim-ci SIM_JOBS=12` on a machine shared with two other
builds. The 39 cases gave 38 passes and the listed miss
`readback_sram_reset`, failing on the same two SRAM model errors as before.
The whole target took 9 min 53 s, with the cases running at 5,700 to 8,400
core cycles a second (6,600 on average) twelve at a time.
