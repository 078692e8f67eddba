Link receiver
=============

The link receiver turns the four LVDS lanes from the front end into a stream
of checked element samples on core_clock. Everything up to the frame check
runs on link_clock, and only frames whose CRC matched cross into the core
domain, so a dropped ping never delivers a bad sample. The ports are those of
``link_receiver`` in the specification's unit boundaries.

Lanes
-----

Each lane pad passes a DELAYG input delay, set to 0 steps, and then an
IDDRX1F clocked by link_clock, which gives two bits per clock with Q0 first on
the wire. The front end puts its clock edge in the middle of the bit at the
pin. The link PLL's feedback runs through the global network, so link_clock
reaches the registers about 0.6 ns after its pin, which is about as long as a
lane takes through its buffer and routes, and the bit arrives centred without
any delay. The delay lines stay so that the lanes can be trimmed on the board.
The I/O timing description derives the setting and its margins. A code group
ends every five clocks at one of ten bit positions. Every clock we check both
possible group ends for K28.5 in either disparity, and a comma anywhere but
at the current boundary moves the boundary to it. Because K28.5 is sent
between all frames, a lane locks within a few symbols after reset and follows
a bit slip at the next idle.

The 8b/10b decoder looks a group up in the 5b/6b and 3b/4b tables and then
encodes the result again at the current running disparity. A group is
accepted only when the two agree, so every group that is not a legal encoding
at this disparity is an error, including a legal group of the other
disparity. The running disparity then follows the received group, which puts
it right again at the next unbalanced K28.5. The decoder has been checked on
all 1,024 groups at both disparities against an encoder written from the
published tables.

Frames
------

Each lane starts a frame at its own K27.7 and queues the 130 data symbols that
follow in a four-entry deskew queue. A word of four bytes, lane 0 in the top
byte, is taken as soon as every queue holds a symbol. This removes a skew of
up to three symbols (120 ns) between lanes. The unit test receives lanes 32
bits apart and reports 42 bits as a deskew overflow.

The 130 words of a frame go to one half of a 256-word block RAM while the
CRC-32 runs over words 0 to 128. The CRC step over a word is linear, so it is
built as 32 parity trees over the running CRC and the word rather than as 32
chained bit steps. A frame whose CRC matches word 129 is queued for the core
as a header word (ping number and sample index) followed by its 128 element
words. The other half takes the next frame meanwhile.

The following make the framer report an error and wait until every lane has
seen K28.5 again. Only the first error is reported until then.

.. list-table::
   :header-rows: 1

   * - Condition
     - Cause
   * - code group illegal at the running disparity, on any lane, in or between frames
     - 1
   * - control symbol inside a frame, data symbol outside one, deskew queue overflow
     - 2
   * - CRC mismatch
     - 3

A missing marker on one lane shows up as data outside a frame on that lane. A
frame missing on every lane is not detected here, because the next frame then
carries the wrong sample index (cause 5), which is also what the bit-exact
model reports.

Crossing to core_clock
----------------------

Header, element and error words (34 bits) cross in a 32-word ``async_fifo``
in LUT RAM. The forwarder sends a header and 128 elements back to back at
125 MHz, and the core takes one word every cycle at 120 MHz, so the level
climbs by 129 × (1 − 120/125) ≈ 5 words during a burst, plus about 4 words
held in the pointer synchronizers. The forwarder issues block RAM reads only
while the level it sees is below 24. With at most four words in flight and the
level a cycle old, the FIFO never holds more than 28 words and never fills.

Ping rules
----------

On core_clock the ping tracker applies the rules of the specification's link
frame section.

* ``arm`` latches ``record_samples`` and makes the next frame with sample
  index 0 and a new ping number start a ping. An arm during a ping leaves that
  ping alone and waits for the next sample 0.
* A ping number is new when it differs from that of the last ping started
  since the core reset. After a core reset any number is new.
* ``ping_started`` and ``ping_number`` come on the cycle of that header, before
  the first element.
* Every later frame must carry the same ping number (else cause 4) and the next
  sample index (else cause 5). Its 128 elements then leave on
  ``sample_valid``, one per beat and in order, with ``sample_index`` counting
  from 0.
* ``ping_complete`` pulses on the cycle after the last element of the record.
  Frames after that are ignored until the next arm and sample 0.
* A link error word during a ping ends it with the cause of the error word.
* ``abort`` ends a ping or an arm without a ``ping_error``.

Each dropped ping gives exactly one ``ping_error`` pulse, and no element of
that ping follows it. ``error_cause`` holds the cause of the last drop.

The new-number rule closes a hole in the sample 0 rule. The front end sends
the frames of a ping until its next trigger, and its 16-bit sample index wraps
to 0 after 65,536 frames (524.288 ms). With a period within 100 µs below that,
or below a multiple of it, the old ping's index can reach 0 after the arm and
before the new ping's first frame. That frame would then start the ping, and
the new ping's real sample 0 would end it with cause 4 (design review finding
25). With the rule, the old ping's frame at index 0 is ignored like any other
frame between pings. A front end that restarts and sends the last number
again loses that one ping, which ends with cause 6 when its record time runs
out at the sequencer.

Latency
-------

In the unit test, the last element of a ping leaves 153 link clocks (1.22 µs)
after the last bit of its last frame has left the wire. Most of that is the
128 element words, which leave at the core clock rate. The tracker's input
register, which holds every word for one core cycle before the header checks,
adds 8.3 ns to that figure, which was measured without it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - What the ports show
   * - link_reset alone
     - The sample FIFO empties and holds both sides in reset. A ping in
       progress ends with ``ping_error`` and cause 6 once the reset has passed
       a two-flop synchronizer, and an arm without a ping is kept. ``link_ready`` drops.
       After the reset the lanes relock on the next K28.5, the framer waits
       until every lane has seen it, and the next sample 0 starts a ping if the
       receiver is armed.
   * - core_reset alone
     - All core-side outputs are low, the receiver is disarmed, and the FIFO
       holds the link side in reset, so frames checked in that time are
       dropped. Lane lock is kept. After the reset nothing is accepted until
       an arm and the next sample 0, of any ping number, and an arm in the
       first cycle after the reset is taken.

``link_ready`` is high while all four lanes are locked and the sample FIFO is
out of reset on both sides, and it is low during core_reset.

``link_heartbeat`` is a link_clock register that toggles every 1,024 link
clocks. Its divider has no reset, so that a link reset held by a clock
watchdog cannot silence the sign that the clock is back. It must be
synchronized before use.

Verification
------------

``make -f tb/unit/link_receiver/unit.mk unit-link-receiver`` runs two tests.
The decoder test feeds every code group at both disparities through
``link_decoder`` in Icarus. The receiver test drives ``link_receiver``
through the DELAYG and IDDRX1F models in Verilator with 432,750 link clocks of
encoded lanes written by ``link_stimulus.py``. Each lane bit changes 2 ns
before the edge that samples it, a rising change 0.5 ns early and a falling
one 0.5 ns late (the lane-to-clock skew of the I/O timing budget), and the
IDDRX1F model stops the run on any change within the register's setup and
hold.

.. list-table::
   :header-rows: 1

   * - Ping
     - Stimulus
     - Expected
   * - 0100
     - frames before any arm
     - nothing
   * - 0101
     - clean, one frame past the record
     - all 64 frames, then complete
   * - 0102 to 0107
     - CRC error, illegal code group, disparity error, wrong ping number,
       missing frame, missing marker on lane 2, with lanes 0, 7, 13 and 22
       bits apart from here on
     - the frames before the fault, then causes 3, 1, 1, 4, 5 and 2
   * - 0108
     - abort after frame 10
     - frames 0 to 10, no error
   * - 0109, 010A
     - link reset during frame 7, then a clean ping with short gaps
     - frames 0 to 6 and cause 6, then all 64 frames
   * - 010B, 010C
     - core reset after frame 3, an arm in the first core clock after it, and
       no other arm before 010C
     - frames 0 to 3, then all of 010C
   * - 010D, 010E
     - 010D runs on after its record with indices 65534 and 65535, then an
       arm, then 010D frames with indices 0, 1 and 2, then 010E from index 0
     - all of 010D, then all of 010E
   * - 010F, 0110
     - lane 3 slips one more symbol (3.2 symbols of skew), then one more again
     - all of 010F, then frames 0 to 2 of 0110 and cause 2

All 55,326 expected events (ping starts, every sample value, completions and
drop causes) match, and the heartbeat period is checked on every toggle. The
test was seen to fail on a receiver whose frame length was one symbol short,
and the decoder test on a decoder with one wrong table entry. The receiver
without the new-number rule starts ping 010D again at the wrapped index 0 and
fails from event 38,552 on. The unit test drives a centred clock without the
clock insertion and keeps 20 steps, where every register shows 545 ps of
setup margin and 1,653 ps of hold margin. With the register figures of an
earlier budget, which asked for 1.6 ns of hold, the lane delay at 0 steps
(``-DLANE_DELAY_STEPS=0``) stopped the run at the first hold check. With the
database's figures it passes at 0 steps with 1,095 ps and 1,203 ps. The
top-level cases check the built setting against the budget's corners
(``runs/io_capture.md``).

``unit-link-receiver-icarus`` runs the same receiver test four-state in
Icarus (about four minutes) and also fails on any unknown control output
after reset. It passes as well.

Not covered by the unit test: a stopped link clock (the top level's clock
monitor resets the link domain, which the link reset case stands in for) and
drifting clocks.

Resources and timing
--------------------

``make -f tb/unit/link_receiver/unit.mk unit-link-receiver-ooc`` times
everything behind the DELAYG and IDDRX1F cells out of context, at a third
above both clocks. Those cells need a pad and cannot be placed alone. The
figures are those of ``runs/io_capture.md``.

.. list-table::
   :header-rows: 1

   * - Seed
     - LUT4
     - TRELLIS_FF
     - CCU2C
     - TRELLIS_DPR16X4
     - DP16KD
     - link_clock (167 MHz)
     - core_clock (160 MHz)
   * - 1
     - 1,519
     - 947
     - 53
     - 34
     - 1
     - 192.1 MHz
     - 209.1 MHz
   * - 2
     - 1,519
     - 947
     - 53
     - 34
     - 1
     - 196.0 MHz
     - 194.5 MHz

The worst link_clock path on seed 1 runs from the framer's word register
through the compare of the received and computed CRC, and the worst
core_clock path from the ping tracker's expected index through the index
compares.
