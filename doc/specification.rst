CVL spatial correlator specification
====================================

The image turns the echoes of an 8 × 16 transducer array into one velocity
report per ping. Samples arrive over a four-lane LVDS link, are trimmed,
quantized to INT8 per element and range cell, written to one of two external
SRAM banks, and correlated against the previous ping's samples of the same cell
by 24 complex MAC lanes. Lag binning folds the 16,384 pair correlations of every
cell in the bottom window into a 15 × 31 surface. The velocity solver finds the
surface peak, interpolates it, takes its phase, and the host port sends the
result as a UDP datagram.

This document fixes the arithmetic, formats and sequencing that the RTL and the
bit-exact model share. The ports, registers and host protocol are in the
interface description. The bit-exact model in ``model/`` is the executable form
of the arithmetic sections, and where the two disagree the disagreement is a
fault in one of them.

Array and units
---------------

Element ``e`` (0 to 127) sits in row ``e >> 4`` (0 to 7) and column
``e & 15`` (0 to 15), so element 37 is in row 2, column 5. Both pitches are
5.0 mm. The carrier is 150 kHz, so the wavelength at the default sound speed of
1,500 m/s is 10.0 mm, twice the pitch.

The array transmits from one point and every element receives, so each echo
behaves as if one transducer sat at the element's phase centre, halfway between
the transmitter and the element. The phase centres form a grid of 2.5 mm. When
the vehicle moves by ``d`` between pings, the seabed pattern that an element
saw in the earlier ping reaches the element ``2d / pitch`` positions behind it.
This is where the factor 1/2 in the velocity solve comes from.

The core clock is 120 MHz. Times inside the image are counted in core cycles
unless stated otherwise. A sample time is 8 µs (960 core cycles) and a range
cell is 64 samples (512 µs, 61,440 core cycles).

Velocities are signed 32-bit integers in units of 10 µm/s (0.01 mm/s). Angles
are 16-bit binary angles, where 65,536 counts make one turn.

Link frame
----------

Every lane carries IBM 8b/10b symbols at 250 Mb/s, first bit first (bit ``a`` of
the ``abcdei fghj`` code group leads). Between frames each lane sends K28.5. A
frame starts with K27.7 on all four lanes, followed by 520 data bytes striped
across the lanes: frame byte ``k`` is the ``(k >> 2) + 1``-th symbol after the
marker on lane ``k & 3``. A lane therefore carries 131 symbols per frame, and
the front end sends one frame per sample time of 200 symbols per lane.

.. list-table:: Frame bytes after the marker
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 1
     - ping number, 16 bits, most significant byte first
   * - 2 to 3
     - sample index within the ping, 16 bits
   * - 4 + 4e to 7 + 4e
     - element e: I (16 bits, two's complement), then Q, each most significant byte first
   * - 516 to 519
     - CRC-32 of bytes 0 to 515, most significant byte first

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final inversion), which is the value Python's ``zlib.crc32``
returns for the same bytes.

On a trigger (see ping sequencing) the front end starts a new ping within
100 µs: it increments its ping number and sends sample indices 0, 1, 2 and so
on, one frame per sample time, until the next trigger. The receiver accepts a
ping from the first frame with sample index 0 after it is armed, and takes
exactly the record length. Every later frame of the ping must carry the same
ping number and the next sample index. Any code error, disparity error, missing
marker, lane misalignment, CRC mismatch, wrong ping number or index gap drops the
ping. The rest of a dropped ping is discarded, and frames after the record are
ignored.

A frame counts as sample 0 only when its CRC is good, because its header cannot
be trusted otherwise, and only when its ping number differs from that of the
last ping started since the core reset. Without the second rule, a period just
below a multiple of 524.288 ms lets the previous ping's 16-bit sample index
wrap to 0 after the arm, and that stale frame would start the ping. A damaged first frame therefore leaves the receiver
waiting for a sample 0 that does not come, and the ping ends with drop cause 6.

Calibration
-----------

Each element has a complex trim ``(tI, tQ)`` of two signed 16-bit values with
14 fractional bits, so 0x4000 is unity. For a raw sample ``(I, Q)``::

    pI = I * tI - Q * tQ
    pQ = I * tQ + Q * tI
    cI = sat18((pI + 8192) >> 14)
    cQ = sat18((pQ + 8192) >> 14)

``>>`` is an arithmetic shift (floor), and ``sat18`` clamps to
[-131072, 131071]. Only ``pQ`` with ``I``, ``Q``, ``tI`` and ``tQ`` all at
-32,768 reaches the clamp. The lower limit is never reached, because the
smallest possible result is -131,070. Trims reset to (0x4000, 0) and take
effect at the next ping start, or at the first start after the ping register
hold is cleared.

A trim undoes its element's own gain and phase error. For example, an element
that delivers 0.9 times the echo, advanced by 10°, gets the trim
``16384 / (0.9 exp(j 10°))`` rounded, which is (17,928, -3,161), or 0x4608F3A7
as a register word.

Block quantizer
---------------

For element ``e`` in cell ``c`` the quantizer takes the peak
``p = max over the 64 samples of max(|cI|, |cQ|)`` and the exponent ``s`` as
the smallest value in 0 to 11 with ``p <= 127 * 2**s``. Each component ``x``
becomes::

    q = clip127(sign(x) * ((|x| + 2**(s-1)) >> s))     for s >= 1
    q = clip127(x)                                     for s = 0

which is rounding to nearest with ties away from zero, then clipping to
[-127, 127]. The choice of ``s`` keeps every value inside ±127 before the clip,
so the clip only guards the format. The scale is a power of two so that the
rescale later is a shift, as in symmetric power-of-two INT8 quantization
(INT8 power-of-two matrix multiplication accelerator thesis, section 2.7.1).

For example, an element whose largest component in the cell is 20,000 gets
``s = 8``, because 127 × 128 = 16,256 is too small and 127 × 256 = 32,512 is
not. A component of -12,345 then becomes -((12,345 + 128) >> 8) = -48, and a
component of exactly 32,512 in a cell with ``s = 8`` becomes 127.

The exponent needs 4 bits, because the calibrated range of 18 bits needs
``s = 11`` for peaks above 127 × 1,024 = 130,048. With ``s = 11`` every value
lands within ±64.

The quantizer also forms the cell energy on the rescaled values::

    energy(e, c) = sum over t of (qI**2 + qQ**2)           (at most 21 bits)
    cell_energy(c) = sum over e of (energy(e, c) << (2 * s(e, c)))

``cell_energy`` is at most 2,064,512 × 2**22 × 128 and fits an unsigned 50-bit
field, carried as 52 bits.

Sample store
------------

An SRAM word holds two consecutive samples of one element:

.. list-table:: SRAM word
   :header-rows: 1

   * - Bits
     - Content
   * - 7:0
     - I of the even sample
   * - 15:8
     - Q of the even sample
   * - 23:16
     - I of the odd sample
   * - 31:24
     - Q of the odd sample
   * - 35:32
     - even parity of bytes 3 to 0 (bit 32 covers bits 7:0), so each byte
       with its parity bit holds an even number of ones

Each bank of 1M words holds two slots of 512K words. A ping occupies one slot,
cell by cell and element-major inside a cell, so the word address is
``{slot, cell[6:0], element[6:0], sample[5:1]}``. A record of 8,192 samples
fills the slot.

The exponents of a ping (4 bits per element and cell) and its 128 cell energies
are held on chip in the ping store, one entry per slot, because they are needed
before the partner's samples arrive. Slots are numbered ``bank * 2 + slot``.

Correlation
-----------

For cell ``c`` the current ping's element ``i`` (samples ``x``) is correlated
with the partner ping's element ``j`` (samples ``y``)::

    re(i, j) = sum over t of (xI * yI + xQ * yQ)
    im(i, j) = sum over t of (xQ * yI - xI * yQ)

which is ``x · conj(y)``. Each term is at most 2 × 127² = 32,258 in magnitude,
so a 64-sample sum is at most 2,064,512 and fits a 22-bit signed accumulator.
The drain then restores the common scale::

    P(i, j) = (re + j im) << (s_cur(i, c) + s_prev(j, c))

The shift is at most 22, so ``P`` has 44 bits per component. After the shift
every pair is on the scale of the calibrated samples, which is what lets pairs
with different exponents share a bin.

Lag binning
-----------

Pair ``(i, j)`` falls in lag row ``lr = row(i) - row(j) + 7`` (0 to 14) and
lag column ``lc = col(i) - col(j) + 15`` (0 to 30), bin ``b = lr * 31 + lc``
(0 to 464). Bin ``b`` collects ``n(b) = (8 - |lr - 7|) * (16 - |lc - 15|)``
pairs per cell.

For example, pair (37, 20) is one row and one column apart, so it falls in bin
8 × 31 + 16 = 264, which collects 7 × 15 = 105 pairs per cell. Zero lag is
bin 232 with all 128 pairs, and each corner bin has one.

The bottom window is ``window_length`` cells (1 to 16) from ``window_start``.
For every window cell, the surface accumulates::

    A(b) += P(i, j)          for every pair in bin b

in 56-bit signed components (44 bits plus 7 for 128 pairs plus 4 for 16
cells, plus one spare). The window energies are::

    E_cur  = sum over window cells of cell_energy of the current ping
    E_prev = sum over window cells of cell_energy of the partner ping

each at most 54 bits.

Velocity solve
--------------

The solver works through the steps below. ``bitlen(x)`` is the number of bits
of ``|x|`` (0 for 0), and every shift of a signed value is arithmetic. The
solver runs only when none of report flags 0, 1, 2 and 9 is set. Flags 3, 4
and 5 come from the solve, so they are clear in a report without one.

Block scale. ``M`` is the largest ``|re|`` or ``|im|`` over the surface, and
``g = max(0, bitlen(M) - 17)``. Every component becomes ``a = A >> g``, which
fits 18 signed bits.

Pair-count normalization. With ``R(n) = (131072 + n) // (2 * n)``, which is
``65536 / n`` rounded, each component becomes ``v = (a * R(n(b))) >> 16``, again
18 signed bits. The energy normalization is common to every bin, so it changes
neither the peak nor the interpolation, and it is applied once to the peak as
the correlation coefficient below.

Note that ``g`` is chosen before the pair-count normalization, so a bin of
``n`` pairs keeps about ``17 - log2(n)`` bits, which is about 10 bits near zero
lag where the peak usually lies. The accuracy run finds the INT8 path up to
about 1 % worse in velocity spread than double precision, against under 0.1 %
when the INT8 samples are solved in double precision, so this step and not the
quantizer accounts for most of the loss.

Peak. ``m2(b) = v_re**2 + v_im**2``, at most 2**35. The peak ``p`` is the bin
with the largest ``m2``, the lowest ``b`` on a tie. A peak with ``lr`` of 0 or
14 sets the row edge flag and one with ``lc`` of 0 or 30 the column edge flag.

CORDIC. Magnitude and phase come from a 16-iteration vectoring CORDIC. The
inputs are ``X = v_re << 2`` and ``Y = v_im << 2`` in 22-bit signed registers,
and the phase register ``Z`` is 16 bits and wraps. If ``X < 0``, then
``X, Y = -X, -Y`` and ``Z = 0x8000``, otherwise ``Z = 0``. For ``k`` from 0 to
15, with ``ATAN[k] = round(atan(2**-k) * 65536 / (2 * pi))``::

    if Y >= 0:  X, Y, Z = X + (Y >> k), Y - (X >> k), Z + ATAN[k]
    else:       X, Y, Z = X - (Y >> k), Y + (X >> k), Z - ATAN[k]

The magnitude is the final ``X`` (it carries the CORDIC gain of about 1.6468
and the factor 4 of the guard bits) and the phase is the final ``Z`` as a
signed binary angle. The table is 8192, 4836, 2555, 1297, 651, 326, 163, 81,
41, 20, 10, 5, 3, 1, 1 and 0. ``X`` and ``Y`` stay below 1.19 × 2**20 in
magnitude, so the 22-bit registers never overflow.

The phase lies within ``4 + 12288 / |v|`` counts of the exact angle of
``(v_re, v_im)``. The constant part comes from the rounded table, whose last
entry is 0, and the rest from the floor in every shift. The same floor makes
the magnitude of ``conj(v)`` differ from that of ``v`` by a count or two, so
two identical pings can give an interpolation of a few counts instead of 0.

Interpolation. For each axis whose peak is not on an edge, with neighbour
magnitudes ``m_minus`` and ``m_plus`` (bins ``p - 1`` and ``p + 1`` for the
column axis, ``p - 31`` and ``p + 31`` for the row axis) and peak magnitude
``m0``::

    num = m_minus - m_plus
    den = m_minus - 2 * m0 + m_plus
    delta = sign(num) * sign(den) * min(16384, (|num| << 14) // |den|)

which is ``num / (2 * den)`` in units of 2**-15 lag, clamped to ±0.5. ``delta``
is 0 when ``num`` or ``den`` is 0 and on an edge axis. The peak is chosen on
``m2`` but interpolated on CORDIC magnitudes, so a neighbour can come out a
count above ``m0``. The formula is then applied as written, even with a
positive ``den``.

Lag. ``Lc = ((lc - 15) << 15) + delta_c`` and ``Lr = ((lr - 7) << 15) +
delta_r``, in units of 2**-15 element pitch.

Velocity. A pair lag of ``L`` pitches means a horizontal displacement of
``-L × pitch / 2``, because the phase centre of a transmit and receive pair
lies halfway between them. The vertical displacement toward the seabed is
``phase × wavelength / (4 pi)``. With ``T`` the ping interval in core cycles,
``c16`` the sound speed in units of 1/16 m/s, and ``rdiv(n, d)`` the quotient
rounded to nearest with ties away from zero, ``sign(n) * ((2 * |n| + d) //
(2 * d))`` for ``d > 0``::

    v_x = rdiv(-Lc * 29296875, 32 * T)
    v_y = rdiv(-Lr * 29296875, 32 * T)
    v_z = rdiv(c16 * Z * 78125, 2048 * T)

The constants are exact: 5 mm / 2 × 120 MHz / 2**15 is 29,296,875 / 32 units
of 10 µm/s per lag count, and 120 MHz / (16 × 2 × 150 kHz × 65,536) in the same
units is 78,125 / 2,048. ``x`` runs along increasing column and ``y`` along
increasing row.

As an example, take a ping pair 100 ms apart (``T`` = 12,000,000) between which
the array moved 4.0 mm along x, -2.0 mm along y and 0.8 mm toward the seabed,
at the default sound speed. The model gives the values below for one
synthetic seabed, against a true 4,000, -2,000 and 800.

.. list-table:: Worked velocity example
   :header-rows: 1

   * - Quantity
     - Value
   * - ``lc``, ``delta_c``, ``Lc``
     - 13, 12,727, -52,809
   * - ``lr``, ``delta_r``, ``Lr``
     - 8, -4,956, 27,812
   * - ``Z``
     - 10,494
   * - ``v_x``, ``v_y``, ``v_z``
     - 4,029, -2,122, 801

Mounting. The mounting angle ``theta`` rotates the array frame into the vehicle
frame. ``(C, S)`` come from a 16-iteration rotating CORDIC started at
``(39797, 0)``, which is ``65536 / 1.64676`` rounded. With ``t`` the angle as a
signed 16-bit value, an angle beyond ±0x4000 first rotates the start vector by
0x8000 (``X = -39797``) and moves ``t`` by 0x8000 toward zero. Then, for ``k``
from 0 to 15::

    if t >= 0:  X, Y, t = X - (Y >> k), Y + (X >> k), t - ATAN[k]
    else:       X, Y, t = X + (Y >> k), Y - (X >> k), t + ATAN[k]

and ``C, S = X, Y``. The reported velocities are::

    v_forward   = sat32((C * v_x - S * v_y + 32768) >> 16)
    v_starboard = sat32((S * v_x + C * v_y + 32768) >> 16)
    v_down      = sat32(v_z)

``C`` and ``S`` lie within 24 of ``65536 cos(theta)`` and ``65536 sin(theta)``
and reach 65,540 in magnitude, so they need 18 signed bits. At ``theta = 0``
they are 65,536 and 6. With ``theta`` = 0x4000 the array's x axis points to
starboard and its y axis aft, so ``v_forward = -v_y`` and ``v_starboard =
v_x``. In general ``theta`` is the angle from vehicle forward to the array's x
axis, counted positive toward starboard.

Correlation coefficient. The peak's coefficient ``rho`` is reported in units of
2**-16 and saturates at 65,535. For each window energy ``E`` greater than 0,
``h = (bitlen(E) - 31) // 2`` (floor, possibly negative), ``e = E >> 2h`` (a
left shift for negative ``h``) and ``r = isqrt(e)``, a 16-bit value. With the
peak magnitude ``m0``, the constant 19,898 (2**10 × 32 / 1.64676, rounded) and
``u = g - h_cur - h_prev + 6``::

    N = m0 * 19898,  D = r_cur * r_prev
    rho = min(65535, (N << u) // D)      for u >= 0
    rho = min(65535, N // (D << -u))     for u < 0

``rho`` is 0 when either energy is 0, which also sets the no-energy flag. The
coefficient compares the peak's mean pair product with the mean element energy
of each ping, which is ``E / 128``. Two identical pings give a zero-lag bin of
``E`` over 128 pairs, a mean of ``E / 128``, so ``rho`` saturates at 65,535.

Ping sequencing
---------------

The sequencer starts a ping by pulsing the front end's trigger and arming the
link receiver. A ping starts when the ping period has elapsed since the last
start and the previous ping's last cell has left the MAC array, as the section
on ping start and minimum period derives. A start that waits sets the
period-stretched flag in that ping's report.
The interval ``T`` used for velocity is the measured number of core cycles
between the partner's start and this ping's start.

Ping ``n`` is written to bank ``n & 1``, into slot 0 of that bank unless slot 0
is held, and then into slot 1. A slot is complete when its ping ended without a
drop and every word has reached the SRAM. The partner of ping ``n`` is ping
``n - 1``. It is valid when its slot is complete and its record covers every
window cell of ping ``n``. Registers are shadowed at each ping start, and the
ping's settings travel with it to its report.

Times at the pins are counted in core clock rising edges. A ping starts on the
edge that drives ``fe_trigger_p`` high, and ``T`` is the number of edges
between two such starts.

Every started ping produces exactly one report. A dropped ping, a ping without a
valid partner and a ping whose window lies outside its record report zero
velocities and a zero coefficient, with the cause in the flags.

PPS stamping
------------

The PPS period and tolerance are registers (120,000,000 and 120,000 core
cycles at reset) so that a simulation can run short seconds. An edge counts
from the first core clock edge that samples ``pps`` high.

The stamper starts unlocked. It acquires a reference when three successive
edges are each one period apart within the tolerance, and the third of them
becomes second 0. Once locked, an edge within the tolerance of the expected
time is accepted and restarts the count. When no edge arrives by the expected
time plus the tolerance, a virtual edge is placed at the expected time and the
slip flag is set. Edges outside the window are rejected, and three successive
rejected edges one period apart within the tolerance become the new reference
in the same way as at acquisition, which also sets the slip flag. The slip flag
stays set until the host clears it.

A ping stamp holds the seconds count and the core cycles from the edge that
began the current second (real or virtual) to the ping start. While unlocked,
both are 0. Bit 7 of the report flags is set when the stamp is unlocked or its
second began with a virtual edge.

.. include:: specification_protocols.rst

.. include:: specification_services.rst

Unit boundaries
---------------

Every unit below except the pad side of the link receiver, the bank controllers
and the host port runs on core_clock. A ``valid`` without a ``ready`` must be
taken on the cycle it is offered. Pulses are one core cycle long. Each unit
contains the crossings into its own clock domains, built from the shared
library in ``rtl/common``.

.. code-block:: verilog

    module link_receiver (
        input  wire        link_clock, link_reset,
        input  wire [3:0]  link_data,            // pad side, P leg of each LVDS pair
        input  wire        core_clock, core_reset,
        input  wire        arm,                  // accept the next sample 0
        input  wire [13:0] record_samples,       // 64 to 8192, held from arm to the end of the ping
        input  wire        abort,                // stop forwarding the current ping
        output wire        sample_valid,         // one element per beat, elements 0 to 127 in order
        output wire [6:0]  sample_element,
        output wire [12:0] sample_index,
        output wire [15:0] sample_i, sample_q,
        output wire        ping_started,         // precedes the first element of sample 0
        output wire [15:0] ping_number,          // front-end ping number, with ping_started
        output wire        ping_complete,        // after the last element of the record
        output wire        ping_error,           // the ping is dropped, no element of it follows
        output wire [2:0]  error_cause,          // drop cause code of the report flags
        output wire        link_ready,
        output wire        link_heartbeat        // toggles on link_clock/1024, for the clock monitor
    );

    module block_quantizer (
        input  wire        core_clock, core_reset,
        input  wire        trim_write,           // from the register file, a pending trim
        input  wire [6:0]  trim_element,
        input  wire [31:0] trim_value,
        input  wire        ping_start,           // cell state clears
        input  wire        ping_take,            // with ping_start: pending trims become active
        input  wire        sample_valid,  input wire [6:0] sample_element,
        input  wire [12:0] sample_index,  input wire [15:0] sample_i, sample_q,
        output wire        write_valid,          // SRAM stream, one word per two samples
        output wire [31:0] write_data,           // bits 31:0 of the SRAM word
        input  wire        write_ready,
        output wire        x_valid,              // MAC stream, element-major, 64 samples each
        output wire [6:0]  x_cell,
        output wire [6:0]  x_element,
        output wire [5:0]  x_sample,
        output wire [7:0]  x_i, x_q,             // INT8
        output wire [3:0]  x_exponent,
        input  wire        x_ready,              // readout advances only with write_ready and x_ready
        output wire        energy_valid,         // after the last beat of a cell
        output wire [6:0]  energy_cell,
        output wire [51:0] energy_value,
        output wire        overrun               // a cell arrived with both cell buffers full
    );

    module bank_controller (                     // one per bank, owns the pad registers
        input  wire        sram_clock, sram_reset, core_clock, core_reset,
        output wire        pad_clock,  output wire [19:0] pad_address,  inout wire [35:0] pad_data,
        output wire        pad_chip_enable_n, pad_write_enable_n, pad_advance_n,
        output wire        pad_clock_enable_n, pad_output_enable_n,
        output wire [3:0]  pad_byte_write_n,
        input  wire        write_start,  input wire [19:0] write_base,
        input  wire        write_valid,  input wire [31:0] write_data,  output wire write_ready,
        input  wire        write_stop,           // discard what is queued
        output wire        write_idle,           // every accepted word has reached the SRAM
        input  wire        replay_start, input wire [19:0] replay_base, input wire [19:0] replay_words,
        input  wire        replay_stop,          // flush the replay FIFO, end the stream
        output wire        replay_valid, output wire [31:0] replay_data,
        output wire        replay_parity_error,  // with replay_valid, a byte failed parity
        input  wire        replay_ready,
        input  wire        readback_start, input wire [19:0] readback_base, input wire [8:0] readback_words,
        input  wire        readback_stop,        // drop what is queued, end the stream
        output wire        readback_valid, output wire [31:0] readback_data,
        output wire        readback_parity_error,  // with readback_valid
        output wire        bank_ready,           // both sides out of reset
        output wire        peer_reset            // pulse: sram domain was reset
    );

    module ping_store (
        input  wire        core_clock, core_reset,
        input  wire        exponent_write, input wire [1:0] exponent_slot,
        input  wire [6:0]  exponent_cell,  input wire [6:0] exponent_element, input wire [3:0] exponent_value,
        input  wire        energy_write,   input wire [1:0] energy_slot,
        input  wire [6:0]  energy_cell,    input wire [51:0] energy_value,
        input  wire [1:0]  exponent_read_slot, input wire [6:0] exponent_read_cell,
        input  wire [6:0]  exponent_read_element,
        output wire [3:0]  exponent_read_value,          // two cycles after the address
        input  wire [1:0]  exponent_readback_slot, input wire [6:0] exponent_readback_cell,
        input  wire [6:0]  exponent_readback_element,
        output wire [3:0]  exponent_readback_value,      // three cycles after the address
        input  wire [1:0]  energy_read_slot, input wire [6:0] energy_read_cell,
        output wire [51:0] energy_read_value             // two cycles after the address
    );

    module mac_array (
        input  wire        core_clock, core_reset,
        input  wire        ping_start,           // with partner_slot and partner_cells
        input  wire        ping_abort,           // pulse: give up the ping's pair schedule
        input  wire [1:0]  partner_slot,
        input  wire [7:0]  partner_cells,        // cells below this have a partner, 0 for none
        input  wire        x_valid, input wire [6:0] x_cell, input wire [6:0] x_element,
        input  wire [5:0]  x_sample, input wire [7:0] x_i, x_q, input wire [3:0] x_exponent,
        output wire        x_ready,
        input  wire        y_valid, input wire [31:0] y_data,   // replay words of the partner, in slot order
        output wire        y_ready,
        output wire [1:0]  exponent_read_slot, output wire [6:0] exponent_read_cell,
        output wire [6:0]  exponent_read_element, input wire [3:0] exponent_read_value,
        output wire        pair_valid,           // 24 per 64 cycles at most
        output wire [6:0]  pair_cell, pair_i, pair_j,
        output wire [43:0] pair_re, pair_im,
        output wire        cell_done,            // after the last pair of a cell, or a skipped cell
        output wire [6:0]  cell_done_index,
        output wire        idle                  // no cell held or in progress
    );

    module lag_binning (
        input  wire        core_clock, core_reset,
        input  wire        ping_start,           // clears the surface and energies
        input  wire [6:0]  window_start, input wire [4:0] window_length,
        input  wire [1:0]  partner_slot,
        input  wire        pair_valid, input wire [6:0] pair_cell, pair_i, pair_j,
        input  wire [43:0] pair_re, pair_im,
        input  wire        cell_done,  input wire [6:0] cell_done_index,
        input  wire        energy_valid, input wire [6:0] energy_cell, input wire [51:0] energy_value,
        output wire [1:0]  energy_read_slot, output wire [6:0] energy_read_cell,
        input  wire [51:0] energy_read_value,
        output wire        surface_ready,        // pulse: last window cell accumulated
        input  wire [8:0]  bin_address,          // solver read port, two cycles latency
        output wire [55:0] bin_re, bin_im,
        output wire [55:0] energy_current, energy_previous
    );

    module velocity_solver (
        input  wire        core_clock, core_reset,
        input  wire        start,                // solve the surface, or only flag when context_flags says so
        input  wire [31:0] context_ping_count, context_pps_seconds, context_pps_cycles, context_interval,
        input  wire [15:0] context_flags,
        input  wire [7:0]  context_window_start, context_window_length,
        input  wire [15:0] context_sound_speed, context_mounting, context_front_end_ping,
        output wire [8:0]  bin_address,
        input  wire [55:0] bin_re, bin_im, energy_current, energy_previous,
        output wire        report_valid,         // held until report_ready
        output wire [383:0] report_payload,      // byte 0 in bits 383:376
        input  wire        report_ready,
        output wire        busy
    );

    module host_port (
        input  wire        core_clock, core_reset,
        input  wire        tx_clock, tx_reset,   // 125 MHz from tx_pll
        input  wire        rx_reset,             // synchronous to the pad receive clock
        input  wire        rgmii_rx_clock, rgmii_rx_control, input wire [3:0] rgmii_rx_data,
        output wire        rgmii_tx_clock, rgmii_tx_control, output wire [3:0] rgmii_tx_data,
        output wire        rx_clock,             // buffered receive clock, for the reset synchronizer
        output wire        reg_write, reg_read,  // register bus, address and data held until reg_done
        output wire [15:0] reg_address, output wire [31:0] reg_write_data,
        input  wire        reg_done, input wire [3:0] reg_status, input wire [31:0] reg_read_data,
        output wire        readback_start, output wire [1:0] readback_region,
        output wire [31:0] readback_ping, readback_offset, output wire [8:0] readback_count,
        input  wire        readback_done, input wire [3:0] readback_status,
        output wire [7:0]  readback_index, input wire [31:0] readback_word,  // two cycles after the index
        input  wire [47:0] local_mac, input wire [31:0] local_ip, input wire [15:0] command_port,
        input  wire [47:0] report_mac, input wire [31:0] report_ip, input wire [15:0] report_port,
        input  wire        report_valid, input wire [383:0] report_payload,
        output wire        report_ready,
        output wire        ready
    );

.. include:: units/link_receiver.rst
.. include:: units/block_quantizer.rst
.. include:: units/bank_controller.rst
.. include:: units/mac_array.rst
.. include:: units/lag_binning.rst
.. include:: units/velocity_solver.rst
.. include:: units/ping_sequencer.rst
.. include:: units/host_port.rst
