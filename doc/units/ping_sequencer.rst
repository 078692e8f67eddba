Ping sequencer
==============

The ping sequencer decides when a ping starts and where its bottom window
lies, owns the slot table of the two SRAM banks and the hold, stamps each ping
against PPS and hands every ping's context to the velocity solver. It runs on
core_clock and contains its own PPS synchronizer (``pps_stamper``). The ping
store, which holds the exponents and energies of the four slots, is described
at the end.

A ping goes through these steps:

1. The period of the previous ping runs out and the previous ping has left the
   pipeline. The sequencer then raises ``fe_trigger`` for 960 cycles, pulses
   ``ping_start`` and ``link_arm``, shadows the ping registers, places the
   window and points the bank streams at their slots.
2. The link receiver reports sample 0 (``link_ping_started``), then forwards
   the record. When element 127 of the last sample of the bottom window has
   been forwarded, the window is closed.
3. When lag binning signals ``surface_ready`` the sequencer starts the solver
   with the ping's context. A ping that will not be solved (dropped, no valid
   partner, window outside the record, reset) gets its report at window close
   instead, or at once for a drop.
4. After the last cell's energy, the sequencer writes the ping's context words,
   the MAC array drains and the write bank reports ``write_idle``. The slot is
   marked complete if no drop happened at any time during the ping. Once the
   solver is idle again the ping is over and the next can start.

Ports
-----

.. code-block:: verilog

    module ping_sequencer (
        input  wire        core_clock, core_reset,

        // register file, pending values (ping registers are shadowed here at each start)
        input  wire        run, transmit_enable,
        input  wire [31:0] ping_period,              // microseconds
        input  wire [7:0]  record_cells,             // 1 to 128
        input  wire [6:0]  window_start,
        input  wire [4:0]  window_length,            // 1 to 16
        input  wire [15:0] sound_speed, mounting_angle,
        input  wire        window_mode,              // 1 for bottom tracking
        input  wire [31:0] bottom_threshold,
        input  wire [31:0] pps_period, pps_tolerance,   // core cycles, take effect now
        input  wire        slip_clear,               // pulse, clears the sticky slip flag
        input  wire        configuration_valid,      // level from the flash agent, flag 14 when low
        input  wire        ping_register_hold,       // bit 0 of register 0x0007
        input  wire [6:0]  start_count,              // bit 6 the update image, bits 5:0 from clock_reset
        output wire        pinging, pps_locked, pps_slip,   // status bits 2, 3 and 4

        // hold sub-bus of the register file (0x0005 and 0x0006)
        input  wire        hold_write, hold_read,    // pulses
        input  wire [15:0] hold_address,
        input  wire [31:0] hold_write_data,
        output wire        hold_done,                // pulse, 3 cycles after the request
        output wire [3:0]  hold_status,
        output wire [31:0] hold_read_data,

        // held ping and slot contexts, for the readback engine
        output wire        held_valid,               // also status bit 5
        output wire [23:0] held_ping,                // bits 23:0 of the held ping's count
        output wire        held_bank, held_slot,
        output wire [7:0]  held_record_cells,
        input  wire [1:0]  context_read_slot,        // {bank, slot}
        input  wire [2:0]  context_read_index,
        output wire [31:0] context_read_word,        // two cycles after the address

        // pads (fe_trigger and fe_mode need exactly one output register at the top level)
        input  wire        pps,                      // raw pad, synchronized inside
        output wire        fe_trigger,               // 960 cycles high, one cycle ahead of fe_trigger_p
        output wire        fe_mode,

        // link receiver
        output wire        link_arm,                 // pulse, with ping_start
        output wire [13:0] link_record_samples,      // held from link_arm to the next link_arm
        output wire        link_abort,               // pulse
        input  wire        link_ping_started,
        input  wire [15:0] link_ping_number,
        input  wire        link_ping_complete, link_ping_error,
        input  wire [2:0]  link_error_cause,
        input  wire        link_sample_valid,
        input  wire [6:0]  link_sample_element,
        input  wire [12:0] link_sample_index,
        input  wire        link_stopped,             // level from the link clock monitor

        // ping pipeline
        output wire        ping_start,               // pulse to block_quantizer and the x stream slice
        output wire        ping_take,                // with ping_start when the start takes new settings
        output wire        mac_ping_start,           // the same pulse for mac_array and the replay slice
        output wire        binning_ping_start,       // the same pulse for lag_binning
        output wire        mac_abort,                // pulse to mac_array's ping_abort
        output wire [1:0]  write_slot,               // slot of the ping being written, for ping_store writes
        output wire [1:0]  partner_slot,             // held from ping_start to the next ping_start
        output wire [7:0]  partner_cells,            // 0 when the partner is not valid
        output wire [6:0]  active_window_start,      // window of the ping, held like partner_slot
        output wire [4:0]  active_window_length,
        input  wire        quantizer_overrun,
        input  wire        energy_valid,             // block_quantizer energy stream
        input  wire [6:0]  energy_cell,
        input  wire [51:0] energy_value,
        input  wire        mac_idle,
        input  wire        surface_ready,

        // bank controllers, index 0 is bank A
        output wire        write_bank, replay_bank,  // select of the top level's stream multiplexers
        output wire [1:0]  bank_write_start, bank_write_stop,
        output wire [19:0] bank_write_base,
        input  wire [1:0]  bank_write_idle,
        output wire [1:0]  bank_replay_start, bank_replay_stop,
        output wire [19:0] bank_replay_base, bank_replay_words,
        input  wire [1:0]  bank_replay_parity_error, // each bank's replay_parity_error
        input  wire [1:0]  bank_ready, bank_peer_reset,
        input  wire        link_reset_request,       // pulse, the link domain is reset alone

        // velocity solver
        output wire        solver_start,             // pulse, context held until the next solver_start
        output wire [31:0] context_ping_count, context_pps_seconds, context_pps_cycles, context_interval,
        output wire [15:0] context_flags,
        output wire [7:0]  context_window_start, context_window_length,
        output wire [15:0] context_sound_speed, context_mounting, context_front_end_ping,
        input  wire        solver_busy
    );

The top level connects ``write_bank`` to the multiplexer that steers the
quantizer's write stream to bank A (0) or bank B (1), and ``replay_bank`` to the
multiplexer that feeds the MAC array's y stream. ``write_slot`` is the
``exponent_slot`` and ``energy_slot`` of the ping store writes.

``ping_start``, ``mac_ping_start`` and ``binning_ping_start`` are three
registers loaded from the same start decision, so they pulse in the same
cycle. Each serves one group of units, because a single register that reached
the quantizer, the MAC array's y loader and lag binning's energy sums kept
less than 0.5 ns of the 120 MHz period in the full place and route
(``runs/pnr_full_chip.md``, run 5). They sit in always blocks marked ``keep``,
because yosys would otherwise merge them back into one register.

Ping start
----------

Ping n writes bank n & 1 and replays the other bank. It writes slot 0 of its
bank unless slot 0 is held, and then slot 1. At the start the sequencer gives,
in the same cycle as ``ping_start``:

.. list-table::
   :header-rows: 1

   * - Output
     - Value
   * - ``bank_write_start[n & 1]``
     - with ``bank_write_base`` at the write slot (0x00000 or 0x80000)
   * - ``bank_write_stop[!(n & 1)]``
     - closes the previous ping's stream, already idle
   * - ``bank_replay_stop[n & 1]``
     - ends the previous ping's replay
   * - ``bank_replay_start[!(n & 1)]``
     - when the partner is valid, with ``bank_replay_base`` at the partner's
       slot and ``bank_replay_words`` = ``partner_cells`` × 4,096, otherwise
       ``bank_replay_stop``
   * - ``partner_slot``, ``partner_cells``
     - the slot of ping n - 1, and the cells to correlate, 0 for none
   * - ``active_window_start``, ``active_window_length``
     - the window that the ping uses (see bottom tracking), held until the
       next start

The partner is valid when ping n - 1 exists, its slot is complete, and its
record covers every window cell of ping n (its record cells at least window
start plus window length). ``partner_cells`` is then the smaller of the two
records. The slot table holds a complete bit, bits 23:0 of the ping count and
the record length of each of the four slots, all incomplete after a core reset.
The slot being written is marked incomplete at the start and takes the new
ping's count and record length.

The ping registers are shadowed at the start: record cells (0 taken as 1 and
values above 128 as 128), window start and length (a length above 16 taken as
16, and a length of 0 reported as a window outside the record), window mode,
bottom threshold, sound speed, mounting angle and the period. The period is a
countdown of period × 120 core cycles loaded at the start, so an undelayed
ping starts exactly period × 120 edges after the previous one.

A ping starts when all of these hold: ``run``, the countdown run out, the
previous ping over (see step 4), ``fe_trigger`` low, and both ``bank_ready``.
If the banks are not ready for 61,440 cycles the ping starts anyway, without
arming the link, and reports the domain reset flag. When the start comes later
than the period allows, so that ``T`` exceeds the previous ping's period ×
120, report flag 6 is set. The first ping after a core reset never has it.

The start decision is registered, and the start itself happens on the next
cycle, because the start loads a few hundred registers across the unit. Two
more copies of the decision register share those loads out. The countdown is
loaded three short of period × 120, one cycle for the registered start, one
for its own end and one because it runs out when it passes below zero, so
``T`` is unchanged. The clamped ping registers are registered on their way
in, and the window candidates of the next section take five more stages, one
adder or compare each, with the record and window length passing the same
stages beside them, so that a start never mixes an old and a new value of one
register. A write of the record, window start or window length register
therefore reaches a start only if it lands at least seven cycles before the
start's decision. The window mode and the period need three cycles, and the
other ping registers two.

The previous ping is over about 0.6 ms after its last sample (one quantizer
readout, one MAC schedule, drain and solver), so a period shorter than the
record time plus 0.6 ms is stretched and flagged on every ping.

Ping register hold
~~~~~~~~~~~~~~~~~~

While ``ping_register_hold`` is set, a start keeps every setting of the start
before it: record, window start register, window length, window mode,
threshold, sound speed, mounting angle and period. The sequencer keeps the
register values that the last start took, and each of the record, window
start and window length inputs and the window mode input is replaced by its
taken value as it enters the stages above, so the window candidates are
worked out from the held values and the window is still placed on the
previous ping's bottom in tracking mode. The start itself loads the threshold,
sound speed, mounting angle and the period's countdown only when it takes the
registers, and ``ping_take`` goes out with ``ping_start`` to tell the
quantizer whether to swap its trims.

The hold passes a register of its own and is then delayed to match each
input, so that every setting of one start sees the hold as it was at the same
edge, and a start never mixes held and new values. That edge is six cycles
before the start's decision: a hold that the sequencer samples at the edge
seven edges before the one that raises ``ping_start`` and ``fe_trigger``
counts for that start, and a hold first sampled an edge later counts from the
next start. In particular a hold cleared in the cycle of a ``ping_start``
keeps that start's settings, and the next start takes the new values.

The taken values are reset to the register file's reset values (period
100,000 µs, record 16, window start 0, length 4, fixed mode, threshold 0,
sound speed 24,000 and mounting 0), because a core reset sets the registers
to those values before the configuration load. A first start after a core
reset under the hold therefore runs with them, as the quantizer runs with
unity trims, which is the state that a start after the reset keeps.

Bottom tracking
---------------

While a ping is recorded, the sequencer keeps the largest ``energy_value`` of
the quantizer's energy stream and its cell. Only a strictly larger energy
replaces them, so the first of equal maxima stays. A register compares the
largest energy with the ping's own shadowed threshold shifted left by 18 bits,
which says whether the ping found a bottom. The next start takes its window
start from one of three candidates, kept ready between pings:

.. list-table::
   :header-rows: 1

   * - Candidate
     - Taken when
     - Window start
   * - register
     - fixed mode, or the first ping after a core reset
     - the window start register
   * - previous
     - tracking mode, and the ping before was dropped or found no bottom
     - the window start of the ping before
   * - tracked
     - tracking mode, and the ping before ended without a drop and found a
       bottom ``b``
     - ``clamp(b - (L - 1) // 2, 0, max(R - L, 0))``, with the length and
       record of the new ping (a length of 0 placed as 1)

Each candidate has its window end, the window-outside check and the
partner's cover worked out ahead, so the start only selects among them. The
choice itself is registered in the cycle before the start from the mode and
from the drop state and bottom of the ping before. Those are final by then,
because that ping has ended at least a cycle before the start. Every drop of
the ping before counts, including a drop after its window closed and an SRAM
reset after its report. With a record of 6 cells and a window of 3, a bottom
in cell 4 gives cells 3 to 5, in cell 0 gives cells 0 to 2 and in cell 5 gives
cells 3 to 5 again. The rule, and which ping's threshold and mode apply, is
the specification's Bottom tracking section.

Timing at the pins
------------------

Times at the pins are counted in core clock edges, as the specification's
Ping sequencing section states. ``fe_trigger`` is a register output that the
top level must register exactly once more, in the I/O cell, so
``fe_trigger_p`` rises one edge after ``fe_trigger``. The ping start is that
later edge. ``fe_mode`` follows ``transmit_enable`` with the same single
register at the top level.

PPS stamping
------------

The ``pps`` input is the raw pad. An edge counts from the first core clock edge
that samples the pad high. The two-flop synchronizer and a detection register
put the edge three cycles late inside the unit, and every time is corrected for
that, so the stamp is the pin-level difference:

    ``context_pps_cycles`` = (edge driving ``fe_trigger_p`` high) - (edge
    that began the current second)

with both counted as core clock edges. A ping belongs to the second that is
current at its start edge. A real edge sampled at the start edge or before it
counts. A virtual edge for an expected time E is placed only once no edge has
arrived by E + tolerance, so a ping that starts at E + tolerance or earlier
stays in the old second, with a cycle count above the period. Three edges in a
row, each one period apart within the tolerance, acquire (or re-acquire) the
reference, and the third edge becomes second 0 again. Report flag 8 is the
slip flag as it stands at the ping start, after the virtual edges and
re-acquisitions placed up to that edge. ``slip_clear`` clears it from the next
cycle. While unlocked, seconds and cycles are 0 and flag 7 is set.

The stamp logic runs a cycle behind the edge logic and only copies its
registers, because a cycle after an edge they already hold what a ping that
starts with that edge needs. The stamp is final four cycles after the start,
long before any report.
``context_interval`` (``T``) is the difference of the two start edges, 0 for
the first ping after a core reset.

Hold and slot contexts
----------------------

The hold sub-bus carries the register file's accesses of 0x0005 and 0x0006.
A request is registered together with a compare of its start count (bits
30:24) against ``start_count`` and of its ping count (bits 23:0) against the
ping counts of the four slots, a byte at a time. The bytes are joined in the
next cycle, the hold is taken in the cycle after that, and ``hold_done``
follows one cycle later, three cycles after the request. ``start_count``
changes only at a core reset, which also resets the sub-bus, so it is the same
for the whole request.

The start count is made in ``clock_reset`` and at the top level. Bits 5:0
count the core resets since configuration, modulo 64, in flip-flops that have
no reset and start at 0 from the bitstream (yosys keeps the initial value as
the flip-flop's set or reset value, and Verilator and Icarus start them at 0).
They step in the first cycle after a core reset ends, which also counts a
reset from the loss of the PLL's lock, when core_clock may stop, and the reset
of configuration itself is not counted. Bit 6 is the top level's
``UPDATE_IMAGE``.

.. list-table::
   :header-rows: 1

   * - Access
     - Status
     - Effect
   * - write 0x0005, start count in bits 30:24, ping count in bits 23:0
     - 8 when the start count is not ``start_count``, otherwise 0 when no
       ping is held and a complete slot holds that count, else 4
     - with status 0, ``held_valid`` set, with the slot, count and record
       length
   * - write 0x0006
     - 0 when a ping is held, else 4
     - ``held_valid`` cleared
   * - read 0x0005
     - 0
     - ``{held_valid, start_count, held_ping}``, with bits 23:0 at 0 when
       no ping is held
   * - read 0x0006
     - 0
     - 0
   * - any other address
     - 1
     - none

A start that finds slot 0 of its bank held writes slot 1. The start acts in
the cycle before ``ping_start``, and a hold or release taken in that same
cycle counts first. A request whose ``hold_write`` is high three cycles
before ``ping_start`` is therefore taken before the start, so a hold of the
ping in slot 0 moves the start to slot 1 and a release lets the start write
the released slot. A request two cycles before ``ping_start`` is taken after
the start, so a hold of that slot's ping gets status 4 and a release leaves
the start's slot as it was.

A hold with status 8 never moves a start, also in the start's own cycle.

The hold is decided too late in its cycle for the start's loads, so the
start does not wait for it. In the cycle before, when the bytes are joined,
the sequencer works out which slot the hold or release will leave to the
start and registers it. That is exact, because the ping before has ended by
then, so no complete bit can change before the start, and the sub-bus
carries one request at a time, so the hold state cannot either.

An SRAM reset clears the complete bit of the slot written last, also when
it comes between pings, so the next ping has no partner, as the
specification's Domain resets section requires. A held slot keeps its bit,
so the hold survives an SRAM reset. A core reset releases it.

While a clean ping waits for its last SRAM write, its eight context words are
written into a 32 × 32 LUT RAM at ``{slot, index}``, one a cycle, and
``write_idle`` is taken only from the ninth cycle after the last energy on.
The slot is marked complete in the cycle after that, unless a drop came in
between. It therefore never counts as complete without its context, and a
held ping's context stays readable after its report has left.
``context_read_word`` follows the address by two cycles.

.. list-table::
   :header-rows: 1

   * - Index
     - Word
   * - 0
     - ping count
   * - 1
     - front-end ping number
   * - 2
     - record cells
   * - 3, 4
     - window start and length that the ping used
   * - 5, 6
     - sound speed and mounting angle
   * - 7
     - interval ``T``, the report's value

Drops and report flags
----------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Counted while
     - Flags
     - Action
   * - ``link_ping_error``
     - the link part of the ping runs
     - 0, cause from ``link_error_cause``
     - none, the receiver has stopped
   * - ``link_stopped``
     - the link part runs
     - 0, cause 6
     - ``link_abort``
   * - no ``link_ping_started`` within 30,720 cycles
     - after the start
     - 0, cause 6
     - ``link_abort``
   * - record not complete by (record cells + 1) × 61,440 cycles
     - after the start
     - 0, cause 6
     - ``link_abort``
   * - ``quantizer_overrun``
     - the quantizer part runs
     - 0, cause 7
     - ``link_abort``
   * - ``bank_peer_reset`` of either bank
     - the whole ping, from the ``ping_start`` cycle
     - 9
     - ``mac_abort``, and ``link_abort`` if the link part runs
   * - no ``surface_ready`` within 122,880 cycles of window close
     - until the report
     - 0, cause 7
     - report at once
   * - ping not over by (record cells + 4) × 61,440 cycles
     - after the start
     - 0, cause 7 if not yet reported
     - every wait released
   * - ``bank_replay_parity_error`` of the replay bank
     - until the report
     - 10
     - none, the ping is still solved

Every drop also stops the write stream (``bank_write_stop``) and leaves the
slot incomplete, so the next ping has no partner. Only the first drop sets a
cause.

A drop sets flag 0 and its cause only while the window is open, which is the
specification's rule of a drop found at a sample index below (window start +
window length) × 64. The window closes when element 127 of its last sample has
been forwarded, and a drop seen in that same cycle counts as after the window,
because every window sample has then arrived. A window outside the record
closes when the record is complete. A drop after the window leaves the report
as it would be without the drop, because its window data is whole and the
report may already be on the wire, but it still costs the next ping its
partner. A requested link reset adds flag 9 only to a drop that enters the
report.

An SRAM reset between pings drops nothing, and only clears the complete bit
of the slot written last, as the section on hold and slot contexts describes.

Flags 9 (from an SRAM reset) and 10 count until the report is issued, because
a reset or a parity error there can spoil the window's data. Flags 1, 2 and 6
are fixed at the start, flags 7 and 8 come from the stamp, and flag 14 is set
when ``configuration_valid`` is low at the report. Bit 15 is left clear for
the velocity solver.

SRAM reset during correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM reset throws away the replay words that the MAC array may still be
waiting for. The sequencer therefore pulses ``mac_abort`` with the drop, and
the MAC array gives up the rest of its pair schedule and releases every cell
it holds or still receives as a skipped cell. The ping is over after the
usual drain of 1,024 idle cycles that follows a drop, so the next ping starts
at its period. Without the abort the MAC array would wait for the whole-ping
limit, and with a one-cell record the next ping would start 2.56 ms late. A
reset pulse in the ``ping_start`` cycle counts as well, because the start's
own stream commands can be lost in it.

Report timing
-------------

.. list-table::
   :header-rows: 1

   * - Ping
     - ``solver_start``
   * - solvable
     - 4 cycles after ``surface_ready``
   * - dropped before window close
     - 4 cycles after the drop is seen
   * - no valid partner
     - 4 cycles after window close
   * - reset flag 9
     - 4 cycles after window close or after the reset, whichever is later
   * - window outside the record
     - 4 cycles after ``link_ping_complete``, or after a drop

Exactly one ``solver_start`` is given per started ping. A ``surface_ready`` for a
ping already reported is ignored. The report is decided a cycle before
``solver_start``, and the flags that it carries are those of the cycle
between. The context outputs are loaded with ``solver_start`` and held until
the next one.

Time-outs
---------

.. list-table::
   :header-rows: 1

   * - Wait
     - Limit
     - On expiry
   * - sample 0
     - 30,720 cycles (256 µs) after the start
     - drop, cause 6
   * - record complete
     - (record cells + 1) × 61,440 cycles after the start
     - drop, cause 6
   * - surface after window close
     - 122,880 cycles (1.02 ms)
     - flagged report, cause 7
   * - ``write_idle`` after the last energy
     - 30,720 cycles
     - slot left incomplete
   * - both ``bank_ready`` before a start
     - 61,440 cycles
     - start with flag 9
   * - whole ping
     - (record cells + 4) × 61,440 cycles after the start
     - cause 7 if not reported, every wait released
   * - solver idle after the report
     - (record cells + 5) × 61,440 cycles after the start
     - the ping is over

After a drop the sequencer waits for ``mac_idle`` to hold for 1,024 cycles,
longer than any hand-off between quantizer readout and MAC array, before it
takes the ping as over. After a clean end 4 cycles are enough, because the MAC
array holds the last cell when its energy is reported.

Reset
-----

A core reset clears the slot table, the hold, the ping count, the PPS lock and
slip flag, the tracked window and every pulse output. ``fe_trigger``,
``fe_mode`` and every pulse are low during the reset and after it, the context
outputs are 0, and no ping starts until ``run`` is seen high and both banks are
ready. Inputs from other units are registered once at the boundary, which adds
a cycle to every event above. The sequencer has no reset of its own domain to
report. An SRAM reset reaches it as ``bank_peer_reset`` and a link reset as
``link_stopped`` or a link error.

Out-of-context timing
---------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Target
     - Achieved
     - LUT4
     - TRELLIS_FF
     - CCU2C
     - DP16KD
   * - ``ping_sequencer``
     - 160 MHz
     - 190.7 MHz seed 1, 223.9 MHz seed 2
     - 1,129
     - 2,207
     - 665
     - 0
   * - ``ping_store``
     - 160 MHz
     - 162.9 MHz, heap placer
     - 12
     - 56
     - 0
     - 18

The sequencer also uses 16 TRELLIS_DPR16X4 for the context words. Its worst
paths are the PPS stamper's slip and lock enables (5.2 ns and 4.5 ns), both
inside the stamper. The unit before the start count and the ping register
hold, rerun on the same tools, reached 219.5 and 199.1 MHz with 1,086 LUT4
and 2,188 flip-flops, so the change costs 43 LUT4 and 19 flip-flops and moves
the figures within the spread of the seeds. The earlier figures are in
``runs/ooc_units.md``. The static placer did not converge on ``ping_store``
alone (seeds 1 and 2, stopped after 400 s with half the flip-flops
overlapping). Its figure is from the heap placer on the same netlist.

Out of context every path of the sequencer is short, but in the whole image
its registers are spread between the units that it serves, so every LUT level
on a path also costs a long route. A path of 6 LUT levels and 8.3 ns of
routing from the hold decision through the start's slot choice into the
complete bits once limited core_clock to 100.5 MHz (run 7 of
``runs/pnr_full_chip.md``). The hold is therefore worked out ahead, wide
compares are carry chains, and the window arithmetic and the energy compares
have a register stage each, so that no path into a sequencer register needs
more than a few levels. In the routes of run 7 the worst core_clock paths of
both seeds lie outside the sequencer.

``make -f tb/unit/ping_sequencer/unit.mk unit-ping-sequencer-depth``
synthesizes the whole image and counts the LUT levels into every register of
the sequencer and its stamper (``logic_depth.py``). yosys's LUT mapper trades
depth for area wherever the whole image's slack allows, so the count varies a
little between netlists. The limit is 6 levels. The netlist of run 7 has 7
registers at 6 levels and none deeper, while that of the integrated image
before had 369 registers above 5 levels, up to 9. The netlist with the start
count and the ping register hold fails the check: the three bits of
``flag_cause`` come out at 7 levels, from the registered drop terms through a
chain that the mapper built, in logic that the change did not touch, and 8
registers are at 6. The netlist just before the change passes, at 6 levels.

Ping store
----------

The ping store keeps 4 slots × 128 cells × 128 elements of 4-bit exponents and
4 slots × 128 cells of 52-bit energies. Both read ports have two cycles of
latency. Each slot and exponent bit has its own 16K × 1 block RAM, so that no
block RAM output needs a select. A memory whose slot is not addressed resets
its read register to zero through the block RAM's own reset, and one LUT ORs
the four slots before the output register. The energies take two 512 × 36
blocks. A read of an entry in the cycle it is written returns either value,
which the sequencer never allows, because it never reads the slot being
written. Nothing in the store is reset.

Tests
-----

``make -f tb/unit/ping_sequencer/unit.mk unit-ping-sequencer`` runs 19 pings in
Verilator twice, against stand-ins for the link receiver, quantizer, MAC array,
lag binning, banks and solver, with PPS pulses that lock, glitch, miss an edge
and jump phase. It checks every start (trigger width, banks, slots, partner,
stream commands), every report's flags, interval and settings, and each stamp
against a reference of the rules above. The pings cover a CRC drop inside the
window and one after it, a silent front end, an overrun, a stopped link, a
peer reset, a parity error, a shortened period and a window beyond the record.
The two runs move a ping start to 1,012 edges after a missed edge's expected
time and to its last edge of tolerance. Copies of the design without the
window-close rule, without the drop check on slot completion, with the stamp
one cycle off, without virtual edges, with the stretch flag taken a cycle
early, or applying a virtual edge declared after the start each failed it.

The same target then runs the rules test (``sequencer_rules_tb.v``), at first
42 pings of six cells against faster stand-ins. It checks every start's write slot,
window, partner and stream base against a reference of the slot, hold and
tracking rules, and every report's flags, window and interval. Bottoms lie in
the middle and at both ends of the record, in a tie and at the ping's own
threshold. Pings are dropped before the window closes, after it and together
with its last sample, by a CRC error and by a link reset. A held ping's eight
context words are read with the port's exact latency, and every refusal of a
hold or release must get status 4. Holds and releases land two and three
cycles before a ``ping_start``. The SRAM is reset while the window is
correlated, with a stand-in MAC array that stays busy until ``mac_abort``, and
in the ``ping_start`` cycle and the one before it, and the next ping must
start at its period. An SRAM reset between pings must leave the next ping
without a partner, except when the slot written last is held. A window
length written seven edges before a start must not reach it, and a core
reset must release the hold. Copies of the
sequencer with one fault each failed it: a start blind to a hold or release
of its own cycle, a hold taken on an incomplete slot, a held slot written,
the next ping's threshold, the bottom of a dropped ping, no upper clamp, the
last of equal maxima, drops after the window flagged, a link reset after the
window flagged, no ``mac_abort``, a reset in the ``ping_start`` cycle lost, a
drop with the last window sample flagged, a context word read a cycle early,
two context words swapped, flag 14 inverted, the binning copy of the start a
cycle late and the window length taken ahead of its window checks. So did
later copies with a start that ignores the slot worked out ahead for a hold
of its own cycle, that slot worked out for bank A only, an SRAM reset between
pings ignored, and a held slot cleared by an SRAM reset.

The rules test then covers the start count and the ping register hold, with
14 more pings and one after a core reset, the ping registers changing under
the hold and the sound speed, mounting angle and period driven from the
testbench. Holds with another start count (bit 6 and the low bits) must get
status 8 and hold nothing, and so must one that lands in the cycle that
decides the slot of the next start, which must still write slot 0 of its
bank. The hold register read must give the present start count and 0 in
bits 23:0 when nothing is held. Every start's record, window, length, mode,
period and ``ping_take``, and every report's sound speed and mounting angle,
are checked against a reference that keeps the settings of the last start
that took them. The threshold is loaded with the sound speed but is not seen
in this test, because every bottom energy in it clears every threshold used.
Two starts run under the hold, the second with the hold cleared in its own
``ping_start`` cycle, and the next takes every value written meanwhile. The
hold is then set and cleared at the edge seven before a start's
``fe_trigger`` edge (counted) and one edge later (not counted), with the
record, the mode and the sound speed changed each time, so that a start that
mixes held and new values shows. A ping started under the hold keeps its own
settings in its context words, and the first start after a core reset under
the hold runs with the register file's reset values.
``unit-ping-sequencer-mutants`` plants eleven faults in copies of the
sequencer, and the rules test fails on each: a hold of another start taken,
the slot worked out ahead for such a hold, status 4 in place of 8, bit 6 of
the start count ignored, a hold read that keeps a released ping, record and
window inputs blind to the hold, the mode's hold tap a cycle late, the
start's take a cycle early, the period loaded under the hold, and the taken
record and the sound speed not at their reset values after a core reset.
``unit-ping-sequencer-icarus`` runs the first of the two and the rules test
in Icarus.
