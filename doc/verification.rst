CVL spatial correlator verification
===================================

The top-level testbench drives the image only through its pins. A front-end
link model sends echo frames, two SRAM models hold the pings, an RGMII PHY
model carries host commands in and reports out, an SPI flash model holds the
configuration and the boot record, an MDIO model stands for the PHY's
management registers, and a PPS source stamps time. Every report that leaves
the image is compared byte for byte with the bit-exact model, and every reply
with the reply that the interface description gives for its command. The
model keeps the image's state as the host sees it (registers, runs, slots and
the hold, the flash agent and the boot record), so a reply can depend on what
came before it, and a readback reply carries the held ping's samples as the
model quantized them.

Every case runs the full array and the full pair count with a one- to
three-cell record. ``make -f tb/sim.mk sim CASE=<name>`` runs one case and
``make -f tb/sim.mk sim-ci`` runs them all side by side.

Case files
----------

A case is defined by ``tests/cases/<name>.json``.
``python3 -m model.stimulus tests/cases/<name>.json build/cases/<name>``
writes the files below, and the testbench reads them from that folder.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``link_<k>.mem``
     - the frames the front end sends after its k-th trigger (k from 0,
       counted across core resets and boots), one byte per line in hex, 520
       bytes per frame (header, samples and CRC, the marker excluded), frames
       in the order they are sent
   * - ``host.mem``
     - the Ethernet frames the host sends, each as a line with its byte count
       in hex followed by one byte per line, from the destination MAC to the
       end of the IPv4 datagram (UDP commands and ICMP requests). The PHY
       model adds the preamble, start delimiter and FCS. A count of 0 ends the
       file
   * - ``flash.mem``
     - the flash content at time 0 in ``$readmemh`` form, an ``@`` line with a
       byte address before each block and one byte per line. Bytes not listed
       are erased (0xFF), and a file with no data stands for an erased flash.
       Power cycles and reboots keep the content
   * - ``script.txt``
     - the testbench steps, one per line (below)
   * - ``expected.hex``
     - one line of 96 hex digits per report that leaves the image, for the
       nominal timing of the case. The checker recomputes the timing fields
       from what it observed

A case is a sequence of phases. The keys at the top level describe the first
one, and ``phases`` lists the others. A phase sets up the registers, runs its
pings and ends. The next phase begins after the reports have arrived, after a
core reset, or after a power cycle, as the previous one ended. A phase
without pings only runs its actions.

.. list-table:: Keys of a case
   :header-rows: 1

   * - Key
     - Meaning
   * - ``seed``, ``pings``, ``front_end_first_ping``
     - seed of the echoes and sessions, pings of the first phase, front-end
       ping number of the first ping (numbers wrap at 16 bits)
   * - ``settings``
     - ping registers at the start (``period_us``, ``record_cells``,
       ``window_start``, ``window_length``, ``sound_speed``, ``mounting``, and
       ``window_mode`` and ``bottom_threshold``, which are written only when
       given)
   * - ``changes``
     - ping registers written for a later ping, as ``{"ping": p, <register>: value}``
   * - ``setup``
     - ``registers`` (the host writes the PPS and ping registers and the
       trims), ``flash`` (the registers come from the configuration copy, the
       host only starts PPS and pings) or ``none``
   * - ``actions``
     - host commands and testbench steps of the phase (next table)
   * - ``end``
     - ``stop`` (the run bit is cleared half a period after the last trigger),
       ``core_reset`` or ``power_cycle`` at ``offset_us`` into the last ping,
       whose report is then lost, or ``none``
   * - ``phases``
     - later phases, each with ``pings``, ``setup``, ``settings``, ``changes``,
       ``actions`` and ``end``
   * - ``pps``
     - ``period_us`` and ``tolerance_cycles`` of the PPS registers, and
       ``events``, each a ``glitch`` (``width_us``), ``stop`` or ``start``
       (``period_us``) at ``offset_us`` after PPS edge ``edge`` (1 is the first)
   * - ``flag_clears``
     - pings before which the slip flag is cleared
   * - ``motion``, ``echo``, ``trims``
     - vehicle motion in m/s, synthetic seabed, ``correct`` or ``unity`` trims
   * - ``bottom_walk``, ``echo_scale``, ``zero_cells``
     - cells the bottom return moves per ping, a factor on one ping's samples,
       cells of a ping sent as zeros
   * - ``faults``
     - link faults (``crc``, ``ping_number``, ``index_gap``) in a sample of a ping
   * - ``link_stops``
     - the forwarded clock stops ``duration_us`` at ``offset_us`` into a ping
   * - ``domain_resets``
     - a write of the domain reset register (``link``, ``sram``, ``transmit``
       or ``receive``) at ``offset_us`` into a ping
   * - ``stale_sample_zero``
     - pings whose arm meets two frames of the previous ping with the indices
       0 and 1, as after a wrap of the 16-bit sample index. The period must
       be 22 + 8m µs, so that those frames arrive 6 and 14 µs after the
       trigger, before the new ping's first frame at 20 µs
   * - ``flash``
     - the flash at time 0: ``images`` (random bytes standing for
       bitstreams), ``configuration`` and ``boot_record`` copies, each with
       its copy, sequence count and content, whole, with a bad CRC or cut
       after its first page. A configuration copy may give its value count
       (``count``), and values after the 146 saved registers are random
       words, as a later image might save them
   * - ``session_checks``, ``retry_table_checks``
     - the retry and session commands below, sent before the trims
   * - ``sram_fill``
     - ``random`` power-up contents, or ``parity``, random with good parity
   * - ``measure``
     - what a full-length run records, for the reader
   * - ``plusargs``
     - simulator plusargs for this case alone, for example ``+phy_rx_high_ps=3240``

An action is anchored to a trigger of its phase (``"at": {"trigger": k,
"offset_us": t}``), to a boot or a readback start in a phase without pings,
or follows the action before it. Actions marked ``before_setup`` run at the
beginning of their phase. A register action can come from the second host
(``"host": "other"``, 192.168.1.21, port 40001, with its own session), and
with ``"reply": "lost"`` the PHY model drops its reply and the script goes on
without it.

.. list-table:: Actions
   :header-rows: 1

   * - Action
     - Host command or step
   * - ``write``, ``read``
     - register write or read, with the reply that the model's registers give
   * - ``hold``, ``release``, ``hold_read``
     - writes of 0x0005 and 0x0006, a read of 0x0005. A hold names its ping
       by ``ping`` and ``start_count``, the present start count unless given
   * - ``readback``, ``readback_all``
     - one readback command, or a whole region in replies of 256 words, with
       the ping named as for a hold. A readback marked ``sram_reset`` must
       answer status 4
   * - ``retry``
     - the frame of the last command whose reply was lost, sent again. It
       draws the stored reply, or runs again after a boot or core reset
   * - ``trims``
     - a write of the trims of ``count`` elements from ``first``, each the
       case's own trim times ``gain`` and turned by ``turn_deg`` times its
       element number
   * - ``hold_at_start``
     - a hold forced onto the hold sub-bus a number of cycles after a ping start
   * - ``flash``, ``page_write``, ``page_read``, ``flash_wait``, ``flash_dump``
     - a flash command (after a write of the flash address when one is
       given), the page buffer, a poll of the busy bit, the flash content
   * - ``power_cycle``, ``await_boot``
     - a power cycle and the wait until the image that comes up answers. The
       cut can fall into the last flash write, 1 µs into its erase
       (``erase``) or its first page program (``program``), which leaves the
       range it writes undefined, or 30 µs after its last page program
       (``programmed``), when the flash model has finished the page and a
       configuration copy's read-back is still running
   * - ``core_reset``, ``domain_reset``, ``force_reset``, ``hold_reset``
     - a domain reset through the register, one forced on the request line,
       or one held on the domain's reset net
   * - ``send_at_reset_end``, ``register_at_reset_end``, ``first_link_frame``, ``first_access_sram``
     - the accesses in the first cycle after a reset ends
   * - ``icmp``, ``mdio``, ``phy_interrupt``
     - an ICMP message, a PHY management frame, the PHY's interrupt pin
   * - ``wait_us``, ``reply_timeout_us``, ``drop_replies``, ``phy_allow_cut``, ``pps_stop``, ``pps_start``
     - the testbench steps of the same name

Script
------

Every settings change, slip clear and the final stop is timed from the
trigger of the ping before the one it is meant for: for ping p the script
waits for p triggers, then half of ping p - 1's period, then sends. A link
stop or domain reset waits for its own ping's trigger and then its offset,
and a PPS event waits for its PPS edge. Because every step is anchored to an
edge that the image or the PPS source produced, a slow reply or a stretched
ping cannot move a step into another ping. Arguments are decimal integers,
and a step takes up to three. The domain numbers are the bits of the domain
reset register (0 link, 1 SRAM, 2 Ethernet transmit, 3 Ethernet receive,
4 core).

.. list-table::
   :header-rows: 1

   * - Step
     - Meaning
   * - ``send N``
     - send host frame N (from 0) and wait for its reply, sending it again
       after the reply time-out, five attempts in all
   * - ``send_once N``
     - send host frame N and fail unless its reply comes within the time-out
   * - ``send_nowait N``
     - send host frame N and go on once it has left
   * - ``send_stale N``
     - send host frame N and fail if any reply or ICMP datagram arrives within
       the reply time-out
   * - ``poll N MASK VALUE``
     - send host frame N, a read of one register from the polling client, until
       the word of its reply ANDed with MASK equals VALUE, adding one to the
       sequence for every attempt
   * - ``wait_us N``
     - let N microseconds pass
   * - ``wait_triggers N``
     - wait until N rises of ``fe_trigger_p`` have been seen in total, and
       take the N-th as the anchor. Fails when no new one comes for
       ``+event_timeout_us`` (5,000)
   * - ``wait_pps N``, ``wait_boots N``, ``wait_readbacks N``
     - the same for the N-th PPS rise (glitches included), the N-th boot (the
       power-up is the first) and the N-th pulse of ``readback_start``
   * - ``wait_flash_erases N``, ``wait_flash_programs N``
     - the same for the N-th sector erase or page program that the flash takes
   * - ``after_us N``
     - wait until N microseconds after the anchor, and fail if that time has
       already passed
   * - ``wait_reports N``
     - wait until N reports in total have arrived, with a time-out
   * - ``link_stop N``
     - stop the forwarded link clock for N microseconds, then restart it
   * - ``pps_start P``
     - start PPS pulses every P microseconds from the next core clock edge
   * - ``pps_stop``
     - stop the PPS pulses
   * - ``pps_glitch N``
     - one extra PPS pulse of N microseconds from the next core clock edge
   * - ``reply_timeout_us N``
     - time-out before the host sends a command again (200 at the start)
   * - ``phy_allow_cut N``
     - for N microseconds, a frame from the image that is cut short (bad
       preamble, length or FCS, short gap) is logged and not an error, and one
       gap in the IPv4 identification is accepted
   * - ``drop_replies N``
     - the PHY model discards the next N replies, so that the host retries
   * - ``sram_fill N``
     - 1 sets every parity bit of both SRAMs to match its byte
   * - ``power_cycle N``
     - the board loses power for N microseconds and comes up in the golden
       image. A flash program or erase in progress is cut, and the flash and
       SRAM keep their contents
   * - ``domain_reset D``, ``domain_reset_hold D N``
     - a one-cycle request on domain D's reset request line, or domain D's
       reset net held for N microseconds
   * - ``send_at_reset_end D N ONCE``
     - send host frame N in the first receive clock cycle after domain D's
       reset ends, then wait for its reply as ``send`` or, with ONCE, as
       ``send_once``
   * - ``register_at_reset_end A``
     - read register A on the register bus in the first core cycle after the
       core reset ends
   * - ``first_link_frame``
     - the front end starts a frame marker at the first symbol boundary after
       the link reset ends
   * - ``first_access_sram``
     - log the first cycle in which both banks are ready after an SRAM reset,
       and the next ping start
   * - ``hold_at_start P N D``
     - drive a hold of ping count P on the hold sub-bus D cycles after the
       N-th ping start
   * - ``flash_dump A N``
     - log N bytes of the flash from address A
   * - ``phy_interrupt L``
     - the PHY model asserts (1) or releases (0) its interrupt pin
   * - ``end``
     - finish and write the observations

A reboot is not a step. When the image drives ``programn_drive`` low, the
testbench reconfigures the device into the other image, as a power cycle of
50 µs.

Observations and checks
-----------------------

The testbench writes ``observed.txt`` in the case folder, one line per event.

.. list-table::
   :header-rows: 1

   * - Line
     - Event
   * - ``trigger C``, ``pps C``
     - core clock edge of a trigger rise, first core clock edge that sampled
       PPS high
   * - ``report HEX``, ``reply HEX``, ``poll HEX``, ``dropped HEX``
     - UDP payloads of a report, a reply, the last reply of a poll and a
       reply that ``drop_replies`` discarded
   * - ``icmp HEX``
     - an ICMP message from the image, from its type byte
   * - ``boot C IMAGE CAUSE``, ``programn C``
     - power returned (cause 0) or the device reconfigured (cause 1) into
       the golden (0) or update (1) image, and a fall of ``programn_drive``
   * - ``reset D C0 C1``
     - a reset of domain D from edge C0 to C1
   * - ``flash A HEX``, ``hold C S``, ``access D C1 C2``, ``register A V S``
     - a flash dump, the status of a forced hold, the edges of a first access,
       a forced register read

The checker (``python3 -m model.check <folder>``) computes each report with
the bit-exact model, using the observed ping starts for the interval, the
stretch flag and the PPS stamp, and compares every byte. A run begins at each
boot and at the end of each core reset. The ping count, the partner and the
PPS stamper start again in every run, and flag 14 comes from the load at its
beginning. Replies must come in the order of the commands. A reply may repeat
when the host retried, a command marked as sent into a domain reset may lose
its reply, and a delayed copy or an ICMP message that must not be answered
draws none. A reply that the PHY model dropped must be the reply of a
command, and a command sent with its reply lost must have drawn the
reply that the model gives, in a ``dropped`` line. The checker also compares the ICMP replies, the boots against the
boot rule, the flash dumps (apart from a range that a power cut left
undefined), the forced holds and register reads, and the start of a ping that
must come exactly at its period or after it. Every line must parse, and a
missing boot line fails.

The testbench itself fails a run on any error of a model, on a missing reply
or report, on an anchored step that comes late, on a report that leaves more
than 2 ms after its last bottom-window sample (reports without flags 0, 2 and
9), on a ping start other than three cycles after both banks became ready in
``first_access_sram`` (the sequencer's registered start: the boundary
register, the decision and the start), on a reboot that does not wait for its
reply or whose PROGRAMN falls more than 100 µs after it (5 ms in the golden
image, which may write the record at tried first), on the
simulated time limit, and on any SRAM read of a word that the image never
wrote. The last one holds in every case, because the image replays and reads
back only complete slots.

Decisions of the model
----------------------

The specification leaves a few choices to the implementation, and the model
takes these.

.. list-table::
   :header-rows: 1

   * - Subject
     - Model
   * - zero window energy
     - the solver runs, so flags 3 and 4 of its peak search stay set with
       flag 5, and bit 15 is clear with every solution field 0
   * - drop found at sample ``k``
     - a CRC, ping number or index fault in sample ``k``, and a link stop or
       link reset when sample ``k`` was the first frame not fully received
       (first frame 20 µs after the trigger, one every 8 µs, 5.24 µs on the
       wire). A stop or reset within three samples of the window's end is
       refused as ambiguous
   * - SRAM reset between pings
     - the reset clears the complete bit of the slot written last, as the
       specification's domain reset table and the ping sequencer's unit
       description have it, so the next ping has no partner. A held slot
       stays
   * - hold and start in one cycle
     - the sequencer takes a hold two cycles after ``hold_write`` and decides
       a start a cycle before ``ping_start`` (ping sequencer unit
       description), so a hold forced three cycles before ``ping_start``
       meets the start in its cycle and one forced two cycles before comes
       after it
   * - readback status
     - 2 for a bad region or count, then 8 for another start count, then 4
       when the named ping is not held, then 2 for words past the region
   * - hold status
     - 8 for another start count comes before 4. Bit 31 of the written word
       is ignored
   * - ping register hold
     - a start takes the values of the start before it in the same run. The
       model refuses a case that sets the hold over the first start of a
       run, where there is no start before
   * - retry after a reset
     - a retried hold or release runs again, since the entries are empty,
       and the model refuses a retry of any other command across a reset
   * - stale sample 0
     - the receiver compares with the number of the last ping it started
       in the same run
   * - flash status and flag 14
     - configuration loaded after a load that found a valid copy or after a
       save
   * - flash command checks
     - status 2 for an unaligned address comes before status 5, and the
       update region counts as protected whenever the counting boot record
       is not empty, in either image
   * - copy writes and power cuts
     - a copy is written with one sector erase and one page program for each
       256 bytes from the start of its sector, so a cut can name its erase,
       its first page or its last page. A cut inside an erase or program
       leaves that whole range undefined, the copy is taken as invalid, and
       the pages after the cut are never programmed, so the program count of
       a later cut leaves them out
   * - PHY model
     - address 1 answers with registers 0 to 3 at 0x1140, 0x796D, 0x0022 and
       0x1622, register 0 is writable with bit 15 clearing itself, and other
       addresses read 0xFFFF

Domain resets
-------------

The checker expects the outcome below for a domain reset in the middle of ping
p. It follows the interface description (flag 9 marks a ping that a domain
reset dropped), the clock and reset plan, the specification's report validity
and core domain reset sections, and the unit descriptions of the link
receiver, bank controller, host port and ping sequencer.

.. list-table::
   :header-rows: 1

   * - Domain
     - Ping p
     - Ping p + 1
     - Later pings
   * - link, mid-window
     - flags 0, 9 and cause 6 (the receiver ends the ping with cause 6), no velocity
     - no partner (flag 1)
     - correlated
   * - link, after the window
     - correlated, no drop flags
     - no partner
     - correlated
   * - SRAM, mid-correlation
     - flag 9, no velocity
     - no partner, started exactly at its period
     - correlated
   * - Ethernet transmit or receive
     - correlated
     - correlated
     - correlated
   * - core
     - report lost
     - ping count 0 of a new run once the host sets the run bit, no partner
     - correlated

After every reset the registers are read with ``send_once`` a few
microseconds after the reset command's reply, and the values must be those
last written, apart from a core reset, after which they are the reset values
or those of the configuration copy. The transmit reset is sent 2 µs after a
64-word trim read, so that it cuts that read's reply on the line, and its own
reply may be lost too. The receive reset is followed at once by a register
read that lands in the reset. Both lost replies are allowed, and the IPv4
identification may skip the datagrams that were lost.

Every domain also has a case with an access in the first cycle after its
reset ends.

.. list-table::
   :header-rows: 1

   * - Domain
     - Access
     - Expected
   * - link
     - a frame marker at the first symbol boundary
     - nothing taken before sample 0 of the next armed ping
   * - SRAM
     - a ping start that was due during a held reset
     - the start in the first cycles in which both banks are ready, flag 6,
       and no partner
   * - Ethernet transmit
     - the reply of a command that ran during a held reset
     - sent whole, or lost and drawn again by the retry
   * - Ethernet receive
     - a command frame on the receive pins
     - answered at the first attempt
   * - core
     - a register read on the register bus
     - waits for the start-up load and returns the copy's value

Retry and sessions
------------------

With ``session_checks`` the host sends, before the trims:

.. list-table::
   :header-rows: 1

   * - Command
     - Host
     - Session, sequence
     - Must draw
   * - write trim 0 = 0x11110001
     - 1
     - A, 1
     - execution and its reply
   * - write trim 0 = 0x22220002
     - 1
     - A, 1
     - the stored reply, no execution
   * - read trims 0 to 2
     - 1
     - A, 2
     - 0x11110001, 0x40000000, 0x40000000
   * - write trim 1 = 0x33330003
     - 1
     - B, 1
     - execution
   * - write trim 2 = 0x44440004
     - 2 (192.168.1.21, port 40001)
     - B, 1
     - execution, the reply to host 2
   * - read trims 0 to 2
     - 1
     - B, 2
     - 0x11110001, 0x33330003, 0x44440004

The trim writes of the setup follow and put the right trims back.

With ``retry_table_checks`` the host sends, before the trims:

.. list-table::
   :header-rows: 1

   * - Command
     - Host
     - Session, sequence
     - Must draw
   * - write trim 0 = 0x55550005
     - 1
     - A, 0
     - execution and its reply
   * - write trim 0 = 0x66660006
     - 1
     - A, 1
     - execution and its reply
   * - write trim 0 = 0x77770007
     - 2 (192.168.1.21, port 40001)
     - B, 1
     - execution, the reply to host 2
   * - the same frame as A, 1
     - 1
     - A, 1
     - host 1's stored reply, no execution
   * - the same frame as A, 0, with ``send_stale``
     - 1
     - A, 0
     - no reply within the time-out, no execution
   * - read trim 0
     - 1
     - A, 2
     - 0x77770007

With a single stored reply, the retry and the copy would both run again and
the read would return 0x55550005.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Checks
   * - ``two_ping_basic``
     - two pings, one cell, window cell 0
     - reports
   * - ``two_ping_two_cells``
     - two-cell record and window, mounting 22.5°
     - reports
   * - ``drop_mid_ping``
     - CRC error in ping 1, so ping 2 has no partner
     - flags 0 and 1
   * - ``window_moves``
     - the window moves from cell 0 to cell 1 for ping 2
     - binning over the current window
   * - ``min_period``
     - three pings at the minimum period, sound speed changed for ping 2
     - settings that travel with the ping
   * - ``link_clock_stop``
     - link clock stops for 100 µs, 150 µs into ping 1
     - cause 6, no partner after it
   * - ``domain_reset_link``
     - link reset 300 µs into ping 1
     - flags 0, 9 and cause 6
   * - ``domain_reset_sram``
     - SRAM reset 750 µs into ping 1, while it is correlated
     - flag 9, ping 2 starts at its period
   * - ``domain_reset_ethernet``
     - transmit reset in ping 1 and receive reset in ping 2, each cutting a frame
     - lost replies, registers kept
   * - ``first_ping_after_reset``
     - power-up with random SRAM contents of good parity, two-cell record
     - no partner for ping 0
   * - ``pps_glitch_and_outage``
     - PPS lock, glitch, outage with virtual edges, return off phase, slip clear
     - PPS stamps and flags 7 and 8
   * - ``retry_and_new_session``
     - the retry and session commands above
     - replies
   * - ``retry_two_hosts_and_stale_copy``
     - the two-host retry and delayed copy commands above
     - replies
   * - ``readback_during_correlation``
     - ping 1 held, its context, exponents and all samples read at line rate while ping 2 is correlated against the held slot
     - readback words, reports
   * - ``readback_bank_being_written``
     - ping 0 held in A0, all samples read while pings 2 and 4 write A1
     - readback words, no overrun in any report
   * - ``readback_sram_reset``
     - an SRAM reset forced 1 µs into a readback, and a readback into a held SRAM reset
     - status 4, hold kept, the repeated readback
   * - ``readback_release``
     - a release sent right behind a readback
     - the readback returns the held ping, then status 4
   * - ``readback_after_release``
     - holds and readbacks around a release
     - statuses 0, 2 and 4 of every rule of the outcome table
   * - ``hold_and_start_same_cycle``
     - a hold forced to meet the start that would take its slot, and one a cycle later
     - hold status 0 and the ping intact, then status 4
   * - ``hold_across_core_reset``
     - ping 1 held, then a core reset in ping 2
     - hold released and start count 1, status 4 for the new start count and
       8 for the old one, the new run's hold
   * - ``hold_retry_after_core_reset``
     - a hold from a second host whose reply is lost, a core reset, and the
       retry once the new run's ping of that count is complete
     - status 8 and nothing held, then the hold with start count 1, status 8
       for a readback naming start count 0
   * - ``core_reset_mid_traffic``
     - a core reset 300 µs into ping 3 behind a trim read
     - lost report, reset registers, new run from ping count 0, PPS locked again
   * - ``first_access_link``
     - link reset with a frame marker right after it
     - as domain_reset_link
   * - ``first_access_sram``
     - SRAM reset held over a due start
     - start when the banks are ready, flag 6, no partner
   * - ``first_access_transmit``
     - transmit reset held while a read runs
     - the reply or its retry, the next report
   * - ``first_access_receive``
     - receive reset held, a read at its end
     - answered at the first attempt
   * - ``first_access_core``
     - core reset with a register read at its end, copy in flash
     - read waits for the load, copy values, flag 14 clear
   * - ``stale_sample_zero``
     - stale frames with indices 0 and 1 after every trigger
     - every ping correlates
   * - ``drop_after_window``
     - CRC error and link stop after the window of a two-cell record
     - reports unflagged, next ping without partner
   * - ``zero_energy_surface``
     - ping 1 sent as zeros
     - flag 5, bit 15 clear, zero fields
   * - ``bottom_tracking_walk``
     - bottom moving 0.6 cells per ping over three cells, tracking mode
     - window starts 0, 0, 0, 1, 2
   * - ``bottom_tracking_no_return``
     - tracking from ping 2, a weak echo, a dropped ping and a longer window
     - clamps at both ends, kept windows
   * - ``trim_update_hold``
     - the ping register hold set, trims 0 to 63 and 64 to 127 written in two
       commands with a ping start after each, the hold cleared
     - old trims in full for the pings in between and new ones in full after
       the clear, in the reports and in the samples and exponents read back
   * - ``trim_update_without_hold``
     - the same two trim commands without the hold
     - the ping in between takes the first command's trims and the old rest
   * - ``ping_registers_hold``
     - record length and window start changed in two commands under the hold
     - the pings in between keep the old record and window, as their
       contexts show, and the next takes both
   * - ``icmp_echo``
     - echo requests of several sizes and requests that must draw nothing
     - echo replies byte for byte
   * - ``phy_management``
     - MDIO writes and reads, the interrupt pin
     - PHY data and status registers, status 2 on a two-word write
   * - ``phy_across_core_reset``
     - a PHY register written, then a core reset requested
     - PHY status out of reset and the written value kept after the reset,
       ``phy_reset_n`` never falls
   * - ``flash_golden_protected``
     - program and erase on every protected region, bad values, a busy agent
     - statuses 2, 4, 5 and 6, the flash unchanged
   * - ``flash_update_trial``
     - arm, reboot into the trial, confirm, power cycle, a reboot into the
       golden image with the record confirmed
     - boot sequence, boot record copies, status 5 in the update region while
       the record is armed or tried, status 6 rules
   * - ``flash_update_replace``
     - a confirmed update set to empty and partly overwritten, a power loss
       inside an erase of the update region, the rest written and armed from
       the golden image, a power cycle
     - the golden image stays and answers after the loss, status 5 in the
       update region unless the record is empty, the new update's trial
   * - ``flash_reboot_retry``
     - a reboot into the update image whose reply is lost and whose retry
       reaches the update
     - status 8 for the retry, one trial only, also after a power cycle
   * - ``reboot_retry_reaches_update``
     - lost replies of a reboot into the update image and of one back into
       the golden image, then a confirmed update
     - status 8 for both retries, status 6 for a reboot into the golden image
       with the record confirmed, status 2 for command 10, start counts 0
       and 64
   * - ``flash_interrupted_config``
     - a copy of 160 values and a cut copy, saves cut in the first page and
       after the last page, a save and a core reset
     - the first 146 values load, the older copy loads after the first cut
       and the newer after the second, the new copies byte for byte, reports
       on flash registers
   * - ``flash_command_during_load``
     - a register write and a flash read that arrive during the start-up load
     - the host's value stays, the read runs after the load
   * - ``rx_clock_short_high``
     - two pings with host commands, the PHY's receive clock high for 3.24 ns
       (``+phy_rx_high_ps=3240``), the shortest RGMII allows
     - every reply and report, and the receive registers' setup and hold
   * - ``rx_clock_short_low``
     - the same with the receive clock low for 3.24 ns
     - the same

On the integrated image every case passes. ``readback_sram_reset`` failed
until the pads kept output enable on through an SRAM reset for the reads
still in the SRAM's pipeline. The results and run times are in the top-level
verification runs record.

``first_ping_after_reset`` was seen to fail on a copy of the design whose slot
table came out of reset with every slot complete: ping 0 read 8,192 unwritten
words of bank B and reported a velocity with flags 0x4058.
``pps_glitch_and_outage`` was seen to fail on a copy whose PPS stamper
accepted every edge while locked: the glitch started a new second, and five of
the six reports carried the wrong seconds count.
``phy_across_core_reset`` was seen to fail on a copy whose PHY reset counter
took the core reset: ``phy_reset_n`` fell with the requested core reset, and
PHY register 0 read back its reset value 0x1140 after it.

Each new rule of the checker was seen to fail on a bad observation
(``model/tests/test_cases.py``): a late start after an SRAM reset, a start
before the banks are ready, a missing boot line, a missing reboot, one changed
byte of a flash dump, a ping count that does not restart after a core reset, a
wrong hold status, a register read that did not wait for the load, one changed
readback word, one changed ICMP byte, a poll that ends busy, an unparsed
line, a retried hold that takes the new run's ping, a lost reply that never
arrived, a retried reboot that runs again and a readback of an earlier start
that answers status 4. A flash dump that differs only inside the sector that a
power loss cut passes.

Full-length run
---------------

``tests/full_length/full_length.json`` is not part of ``sim-ci``. It runs four
pings of the full 128-cell record (8,192 samples) at the specification's
minimum period of 66,114 µs with a 16-cell window on cells 100 to 115, holds
ping 1 and reads 16,384 of its sample words back while ping 2 is correlated
against the held slot. Every report and reply is checked as in the cases
above. The run records the MAC array's core cycles per cell against the
61,440 of a cell, each bank's words per second for stream writes, replay and
readback, the report latency from the end of the last bottom-window sample
against the 2 ms limit, and the readback rate over the 64 sample replies.

Not covered
-----------

The cases do not show the ECP5 configuration engine, the bitstream's boot
address, the timing of PROGRAMN or the flash's real erase and program times,
because the testbench models a reconfiguration as a power cycle into the
other image. No case cuts the power inside a boot record write, such as the
golden image's write of tried at power-up or an arm, and no case loads a copy
with fewer than 146 values. An ICMP request within 16 bytes of the receive
buffer's size is left to the unit tests of the host port. No case reads back
a ping with a parity error, because the SRAM model has no way to corrupt a
stored word.
