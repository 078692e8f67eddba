Calibration, block quantizer and corner turn
============================================

The block quantizer takes the element stream of the link receiver, trims every
sample with its element's complex trim, and collects a range cell of 64
samples × 128 elements. When the cell is complete it picks one power-of-two
exponent per element and reads the cell out element by element as INT8, to
the MAC array (x stream) and to the SRAM write stream at once, while the next
cell fills the other half of the buffer. The arithmetic is that of the
specification's Calibration and Block quantizer sections, and the ports are
those of ``block_quantizer`` in its unit boundaries.

Sample path
-----------

A sample goes through these steps, counted in core clocks after the input
register.

.. list-table::
   :header-rows: 1

   * - Clock
     - Step
   * - 1, 2
     - trim read, two block RAM outputs registered before the bank select
   * - 3, 4
     - the four products in MULT18X18D, with their input and output registers
   * - 5
     - sums with the rounding constant 8,192
   * - 6
     - floor shift by 14 and clamp to 18 bits, write to the cell buffer
   * - 7, 8
     - peak of the element, max(\|cI\|, \|cQ\|) over the cell so far
   * - 9, 10
     - on the cell's last sample, the element's exponent

The clamp to 18 bits tests the top two bits of the 19-bit shifted sum, which
differ exactly when the value lies outside 18 bits, so no compare stands
between the sum and the magnitudes that clock 6 also forms. With two compares
there, this path reached only 147 and 149 MHz out of context.

One complex multiplier serves all elements. The link delivers 16 M samples a
second, 0.133 per core clock, in bursts of 128 at up to one per clock, and the
pipeline takes one sample every clock, so it never holds the link back.

The cell buffer holds two cells of 18-bit I and Q at element × 64 + sample,
which is the corner turn. Cell c goes to half c mod 2. The store is split into
eight banks of 2,048 words (a half and a quarter of the elements each), so
that every bank maps to four block RAMs in 9-bit mode with no mux behind them.
Each bank output is registered before the bank select, because the block RAM
clock-to-output time of about 4.3 ns leaves no room for logic at 160 MHz.

The exponent is the smallest s in 0 to 11 with peak ≤ 127 × 2^s, from twelve
compares in parallel. For example, an element whose largest component in the
cell is 1,000 gets s = 3, because 127 × 4 = 508 < 1,000 ≤ 1,016.

Trims
-----

Trims are kept in two block RAM banks of 128 words, and each element has its
own active bit that says which bank holds its trim in force. A trim write goes
to the other bank of its element and sets the element's written bit. A ping
start that takes the ping registers (``ping_start`` with ``ping_take``) flips
the active bit of every written element and clears the written bits, all in
one clock, so the trims a ping uses are exactly those written before its
start and there is no copy behind the swap. A start under the ping register
hold (``ping_take`` low) swaps nothing, and the written trims wait for the
first start that takes them. Starts can therefore follow each other as closely
as the sequencer issues them.

Two cases at the swap need care. A write in the clock of the swap counts
after it, so its element stays written and the next start takes it. To put it
in the right bank, the write's bank comes from the active bits as they stand
after a swap of the request's own clock, and the write reaches the block RAM
two clocks after the request. A trim written in the clock before a swap is
therefore read from the second clock after the swap on, and a read in the
clock right after the swap may still get the old trim. No sample comes that close to a start, because the front end needs at
least 8 µs (960 clocks) between the trigger and sample 0.

Calibration reads both banks at the element's address and looks up the
element's active bit as it stood in the read clock, and the bit selects the
bank after both outputs have been registered once more. The read latency
stays two clocks. Both lookups of an active bit, for a read and for a write,
take two clocks: the first picks the element's bit in each of the eight groups
of sixteen elements and the second picks the group, because a 128-way select
in one clock reached only 158 MHz out of context.

After a reset every active bit points at bank 0, which is filled with unity,
(0x4000, 0), one element a clock in the clocks that no trim write uses, 128
clocks in all. A trim write during the fill goes to bank 1 as usual. The fill
leaves an element alone once a swap has made bank 1 its active bank. It would
overwrite a trim only if an element were swapped twice within the fill, which
needs two starts within 128 clocks of the reset, and starts are at least 960
clocks apart.

Readout
-------

The readout starts when a half is complete and the previous cell's energy has
been reported, and issues one beat per clock in element-major order. A beat
is the sample's 18-bit I and Q with its element's exponent, rounded to
nearest with ties away from zero and clipped to ±127 over four clocks. It goes
to the x queue, and every second beat completes an SRAM word (I0, Q0, I1, Q1
from bit 0 up) in the write queue.

The x queue holds 16 beats and the write queue 8 words, both in LUT RAM. A
beat is issued only while both queues have a credit for it, counting the
beats still in the pipeline, so the pipeline never stalls and never
overflows. From issue to queue is seven clocks, so 16 credits keep the x
stream at one beat per clock while the MAC array takes every beat, and the
write queue needs at most four words in flight. A stall on either stream
stops the readout after at most 16 beats, and the other stream then runs dry.
In particular, ``x_valid`` and ``write_valid`` never depend on the other
stream's ready.

A cell takes 8,192 clocks (68 µs) without stalls, against 61,440 clocks per
cell, so the readout of a cell ends long before the cell after next starts.

Energy
------

Each beat adds qI² + qQ² to its element's energy, from a square table in one
block RAM. At the end of an element the energy is shifted left by 2s and
added to the 52-bit cell energy. ``energy_valid`` pulses, with
``energy_cell`` and ``energy_value``, once the last beat of the cell has left
both queues. So when it comes, every SRAM word of the cell has been handed to
the bank controller. Without stalls it comes 8,215 clocks after the cell's
last sample arrived.

Overrun and ping start
----------------------

A sample of a new cell that falls in a half still waiting for or in its
readout means both halves are full. ``overrun`` then pulses once, and the
quantizer takes no further sample until the next ping start. The sequencer
drops the ping with cause 7.

``ping_start`` clears the sample pipeline, the cell halves, the readout and
both queues, so nothing of the previous ping leaves after it, and with
``ping_take`` it swaps the trims. The first cell after a ping start may fall in
either half, and halves are read out in the order in which their cells
completed.

Reset
-----

``core_reset`` clears all state except the storage. During and after the
reset ``x_valid``, ``write_valid``, ``energy_valid`` and ``overrun`` are low
until a cell has been completed. Samples are taken from the first clock after
the reset, and the trims are unity once the fill has ended 128 clocks later.

Verification
------------

``make -f tb/unit/block_quantizer/unit.mk unit-block-quantizer`` first runs
the trim store test below and then eight pings through the quantizer in
Verilator, with the MULT18X18D simulation model. ``quant_stimulus.py`` writes the samples and computes every expected
beat, SRAM word and cell energy from the specification's formulas, and checks
those formulas against the bit-exact model's functions first.

.. list-table::
   :header-rows: 1

   * - Ping
     - Content
     - Result
   * - 0
     - unity trims after reset, 2 cells, both streams ready half the clocks
     - all 16,384 beats, 8,192 words and 2 energies match
   * - 1
     - 128 new trims with extremes, element 0 at (-32768, -32768) throughout,
       trim writes right after the start
     - match, and the late writes do not apply
   * - 2
     - the late writes apply, element 9 saturates in calibration
     - match
   * - 3
     - a start under the ping register hold, with trim writes before and
       after it
     - match with the trims of ping 2
   * - 4
     - the next start takes every trim written around ping 3
     - match
   * - 5
     - x stream never ready, 3 cells
     - 8 words and one overrun, nothing else
   * - 6
     - ping start during the second cell's readout
     - a match up to the cut, nothing after it
   * - 7
     - cells 5 and 6, both streams stalled at random
     - match

The check was seen to fail on a quantizer whose exponent compare used < in
place of ≤. ``unit-block-quantizer-icarus`` runs the same test four-state in
Icarus (about two minutes) and also fails on any unknown control output after
reset, which it was seen to do with the reset of ``overrun`` removed. It
passes. The sample amplitudes cover exponents 0 to 11. Ping 3 was seen to
fail on a quantizer that swaps the trims at every ``ping_start``, ignoring
``ping_take``. Not covered by the unit test: a reset in the middle of the
trim fill.

``unit-trim-store`` drives ``quant_trim_store`` alone against a reference of
the swap rule, with a read of a random element in every clock whose result is
checked two clocks later. Trims are written and a start taken inside the reset
fill, then starts come two clocks apart with writes between them and in their
own clocks, the same again with starts under the hold mixed in, and then
40,000 clocks of random traffic (a write in 40 % of the clocks, starts in runs
a few clocks apart, a quarter of them under the hold). The only reads left
unchecked are those of an element written in the clock before a start, made
in the clock right after it. ``unit-trim-store-mutants`` plants four faults,
each of which the test catches: the write's bank looked up before the swap of
its own clock, a write in a swap clock not kept for the next start, the fill
run over an element that a swap moved to bank 1, and a read in the swap clock
that sees the new trims. ``unit-trim-store-icarus`` runs the test four-state.

Resources and timing
--------------------

``make -f tb/unit/block_quantizer/unit.mk unit-block-quantizer-ooc`` times the
unit out of context at 160 MHz. The first two rows are the unit with the
background copy, run again on the same tools beside the unit as it is now.

.. list-table::
   :header-rows: 1

   * - Unit
     - Seed
     - LUT4
     - TRELLIS_FF
     - CCU2C
     - TRELLIS_DPR16X4
     - DP16KD
     - MULT18X18D
     - core_clock
   * - with the copy
     - 1
     - 1,558
     - 1,713
     - 257
     - 36
     - 36
     - 4
     - 147.4 MHz
   * - with the copy
     - 2
     - 1,558
     - 1,713
     - 257
     - 36
     - 36
     - 4
     - 148.6 MHz
   * - now
     - 1
     - 1,696
     - 1,813
     - 239
     - 36
     - 36
     - 4
     - 177.8 MHz
   * - now
     - 2
     - 1,696
     - 1,813
     - 239
     - 36
     - 36
     - 4
     - 181.8 MHz

Both runs of the unit with the copy failed on the clamp of the calibration
(two compares and two carry chains from the sum to the magnitudes), and did
not repeat the 169.8 and 168.7 MHz of ``runs/ooc_units.md``. The sign-bit
test removed that path.
The worst paths are now the energy square into the element energy (seed 1)
and the cell buffer output into the readout's rounding (seed 2). The 256
active and written bits and their lookups cost about 140 LUT4 and 100
flip-flops more than the copy did. Of the 36 block RAMs, 32 are the cell
buffer, two the trim banks, one the peaks and one the square table.
