# Top-level testbench

The testbench `tb_top` drives `cvl_top` through its pins. A front-end link model answers each trigger with echo frames, two synchronous SRAM models hold the pings, an RGMII PHY model carries the host's commands in and the image's replies and reports out, a PPS source stamps time, an SPI flash model holds the images, the configuration copies and the boot record, and a PHY management model answers MDIO. The steps of a case come from its `script.txt`, and what the image did goes to `observed.txt`, which `python3 -m model.check` compares with the bit-exact model. The case files, the script steps and the observation format are those of the verification description (CVL spatial correlator verification, section Case files).

We count time at the pins in rising edges of our own copy of the core PLL. The copy is an `EHXPLLL` instance with the image's ratio (25 MHz × 24 / 5) on the same oscillator, and the PLL model puts every edge at the same picosecond in both instances, so an edge number in `observed.txt` is an edge of the image's core clock. A trigger is credited to the edge whose time step raised `fe_trigger_p`, and a PPS edge to the first core edge that saw the pin high.

## Running a case

```
make -f tb/sim.mk sim CASE=two_ping_basic
make -f tb/sim.mk sim-ci
```

`sim` writes the stimulus with `python3 -m model.stimulus` when the case description or the model has changed, builds the Verilator model once into `build/sim/`, runs the case with a wall-clock limit and then runs the model check. `sim-ci` runs every case in `tests/cases/` with `SIM_JOBS` (12) cases side by side and ends with a line `sim-ci: N passed, M failed`. Each case keeps `sim.log`, `observed.txt` and `check.log` in its folder under `build/cases/`. A run fails on any error of a model, on a missing reply or report, on the simulated time limit and on the wall-clock limit.

| Variable | Default | Meaning |
|---|---|---|
| `CASE` | | case name for `sim` |
| `SIM_JOBS` | 12 | cases run side by side by `sim-ci` |
| `SIM_TIMEOUT` | 1800 | wall-clock limit of one case in seconds |
| `SIM_THREADS` | 1 | Verilator threads |
| `SIM_SEED` | 1 | seed of the random initial state and of the SRAM contents |
| `SIM_ARGS` | | extra plusargs for the simulation |

The Verilator model is built with `--x-assign unique --x-initial unique`, and each run asks for random initial values with `+verilator+rand+reset+2`.

A few steps reach into the image or need a feature of a model: the SPI clock inside the `USRMCLK` instance, the flash agent's `update_image` input, the configuration flag of `clock_reset`, the hold sub-bus, the register bus and `readback_start`, and the reply control of the PHY model and the frame restart of the front-end model. `tb/sim_features.py` reads the sources and gives a define for each one that is there, with the instance names that `cvl_top.v` uses. A step whose feature is missing fails with a message that names it, so a case never passes without its check.

## Plusargs

| Plusarg | Default | Meaning |
|---|---|---|
| `+case=DIR` | | case folder, required |
| `+max_us=N` | 200000 | simulated time limit, an error when reached |
| `+stop_us=N` | | end the run at N µs as a pass, for short runs |
| `+report_timeout_us=N` | 5000 | longest wait for the next report in `wait_reports` |
| `+event_timeout_us=N` | 5000 | longest wait in `wait_triggers` and `wait_pps` |
| `+report_limit_us=N` | 2000 | longest time from the last bottom-window sample to its report |
| `+reply_timeout_us=N` | 200 | wait for a reply before a command is sent again, five attempts in all |
| `+unknown_check_us=N` | | from N µs on, an unknown control output is an error (four-state simulators only) |
| `+phy_rx_high_ps=N` | half period | PHY receive clock high time |
| `+delayg_corner=shortest` | longest | corner of every `clock_delay` line |
| `+allow_id_gap` | | accept a gap in the IPv4 identification sequence |
| `+link_latency_us=N` | 20 | front-end delay from a trigger rise to the first frame |
| `+link_drift_ppm=N` | 100 | amplitude of the link clock drift |
| `+link_drift_start_bits=N` | 125000 | starting point in the drift sweep |
| `+link_flip_symbol=N` | | invert one bit of symbol N on lane 0, a code or disparity error |
| `+phy_drift_ppm=N` | -60 | amplitude of the receive clock drift |
| `+sram_seed=N` | 1 | seed of the SRAM power-up contents |
| `+sram_fill_x` | | leave the SRAMs unknown instead of random (four-state simulators) |
| `+allow_unwritten_reads` | | accept SRAM reads of words the image never wrote |
| `+summary=FILE` | | write the rates of the run to FILE (the full-length run uses it) |

## Models

| File | Models |
|---|---|
| `models/front_end_link_model.v` | the front end: frames of `link_<k>.mem` after the k-th trigger rise, 8b/10b with running disparity per lane, K28.5 between frames, K27.7 on all lanes, forwarded clock, drift and clock stop |
| `models/sync_sram_model.v` | a pipelined no-turnaround synchronous SRAM of 1M × 36 |
| `models/rgmii_phy_model.v` | the PHY and the host: commands from `host.mem`, retries, and the checks of every transmitted frame |
| `models/pps_source.v` | the vehicle PPS, with single glitch pulses |
| `models/spi_flash_model.v` | a 128 Mbit SPI NOR flash with scaled busy times and a power fail input |
| `models/phy_management_model.v` | the PHY's clause 22 registers 0 to 3 and its interrupt pin |
| `models/line_code_8b10b.v`, `frame_check.v`, `clock_drift.v` | the 8b/10b code, CRC-32 and checksums, and the drift sweep |
| `primitives/DCCA.v`, `DELAYG.v`, `EHXPLLL.v`, `IDDRX1F.v`, `ODDRX1F.v`, `USRMCLK.v` | the ECP5 primitives that the RTL instantiates, apart from `MULT18X18D` |

The front end sends one frame per 200 symbol times of its own clock, so its frame rate drifts with its bit clock. Lane skews are 0, 2, 5 and 3 bit times. A skew of whole bits keeps the forwarded clock in the centre of every lane's bits, which a receiver without input delay lines needs. `link_stop N` freezes the clock and all lanes for N µs while the front end's frame timer keeps running. The frame that was on the wire is cut, and the frames whose slot began inside the stop are never sent, so the ping loses samples as it would on the board.

The SRAM model takes a command at a rising clock edge with `clock_enable_n` low. Write data belongs to the second enabled edge after its command and read data is valid at the second enabled edge, which is the two-cycle pipeline of such parts. `advance_n` high continues a linear burst of four, the byte writes are taken with the command, and `clock_enable_n` high holds the whole pipeline. Its setup, hold and read window are the SRAM timing budget's figures, given as its parameters. The contents start random, parity bits included, so a ping correlated against a slot that was never written sees garbage as it would after power-up.

The PHY model's receive clock runs from its own oscillator (125 MHz, drifting by up to ±60 ppm), with the clock and data timing of the I/O timing budget at the image's pins. The PHY stops its clock while `phy_reset_n` is low and passes frames 5 µs after the reset ends. A host frame is padded to 60 bytes as a host MAC would pad it. For a UDP command, `send` waits for the reply carrying the command's session and sequence, and sends the same frame again after the reply time-out, as the command protocol expects of a host. Every frame from the image must have seven preamble bytes, the start delimiter, a good FCS, at least 64 bytes, IPv4 version 4 with IHL 5, don't-fragment, TTL 64, a good header checksum, an identification one above the last, UDP with a zero checksum, a UDP length that matches the IPv4 length, the command port as its source port, and at least 12 idle bytes before it. A reply must go to the port the command came from. An ICMP datagram from the image must carry a good ICMP checksum and go to the MAC and IPv4 address of the last echo request, and its message is written as an `icmp` line.

The PHY management model answers at PHY address 1 with registers 0 to 3 reading 0x1140, 0x796D, 0x0022 and 0x1622. Its link is up from power-up, so register 1 shows it without an interrupt, and `phy_interrupt L` sets the interrupt pin directly.

PPS edges rise 3 ns after a core clock edge, so the image samples each one at a known edge. A pulse lasts half the period, at most 10 µs. `pps_stop` (or `pps_start 0`) stops the pulses, and `pps_glitch N` adds one pulse of N µs on top of the train, from the next core clock edge.

A transmit reset may cut a frame on the line. After `phy_allow_cut N` the PHY model logs a frame with a bad preamble, length or FCS as cut for N µs instead of failing, and accepts one gap in the IPv4 identification. `send_nowait` puts a frame on the line without waiting for its reply, so that a second frame can follow it into a reset, and `send_once` fails unless the first attempt is answered.

## Power, reconfiguration and resets

The board oscillator stops for a power cycle or a reconfiguration. Every PLL of the image then loses its reference and its lock, so every domain is reset, while the SRAM and flash models keep their contents. When the oscillator runs again, the testbench writes a `boot` line, forces the flash agent's `update_image` to the image that came up and, once the core reset has ended, sets the configuration flag of `clock_reset` again, as a reconfiguration would. A `power_cycle` also cuts the flash model's operation in progress and always comes up in the golden image. A fall of `programn_drive` that is still low one core edge later, while the core is out of reset, is a reconfiguration into the other image (golden to update, update to golden), dark for 50 µs. After a reboot command the fall must come after the reply has left and within 100 µs of it. The ECP5 configuration engine, the bitstream's boot address and the flash reads of configuration are not modelled.

Every assertion of a domain reset net of `cvl_top` after the first core reset ends is written as a `reset` line at its release, apart from those of a power cycle or a reconfiguration. A fall of `phy_reset_n` after its first release is an error outside a power cycle or a reconfiguration, since only configuration and a loss of the core PLL's lock may reset the PHY. A run starts at each boot and at each release of a later core reset, the ping count starts again at 0 there, and the report latency check matches each report with its trigger through the trigger count at the start of its run. The IPv4 identification check also starts again at 0 at every boot and core reset.

The accesses in the first cycle after a reset are placed by watching the reset nets. A host frame of `send_at_reset_end` starts in the PHY model's next receive clock cycle after the release. The frame marker of `first_link_frame` starts at lane 0's next symbol boundary, because moving the symbol grid would break the comma alignment, so it may come up to five link clock cycles after the release. `first_access_sram` watches `bank_ready` and `ping_start`, and `hold_at_start` and `register_at_reset_end` drive the hold sub-bus and the register bus of `cvl_top` directly in the chosen cycle. A host frame passes the receive FIFO and the command parser before it reaches the register file, so it can't make an access in the first cycle after a core reset, which is why the register access is driven inside the image.

At the end of every run the testbench fails if the image read an SRAM word that it never wrote. The image replays only slots that it wrote in full, so such a read means that it correlated against stale memory. `sram_fill 1` gives every power-up word good parity, so that such a replay would not show up as a parity flag either.

The PLL model places output edges by rational arithmetic on the measured input period, so it follows a drifting reference edge for edge. LOCK rises 10 µs after the reference is stable. When the reference stops, the outputs stop low and LOCK falls, and after it returns the outputs start again on an input edge whose number is a multiple of `CLKI_DIV`. Phase offsets count from the feedback output, and dynamic phase stepping is not modelled.

The flash model's pins are the image's flash pins, with its clock taken from the `USRMCLK` model inside the image. Its initial content comes from the case's `flash.mem`, loaded once at time 0, and bytes that the file does not list are erased. The testbench counts sector erase and page program commands on the pins itself, for `wait_flash_erases` and `wait_flash_programs`.

Figures that stand for board parts are assumed, not taken from a data sheet: the PHY link-up time (5 µs), the PLL lock time (10 µs), the front-end trigger latency (20 µs, within the 100 µs that the specification allows), the dark time of a reconfiguration (50 µs) and the flash model's busy times, which are scaled down for simulation.

## Other targets

`make -f tb/sim.mk sim-coverage` builds a second model with line coverage into `build/sim/coverage/`, runs every case with it and reports the share of lines that ran for each unit folder of `rtl/` and for all of `rtl/`. It fails below `COVERAGE_MIN` (90 %) in total.

`make -f tb/sim.mk sim-full-length` runs every case of `tests/full_length/` (not part of CI) into `build/full_length/<case>/`, runs the model check and writes `summary.txt` with the MAC array's cycles per cell against the 61,440 of a cell, each bank's written and read words per second between triggers, the latency of every report from its last bottom-window sample, and the readback replies, words and words per second from the first readback command to the last readback reply. A cell's MAC time runs from the later of its last x word and its first partner word on the replay stream (word 4,096 c of the ping) to its `cell_done`, since the pair schedule needs both, so a one-cell schedule of 6 × 128 × 64 cycles shows as 49,152 cycles and the drain. The target fails when the simulation or the check fails, when a figure is missing, when a cell takes more than 61,440 cycles or when a report takes more than 2 ms. The four pings of 66,114 µs and the 1.1 ms of PHY reset take about 32 M core cycles, so a run takes 21 to 27 minutes of one core at Verilator's 20,000 to 25,000 core cycles/s, and about 35 minutes on a machine busy enough to give 15,000 (`FULL_LENGTH_TIMEOUT`, 4 hours, is the wall-clock limit).

`make -f tb/sim.mk sim-four-state` runs the first 40 µs of `two_ping_basic` in Icarus with unknown SRAM contents and fails if any control output is unknown after 20 µs (`FOUR_STATE_US`, `FOUR_STATE_CHECK_US`, `FOUR_STATE_CASE`).

`make -f tb/sim.mk tb-selftest` checks the models against each other without the image and shows that each check fails on a bad input. Its last line is `tb-selftest: N passed, M failed`.

| Self-test | Passes when | Bad input that must fail it |
|---|---|---|
| `line_code` | every data group is a valid group of the right disparity, runs stay at five bits or less across boundaries, no comma appears, every group decodes to its byte, and eleven groups equal the published table | one wrong table group |
| `pll` | 12,000 core and 10,000 SRAM edges in 100 µs, a copy with other dividers matches edge for edge, the link PLL follows a drifting reference, stops and locks again | a 24.99 MHz oscillator |
| `link` | the link model, captured by the PLL and `IDDRX1F` models and decoded by a plain receiver, delivers every frame with a good CRC and equal to its file, and a clock stop costs frames and nothing else | a bad CRC in one frame, and one flipped bit on the line |
| `sram` | single words, a read behind a write to the same address, a wrapping burst, byte writes and stalls read back as written | write data driven one cycle early |
| `phy` | in an `IDDRX1F`/`ODDRX1F` loopback, two commands come back as replies after one retry and a report as a report, with the payloads written | a bad IPv4 header checksum |
| `top` | `tb_top` against a stand-in top level logs triggers at the stand-in's own core edges, PPS edges exactly 12,000 edges apart and every payload | triggers moved by one edge, an unknown step, a script with no `end` |
| `top_anchors` | a script with `wait_triggers`, `after_us`, `wait_pps`, `pps_glitch` and `pps_stop` runs to its end | a step whose anchor has passed (`top_late_step`), a trigger that never comes (`top_trigger_timeout`), a step with too few arguments |
| `top_power` | two reconfigurations pulled by the stand-in and a power cycle give the boot and PROGRAMN lines golden, update, golden, golden with no reset line, and every run sees the configuration flag set | a third reconfiguration |
| `top_resets` | an SRAM reset held over a ping start gives a start exactly three cycles after both banks are ready, a link reset request and a receive reset give their reset lines, and a host frame starts in the first receive cycle after the receive reset | a start five cycles late |
| `top_hold` | holds forced in the cycle of a ping start and in the cycle before it get the stand-in's statuses 0 and 4 | an answer after ten cycles |
| `top_register` | a register read forced in the first cycle after a core reset waits for the stand-in's load and returns its value | a register bus that never answers |
| `top_flash` | the flash content from `flash.mem`, and an erase and a program sent by the stand-in through `USRMCLK`, are counted and dumped | a program command one bit short |
| `top_icmp` | an echo request looped back gives its `icmp` line | a bad ICMP checksum |
| `top_poll` | a dropped reply is retried, and a poll ends on its first matching reply | a poll that never matches (runs only when the PHY model has the reply control, and otherwise the step must fail) |
| `top_link_frame` | a frame marker follows a link reset within six core edges | a link reset outside a ping (runs only when the front-end model has the frame restart, and otherwise the step must fail) |

## Measured

The figures below are from Verilator 5.046 on this machine, with one thread per simulation and four cases side by side (`make -f tb/sim.mk sim-ci`, SIM_SEED 1). The machine was shared with other builds, and the same run took up to 60 % longer from one time to the next.

| Run | Result |
|---|---|
| Verilator build of `tb_top` with the full image | 47 to 68 s |
| `two_ping_basic` | 485,951 core cycles in 23.2 s, 8 of 8 checks pass |
| `two_ping_two_cells` | 619,391 core cycles in 32.7 s, 8 of 8 checks pass |
| `drop_mid_ping` | 579,059 core cycles in 25.5 s, 9 of 9 checks pass |
| `window_moves` | 835,403 core cycles in 42.4 s, 10 of 10 checks pass |
| `min_period` | 603,563 core cycles in 29.0 s, 10 of 10 checks pass |
| `link_clock_stop` | 773,963 core cycles in 34.7 s, 10 of 10 checks pass |
| `domain_reset_link` | 773,963 core cycles in 32.9 s, fails: ping 1 reports flags 0x7001 where 0x7201 is expected |
| `domain_reset_sram` | 937,156 core cycles in 42.7 s, 12 of 12 checks pass |
| `domain_reset_ethernet` | 773,963 core cycles in 31.1 s, 14 of 14 checks pass, one frame cut |
| `first_ping_after_reset` | 619,391 core cycles in 27.3 s, 8 of 8 checks pass |
| `pps_glitch_and_outage` | 1,061,951 core cycles in 55.1 s, 13 of 13 checks pass |
| `retry_and_new_session` | 487,808 core cycles in 24.8 s, 14 of 14 checks pass |
| whole `sim-ci`, 12 cases | 2 min 6 s without the build, 2 min 25 s to 2 min 52 s with it |
| `--threads 2` on `two_ping_basic` | 27.2 s, slower than one thread |
| models with a stand-in top level | about 100,000 core cycles/s, so the models take about a fifth of a full run |
| `sim-coverage` over the 12 cases | 2,929 of 3,048 `rtl/` lines (96.1 %), counted by Verilator's line coverage, in 4 min 23 s. The target fails, because `domain_reset_link` fails |
| `tb-selftest` | 20 passed, 0 failed, in 2 min 1 s, most of it Verilator builds |
| Icarus, full image | about 140 core cycles/s, so only short four-state runs are practical |

The first 1.1 ms of every case is spent while the image holds `phy_reset_n` low, during which the PHY model passes no frames.

`make -f tb/sim.mk sim-four-state` compiles and passes in Icarus: the first 40 µs of `two_ping_basic` ran in 81 s with the build, and no control output was unknown after 20 µs. An earlier scratch run with the check moved to time zero failed as it must.

The testbench checks the report latency at the pins, from the end of the frame that carried the last bottom-window sample to the end of the report frame, and fails a report that takes more than 2 ms. Dropped pings, windows outside the record and pings dropped by a domain reset are left out. The check runs when the report arrives. It used to run on the next core edge, so the last report of a case, which ends the script, was never timed. In `two_ping_basic` on the committed image the report of ping 1 now shows 497 µs, and with `+report_limit_us=100` the same run fails.

The table above was measured with the testbench before the flash, PHY management, power and reset steps were added. With those added and the committed image, the 13 cases of that time gave the same `observed.txt` line for line, apart from the new `boot` and `reset` lines.
