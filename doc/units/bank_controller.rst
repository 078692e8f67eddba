Bank controller
===============

Each of the two SRAM banks has its own bank controller. On the core side it
takes the quantizer's write stream, gives the MAC array the partner's replay
stream and gives the readback engine the words of a readback. On the SRAM
side it runs the pipelined no-turnaround SRAM on sram_clock, one word per
cycle, with even byte parity added on writes and checked on every read. The
word and address layout are those of the specification's Sample store
section. The readback engine, at the end of this description, serves the
host's readback commands from the held slot.

The sequencer points the write stream of ping n at bank n & 1 and the replay
stream at the other bank, so in normal operation a bank writes or replays and
turns its bus around only at a ping start. Readback reads one held slot, which
can sit in either bank, and takes only the cycles that the two streams leave.
The priority is write, then replay, then readback.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Contents
   * - ``bank_controller``
     - both
     - the two parts below, nothing else
   * - ``bank_streams``
     - both
     - core-side stream and readback state, the four FIFOs, the reset tracking and ``bank_engine``
   * - ``bank_engine``
     - sram_clock
     - write, replay and readback sequencing, bus turnaround, read capture pipeline and parity check
   * - ``bank_pads``
     - sram_clock
     - one register per SRAM pin in its I/O cell, the forwarded clock and its output delay
   * - ``readback_engine``
     - core_clock
     - request checks and the 256-word readback buffer, one for both banks

Four ``async_fifo`` instances cross between the domains in each bank.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Direction
     - Width
     - Depth
     - Carries
   * - command
     - core to SRAM
     - 44
     - 4
     - write stop, replay start (tag, base, words), replay stop, readback (tag, base, words)
   * - write
     - core to SRAM
     - 33
     - 32
     - data words, and start and stop tokens in line with them
   * - replay
     - SRAM to core
     - 35
     - 64
     - data word, parity error bit, two-bit stream tag
   * - readback
     - SRAM to core
     - 35
     - 16
     - data word, parity error bit, two-bit readback tag

Ports
-----

The stream ports are those of the specification's Unit boundaries section.
This table gives what each one does in this unit.

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour
   * - ``write_start``, ``write_base``
     - opens the write stream at ``write_base``. The base travels as a token
       ahead of the stream's first word, so words already queued for an
       earlier stream keep their own addresses
   * - ``write_valid``, ``write_data``, ``write_ready``
     - one word per accepted cycle, written at consecutive addresses.
       ``write_ready`` is low while the bank is not ready, while a start token
       waits for FIFO space and while the FIFO holds 30 words or more. While no
       stream is open, words are accepted and dropped
   * - ``write_stop``
     - closes the stream. Words still queued from it are dropped on the SRAM
       side (see below), and words offered before the next ``write_start`` are
       accepted and dropped
   * - ``write_idle``
     - high when no accepted word is queued or in the SRAM pipeline, so every
       word has been written or dropped by a stop. It is low in the cycle after
       a word is accepted and while the bank is in reset
   * - ``replay_start``, ``replay_base``, ``replay_words``
     - starts a new replay stream of ``replay_words`` words from
       ``replay_base``, and ends any earlier one
   * - ``replay_stop``
     - ends the replay stream. Words of it still in flight are dropped
   * - ``replay_valid``, ``replay_data``, ``replay_ready``
     - first-word fall-through stream of the current replay only
   * - ``replay_parity_error``
     - high with ``replay_valid`` when a byte of that word failed its parity,
       low whenever ``replay_valid`` is low
   * - ``readback_start``, ``readback_base``, ``readback_words``
     - starts a readback of ``readback_words`` (1 to 256) words from
       ``readback_base``, and ends any earlier one
   * - ``readback_stop``
     - ends the readback. Words of it still in flight are dropped
   * - ``readback_valid``, ``readback_data``, ``readback_parity_error``
     - the words of the current readback in address order, one per pulse of
       ``readback_valid``, which has no ready and must be taken. The parity
       flag is high with a word whose bytes failed their parity
   * - ``bank_ready``
     - both sides out of reset and the command FIFO ready. Starts and stops
       given while it is low are ignored
   * - ``peer_reset``
     - one core cycle when an SRAM domain reset begins, three core cycles
       after ``sram_reset`` rises. A core reset does not pulse it

The write stop reaches the SRAM side twice, as a command through the command
FIFO and as a token in the write FIFO. When the command arrives first, the
engine drops data words until it meets the token. When the token arrives
first, nothing is dropped and the late command only balances the count. Two-bit
counts of commands and tokens tell the two cases apart.

Replay words carry the tag of the stream that read them, and the core side
counts streams with the same tag. A word whose tag is not the current one, or
that arrives with no stream open, is dropped at the FIFO output at one word
per cycle. This flushes the replay FIFO without resetting it, so a stale word
never reaches the MAC array. A staging register after the FIFO keeps the block
RAM output out of the ``replay_ready`` path. Readback words are tagged and
dropped in the same way.

The write FIFO takes words by its fill level, registered, instead of its full
flag, which keeps the pointer comparison out of ``write_ready``. The level is
a cycle old, so two of the 32 places stay free.

Readback at the bank
--------------------

A readback is one command through the command FIFO, with the base, the word
count and a two-bit tag that the core side counts up with every start. A stop
is a readback of no words, which the engine takes as the end of the one
before. The engine then reads the words in address order and pushes each one
into the readback FIFO, tagged and with its parity flag, and the core side
passes on only words with the current tag while a readback is open.

The engine issues a readback read in a cycle only when no write word waits,
no replay read is wanted, the readback FIFO has room for every readback read
in flight, and the bus already faces the SRAM's read direction or the write
FIFO has shown no word for 16 cycles. The last condition matters in the bank
being written. The quantizer readout offers a word every 1.7 sram_clock
cycles for 68 µs, so the write FIFO is empty in many single cycles, and a
readback that turned the bus in each of them would cost two turnaround cycles
per word. With the rule, readback waits for the end of the burst, or for a
pause in it, and a write word that comes while the bus faces reading waits
for at most three cycles (one to decide and two of turnaround), which the
write FIFO absorbs. Replay and readback read in the same direction, so a
readback never delays a replay read, and the replay room check runs first.

An SRAM reset or a core reset empties the readback FIFO through its reset
handshake and closes the readback on the core side, so no word of a cut
readback arrives later. The readback engine sees the bank's ``bank_ready``
fall and answers status 4.

Pin timing
----------

Every SRAM signal comes from or goes to a register in its I/O cell, all on the
rising edge of sram_clock. The forwarded clock ``pad_clock`` comes from an
ODDRX1F with D0 = 0 and D1 = 1, so it is sram_clock inverted, and then passes
the output delay of its own I/O cell, a DELAYG of 100 steps (2.5 ns). The SRAM
therefore takes its inputs 7.5 ns after the pads change, which the timing
budget in the I/O timing description derives. Counting sram_clock edges, with
the pins of a command updated at edge n:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - n
     - address, ``chip_enable_n`` and ``write_enable_n`` updated
   * - n + 0.75
     - the SRAM takes the command
   * - n + 2
     - write data and the bus drive updated, held for one cycle
   * - n + 2.75
     - the SRAM takes the write data
   * - n + 3
     - the read data is taken by the input registers
   * - n + 4
     - the read word and its parity check are registered in the fabric

The read latency is the same as with the in-phase clock of the first design,
five sram_clock cycles from the engine's command register to the checked word,
because the read data now reaches the pins 2.5 ns earlier, not a period
earlier. ``advance_n`` and ``clock_enable_n`` are tied low and
``byte_write_n`` to 0, because every access loads an address and writes a
whole word. ``output_enable_n`` is low while the bank is in its read
direction and until the last read in flight has been captured. When the bank
changes direction it leaves two cycles without a command, so the SRAM's read
data and the FPGA's write data never meet on the bus.

The pad registers take their reset on a clock edge, from a register that
follows the SRAM side's reset, and start deselected at configuration. An SRAM
pin therefore changes only at a rising edge of sram_clock, also when a reset
begins in the middle of a write, and always meets the SRAM's setup and hold.
Output enable is the exception. A reset that comes while reads are in flight
leaves it on until the SRAM has driven their words, which the bank then
ignores, so the SRAM never has a word ready while its outputs are disabled.

The 36 tristate registers are instantiated as ``TRELLIS_FF`` with ``BB``
buffers in synthesis, because yosys merges identical inferred flops into one,
which no I/O cell can hold. Their unused inputs (CE, M) are left unconnected:
with them tied to constants, nextpnr 0.11.1 crashed while packing the pads
next to the clock's output delay. Every pad register carries ``syn_useioff``,
so nextpnr stops with an error if one of them cannot be packed. A place and
route of the bank controller alone on the bank A pins of the project's
constraints file packed all of them into 60 IOLOGIC cells (36 data, 20
address, three controls and the clock's ODDRX1F with its delay, which the
bitstream shows as ``DELAY.OUTDEL`` enabled with ``DEL_VALUE`` 100), and
sram_clock reached 170.6 MHz there, pads included
(``runs/bank_controller_readback.md``).

Rates and buffer depths
-----------------------

The quantizer readout offers 4,096 words per cell in 8,192 core cycles,
60 M words/s for 68 µs. A writing bank takes one word per sram_clock cycle,
100 M words/s, because it never turns its bus around for the streams and the
SRAM needs no refresh. It loses one cycle at the start of each burst, where
the head of the FIFO waits for the busy flag described below, two turnaround
cycles once per ping, and up to three cycles after each readback burst. The
bank therefore drains faster than the readout fills, and the write FIFO only
holds the words in transit. A word is seen on the SRAM side after one core
cycle for the pointer register, two sram cycles of synchronizer and one cycle
of busy hand-off, about 38 ns. The core side sees it leave after two more core
cycles and one sram cycle, about 27 ns. A word thus occupies the FIFO for at
most about 65 ns, or eight core cycles, in which the readout adds four words.
Even a source offering one word every core cycle holds about eight. The depth
of 32 words is four times that and still fits in distributed RAM. In the unit
test a source offering a word every core cycle had 8,192 words accepted in
9,800 core cycles, which is the bank's full 100 M words/s.

The MAC array takes one partner element, 32 words, per 384 core cycles and
loads it in 64. The engine issues a replay read only while the reads in
flight plus the FIFO level stay below 61. The level is registered before the
check and the check is registered too, so it is two cycles old and keeps three
words spare. Between two loads the FIFO refills to nearly two elements at
100 M words/s, which takes about 40 core cycles. The readback FIFO has the
same check below 13 of its 16 places, and since the core side takes a word
every core cycle it never fills.

Readback takes what the streams leave. On an idle bank, 256 words arrived in
324 core cycles (2.7 µs). Beside a replay at the MAC array's rate (128 loads
of 32 words, 49,152 core cycles), readbacks of 256 words back to back took
35,072 words, about 86 M words/s, with no empty cycle in any load. Beside a
write burst at the quantizer's rate the first readback finished 8,535 core
cycles after its start, just after the burst's 8,192, with no write stall and
at most three words in the write FIFO. The same burst with a pause of 100
core cycles after every 256 words let four readbacks through in the pauses,
again with no stall and at most five words in the write FIFO
(``runs/bank_controller_readback.md``).

The command FIFO carries at most two stream commands per bank per ping start
and one readback command at a time, because the readback engine waits for
each answer, so four entries never fill.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Latency
   * - accepted word to SRAM write
     - about 10 sram cycles with an empty FIFO
   * - last accepted word to ``write_idle``
     - 43 core cycles measured after a full-rate burst, about 15 from an
       empty FIFO
   * - ``replay_start`` to first ``replay_valid``
     - 21 core cycles measured
   * - ``readback_start`` to the last of 256 words on an idle bank
     - 324 core cycles measured

``write_idle`` must not rise while a word is between the FIFO and the pins.
The engine raises a busy flag whenever the write FIFO shows a word, takes the
word only when the flag was already up a cycle earlier, and keeps the flag up
until the word's data has been driven. On the core side, ``write_idle`` needs
both an empty FIFO, as seen through the read pointer, and the synchronized
busy flag low. The flag rises at least one sram cycle before the read pointer
moves, more than a core period, so the core side sees it no later than the
pointer. This ordering cannot be shown in the unit test, whose clocks have a
fixed phase.

Reset
-----

The core side uses a reset that is asserted by either domain's reset and
released on core_clock, and the SRAM side uses the same on sram_clock. A
reset of either domain alone therefore stops both sides of the bank, as the
FIFOs' own reset handshake does. The pad registers follow on the next
sram_clock edge.

.. list-table::
   :header-rows: 1

   * - Port
     - During a reset of either domain
     - After it
   * - pads
     - deselected from the next edge: ``chip_enable_n`` and
       ``write_enable_n`` high, data bus released. ``output_enable_n`` goes
       high once no read issued before the reset is left in the SRAM's
       pipeline, at most three edges later
     - idle until a stream or readback starts
   * - ``bank_ready``
     - low
     - high 6 core cycles after an SRAM reset ends (measured)
   * - ``write_ready``, ``replay_valid``, ``readback_valid``
     - low
     - ``write_ready`` high (no stream open, words dropped), ``replay_valid``
       and ``readback_valid`` low until a new start
   * - ``write_idle``
     - low
     - high
   * - ``peer_reset``
     - one pulse, for an SRAM reset only
     - low

Queued words of both streams and of a readback are lost, and a write cut off
between its command and its data leaves one undefined word in its stream's
slot. The streams and the readback are closed afterwards, and a command given
during the reset is ignored, so nothing from before the reset is replayed or
read back. The sequencer drops the ping in flight and starts both streams
afresh at the next ping.

Order
-----

Within one stream or readback, words reach the SRAM, the MAC array and the
readback buffer in order. Between the write stream and a replay or a readback
of the same bank, the order of a write and a read of one address is free. The
sequencer never replays the slot being written and never writes the held slot,
and the host port finishes a readback before it takes a release (rule 7 of the
specification's sample store slots).

Readback engine
---------------

``readback_engine`` serves the packet engine's readback requests on
core_clock. It takes the request and the held ping from the sequencer, checks
them in three cycles, gathers the words into its 256 × 32 buffer and pulses
``readback_done`` with the status. The packet engine then reads word ``k``
with ``readback_index`` and finds it on ``readback_word`` two cycles later,
bits 31:24 first on the wire.

.. code-block:: verilog

    module readback_engine #(parameter TIMEOUT_CYCLES = 100000) (
        input  wire        core_clock, core_reset,
        input  wire        readback_start,           // pulse, request held until done
        input  wire [1:0]  readback_region,          // 0 samples, 1 exponents, 2 context
        input  wire [31:0] readback_ping,            // hold register layout, bit 31 ignored
        input  wire [31:0] readback_offset,
        input  wire [8:0]  readback_count,           // 1 to 256
        output reg         readback_done,            // pulse
        output reg  [3:0]  readback_status,          // 0, 2, 4, 7 or 8, held until the next done
        input  wire [7:0]  readback_index,
        output reg  [31:0] readback_word,            // two cycles after the index
        input  wire [6:0]  start_count,              // the sequencer's start count
        input  wire        held_valid, input wire [23:0] held_ping,
        input  wire        held_bank, held_slot, input wire [7:0] held_record_cells,
        output wire [1:0]  context_read_slot, output wire [2:0] context_read_index,
        input  wire [31:0] context_read_word,        // two cycles after the address
        output wire [1:0]  exponent_readback_slot,   // ping store, read through its write port
        output wire [6:0]  exponent_readback_cell, exponent_readback_element,
        input  wire [3:0]  exponent_readback_value,  // three cycles after the address
        input  wire [1:0]  bank_ready,
        output reg  [1:0]  bank_readback_start, bank_readback_stop,
        output reg  [19:0] bank_readback_base, output reg [8:0] bank_readback_words,
        input  wire [1:0]  bank_readback_valid,
        input  wire [31:0] bank_readback_data_a, bank_readback_data_b,
        input  wire [1:0]  bank_readback_parity_error
    );

The checks run in this order, and the first that fails gives the status with
no word sent.

.. list-table::
   :header-rows: 1

   * - Check
     - Status
   * - bits 30:24 of ``readback_ping`` other than ``start_count``
     - 8
   * - count outside 1 to 256, or region 3
     - 2
   * - no ping held, or bits 23:0 of ``readback_ping`` other than the held
       ping's count (bit 31 is ignored)
     - 4
   * - offset plus count beyond the region (``record_cells`` × 4,096 samples
       words, ``record_cells`` × 32 exponent words, 8 context words)
     - 2
   * - the held slot's bank not ready
     - 4

The last check applies to every region, as the specification's outcome for a
readback while the SRAM domain is reset states. The words are then gathered
as below, and ``readback_done`` follows the last one by two cycles.

.. list-table::
   :header-rows: 1

   * - Region
     - Source
     - Buffer word
     - Time in the unit tests
   * - 0, samples
     - the held slot's bank, address ``{held_slot, offset[18:0]}`` and on
     - SRAM bytes 7:0, 15:8, 23:16, 31:24 in bits 31:24 down to 7:0
     - 324 core cycles for 256 words at an idle bank, plus five for the
       checks and the answer
   * - 1, exponents
     - the ping store, four reads per word, element ``4(k & 31)`` first
     - each exponent in the low half of its byte, first in bits 31:24
     - 1,031 cycles for 256 words
   * - 2, context
     - the sequencer's context port
     - the context word as it is
     - 15 cycles for 8 words

A samples readback ends with status 7 if any word came with its parity flag,
and the words are kept as read. If the bank's ``bank_ready`` falls while
words are awaited, or ``TIMEOUT_CYCLES`` pass from the start (18,000 cycles, 150 µs, as the top
level sets it, about twice the 8,535 cycles measured behind a full write
burst), the engine stops the bank's readback and answers status 4 at once, so
every request is answered within 150 µs. The bank drops any word of the
stopped readback by its tag, and the engine takes bank words only while it
waits for them. A start while a request runs is ignored, because the packet
engine waits for each answer.

The ping store serves the exponents through the write port of the held
slot's block RAMs, which is free because a held slot is never written, so
the MAC array's read port and its timing stay as they were. A write to the
same slot in the same cycle would take the port and spoil the read, which
rule 6 of the specification's sample store slots excludes. The readback port
has one more register than the MAC array's, three cycles from address to
value, because its RAMs lie far apart.

Out-of-context timing
---------------------

The pad registers belong in I/O cells, which exist only in the full place and
route, so ``bank_streams`` is timed without them
(``make -f tb/unit/bank_controller/unit.mk unit-bank-controller-ooc
unit-readback-engine-ooc unit-ping-store-ooc``), on two seeds
(``runs/bank_controller_readback.md``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Target
     - Seed 1
     - Seed 2
     - LUT4
     - TRELLIS_FF
     - CCU2C
     - DP16KD
   * - ``bank_streams``, core_clock
     - 160 MHz
     - 175.6 MHz
     - 172.4 MHz
     - 486
     - 775
     - 96
     - 1
   * - ``bank_streams``, sram_clock
     - 133 MHz
     - 153.8 MHz
     - 155.0 MHz
     -
     -
     -
     -
   * - ``readback_engine``
     - 160 MHz
     - 170.7 MHz
     - 172.6 MHz
     - 335
     - 395
     - 57
     - 1
   * - ``ping_store``, heap placer
     - 160 MHz
     - 167.5 MHz
     -
     - 82
     - 80
     - 0
     - 18

The first ``bank_streams`` run with readback failed both clocks (145.3 MHz
core, 131.7 MHz sram on another seed). The core path ran from the write
FIFO's full flag through ``write_ready`` into the FIFO's write enable, and the
sram path through the replay FIFO's level and the room check. Taking the
write FIFO's level registered, and registering the replay and readback levels
before their room checks, gave the figures above. The ping store with the
readback port reached 130.6 MHz until the port got its third register, and
the static placer was not tried on it, because it did not converge on the
ping store before.

The ``readback_engine`` row is the engine with the start count check. Rerun
on the same tools just before that change, it reached 185.4 and 184.6 MHz
with 341 LUT4 and 393 flip-flops.

Tests
-----

``make -f tb/unit/bank_controller/unit.mk unit-bank-controller`` runs the
unit test in Icarus against its own SRAM model. The model checks every input
against the SRAM's setup and hold with the budget's figures and shows read
data only in the window in which the input registers may take it, as the
top level's model does, and it also flags bus contention, unknown write data
and read data held back by output enable. The test covers a full-rate write
and its memory image, replay with a random consumer, two parity errors (a
data bit and a parity bit), the burst test above, replay stopped and
restarted elsewhere, a write stopped with a full FIFO (25 of its 1,272
accepted words were dropped), an SRAM reset alone and a core reset alone in
mid-traffic with an access in the first cycle after each, and a command
during the SRAM reset. For readback it covers the rates above beside a write
stream and beside a replay at their real rates, counting write stalls and
replay underruns, a parity error in one word, a readback stopped and one
replaced by a new start with the next readback checked for stale words, and
an SRAM reset after 30 words of a readback. Every word read back is compared
with the SRAM model. It passed with seeds 1 to 4.

``make -f tb/unit/bank_controller/unit.mk unit-readback-engine`` runs 35
requests through ``readback_engine`` with the real ping store, whose slot 0 is
written every cycle meanwhile, a stand-in for the sequencer's context port
and stand-ins for the two banks that answer with random gaps. It checks every
status of the table above, every word of every region at both ends of the
regions and in all four slots, a parity error, a bank reset during a
readback, a silent bank that runs into the time-out and sends words after it,
and a start while busy. Requests with another start count, in bit 6 or in the
low bits, with and without bit 31, with nothing held and together with a bad
count or region must all get status 8, and a request after the start count
has changed names the held ping again. It passed.
``unit-readback-engine-mutants`` plants four faults, each of which fails the
test: no status 8, bit 6 of the start count ignored, the start count checked
after the count and region, and only 23 bits of the ping count compared.

Copies of the design with the parity bytes swapped, without the replay tag
check, without the output enable hold and without the write-stop drop each
failed the bank test, and so did copies with the readback tag check removed,
with readback ahead of replay, and with the in-phase clock of the first
design. Copies without the busy hand-off, without the two turnaround cycles,
without the 16-cycle quiet rule (the write FIFO then held up to five words
instead of three) or without the readback room check still passed. In a
zero-delay model a read and a write on neighbouring cycles use separate bus
cycles, so the turnaround only guards the real pad delays, the hand-off
guards a race that fixed clock phases never produce, and the readback FIFO
never fills because the core side empties it faster than the SRAM side
fills it. Copies of the readback engine without the byte swap, with the
exponents in the other order, with two cycles of exponent latency, with the
range check one word short, ignoring bit 31 of the ping count, without the
parity status, without the bank-ready check or without the time-out each
failed the engine test, and so did a ping store that read the readback
through the write address.
