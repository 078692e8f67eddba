# RGMII and link capture, RGMII transmit clock, receive clock duty cycle, stale sample 0, core reset request, device figures, link clock insertion and link PLL feedback

The RGMII receive capture had about 0 ns of setup margin and the link capture
0 ns of hold margin on the assumed figures of the I/O timing description. A
delay line (DELAYG) now sits between every RGMII receive and link pad and its
IDDRX1F, 60 steps (1.5 ns) for RGMII and 20 steps (0.5 ns) for the link. The
PHY's receive delay is strapped off, because with it on the RGMII capture
needs 3.5 ns of delay and the line reaches 3.175 ns. The budgets, with the
clock spread (±0.1 ns) and the delay step spread (±10 %) counted, give
0.05 ns of setup and hold margin at RGMII and 0.35 ns at the link.

The RGMII transmit budget then still had 0.0 ns on each side. Clock and data
left edge-aligned, and the PHY's own transmit delay (2.0 ns ± 0.5 ns,
assumed) had to centre the clock for its 1.0 ns setup and hold. The PHY
model's check sat exactly on the edges of its window, so a transmit clock
whose half periods round to 3,999 ps, as the self-test stand-in's does when
the PHY's clock drifts, failed it by 1 ps. The PHY's transmit delay is now
strapped off, and the clock pad's output delay (DELAYG, 76 steps, 1.9 ns)
moves the forwarded clock behind the data, inside the I/O cell of its
ODDRX1F. Counting the duty cycle of `tx_clock` (±0.2 ns, assumed), which the
old budget left out and which shortens only the hold side, the budget gives
0.21 ns of setup and 0.21 ns of hold at the PHY.

The IDDRX1F model now stops a simulation on a setup or hold violation with
the budget's figures, the DELAYG model delays rising changes by 0.9 D and
falling ones by 1.1 D, and the front-end and PHY models put rising changes at
the early end of their skew windows and falling ones at the late end. The PHY
model also checks the image's transmit pins against its capture window, now
with its transmit delay off and the duty cycle added to the hold side, and
prints its least setup and hold margins apart. It takes the low nibble at
the rising edge of the forwarded clock and the high nibble at the falling
edge.

The link receiver now starts a ping only on a sample 0 whose ping number
differs from the last ping's (design review finding 25), and `clock_reset`
takes the core reset request with its 2,400-cycle delay and 64-cycle hold and
gives `cold_start`.

## Runs

### Input capture, stale sample 0 and core reset

The top-level runs used commit 18d2e4d with the changed files of this record
applied, because the working tree held unfinished changes of other units.
`cvl_top` was wired as the integration note asks (`clock_monitor` on
`core_lock_reset`, request bit 4 tied low).

| Run | Command | Result |
|---|---|---|
| link receiver unit test | `make -f tb/unit/link_receiver/unit.mk unit-link-receiver` | 55,326 of 55,326 events, margins 350 and 350 ps on all four lanes |
| the same in Icarus | `unit-link-receiver-icarus` | 55,326 of 55,326 events, same margins, 3 min 49 s |
| tracker of commit 18d2e4d, same stimulus | | `event 38552: expected start 010e, observed start 010d`, 16,774 mismatches |
| lane delay 0 steps | `-DLANE_DELAY_STEPS=0` | `ERROR hold of D is 1500 ps, the budget needs 1600 ps` |
| top-level case `stale_sample_zero`, with the model of the working tree | `make -f tb/sim.mk sim CASE=stale_sample_zero` | reports 1 to 3 carry flags 4000, no drop; the model check fails only on flag 15 (velocity valid) and the boot record, which commit 18d2e4d does not build |
| the same with the tracker of commit 18d2e4d | | reports 1 to 3 carry flags 6001, 6003 and 6003, dropped pings |
| clock and reset unit test | `make -f tb/unit/clock_reset/unit.mk unit-clock-reset` | reset 2,400 cycles after the request, held 67 cycles (64 and the synchronizer's 3), in Verilator and Icarus |
| three faults in `clock_reset` | `unit-clock-reset-mutants` | all three caught |
| every top-level case | `make -f tb/sim.mk sim-ci SIM_JOBS=3` | 13 passed, 0 failed, 6 min 30 s |
| `two_ping_basic`, link without delay | `INPUT_DELAY_STEPS = 0` | `IDDRX1F tb_top.dut.link.capture[1]... ERROR hold of D is 1500 ps, the budget needs 1600 ps` |
| `two_ping_basic`, PHY receive delay on, no delay line | | `IDDRX1F tb_top.dut.host.receive_pad[0]... ERROR setup of D is 300 ps, the budget needs 600 ps` |
| out of context, seed 1 | `unit-link-receiver-ooc` | link_clock 192.05 MHz, core_clock 209.07 MHz (167 and 160 asked) |
| out of context, seed 2 | `SEED=2` | link_clock 195.96 MHz, core_clock 194.48 MHz |
| full place and route, seed 1 | `make pnr` | every clock met, 141 of 141 SRAM and RGMII pads registered in their I/O cells |

Least margins over the 13 cases, from the IDDRX1F and PHY models:

| Registers | Setup | Hold |
|---|---|---|
| link, 52 register runs | 349 ps | 349 ps |
| RGMII receive, 65 register runs | 50 ps | 49 ps |
| PHY transmit capture, before the transmit change | 0 ps | 0 ps |

The 1 ps below the budgets is the rounding of the models' edge times.

Out of context, `link_receive_path` takes 1,519 LUT4, 947 TRELLIS_FF, 53
CCU2C, 34 TRELLIS_DPR16X4 and 1 DP16KD. The worst link_clock path on seed 1
runs from `framer.word` through the CRC compare, the worst core_clock path from
`tracker.expected` through the index compares.

The full route took 14 min 42 s and reached 126.9 MHz on core_clock, 159.0 MHz
on link_clock, 190.1 MHz on the RGMII receive clock, 135.2 MHz on sram_clock
and 173.1 MHz on tx_clock. Its configuration holds `DELAY.DEL_VALUE 0010100`
(20) on the four link pads and `0111100` (60) on the five RGMII receive pads,
and IOLOGIC stays at 76 cells, so each delay line shares the I/O cell of its
IDDRX1F.

| Capture | Before | After |
|---|---|---|
| RGMII receive setup, hold | −0.3 ns, 0.7 ns | 0.05 ns, 0.05 ns |
| link setup, hold | 0.9 ns, −0.1 ns | 0.35 ns, 0.35 ns |
| `two_ping_basic` wall time | 19.7 s | 38.5 s |

### Transmit clock

The transmit runs used commit 7428475, whose `rtl` and `tb` are those of
18d2e4d, with the changed files of this record and the same `cvl_top`
wiring. The PHY model runs with its drift on (−60 ppm, the default) in every
run below. For the self-tests, the stand-ins of `tb/selftest` forwarded their
transmit clock through the same 76-step DELAYG.

| Run | Command | Result |
|---|---|---|
| self-tests before the change, drift on | `tb/selftest/run.sh` | 17 passed, 3 failed: `top`, `top_anchors` and `top_trigger_shift`, with `phy: ERROR transmit pins change 3999 ps after a clock edge, inside the capture window from 0 to 4000 ps` |
| the same after the change | | 20 passed, 0 failed, transmit margins 210 and 209 ps |
| `two_ping_basic` | `make -f tb/sim.mk sim CASE=two_ping_basic` | passed, `phy: transmit capture margins 210 ps of setup and 210 ps of hold at the least, 0 violations` |
| every top-level case | `make -f tb/sim.mk sim-ci SIM_JOBS=3` | 13 passed, 0 failed, 6 min 21 s, 210 and 210 ps in all 13 |
| `two_ping_basic`, PHY transmit delay strapped on again | `TX_CLOCK_DELAY_PS = 2000`, `TX_DELAY_TOLERANCE_PS = 500` | 4,183 errors, `phy: ERROR transmit pins change 1910 ps after a clock edge, inside the capture window from 0 to 4200 ps` |
| `two_ping_basic`, clock edge-aligned as in the first design | `host_port.v` of 18d2e4d | 4,183 errors, `phy: ERROR transmit pins change 0 ps after a clock edge, inside the capture window from -1500 to 1700 ps` |
| host port unit test | `make -f tb/unit/host_port/unit.mk unit-host-port` | passed once the unit test's PHY takes the transmit nibbles at the clock edges; with its 2 ns capture delay it gets no frame (`FAIL arp reply: no frame`) |
| lint | `make lint` | no warning |
| clock plan | `python3 flow/clock_check.py` | `3 PLLs, 3 LPF frequencies and 5 clocks agree with the clock plan`, no PLL changed |
| full place and route, seed 1 | `make pnr` | every clock met, 141 of 141 SRAM and RGMII pads registered in their I/O cells, 0 hold violations; `crossings.py` reports 19 problems, none on a transmit pad |
| bitstream of that route | `ecppack --compress` | written |

The route took 21 min 51 s with synthesis and reached 127.0 MHz on
core_clock, 171.4 MHz on link_clock, 167.7 MHz on the RGMII receive clock,
141.7 MHz on sram_clock and 166.8 MHz on tx_clock. The I/O cell of
`rgmii_tx_clock` holds `DELAY.OUTDEL ENABLED` and `DELAY.DEL_VALUE 1001100`
(76) beside its ODDRX1F, and IOLOGIC stays at 76 cells. Of the 19 crossing
problems, 10 are the readback FIFOs of the clock plan, which commit 7428475
does not build, and 9 are the delayed receive and link pads, whose IOLOGIC
takes the pad on its DI input where `crossings.py` expects PADDI. With DI
taken as a pad input as well, the check of the same route leaves only the
10 readback FIFOs.

| Transmit capture at the PHY | Before | After |
|---|---|---|
| budget, setup and hold | 0.0 ns, 0.0 ns (−0.2 ns of hold with the duty cycle) | 0.21 ns, 0.21 ns |
| PHY model over the 13 cases | 0 ps, 0 ps | 210 ps, 210 ps |
| PHY model in the self-tests, drift on | −1 ps, 11 errors in `top` | 210 ps, 209 ps |

### Receive clock duty cycle

The RGMII receive budget left out the duty cycle of the PHY's receive clock.
RGMII lets its high and low times run from 45 % to 55 % of the period (Duty_G
in the RGMII v2.0 timing table, as the KSZ8795CLX data sheet reprints it). A
3.6 ns high time ends the rising-edge nibble 0.4 ns early, so at 60 steps the
hold margin falls from 0.05 ns to −0.35 ns while setup keeps 0.05 ns. The
data window at the pads is then 2.2 ns, no wider than the register's assumed
setup, hold and clock spread alone, so no delay setting closes. The margins
balance at 68 steps with −0.17 ns on each side. The link had the same gap on
its falling edges. The duty error of `link_clock` (±0.2 ns, assumed as for
`tx_clock`, which shares its VCO and divider) takes 0.2 ns from each side of
the falling-edge capture and leaves 0.15 ns at the unchanged 20 steps.

No published GDDRX1 setup and hold, and no input delay step, were found for
the ECP5. The search reached the technical note ECP5 and ECP5-5G High-Speed
I/O Interface, whose section on timing analysis for high-speed DDR interfaces
points to the External Switching Characteristics section of the family data
sheet and works one example for another interface (a centred GDDRX2 input on
an edge clock at 400 MHz, 0.32 ns of setup and of hold). The register's
0.5 ns and 1.5 ns, the clock insertion and the delay step therefore stay
assumed.

Neither DELAYG setting changed. The link stays at 20 steps, the balance point
with the duty term too. The RGMII receive stays at 60 steps, the centre for an
exact 50 % clock. 68 steps has the better worst case, but it fails setup at
every duty cycle, and its centre moves with the register's `tH − tS`, which
the data sheet figures will change. The IDDRX1F model keeps its figures,
because the duty terms belong to the clocks, and now reports rising and
falling edges apart. The committed PHY and front-end models make every clock
at exactly 50 %, so the duty runs below used local copies of the two models
with one parameter each: the PHY's receive-clock high time (45 % or 55 %),
and a shift that starts each link bit taken by a falling edge 0.2 ns late and
ends it 0.2 ns early.

The runs used a copy of the working tree taken after commit 97ed8da, whose
own top level does not build (its `cvl_top` connects ping sequencer and MAC
array ports that are only in the working tree), with the 13 cases of that
commit.

| Run | Command | Result |
|---|---|---|
| every top-level case, exact duty cycle | `make -f tb/sim.mk sim-ci SIM_JOBS=3` | 13 passed, 0 failed, 11 min 51 s |
| every top-level case, link falling-edge bits 0.2 ns short at each end | the same | 13 passed, 0 failed, 13 min 52 s, link falling edges 149 ps and 149 ps, rising edges 549 ps and 549 ps (the shift widens them) |
| `two_ping_basic`, PHY clock at 45 %, 60 steps | `make -f tb/sim.mk sim CASE=two_ping_basic` | `IDDRX1F tb_top.dut.host.receive_pad[3].capture...: ERROR hold of D at a rising edge is 1250 ps, the budget needs 1600 ps` |
| the same at 55 % | | `...receive_pad[0].capture...: ERROR hold of D at a falling edge is 1250 ps, the budget needs 1600 ps` |
| `two_ping_basic`, PHY clock at 50 %, 68 steps | | `...receive_pad[0].capture...: ERROR setup of D at a rising edge is 430 ps, the budget needs 600 ps` |
| the same at 45 % | | `...receive_pad[3].capture...: ERROR hold of D at a rising edge is 1430 ps, the budget needs 1600 ps` |
| `two_ping_basic`, link at 26 steps, falling-edge bits short | | `IDDRX1F tb_top.dut.link.capture[0].pad_register...: ERROR setup of D at a falling edge is 584 ps, the budget needs 600 ps` |
| the same at an exact duty cycle | | passed, margins 184 ps of setup and 484 ps of hold on both edges |
| link receiver unit test, exact duty cycle | `make -f tb/unit/link_receiver/unit.mk unit-link-receiver` | 55,326 of 55,326 events, margins 350 and 350 ps at both edges of all four lanes |
| model self-tests | `make -f tb/sim.mk tb-selftest` | 37 passed, 0 failed |

Least margins over the 13 cases, from the IDDRX1F and PHY models:

| Registers | Setup | Hold |
|---|---|---|
| link, rising edges, 52 register runs | 349 ps | 349 ps |
| link, falling edges, 52 register runs | 349 ps | 349 ps |
| link, falling edges, bits short | 149 ps | 149 ps |
| RGMII receive, rising edges, 52 register runs | 50 ps | 49 ps |
| RGMII receive, falling edges, 65 register runs | 50 ps | 49 ps |
| PHY transmit capture | 210 ps | 210 ps |

RX_CTL carries the same value at both edges inside a frame, so its rising
edges never see a hold time and report no margin. That is why the RGMII
rising edges count 52 register runs against 65.

| Budget, setup and hold | Before | After |
|---|---|---|
| link, rising edges, 20 steps | 0.35 ns, 0.35 ns | 0.35 ns, 0.35 ns |
| link, falling edges, 20 steps | 0.35 ns, 0.35 ns | 0.15 ns, 0.15 ns |
| RGMII receive, 60 steps | 0.05 ns, 0.05 ns | 0.05 ns, −0.35 ns at 45 % or 55 % |
| RGMII receive, 68 steps | | −0.17 ns, −0.17 ns |

## Not checked

The RGMII receive budget is negative at the RGMII duty limits with every
delay setting, on the assumed register figures. No ECP5 figure of the budgets
comes from a data sheet: the register's setup and hold, the delay step and
its spread, the clock insertion and the duty cycles of `tx_clock` and
`link_clock` are all assumed, as are the PHY's skew and its transmit setup
and hold. The committed models make every receive clock at exactly 50 %, so
CI checks the receive captures without their duty terms, which only the runs
with local model copies above made, and the link receiver unit test has none.
No DELAYG setting changed, so place and route was not run again. nextpnr does not time the pads, so the
budgets rest on the sums of the I/O timing description and the models'
checks alone. The simulated `tx_clock` has an exact duty cycle, so the duty
error is only added to the check's window and never made. The self-tests of
commit 7428475 instantiate IDDRX1F without a delay line and forward their
transmit clock without one, so they fail with the models of this record
until their stand-ins gain both.

## Device figures and the link clock insertion

### Cause

The RGMII receive budget did not close at RGMII's duty limits, −0.17 ns on
each side at best, because the IDDRX1F figures it assumed (0.5 ns of setup and
1.5 ns of hold at the pad) took 2.0 ns of the 2.2 ns window. Those figures
were guesses. The Project Trellis ECP5 timing database, which nextpnr-ecp5
times with, gives the register 305 ps of setup and 197 ps of hold to its clock
at speed grade 8, and the input buffers their own delays (826 to 876 ps in
LVCMOS25, 437 ps in LVDS). Referred to the pad, with the 50 ps routed arc into
the IOLOGIC, the RGMII registers need 1.231 ns of setup and −0.679 ns of hold,
an aperture of 0.55 ns.

The link budget had `I` = 0, because the link PLL's feedback was taken to
remove the clock insertion. In the routed design it does not. When nextpnr
promotes `link_clock` to a global network, it moves every user of the net
behind the new DCCA except the PLL's own CLKFB, which stays on the PLL output
and is routed through fabric (`ROUTING` of net `link_clock` in `routed.json`):

```
X2/Y94/JF0      X2/Y95/0_-1_JCLKOP_PLL->0_-1_JF0
X3/Y94/H02E0001 X2/Y94/0_0_JF0->1_0_H02E0001
X3/Y94/V00T0000 X3/Y94/0_0_H02E0001->0_0_V00T0000
X3/Y94/JCLK0    X3/Y94/0_0_V00T0000->0_0_JCLK0
X2/Y94/JCLKFB3  X2/Y95/1_-1_JCLK0->0_-1_JCLKFB3
```

The routed delays give that arc 699 ps, the arc from CLKOP to the DCCA
150 ps and every global arc 0 ps. The PLL therefore removes 0.7 ns of fabric
routing, not the global network, and the clock reaches the link's registers
0.437 + 0.25 − 0.699 + 0.15 + 1.9 = 2.04 ns after its pin, where 1.9 ns is
what the assumed 3.0 ns RGMII insertion leaves for the global network after
the RGMII clock's buffer and its route to the DCCA. With the database figures
the old 20 steps leave 0.10 ns of hold at the link's rising edges and
−0.10 ns at its falling edges.

### Fix

The I/O timing description now takes every ECP5 register and buffer figure
from the database, marked *(database)*, and the arcs in and next to the I/O
cells from the route, marked *(routed)*. The board, PHY, SRAM, insertion,
duty and delay step figures stay assumed. Every input budget was worked again
with the pad-referred `tS` and `tH` and the ranges of `I` over which each
setting closes.

| Setting | Before | After | Reason |
|---|---|---|---|
| link lane delay (`INPUT_DELAY_STEPS`) | 20 | 60 | centres the bit for `I` = 2.04 ns |
| RGMII receive delay (`RECEIVE_DELAY_STEPS`) | 60 | 10 | the input buffer takes most of the insertion |
| PHY receive delay strap | off | off | 0.69 ns against 0.41 ns, and twice the tolerance to `I` |
| SRAM clock delay (`CLOCK_DELAY_STEPS`) | 100 | 100 | the SRAM budget closes at every DEL_VALUE |
| transmit clock delay | 76 | 76 | clock and data share register and buffer, unchanged budget |

| File | Change |
|---|---|
| `tb/primitives/IDDRX1F.v` | `SETUP_PS` 305 and `HOLD_PS` 197, the database's figures at D and SCLK |
| `tb/models/front_end_link_model.v` | `CAPTURE_INSERTION_PS` 2,040 and `PAD_SHORTEST_PS`, `PAD_LONGEST_PS` 487: the clock is sent 1,553 ps late by a forked update, and the lanes keep their timing |
| `tb/models/rgmii_phy_model.v` | `PAD_SHORTEST_PS` 876 and `PAD_LONGEST_PS` 926: the clock loses 876 ps, a falling pin comes 50 ps later |
| `tb/models/sync_sram_model.v` | `SETUP_PS` 2,629, `HOLD_PS` 1,369, `READ_VALID_PS` 9,502, `READ_HOLD_PS` 5,843 |

The input buffer delay depends on the pin's I/O type, which the IDDRX1F model
cannot know without a simulation parameter in the RTL or a `defparam` into
the image, which the netlist run would not find. The board models know their
pins, so they apply it, and the register model keeps the database's own
figures. No negative hold then reaches the register model, which samples D
at the clock edge as the register does. A register's margins in `sim.log`
are still those of its pad-referred budget.

The first version of the front-end change forked the late clock update with
`bit_index % 2 == 0` as its argument. Verilator reads a forked call's
argument only when the new process first runs, after the serializer had
counted on to the next bit, so `link_clock` came out inverted. Every frame
still decoded, because the comma alignment finds either bit order, and only
the duty run showed it, with the shortened bits reported at the rising edges.
The level now goes through a task argument, as in the PHY model.

### Runs

Every run used a copy of the working tree in a build folder of its own.
The place and route and the single runs of `two_ping_basic` ran on commit
5f05fc9 with this record's files, each single run in its own copy with the
edit named. `sim-ci`, the unit and self-tests, lint and the clock check ran
on fa72c87 with the same files, after that commit had changed the SRAM pads'
reset logic.

| Run | Command or edit | Result |
|---|---|---|
| every top-level case | `make -f tb/sim.mk sim-ci SIM_JOBS=6` | 39 passed, 0 failed, 12 min 24 s, 9,286 core cycles a second on average |
| PHY clock at 45 %, link falling-edge bits 0.2 ns short | `RX_HIGH_PERCENT(45)`, `LINK_CLOCK_DUTY_PS(200)` in `tb_top.v` | passed; RGMII rising edges 694 and 703 ps, falling 694 and 1,503 ps; link falling edges 797 and 799 ps, rising 1,197 and 1,199 ps |
| the same at 55 % | `RX_HIGH_PERCENT(55)` | passed; RGMII falling edges 694 and 703 ps, rising 694 and 1,503 ps; link as above |
| RGMII receive at the old 60 steps | `RECEIVE_DELAY_STEPS = 60` | `IDDRX1F tb_top.dut.host.receive_pad[0].capture.violation: ERROR hold of D at a rising edge is 276 ps, the budget needs 297 ps`. The data comes 0.68 ns late, so its change lands just after the edge that should take it |
| link at the old 20 steps, falling-edge bits short | `INPUT_DELAY_STEPS = 20`, `LINK_CLOCK_DUTY_PS(200)` | `IDDRX1F tb_top.dut.link.capture[1].pad_register.violation: ERROR hold of D at a falling edge is 197 ps, the budget needs 297 ps` |
| link at 20 steps, exact duty cycle | `INPUT_DELAY_STEPS = 20` | passed, 2,097 ps of setup and 99 ps of hold margin, as the budget without `d` |
| SRAM clock forwarded in phase, 100 steps | `.D0(1'b1), .D1(1'b0)` on `clock_forward` | `sram_a: ERROR setup violated on a control input`, 33,135 errors |
| PHY receive delay on, 82 steps | `RX_CLOCK_DELAY_PS(2000)`, `RX_SKEW_PS(1000)`, `RECEIVE_DELAY_STEPS = 82` | no frame answered. The same binary stopped at 1.4 ms (`+stop_us=1400`) shows 414 and 424 ps at every RGMII register, as the budget. The DELAYG model drops the 1.95 ns low pulses that the PHY model's ±1.0 ns corners leave, because they are shorter than its longest delay (2.255 ns) |
| the same with `RX_SKEW_PS(800)` | | passed, 614 and 624 ps |
| PHY receive delay on, 10 steps | `RX_CLOCK_DELAY_PS(2000)`, `RX_SKEW_PS(1000)` | no frame answered, and no register check fails: the edge falls inside the skew window, where the model's changes sit at its ends |
| model guards | Icarus, front end with `CAPTURE_INSERTION_PS(100)`, PHY with `PAD_LONGEST_PS(4000)` | `link: insertion, buffer delays or skew outside what the model can show` and `phy: receive skew, buffer delays or insertion outside what the model can show`; at 2,040 ps and 3,400 ps no stop |
| link receiver unit test | `make -f tb/unit/link_receiver/unit.mk unit-link-receiver` | 55,326 of 55,326 events, margins 545 and 1,653 ps at 20 steps with its own centred stimulus |
| model self-tests | `make -f tb/sim.mk tb-selftest` | 35 passed, 2 failed: `link` (`clock edge 53 ps after a lane 0 change`, its check wants the forwarded clock in the middle of the bit at the model's pins) and `sram` (`data bus driven by both sides`, it drives write data 4 ns after an edge, inside the new read window) |
| self-tests with both adjusted in a scratch copy | insertion taken off the clock in `link_selftest.v`, write data at 6.5 ns in `sram_selftest.v` | 37 passed, 0 failed; the adjusted link check stops on a clock 800 ps later than the model's insertion (`clock edge 3300 ps after a lane 0 change`) |
| lint and clock plan | `make lint`, `python3 flow/clock_check.py` | no warning; `3 PLLs, 3 LPF frequencies and 5 clocks agree with the clock plan` |
| full place and route, committed seed 2 | `make pnr` | every clock met, 0 hold violations, 141 of 141 SRAM and RGMII pads registered in their I/O cells, every crossing within its bound, 15 min 57 s |
| feedback trial, four link lanes and the link PLL alone | yosys and nextpnr on a small design, once as the image has it and once with a DCCA in the RTL and CLKFB on its output | the first routes CLKFB through fabric with 699 ps; the second from the global network (`X3/Y94/G_HPBX0000 -> JCLK0 -> JCLKFB3 -> CLKFB`), reported as 0 ps |

Least margins over the 39 cases, from the IDDRX1F and PHY models, at an
exact duty cycle:

| Registers | Setup | Hold |
|---|---|---|
| link, rising and falling edges, 156 register runs each | 997 ps | 999 ps |
| RGMII receive, rising edges, 156 register runs | 694 ps | 1,103 ps |
| RGMII receive, falling edges, 195 register runs | 694 ps | 1,103 ps |
| PHY transmit capture, 39 runs | 210 ps | 210 ps |

The budgets give 0.995 and 1.003 ns at the link and 0.694 and 1.104 ns at
the RGMII registers with a 50 % clock. The models round `I` to 2,040 ps and
their edge times to whole picoseconds.

From the route:

```
Info: Max frequency for clock                   '$glbnet$link_clock': 182.05 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rx_clock$TRELLIS_IO_IN': 143.35 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                   '$glbnet$core_clock': 129.55 MHz (PASS at 120.00 MHz)
```

The configuration holds `DELAY.DEL_VALUE 0111100` (60) in the four link
IOLOGIC cells, `0001010` (10) in the five RGMII receive cells, `1100100`
(100) with `DELAY.OUTDEL ENABLED` in the two SRAM clock cells and `1001100`
(76) in the transmit clock cell. The routed delays give 50 ps from every PIO
to its IOLOGIC, 100 ps from every IOLOGIC output and 50 ps from every
tristate output to its PIO, 250 ps from the link and RGMII clock pads to the
link PLL's CLKI and to the RGMII DCCA, 699 ps for the link PLL's feedback
(696 ps for the other two PLLs), 0 ps on every global arc, and 3.18 ns from
the MISO pad to its capture flop.

Budget margins, setup and hold:

| Budget | Before | After |
|---|---|---|
| link, rising edges | 0.35 ns, 0.35 ns (20 steps, `I` = 0) | 1.00 ns, 1.00 ns (60 steps, `I` = 2.04 ns) |
| link, falling edges | 0.15 ns, 0.15 ns | 0.80 ns, 0.80 ns |
| link at 20 steps with the database figures and `I` = 2.04 ns | | 1.89 ns, −0.10 ns at the falling edges |
| RGMII receive at the duty limits | 0.05 ns, −0.35 ns (60 steps), −0.17 ns each at 68 steps | 0.69 ns, 0.70 ns (10 steps) |
| RGMII receive at 60 steps with the database figures | | −0.68 ns, 1.83 ns |
| RGMII receive, PHY delay on | no setting, 3.5 ns asked | 0.41 ns, 0.42 ns (82 steps, not built) |
| SRAM pins, address and controls | 5.15 ns, 1.15 ns | 4.87 ns, 1.42 ns |
| SRAM pins, write data | 5.15 ns, 1.15 ns | 4.87 ns, 1.13 ns |
| SRAM read capture | 2.35 ns, 1.15 ns | 2.99 ns, 3.34 ns |
| RGMII transmit | 0.21 ns, 0.21 ns | 0.21 ns, 0.21 ns |

For comparison, the speed grade 6 figures of the same database give, at the
built settings, 0.60 ns and 0.86 ns at the link's falling edges, 0.47 ns and
0.73 ns at the RGMII duty limits, 1.07 ns of write data hold at the SRAM and
2.32 ns and 3.77 ns at the read capture.

### Not checked

No figure was measured on a device or a board. The database gives one corner
for each register arc and a range for each buffer, and its IDDRX1F entry
gives setup and hold at the rising edge only, which the budgets apply to
both edges. The global network delay (1.9 ns, from the assumed 3.0 ns RGMII
insertion) is in both input budgets, which close together for 1.21 ns to
2.60 ns of it. The DELAYG step stays assumed, and nextpnr writes no DEL_MODE
preset. A DCCA in the RTL with CLKFB on its output would remove most of the
link's insertion, as the trial routed it, but it needs the clock plan, its
check and a DCCA model, and was not built into the image. The register
models check the ends of each skew window only, so a setting whose edge falls
inside the window is caught by the frame checks, not by the register model.
The DELAYG model is inertial, like the delayed assignment it replaced, and
drops a pulse shorter than 1.1 `D`, so the PHY's receive delay on at 82
steps could not be simulated with the ±1.0 ns corners. The link receiver
unit test still drives a centred clock at 20 steps, and the bank controller
unit test's SRAM model keeps the old four figures. The `link` and `sram`
model self-tests fail until their checks take the new figures, as in the
scratch copy above. The flash MISO routing is that of the committed seed
only. The duty runs used `two_ping_basic` alone.

## Link PLL feedback through the global network

### Cause

The section above left the link budget resting on an assumed global network
delay. nextpnr-ecp5 promotes a PLL output to a global network by putting a
DCCA behind it and moving every user of the net behind the buffer except a
CLKFB, which stays on the PLL's own output. The link PLL's loop therefore
held 699 ps of fabric routing instead of the buffer and the network, the
clock reached the link registers `I` = 2.04 ns after its pin with 1.9 ns of
assumed global network delay in it, and the 60 lane steps closed only for
`I` from 1.24 ns to 2.84 ns.

### Fix

`clock_reset` now drives `link_clock` through its own DCCA,
`link_clock_buffer`, and takes the link PLL's CLKFB from the buffer's output.
nextpnr sees a net that is already global and routes CLKFB from the global
network into the PLL's tile. The buffer, its 150 ps input route and the
network are then inside the loop, and `I` is the LVDS buffer and the route to
CLKI, 0.437 + 0.25 = 0.687 ns, plus `g`, the network's delay to the link
registers less its delay to CLKFB, which nextpnr gives no figure and the
budget takes as 0 (assumed). The lane delay is balanced again for that `I`.
The core and transmit PLLs are unchanged.

FEEDBK_PATH stays CLKOP. In a small design of the link PLL, its buffer and
four lanes, USERCLOCK made nextpnr print `Unable to determine output
frequencies for PLL 'pll' with FEEDBK_PATH=USERCLOCK` and time `link_clock`
at its 12 MHz default. Its configuration text differed from CLKOP's only in
the enum line, and `ecppack` wrote byte-identical bitstreams for the two. The
Project Trellis database gives CLKOP, CLKOS to CLKOS3 and USERCLOCK no bits
and the INT_ settings bits of their own, and the CLKFB input mux selects
`JCLKFB3` (the neighbouring routing tile's `JCLK0`) in every one of these
designs.

| Setting or figure | Before | After |
|---|---|---|
| CLKFB of `link_pll` | CLKOP, routed through fabric, 699 ps | `link_clock_buffer` output, from the global network, 0 ps in nextpnr |
| `I` of the link registers | 2.04 ns, 1.9 ns of it assumed | 0.687 ns, `g` = 0 assumed |
| `INPUT_DELAY_STEPS` | 60 | 6 |
| link, rising edges, setup and hold | 1.00 ns, 1.00 ns | 1.13 ns, 1.14 ns |
| link, falling edges | 0.80 ns, 0.80 ns | 0.93 ns, 0.94 ns |
| link closes for | `I` 1.24 to 2.84 ns | `I` −0.24 to 1.62 ns, `g` −0.93 to 0.93 ns |
| settings with all four margins positive | 25 to 88 steps | 0 to 39 steps |
| old 60 steps with the new `I` | | −0.36 ns of setup at the rising edges |
| RGMII receive, 10 steps | closes for 1.21 to 2.60 ns of global network delay | unchanged |
| `CAPTURE_INSERTION_PS` of the front-end model | 2,040 | 687 |

| File | Change |
|---|---|
| `rtl/top/clock_reset.v` | `link_clock_buffer` DCCA, CLKOP on `link_pll_output`, CLKFB on `link_clock` |
| `rtl/link/link_receiver.v` | `INPUT_DELAY_STEPS` 6 |
| `tb/primitives/DCCA.v` | new model, CLKI gated by CE with no process of its own |
| `tb/models/front_end_link_model.v` | `CAPTURE_INSERTION_PS` 687 |
| `flow/clock_check.py` | every DCCA against the plan's buffer table, CE tied high, and the CLKFB net of each PLL against the plan's CLKFB column |
| `doc/clocks_resets.rst` | clock table, CLKFB column, buffer table, link PLL text |
| `doc/io_timing.rst` | routed and assumed figures, link rows, link section, testbench figures |

### Runs

Every run used an export of the working tree (commit ffad585 with this
record's files) in a build folder of its own. `rtl/host/packet_engine.v` was
taken at ffad585, because another change to it was under way. The
declaration of `link_pll_output` moved three lines up after `sim-ci` and the
place and route had read the sources, which changes no logic.

| Run | Command or edit | Result |
|---|---|---|
| feedback trial | yosys and nextpnr, seed 1, the link PLL, four lanes and one flop, five variants | nextpnr's own buffer: CLKFB 699 ps through fabric; DCCA in the RTL with CLKOP, USERCLOCK or INT_OP: CLKFB from `G_HPBX0000` at 0 ps; DCCA with CLKFB ahead of it: 699 ps again |
| lint | `make lint` | no warning |
| clock plan | `make clock-check` | `3 PLLs, 1 global buffers, 3 LPF frequencies and 5 clocks agree with the clock plan` |
| planted row P008 | `plant_bugs.py apply P008`, then the check | `tx_pll: FREQUENCY_PIN_CLKOP 100, derived 125 MHz`, exit 1 |
| CLKFB ahead of the buffer | `.CLKFB(link_pll_output)` | `link_pll: CLKFB on link_pll_output, plan CLKOP through ``link_clock_buffer`` (link_clock)`, exit 1 |
| other bad settings | FEEDBK_PATH INT_OP or USERCLOCK, no buffer, CE on `link_lock`, plan without the buffer | each fails the check, with 3, 3, 5, 1 and 1 differences |
| link receiver unit test | `make -f tb/unit/link_receiver/unit.mk unit-link-receiver` | 55,326 of 55,326 events, 545 and 1,653 ps at its own 20 steps and centred clock, 35 s |
| every top-level case | `make -f tb/sim.mk sim-ci SIM_JOBS=6` | 39 passed, 0 failed, 828 s |
| link falling-edge bits 0.2 ns short | `LINK_CLOCK_DUTY_PS(200)` in `tb_top.v`, `two_ping_basic` | passed; falling edges 929 and 937 ps, rising 1,329 and 1,337 ps |
| old lane setting | `INPUT_DELAY_STEPS = 60`, `two_ping_basic` | `IDDRX1F tb_top.dut.link.capture[0].pad_register.violation: ERROR setup of D at a falling edge is 49 ps, the budget needs 405 ps` |
| place and route, seed 2 | `make pnr` | stopped in packing, see below |
| the same with `bank_pads.v` changed | `make pnr` | every clock met, 0 hold violations, 141 of 141 pads registered, 75 of 75 crossing rows within their bounds, 14 min 1 s |

Least margins over the 39 cases at an exact duty cycle:

| Registers | Setup | Hold |
|---|---|---|
| link, rising and falling edges, 156 register runs each | 1,129 ps | 1,137 ps |
| RGMII receive, rising edges, 156 register runs | 694 ps | 1,103 ps |
| RGMII receive, falling edges, 195 register runs | 694 ps | 1,103 ps |
| PHY transmit capture, 39 runs | 210 ps | 210 ps |

The budget gives 1.130 ns and 1.138 ns at the link. The model rounds `I` to
687 ps.

The first place and route stopped with `ERROR: Failed to pack flipflop
'bank_b.pads.write_enable_n_q_TRELLIS_FF_Q' with 'syn_useioff' set into
IOLOGIC`, and `make pack` stops with the same line on an export of ffad585
alone. Since fa72c87 the SRAM pads' output enable reads `chip_enable_n_q` and
`write_enable_n_q` back into a three-stage read history, so those two pad
registers also feed the fabric and no longer fit their I/O cells. For the
route we registered the read on the pads again from the command
(`read_on_pads <= !reset && command_valid && !command_write`), which gives the
same value on every edge, in the export's `bank_pads.v` only. `sim-ci` and the
two single runs used the file of ffad585.

From the route of seed 2:

```
Info:     Derived frequency constraint of 125.0 MHz for net clocks.link_pll_output
Info:     Derived frequency constraint of 125.0 MHz for net link_clock
Info: Max frequency for clock                           'link_clock': 153.89 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                   '$glbnet$core_clock': 124.24 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                   '$glbnet$sram_clock': 127.91 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock                     '$glbnet$tx_clock': 168.32 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rx_clock$TRELLIS_IO_IN': 151.54 MHz (PASS at 125.00 MHz)
```

The routed CLKFB path of `link_clock` (`ROUTING` in `routed.json`) and the
lanes' clock:

```
X13/Y94/L_HPBX0400  X13/Y94/0_0_G_VPTX0400->0_0_L_HPBX0400
X3/Y94/JCLK0        X3/Y94/0_0_G_HPBX0400->0_0_JCLK0
X2/Y94/JCLKFB3      X2/Y95/1_-1_JCLK0->0_-1_JCLKFB3
X2/Y94/CLKFB        X2/Y95/0_-1_JCLKFB3->0_-1_CLKFB
X2/Y94/CLKFB_PLL    X2/Y95/0_-1_CLKFB->0_-1_CLKFB_PLL

X13/Y83/L_HPBX0400  X13/Y83/0_0_G_VPTX0400->0_0_L_HPBX0400
X1/Y83/JCLK0        X1/Y83/0_0_G_HPBX0400->0_0_JCLK0   -> X0/Y83/JCLKA_IOLOGIC
```

and the lanes at rows 85, 86 and 88 the same way. The routed delays give
250 ps from the clock pad to CLKI, 150 ps from CLKOP to `link_clock_buffer`
and 0 ps to CLKFB and to every link I/O register. The configuration sets
`N1_CLKFB N1_JCLKFB3` and `FEEDBK_PATH CLKOP` in the link PLL's tile, and
`DELAY.DEL_VALUE 0000110` (6) in the four link I/O cells. Resources were
30,250 LUT4 and carry halves, 21,400 flip-flops and 5 global buffers.
`core_clock` reached 124.2 MHz against 129.6 MHz in run 8 of the full-chip
record, on a netlist that also carries the `bank_pads.v` change.

### Not checked

`g` has no figure from any source read here: nextpnr gives every global arc
0 ps and the database has none. The link closes for `g` from −0.93 ns to
0.93 ns. Only seed 2 was routed, and another placement can take the feedback
from another row or spine column. The PLL was not tried on a device with its
feedback through the global network, so its lock and static phase error
there are unmeasured. The ECP5 sysCLOCK PLL guide was not available to read,
so FEEDBK_PATH rests on what nextpnr and the database do with it. The DCCA
model does not show the device's glitch-free enable. The link receiver unit
test keeps its centred clock and 20 steps, so only the top-level cases run the
new setting. The model self-tests were not run. `make pnr` passes only with
the `bank_pads.v` change above, which is not in the tree, and
`make pack`, and with it `make test`, fails on ffad585.

## Interface budgets after their review: transmit clock pulse width, receive clock at the shortest period, pad skew across banks, fixed delay of the delay cell

### Cause

A review of the I/O timing description worked its budgets again and showed
these faults on the RGMII and SRAM side (the link's go with the link PLL's
feedback above).

- The DELAYG model delayed rising changes by 0.9 `D` and falling ones by
  1.1 `D`, so the forwarded transmit clock came out high for 4.38 ns and low
  for 3.62 ns, 3.42 ns with the ±0.2 ns duty error of `tx_clock`, below
  RGMII's 3.6 ns. No budget had the clock's high and low times, and the
  PHY model did not check them.
- The RGMII receive budget took its shortest clock high time as 45 % of
  8.0 ns. The RGMII timing table that it cites also lets the period run
  from 7.2 ns, so the shortest high or low time is 3.24 ns. At the 10 steps
  of the image that leaves 0.34 ns of hold. CI never made the PHY's duty
  cycle at all, because the model's `RX_HIGH_PERCENT` stayed at 50.
- The 0.3 ns pad skew is for two pads of one bank, and the SRAM budgets
  applied it to data pins in another bank than their clock (bank 2 against
  bank 3 for SRAM A, bank 0 against bank 1 for SRAM B). The read capture
  left the skew out altogether, although the forwarded clock's ODDRX1F and
  the capturing IREG are two I/O cells.
- The delay line's own fixed delay `f` was taken as zero. Only the transmit
  clock pin had an output delay, so the transmit hold fails for `f` above
  0.19 ns.
- The bank controller unit test's SRAM model kept figures of an earlier
  budget, and simultaneous switching, the SRAM's turnaround times, the
  front end's untracked jitter and the range of routed arcs were in no
  budget.

Listing every routed arc of the I/O cells (below) showed one more gap: a
delayed input pin reaches its register through 50 ps into the IOLOGIC and
another 100 ps from the delay line's output INDD to DI, and the budgets
counted only the 50 ps. With the 100 ps the receive data arrive later, and
the balanced setting at the shortest high time is 13 steps, not the 17 of
the review's arithmetic. The link lanes have the same arc.

### Fix

| File | Change |
|---|---|
| `rtl/host/host_port.v` | RGMII receive delay 13 steps (`RECEIVE_DELAY_STEPS`, was 10). Every transmit data and control pin passes a DELAYG of 0 steps behind its ODDRX1F, so the cell's fixed delay is on both sides of the transmit budget |
| `tb/primitives/DELAYG.v` | A line whose instance is named `clock_delay` delays both edges by the same corner, the longest unless `+delayg_corner=shortest`. Data lines keep the opposite corners. `SPREAD_EDGES` overrides the name |
| `tb/models/rgmii_phy_model.v` | `+phy_rx_high_ps=N` sets the receive clock's high time at run time (replaces `RX_HIGH_PERCENT`). The transmit clock's high and low times are checked against 3,600 + 200 + 84 = 3,884 ps (`TX_CLOCK_PULSE_PS`, `TX_DUTY_PS`, `TX_EDGE_DIFFERENCE_PS`). `PAD_SHORTEST_PS` and `PAD_LONGEST_PS` 976 and 1,026 with the INDD arc |
| `tb/sim.mk` | a case's `plusargs` list goes on the simulator's command line, after `SIM_ARGS`, so one build serves every case |
| `tests/cases/rx_clock_short_high.json`, `rx_clock_short_low.json` | two pings, setup, a register read and a 900-byte echo with the PHY's clock high, or low, for 3.24 ns of 8 ns |
| `tb/models/sync_sram_model.v`, `tb/unit/bank_controller/zbt_sram.v` | `SETUP_PS` 3,129, `HOLD_PS` 1,869, `READ_VALID_PS` 10,302, `READ_HOLD_PS` 5,343 |
| `doc/io_timing.rst` | the figures below, the transmit clock's high and low row, assumed rows for the rise and fall difference of a delay line (0.05 ns), `f`, the falling-edge IDDRX1F and SIOLOGIC figures, the skew of two banks on one side (0.5 ns), switching of bank 2 (0 to 0.3 ns), tKQLZ and tKQHZ, and the front end's untracked jitter, and a section on the bus turnaround |

The skew of two banks is the 0.3 ns of one bank plus 0.2 ns for their own
VCCIO supplies and clock branches, marked assumed. SRAM B's pins in bank 7
(clock enable, byte writes, output enable) are tied or not sampled by the
SRAM clock, so no skew between two sides of the die enters. Switching
counts as skew in both directions, because bank 3's address outputs switch
with the forwarded clock.

| Budget, setup and hold | Before | After |
|---|---|---|
| RGMII receive, shortest high or low time | 0.69 ns, 0.34 ns (3.24 ns, 10 steps, without the INDD arc) | 0.51 ns, 0.51 ns (13 steps) |
| RGMII receive, 50 % clock | 0.69 ns, 1.10 ns | 0.51 ns, 1.27 ns |
| RGMII receive, insertion over which it closes | 2.31 ns to 3.70 ns | 2.49 ns to 3.51 ns |
| RGMII transmit clock high and low time at the PHY, against 3.6 ns | not budgeted, 3.42 ns in the model's terms | 0.11 ns (3.716 ns) |
| RGMII transmit, `f` tolerated | 0.19 ns | any, it cancels |
| SRAM address and controls | 4.87 ns, 1.42 ns | 4.57 ns, 1.12 ns |
| SRAM write data | 4.87 ns, 1.13 ns | 4.37 ns, 0.63 ns |
| SRAM read capture | 2.99 ns, 3.34 ns | 2.19 ns, 2.84 ns |
| SRAM clock phase window (nominal) | 4.16 ns to 8.63 ns | 4.66 ns to 8.13 ns |
| SRAM bus turnaround, read to write and write to read | not budgeted | 18.8 ns, 17.97 ns |

### Runs

The simulations ran on a copy of the working tree at commit ac003b5 with
the changes of this record, which also held unfinished changes of the link
clocking (`clock_reset`, `link_receiver` at 6 steps, the front-end model at
687 ps of insertion). `model/case.py` of that copy accepted the new
`plusargs` key, which the committed model rejects. Place and route ran on
commit ac003b5 with this record's `host_port.v` alone.

| Run | Command or edit | Result |
|---|---|---|
| lint | `make lint` | no warning |
| bank controller unit test | `make -f tb/unit/bank_controller/unit.mk unit-bank-controller` | PASS, `sram model: 22967 writes, 60749 reads, 0 errors` |
| host port unit test | `make -f tb/unit/host_port/unit.mk unit-host-port` | `host_port unit tests passed` |
| every top-level case | `make -f tb/sim.mk sim-ci SIM_JOBS=6` | `sim-ci: 41 passed, 0 failed`, 12 min 24 s, 9,735 core cycles a second on average |
| the same at 17 steps, without the INDD arc | | 41 passed, RGMII 502 and 501 ps at the shortest half periods |
| transmit clock at the shortest corner | `two_ping_basic`, `+delayg_corner=shortest` | passed, `phy: transmit capture margins 210 ps of setup and 590 ps of hold` |
| RGMII receive at the old 10 steps | `rx_clock_short_high`, `RECEIVE_DELAY_STEPS = 10` | passed with 594 and 444 ps at the rising edges, the budget's 0.59 and 0.44 ns |
| RGMII receive at 40 steps | the same at 40 | `IDDRX1F tb_top.dut.host.receive_pad[0].capture.violation: ERROR setup of D at a rising edge is 174 ps, the budget needs 405 ps` |
| PHY clock 0.6 ns later than the assumed insertion | `CAPTURE_INSERTION_PS(3600)`, `rx_clock_short_high` | `...receive_pad[3].capture.violation: ERROR hold of D at a rising edge is 209 ps, the budget needs 297 ps` |
| the same, `two_ping_basic` | | passed, 671 ps of hold, so only the short-clock cases see it |
| transmit clock through the earlier DELAYG model | `tb/primitives/DELAYG.v` of commit ac003b5, `two_ping_basic` | `phy: ERROR transmit clock low for 3620 ps, less than 3884 ps`, 506,987 errors |
| case plusargs without `+` | a copy of `rx_clock_short_high` | `plusargs must be a list of single words starting with +`, `sim bad_plusargs: FAIL, plusargs of the case` |
| receive high time outside the period | `+phy_rx_high_ps=8000` | `phy: receive clock high time 8000 ps outside the period` |
| unknown corner | `+delayg_corner=bad` in a small Verilator bench | `DELAYG t3.clock_delay: +delayg_corner must be shortest or longest` |
| full place and route, committed seed 2 | `make pnr` | every clock met, 0 hold violations, `I/O registers: 141 SRAM and RGMII pads checked, 0 without a register.`, every crossing met, 14 min 1 s |
| routed arcs at the I/O cells | `nextpnr-ecp5 --json routed.json --run` with a script that adds each routed pip's shortest and longest delay | one figure for every arc in and next to the I/O cells (table below), a range only through general routing |

Least margins over the 41 cases, from the IDDRX1F and PHY models:

| Registers | Setup | Hold |
|---|---|---|
| RGMII receive, rising edges, 164 register runs | 512 ps | 512 ps |
| RGMII receive, falling edges, 205 register runs | 512 ps | 511 ps |
| RGMII receive, cases at an exact duty cycle | 512 ps | 1,271 ps |
| PHY transmit capture, 41 runs | 590 ps | 210 ps |
| PHY transmit clock high and low, 41 runs | 4,000 ps | 4,000 ps (limit 3,884 ps) |
| link, both edges | 1,129 ps | 1,137 ps |

The SRAM models have no margin report. Their checks passed in all 41 cases
with the new figures, which leave the budget's margins of the write data
and the read capture at the SRAM's pins.

From the route, the configuration holds `DELAY.OUTDEL ENABLED` in six
transmit cells, with `DEL_VALUE 1001100` (76) on the clock and `0000000` on
control and the four data pins, and in the two SRAM clock cells:

```
.tile MIB_R35C0:PICL0   IOLOGICB DEL_VALUE 0000000 OUTDEL ENABLED, IOLOGICA DEL_VALUE 1001100 OUTDEL ENABLED
.tile MIB_R37C0:PICL2   IOLOGICC DEL_VALUE 0000000 OUTDEL ENABLED, IOLOGICD DEL_VALUE 0000000 OUTDEL ENABLED
.tile MIB_R38C0:PICL0   IOLOGICA DEL_VALUE 0000000 OUTDEL ENABLED, IOLOGICB DEL_VALUE 0000000 OUTDEL ENABLED
```

All six are in mode `IDDRX1_ODDRX1`, the five RGMII receive cells hold
`0001101` (13), and IOLOGIC stays at 76 of 224 cells, so each zero-step
line shares the I/O cell of its ODDRX1F.

| Routed arc | Shortest | Longest |
|---|---|---|
| PIO to IOLOGIC or SIOLOGIC (PADDI), 81 arcs | 50 ps | 50 ps |
| delay line to register (INDD to DI), 9 arcs | 100 ps | 100 ps |
| IOLOGIC or SIOLOGIC to PIO (IOLDO), 126 arcs, and (IOLTO), 72 arcs | 100 ps, 50 ps | 100 ps, 50 ps |
| clock pads to CLKI and to the RGMII DCCA | 250 ps | 250 ps |
| PLL outputs to their DCCAs | 150 ps | 150 ps |
| global network into IOLOGIC and SIOLOGIC clock inputs | 100 ps | 100 ps |
| link PLL feedback through fabric (the committed clocking) | 660 ps | 699 ps |
| flash MISO pad to its capture flop | 2,670 ps | 3,020 ps |

### Not checked

Nothing was measured on a device or a board, and every figure that the
database and the route do not give stays assumed, now including the rise
and fall difference of a delay line, `f`, the skew between banks,
simultaneous switching and the SRAM's turnaround times. No case can show the
SRAM model's new read figures against the old ones, because no DELAYG
setting moves the capture between them; the SRAM checks were only seen to
pass. The INDD arc also lies in every link lane, and the link budget, its
input-register row and the front-end model's `PAD_SHORTEST_PS` and
`PAD_LONGEST_PS` (487 ps) do not count it yet, nor the front end's untracked
jitter. The netlist smoke test, the testbench self-tests and the four-state
run were not run with the new DELAYG and PHY models; the netlist keeps the
instance name `host.clock_delay`, which the DELAYG model reads. The MISO
route here (3.02 ns at the longest) is not the route behind the SPI budget's
3.18 ns. The plusargs of the two new cases need `plusargs` among the keys
that `model/case.py` accepts, which was changed only in the copy that ran.

## Link budget with the delay line's route, the feedback's branch and the front end's jitter

### Cause

The section above found 100 ps from a delay line's output to its register
(INDD to DI) on every delayed RGMII input. The four link lanes have the same
arc, and their input-register row still had `p` = 0.487 ns. It also found
100 ps from the global network into every I/O register's clock, while the
link budget took `g` as 0 because nextpnr's timing gives every arc of a global
net 0 ps, CLKFB's as well. The front end's untracked clock jitter (±0.1 ns)
was in the table of assumed figures but not in the link sum, and the
front-end model's `LINK_CLOCK_DUTY_PS` defaulted to 0, so no CI case made the
link's duty term.

We summed the routed pips of `link_clock` on the route of commit bb44e27,
seed 2, from `link_clock_buffer` to each of its I/O and PLL users, stepping
across the wires that the global router binds without a pip (a row branch's
`G_HPBX` wire is the `L_HPBX` wire of its spine tile, the spine's `G_VPTX`
wire is named once per quadrant, and `G_HPRX0400` of the lower left quadrant
is `G_LLPCLK4`). Every pip carries 50 ps:

```
USER clocks.link_pll CLKFB
   X2/Y95/0_-1_CLKFB->0_-1_CLKFB_PLL                             50 ps
   X2/Y95/0_-1_JCLKFB3->0_-1_CLKFB                               50 ps
   X2/Y95/1_-1_JCLK0->0_-1_JCLKFB3                               50 ps
   X3/Y94/0_0_G_HPBX0400->0_0_JCLK0                              50 ps
   X13/Y94/0_0_G_VPTX0400->0_0_L_HPBX0400                        50 ps
   X12/Y70/0_0_G_HPRX0400->0_0_G_VPTX0400                        50 ps
   X67/Y70/-67_-70_G_HPFE0300->-67_-70_G_LLPCLK4                 50 ps
   X3/Y46/-3_-46_G_CLKO_LDCC3->-3_-46_G_HPFE0300                 50 ps
   total 400 ps
USER link_data_p[2]$tr_io$IOL CLK
   X0/Y83/1_0_JCLK0->0_0_JCLKA_IOLOGIC                           50 ps
   X1/Y83/0_0_G_HPBX0400->0_0_JCLK0                              50 ps
   X13/Y83/0_0_G_VPTX0400->0_0_L_HPBX0400                        50 ps
   (the same four pips up to the buffer)
   total 300 ps
```

The other three lanes take 300 ps the same way from rows 85, 86 and 88. The
lanes and the feedback share everything up to the spine in column 13, and
from the row branch the feedback has 200 ps against the lanes' 100 ps. So
CLKFB's last arcs are not 0 ps, and `g` = 300 − 400 ps = −0.1 ns, not the
+0.1 ns that 100 ps into the registers and 0 ps into CLKFB would give.

### Fix

With `p` = 0.437 + 0.05 + 0.1 = 0.587 ns, `I` = 0.437 + 0.25 − 0.1 = 0.587 ns
and the jitter added to the skew (`e1` = −1.4 ns, `e2` = 1.4 ns), the balanced
delay is 0.587 − 0.641 = −0.054 ns, so the lanes go to 0 steps. The delay
lines stay in the lanes for a trim on the board.

| Figure or setting | Before | After |
|---|---|---|
| link row `p`, `tS`, `tH` | 0.487, 0.792, −0.290 ns | 0.587, 0.892, −0.390 ns |
| `g` | 0 (assumed) | −0.1 ns (routed pips) |
| `I` | 0.687 ns | 0.587 ns |
| `e1`, `e2` | −1.5, 1.5 ns | −1.4, 1.4 ns (jitter counted) |
| `INPUT_DELAY_STEPS` | 6 | 0 |
| link, rising edges, setup and hold | 1.13 ns, 1.14 ns | 0.99 ns, 1.10 ns |
| link, falling edges | 0.93 ns, 0.94 ns | 0.79 ns, 0.90 ns |
| link closes for `g` | −0.93 to 0.93 ns | −0.89 to 0.80 ns |
| settings with all four margins positive | 0 to 39 steps | 0 to 28 steps |
| 6 steps with the new figures, falling edges | | 0.63 ns, 1.03 ns |
| 40 steps with the new figures, falling edges | | −0.30 ns, 1.80 ns |

Without the jitter the new figures would give 0.89 ns and 1.00 ns at the
falling edges at 0 steps.

| File | Change |
|---|---|
| `rtl/link/link_receiver.v` | `INPUT_DELAY_STEPS` 0, comment on the feedback |
| `tb/models/front_end_link_model.v` | `LANE_SKEW_PS` 600 (0.5 + 0.1 ns), `CAPTURE_INSERTION_PS` 587, `PAD_SHORTEST_PS` and `PAD_LONGEST_PS` 587, `LINK_CLOCK_DUTY_PS` 200. A clock that is not late is set without a forked delay |
| `doc/io_timing.rst` | routed global figures, `g` out of the assumed table, link rows, link section, model table and CI defaults |
| `doc/units/link_receiver.rst`, `doc/design_review.rst` | the new setting and margins (finding 27) |

The first `sim-ci` failed all 41 cases at once with `%Error-ZERODLY:
tb/tb_top.v:9: Design Verilated with '--no-sched-zero-delay', but #0 delay
executed at runtime`. With the insertion equal to the shortest buffer delay
the model's clock lateness is 0, and the forked `#(CLOCK_LATE_PS)` became a
`#0`. The model now sets such a clock directly.

### Runs

Every run used an export of commit bb44e27 with this record's files, each
variant in its own copy and build folder. The routed arcs were also read on
an export of bb44e27 alone.

| Run | Command or edit | Result |
|---|---|---|
| place and route of bb44e27, seed 2 | `make pnr` | every clock met (core 131.4 MHz, link 179.4 MHz), 0 hold violations, 141 of 141 pads registered, 75 of 75 crossing rows met, 12 min 24 s |
| routed arcs | `nextpnr-ecp5 --json routed.json --run` with a script that sums the pips of each arc, across the global router's unbound wires | lanes 300 ps, CLKFB 400 ps; INDD to DI 100 ps in all 9 delayed inputs; timing gives 0 ps to both global arcs |
| lint | `make lint` | no warning |
| clock plan | `make clock-check` | `3 PLLs, 1 global buffers, 3 LPF frequencies and 5 clocks agree with the clock plan` |
| link receiver unit test | `make -f tb/unit/link_receiver/unit.mk unit-link-receiver` | 55,326 of 55,326 events, margins 545 and 1,653 ps at its own 20 steps |
| the same at 0 steps | `LINK_UNIT_VFLAGS` with `-DLANE_DELAY_STEPS=0` | 55,326 of 55,326 events, 1,095 and 1,203 ps |
| every top-level case, first try | `make -f tb/sim.mk sim-ci BUILD=... SIM_JOBS=8` | 0 passed, 41 failed, `%Error-ZERODLY` (above) |
| every top-level case | the same with the fixed model | `sim-ci: 41 passed, 0 failed`, 7 min 42 s, 35.0 M core cycles, 12,319 a second summed over the cases |
| bad lane setting | `INPUT_DELAY_STEPS = 40`, `two_ping_basic` | `IDDRX1F tb_top.dut.link.capture[0].pad_register.violation: ERROR setup of D at a falling edge is 99 ps, the budget needs 405 ps` |
| rising edges at their own corner | `LINK_CLOCK_DUTY_PS(0)` in `tb_top.v`, `two_ping_basic` | passed, 994 and 1,102 ps at the link's rising and falling edges |
| place and route, seed 2 | `make pnr` | the same figures as bb44e27; the configuration differs only in `DEL_VALUE 0000110` becoming `0000000` in the four link cells |
| place and route, seed 1 | `make build/pnr/1/routed.json SEED=1`, `flow/report_pnr.py` | every clock met, core 128.3 MHz, 0 hold violations, 141 of 141 pads registered; lanes 300 ps and CLKFB 400 ps through the same spine and rows |

Least margins over the 41 cases:

| Registers | Setup | Hold |
|---|---|---|
| link, falling edges, 164 register runs | 794 ps | 902 ps |
| link, rising edges, 164 register runs | 1,194 ps | 1,302 ps |
| RGMII receive, cases at an exact duty cycle | 512 ps | 1,271 ps |
| RGMII receive, `rx_clock_short_high` and `rx_clock_short_low` | 512 ps | 511 ps |
| PHY transmit capture, 41 runs | 590 ps | 210 ps |

The budget gives 0.795 ns and 0.903 ns at the falling edges. The rising
edges show the budget's 0.995 ns and 1.103 ns plus the 0.2 ns by which the
model lengthens their bits.

### Not checked

The 50 ps of each pip is nextpnr's figure for the clock network, not a
device figure, so the real `g` is unknown. The setting closes for `g` from
−0.89 ns to 0.80 ns. The jitter figure and the share of it that the PLL
follows are assumed, because the PLL's loop bandwidth was not read from any
source. Nothing was tried on a device or a board. The netlist smoke test, the
four-state run and the model self-tests were not run, and the link self-test
takes the front-end model's new defaults. The link receiver unit test keeps
its own default of 20 steps and its centred clock, so only the 0-step run
above and the top-level cases run the built setting. The clock and reset plan
still gives the link clock about 0.69 ns behind its pin.
