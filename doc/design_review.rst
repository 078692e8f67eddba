Design review
=============

Before design work, the plan was broken on purpose by working concrete cases
through it (rates, buffer depths, crossings, resources and pins) and by
recomputing its budgets. Findings 1 to 12 are the faults that the review of the
architecture showed, each with its failing case. Findings 13 to 16 were found
later in the plan's rules for updates, ping starts, PPS and retries. Findings
17 to 25 came from the two Murphi models and from writing the protocol
sections of the specification. Findings 26 to 41 came from a second review,
of the changes that added hold and readback, bottom tracking, report
validity, the flash agent, PHY management, the requested core reset and the
new I/O clocking, worked through the documents alone. Findings 42 to 51 came
from a third review, which recomputed every external interface budget from
the I/O timing description, the timing database it cites, the RTL's delay and
PLL settings and the testbench's check figures. Finding 52 was found while
those budgets were rederived. Finding 53 was found while the ping register
hold was specified, and finding 54 by a probe of the requested core reset
against the specification's core domain reset section. Every fix is in the architecture or the
specification, and the fix column says where the RTL has still to follow.

Top-level cases are ``tests/cases/<name>.json``, run by the top-level
testbench, and their last results are in the verification description. Murphi
models are run by ``make model``, and runs have their record under ``runs/``.
A cover marked *planned* does not exist yet. Whether a case passes is in the
verification description.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Ping 41 drops at cell 46 on a CRC error. Its slot still holds cells 46
       to 127 of an older ping, and ping 42 correlates against them with no
       flag. The first ping after power-up reads unwritten SRAM the same way.
     - high
     - A complete bit per slot, set only when the ping ended without a drop.
       Only a complete slot is a partner or held.
     - ``drop_mid_ping``, ``first_ping_after_reset`` (exist),
       ``slot_ownership.m``
   * - 2
     - The link clock stops mid-cell and returns 3,200 samples later. The
       quantizer joins two stretches of time, and a replay word fetched before
       the stop pairs with the wrong cell in every later cell of a ping.
     - high
     - Every ping start clears the quantizer and restarts both bank streams.
       Replay words carry their stream's tag and stale ones are dropped.
       After a link reset the receiver waits for sample 0 of a new ping.
     - ``link_clock_stop`` (exists), ``slot_ownership.m`` (planted fault 4)
   * - 3
     - The SRAM domain alone is reset in mid-traffic. A toggle receiver whose
       last-seen flop cleared replays an old start command into a held slot,
       and the other bank never restarts its replay, so the MAC array waits
       forever.
     - high
     - A reset clears both sides of every crossing on its boundary. The
       sequencer sees a sticky peer-reset flag, drops and flags the pings in
       flight and issues fresh stream commands at the next start. Every
       cross-domain wait has a limit.
     - ``domain_reset_sram``, ``domain_reset_ethernet`` (exist),
       ``domain_reset_link`` (exists, a known miss without flag 9),
       ``slot_ownership.m``
   * - 4
     - A 2 µs glitch on PPS 0.4 s after an edge is counted as an edge, and
       every later report is stamped one second late without a flag.
     - medium
     - Edges count only within the tolerance of the expected time. A missing
       edge becomes a flagged virtual edge, and the slip flag stays until the
       host clears it.
     - ``pps_glitch_and_outage`` (exists)
   * - 5
     - Power fails between the erase and the program of the single
       configuration sector. Every image then boots with all trims at 0xFFFF,
       and the reports carry no flag.
     - medium
     - Two configuration copies, each with a CRC and a sequence count. Boot
       loads the newest valid one, and reports carry flag 14 while neither
       is valid.
     - ``flash_interrupted_config``, ``unit-flash-agent``
   * - 6
     - Readback of a held ping has no crossing of its own and shares the
       replay FIFO. Untagged words become partner samples, and tagged ones
       hold up the partner loads for 12 µs a frame, which pushes the MAC array
       past its cell.
     - high
     - One readback FIFO per bank into core_clock. Replay goes before
       readback at the bank.
     - ``readback_during_correlation``, ``unit-bank-controller``
   * - 7
     - With a period of 65.8 ms and an 8,192-sample record, ping n + 1 starts
       264 µs after ping n's last sample. Ping n's last cell is fetched from
       the wrong slot and solved with ping n + 1's settings and stamp.
     - medium
     - A context travels with each cell and is released with the report. The
       specification derives the minimum period.
     - ``min_period`` (exists)
   * - 8
     - Bottom tracking moves the window by a cell every ten pings at
       0.2 m/s climb and 5 Hz. The plan flagged those pairs, so one report in
       ten had no velocity.
     - medium
     - Both pings are binned over the current ping's window cells. A pair is
       flagged only when its partner is incomplete or does not cover them.
     - ``window_moves`` (exists)
   * - 9
     - Each bidirectional SRAM data pin registered its output on sram_clock
       and its input on a capture clock. An ECP5 I/O cell has one clock, so
       nextpnr stops on the conflicting clocks.
     - high
     - Every SRAM pad register on sram_clock, with no capture clock. The read
       budget, with its assumed figures marked, closes with the forwarded
       clock inverted and delayed 2.5 ns in its I/O cell: 5.15 / 1.15 ns
       setup and hold at the SRAM pins, 2.35 / 1.15 ns at the capture.
     - ``runs/pnr_full_chip.md`` (exists, 141 pads registered), external
       interface timing description (exists)
   * - 10
     - The quantizer writes a bank at 60 M words/s for 68 µs per cell.
       Readback of a held ping in the same bank adds about 30 M words/s, 129 %
       of the bank's 70 M words/s.
     - medium
     - Stream writes and replay go strictly before readback. The
       specification derives the write FIFO depth (32 words).
     - ``readback_bank_being_written``, ``readback_during_correlation``,
       ``unit-bank-controller``
   * - 11
     - CI must run about 22 reset, error and traffic scenarios of a few cells
       each, at 57,344 core cycles a cell with all 96 multipliers, and the
       planted bugs. In an event-driven simulator that is well over twenty
       minutes.
     - medium
     - Verilator with one- and two-cell records and the cases run side by
       side, with the CI time measured and recorded. Shrinking the array for
       the top level was rejected, because the top level is tested at full
       size.
     - ``runs/ci_time.md`` (exists, 3 min 51 s with 13 cases at full size)
   * - 12
     - The multipliers sit in tile rows 10, 34 and 58 and the block RAMs in
       rows 22, 46, 70 and 82, so no operand RAM can sit beside its lane. The
       read path keeps about 0.6 ns for routing at 160 MHz.
     - low
     - Block RAM output registers on, the lanes in two groups of twelve on one
       multiplier row each, a register stage per group, and the MAC array
       timed out of context in that floorplan.
     - ``runs/mac_array_ooc.md``, ``runs/pnr_full_chip.md`` (exist)
   * - 13
     - An update image configures but its Ethernet port is dead. If the unit
       always boots the update, the host can never reach it again, and the
       golden image is locked out.
     - high
     - The unit always powers up in the golden image, which starts a new
       update once as a trial and again only after the host confirmed it
       through the update's own port.
     - ``flash_update_trial``, ``unit-flash-agent``
   * - 14
     - Ping n + 1 starts while ping n's last cell still waits for partner
       words. The start flushes that replay, or opens the write stream on the
       slot still being replayed.
     - high
     - A ping starts only after the MAC array has taken the previous ping's
       last partner word. The specification derives the minimum period from
       it.
     - ``min_period`` (exists), ``slot_ownership.m`` (planted fault 2)
   * - 15
     - After a PPS outage, or after a false first edge, the stamper never
       locks again, and every report stays unlocked.
     - medium
     - Three edges one period apart acquire the reference, both at start and
       while locked, the latter with the slip flag.
     - ``pps_glitch_and_outage`` (exists)
   * - 16
     - A restarted host reuses its last sequence number for a new command. The
       image matches it as a retry, sends the stored reply and does not run
       the command.
     - high
     - The session is part of the match, and a new session always runs.
     - ``retry_and_new_session`` (exists), ``host_protocol.m`` (planted
       fault 1)
   * - 17
     - Host 1's write runs and its reply is lost. Host 2's command runs and
       replaces the one stored reply, so host 1's retry runs the write again.
     - high
     - One retry entry per client (source address and port), four entries,
       the least recently used one replaced. Built in the host port.
     - ``host_protocol.m``, ``retry_two_hosts_and_stale_copy`` (exists),
       ``unit-host-port``
   * - 18
     - A copy of command 5 is delayed in the network and arrives after
       command 6 has run. It matches nothing and runs again, for example
       setting a register back to its old value.
     - high
     - Sequences are compared modulo 2**32, and a copy older than the stored
       command is dropped without a reply. Built in the host port.
     - ``host_protocol.m``, ``retry_two_hosts_and_stale_copy`` (exists),
       ``unit-host-port``
   * - 19
     - A host restarts on the same address and port while a copy of its last
       command is in flight. The new session replaces the entry, and the old
       copy then runs again.
     - low
     - No image fix, because the image cannot tell an old session from a new
       one. The host waits one second before its first command, or uses a
       new port.
     - ``host_protocol.m`` (planted fault 4)
   * - 20
     - The image restarts after it ran a command whose reply was lost. The
       retry finds no entry and runs the command again.
     - low
     - None. Only the command still awaited can repeat, and every command
       leaves the same state when the last one repeats, except a domain reset
       request and a flag clear.
     - ``host_protocol.m``, ``retry_across_image_reset`` (planned)
   * - 21
     - A release lands while a readback read of the held slot waits in the
       bank behind the stream writes. The next ping takes the slot, and the
       read returns the new ping's data as the held ping's.
     - medium
     - The command engine finishes a readback before it takes the next
       command, so a release follows the readback's reply.
     - ``slot_ownership.m`` (planted fault 6), ``readback_release``
   * - 22
     - The write-idle check compared free-running counts, and the core ran
       further ahead than the count range. The counts wrapped, and a slot was
       marked complete with a word missing.
     - medium
     - The write FIFO's full flag uses the count that crossed back from the
       SRAM side, which keeps the difference in range. The bank controller is
       built this way.
     - ``slot_ownership.m``, ``unit-bank-controller`` (exists)
   * - 23
     - A ping is marked complete while its last word is between the FIFO and
       the pins, and an SRAM reset then cuts that word. The slot serves as a
       partner with one undefined word.
     - medium
     - A word counts as written only once driven on the pins, and the peer
       reset is handled before any slot is marked complete. Both are built.
     - ``slot_ownership.m`` (planted faults 5 and 8), ``domain_reset_sram``
       (exists, variant at the end of a ping planned)
   * - 24
     - A word that the quantizer pushes just after an SRAM reset waits in the
       FIFO until a later stream with the same two-bit tag opens, and is then
       written out of order.
     - low
     - The reset closes both streams, so such a word is dropped, and a ping
       starts only when both write FIFOs are idle. Both are built.
     - ``slot_ownership.m``
   * - 25
     - With a period within 100 µs below 524.288 ms, or a multiple of it, the
       previous ping's 16-bit sample index wraps to 0 after the arm and before
       the new ping's first frame. The receiver takes that frame as sample 0,
       and every ping is dropped with cause 4 when the front end changes ping
       number.
     - low
     - The receiver starts a ping only on a sample 0 whose ping number differs
       from the last ping's. Built in the link receiver.
     - ``stale_sample_zero``, ``unit-link-receiver``
   * - 26
     - From a confirmed update the host erases the update region. Power fails
       after one erase, and the golden image reboots at every power-up into
       an erased region, because the record still says confirmed and the
       update image could not set it to empty.
     - high
     - The record can be set to empty from either image, and the update
       region can be programmed or erased only while the record is empty.
     - ``flash_update_replace``, ``unit-flash-agent``
   * - 27
     - With the PHY's receive clock at RGMII's 45 % duty, the rising-edge
       hold at the receive capture is −0.35 ns with the first receive budget,
       and the link budget also left out its clock's duty term.
     - high
     - The duty term is in both budgets, and every top-level case runs the
       link's falling edges at it. With the register and buffer figures of
       the Project Trellis timing database, the link keeps 0.79 ns on its
       falling edges with its lane delays at 0 steps, and the RGMII receive
       0.51 ns at the shortest high or low time with 13 steps.
     - ``rx_clock_short_high``, ``rx_clock_short_low``, ``runs/io_capture.md``
   * - 28
     - The readback limit was 833 µs in the engine, 150 µs in the latency
       bound and 1 ms in the host port description.
     - medium
     - The top level sets 18,000 cycles (150 µs), and every document gives
       that figure.
     - ``unit-readback-engine``, the report latency section
   * - 29
     - A later image saves a longer configuration copy, and this image finds
       its CRC wrong and boots on reset values.
     - medium
     - A copy carries its value count, is checked whole, and its first values
       load.
     - ``unit-flash-agent``, ``flash_update_replace``
   * - 30
     - The 128 trims take two commands, and a ping that starts between them
       takes half old and half new trims without a flag.
     - medium
     - The ping register hold (register 0x0007): while it is set, a start
       keeps the values of the ping before, and the first start after it is
       cleared takes every value written. A host that never sets it gets each
       value at the next start, as the outcome table states.
     - ``trim_update_hold``, ``ping_registers_hold``,
       ``trim_update_without_hold``, ``unit-block-quantizer``
   * - 31
     - Flag 15 ignores flag 14, so a host that tests one bit uses velocities
       made with reset trims when no copy loaded.
     - medium
     - None, because a host may write the trims itself. The specification
       says that flag 15 does not cover the calibration and that such a host
       tests flag 14.
     - specification, report validity
   * - 32
     - The sequencer waits for the report to leave before the next start,
       which adds the solve and hand-off (about 18 µs) to the stated minimum
       period, and a PHY management write or a readback ahead of the report
       stretches a ping at a period the specification allows.
     - low
     - Open, in the known-issue list. The fix is to end a ping when the
       solver has taken its context.
     - known issues
   * - 33
     - A command sent to the saved address during the start-up load is
       dropped, because the address registers still hold their reset values.
     - low
     - The outcome table says so, and the host retries.
     - interface outcome table
   * - 34
     - A save runs while the host writes report MAC high and low, and the
       copy holds a new high half and an old low half.
     - low
     - The specification tells the host to write no saved register until the
       busy bit clears.
     - specification, flash and boot
   * - 35
     - Power fails after the last page of a new copy is programmed and before
       its read-back, and the newer state loads, not the older one as
       written.
     - low
     - The specification and the outcome table now state both outcomes.
     - specification, flash and boot
   * - 36
     - A reboot or a hold whose reply is lost is retried after an image
       restart and runs again in the other image or on a new ping of the same
       count.
     - low
     - A start count (the running image and the core resets since
       configuration) in the hold and the readback, and a reboot command per
       target image. A retry that reaches a later start draws status 8 and
       runs nowhere.
     - ``hold_retry_after_core_reset``, ``reboot_retry_reaches_update``,
       ``hold_across_core_reset``, ``flash_reboot_retry``, host protocol
       model planted fault 6
   * - 37
     - The hold register reads back bit 31 set, and a readback that names
       that value draws status 4.
     - low
     - The readback compares bits 30:0 of the ping count, as the hold does.
     - ``unit-readback-engine``
   * - 38
     - The ICMP size limit was 988 data bytes in the specification and 976 in
       the host port.
     - low
     - The specification gives the host port's limit of 976 bytes.
     - ``unit-host-port``
   * - 39
     - The readback rate left out the command frame, the port's own time and
       the FCS, 15.0 µs a reply rather than 11.9 µs.
     - low
     - The specification's formula is corrected.
     - ``runs/full_length.md``
   * - 40
     - The crossing list left out the MDIO and PHY interrupt synchronizer,
       and the flash data in was said to need no budget while the agent
       samples it on a fixed cycle.
     - low
     - The synchronizer is listed, and the SPI budget is in the I/O timing
       description.
     - ``flow/crossings.py`` on the full route
   * - 41
     - The core row of the domain reset table, and findings 9 and 25 of this
       table, did not match the design.
     - low
     - Corrected.
     - ``core_reset_mid_traffic``
   * - 42
     - The delay line of the forwarded transmit clock was modelled with its
       rising edge 0.9 ``D`` and its falling edge 1.1 ``D`` late, so the clock
       left 4.38 ns high and 3.62 ns low, and 3.42 ns with the duty error of
       ``tx_clock``, below RGMII's 3.6 ns. No budget had the clock's high and
       low times.
     - medium
     - Both edges of one delay line move together, with an assumed rise and
       fall difference. The budget has a high and low time row (0.11 ns of
       margin), and the PHY model checks both at 3,884 ps.
     - every case, ``runs/io_capture.md``
   * - 43
     - The RGMII receive budget took 45 % of 8.0 ns for the shortest high
       time, but RGMII allows a cycle of 7.2 ns, so it can be 3.24 ns. Rising
       edges then kept 0.34 ns of hold at 10 steps, before the 100 ps route
       from the delay line to the register was counted.
     - medium
     - The budget uses 3.24 ns and counts the route, and 13 steps gives
       0.51 ns on both sides.
     - ``rx_clock_short_high``, ``rx_clock_short_low``
   * - 44
     - The cases of CI ran the PHY and the front end at an exact duty cycle,
       so any lane delay from 16 to 24 steps passed every case while the
       budget's falling-edge hold was negative.
     - medium
     - A case can set the PHY's receive high time (``+phy_rx_high_ps``), two
       cases run at the shortest high and low times, and the front-end model
       applies the link's duty term by default.
     - ``rx_clock_short_high``, ``rx_clock_short_low``, every case
   * - 45
     - The 0.3 ns skew of two pads in one bank was used between the SRAM
       clock and data pins, which sit in two banks (bank A's clock in bank 3
       with 34 data pins in bank 2, bank B's clock in bank 1 with 27 data
       pins in bank 0).
     - medium
     - An assumed 0.5 ns skew between two banks of one side. The SRAM
       margins become 4.37 ns and 0.63 ns.
     - the SRAM budget, ``sync_sram_model`` figures, every case
   * - 46
     - The fixed delay of a delay line at 0 steps was taken as zero. Only the
       transmit clock pin had one, so the transmit hold failed for any fixed
       delay above 0.19 ns.
     - medium
     - Every transmit data and control pin has a delay line at 0 steps, so
       the fixed part cancels. The SRAM budget tolerates up to 0.63 ns of it.
     - ``make pnr`` (output delay enabled on all six transmit cells)
   * - 47
     - The transmit margin rests on the assumed ±0.2 ns duty error of
       ``tx_clock``, which comes from an odd output divider, and reaches zero
       at 0.41 ns.
     - medium
     - Open, in the known-issue list. No source for the PLL's output duty
       was read. An even divider (CLKOP_DIV 4, VCO 500 MHz) is the change if
       the data sheet's figure is worse.
     - known issues
   * - 48
     - The read capture left out the skew between the forwarded clock's
       output cell and the capturing input cells.
     - low
     - The skew and simultaneous switching are counted, 2.19 ns and 2.84 ns
       of margin, and the SRAM model's read figures follow.
     - every case
   * - 49
     - The bank controller's unit test checked its SRAM pins against older,
       weaker figures than the budget's.
     - low
     - The unit test's SRAM model takes the top-level model's four figures.
     - ``unit-bank-controller``
   * - 50
     - The falling-edge use of the register's rising-edge figures, and the
       bank B cells taking the figures of the other I/O cells, were shown as
       database figures.
     - low
     - Both are marked assumed.
     - the I/O timing description
   * - 51
     - Front-end clock jitter, simultaneous switching, the SRAM's output
       turn-on and turn-off at the bus turnaround, and the range of routed
       arcs were in no budget.
     - low
     - Each has an assumed row and enters its sums. The routed arcs at the
       I/O cells have one figure each.
     - the I/O timing description
   * - 52
     - nextpnr routes the link PLL's feedback from its output through fabric,
       ahead of the global buffer, so the global network was outside the
       PLL's loop and the link registers took their clock about 2.04 ns
       after the pin, where the budget had counted none.
     - high
     - An explicit DCCA drives ``link_clock`` and the feedback, so the global
       network is inside the loop. The clock check compares every PLL's
       feedback net with the clock plan.
     - ``make clock-check``, ``make pnr``
   * - 53
     - Two pings start about 600 core cycles apart. The trim store is still
       copying the new active bank into the pending one, so the second start
       defers its swap, and trims written between the starts apply to the
       ping already running. The sequencer's minimum period keeps starts
       further apart, so only a change of the sequencer could meet it.
     - low
     - Each element has its own active bank bit. A start flips the bit of
       every element written since the last swap in one cycle, so nothing is
       copied and a start never waits.
     - ``unit-block-quantizer``
   * - 54
     - The host requests a core reset through the domain reset register.
       The PHY reset counter took the core reset, so ``phy_reset_n`` fell
       with it and stayed low for 1,092.8 µs. The PHY would drop its link and
       every setting written through the PHY management register, and the
       host would lose its replies for the renegotiation time, though a
       requested core reset leaves the other domains running.
     - medium
     - The PHY reset counter takes the core lock reset alone, so only
       configuration and a loss of the core PLL's lock reset the PHY. The
       testbench fails when ``phy_reset_n`` falls outside a power cycle or a
       reconfiguration.
     - ``phy_across_core_reset``, ``unit-clock-reset``
