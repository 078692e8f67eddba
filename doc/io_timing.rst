External interface timing
=========================

Every external interface of the image is registered in the I/O cell, so its
timing is fixed by the pad, the clock network and the board, and nextpnr does
not time it. The budgets below add those parts up. No figure in them was
measured here. Figures marked *(database)* are those of the Project Trellis
ECP5 timing database for speed grade 8, which nextpnr-ecp5 itself times with.
Figures marked *(routed)* are the delays that nextpnr gives the routed arcs
inside and next to the I/O cells and along the clock network, the same on
every route of the run record (``runs/io_capture.md``). Figures marked
*(assumed)* are board, part or device figures that no source read here
gives. They must be replaced with the data
sheets of the parts on the board before the pinout is released to layout, and
a budget that then goes negative is a design change, not a constraint to
relax.

Device figures
--------------

The database gives one figure for each register arc (its minimum, typical and
maximum are equal) and a minimum, typical and maximum for each pad buffer. We
take the longest buffer delay wherever a late signal hurts (setup) and the
shortest wherever an early one does (hold). The pad buffer has one entry per
I/O type, whatever the drive strength and slew. The IDDRX1F entry lists setup
and hold against the rising edge of CLK only, and we assume the same figures
at the falling edge. Bank B's pins on the top banks use SIOLOGIC cells, for
which the database has no entry of its own, so we assume the IOLOGIC figures
for them. Both assumptions are listed with the assumed figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - IOLOGIC in IDDRX1F mode, DI setup and hold to CLK *(database)*
     - 305 ps and 197 ps
   * - IOLOGIC in IREG mode, DI setup and hold to CLK *(database)*
     - 317 ps and 258 ps
   * - IOLOGIC in OREG mode, CLK to IOLDO *(database)*
     - 1,018 ps
   * - IOLOGIC in ODDRX1F mode, CLK to IOLDO *(database)*
     - 739 ps to 743 ps
   * - IOLOGIC in TSREG mode, CLK to IOLTO *(database)*
     - 763 ps
   * - PIO in LVCMOS25, PAD to PADDI, PADDO to PAD, PADDT to PAD *(database)*
     - 826 to 876 ps, 1,736 to 1,766 ps, 1,747 to 1,940 ps
   * - PIO in LVDS, PAD to PADDI *(database)*
     - 437 ps
   * - PIO in LVCMOS33, PAD to PADDI *(database)*
     - 921 ps to 970 ps
   * - PIO to IOLOGIC (PADDI), IOLOGIC to PIO (IOLDO and IOLTO) *(routed)*
     - 50 ps, 100 ps and 50 ps
   * - delay line output to the input register (INDD to DI) *(routed)*
     - 100 ps
   * - global network from ``link_clock_buffer`` into the clock input of a
       link register, and its last two pips, from the row branch, as into
       every I/O register *(routed)*
     - 300 ps and 100 ps
   * - link clock pad to the link PLL's CLKI, CLKOP to ``link_clock_buffer``,
       ``link_clock_buffer`` through the global network to the PLL's
       CLKFB *(routed)*
     - 250 ps, 150 ps and 400 ps
   * - RGMII receive clock pad to its DCCA *(routed)*
     - 250 ps

For comparison, speed grade 6 gives 401 ps and 235 ps for the IDDRX1F and 887
to 1,005 ps for the LVCMOS25 input buffer.

nextpnr gives each routed arc a shortest and a longest delay. The arcs in
and next to the I/O cells, from the clock pads to the PLLs and DCCAs, from
the PLL outputs to their DCCAs and from the global network into the I/O
registers and CLKFB each have one figure, equal at both ends, on the route of
the run record, so the budgets use it on both sides. nextpnr's timing
analysis gives every arc of a global net 0 ps, so the global network's
figures are the sums of its routed pips, 50 ps each. Only arcs through general
routing have a range, such as the flash MISO route to its capture register,
which the SPI budget takes at its longest. Its shortest does not matter
there, because the hold side has a whole SCK period.

Assumed figures
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - spread of the clock edge at an I/O register around its nominal time
       (PLL phase error, global network) *(assumed)*
     - ±0.1 ns
   * - global clock insertion from a PCLK pin to an input register *(assumed)*
     - 3.0 ns
   * - DELAYG delay per step *(assumed)*
     - 25 ps ± 10 %
   * - difference between the rising and the falling delay of one delay
       line *(assumed)*
     - 0.05 ns
   * - fixed delay of a DELAYG at zero steps, ``f`` *(assumed)*
     - 0 ns
   * - IDDRX1F setup and hold at the falling edge of CLK *(assumed)*
     - those of the rising edge
   * - SIOLOGIC register figures *(assumed)*
     - those of IOLOGIC
   * - skew between two pads of one bank on one clock *(assumed)*
     - 0.3 ns
   * - skew between two pads of two banks on one side of the die on one
       clock *(assumed)*
     - 0.5 ns
   * - extra delay of an output while the 34 outputs of bank 2 switch at
       once *(assumed)*
     - 0 to 0.3 ns
   * - board trace, each way, matched within a bus *(assumed)*
     - 1.0 ns ± 0.1 ns
   * - pipelined SRAM clock to data valid, tKQ *(assumed, a 200 MHz part)*
     - 3.0 ns
   * - pipelined SRAM output hold after clock, tKQX *(assumed)*
     - 1.3 ns
   * - pipelined SRAM setup and hold of inputs *(assumed)*
     - 1.4 ns and 0.4 ns
   * - pipelined SRAM clock to output low impedance, tKQLZ, at the
       shortest *(assumed)*
     - 1.3 ns
   * - pipelined SRAM clock to output high impedance, tKQHZ, at the
       longest *(assumed)*
     - 3.0 ns
   * - front-end lane-to-clock skew, front end and board *(assumed)*
     - ±0.5 ns
   * - front-end clock jitter that the link PLL does not follow, at the
       link pins *(assumed)*
     - ±0.1 ns
   * - ``sram_clock``, ``tx_clock`` and ``link_clock`` high or low time
       against half the period *(assumed)*
     - ±0.2 ns
   * - RGMII PHY transmit capture setup and hold at its pins, transmit delay strapped off *(assumed)*
     - 1.0 ns each
   * - RGMII PHY receive clock-to-data skew at its pins, receive delay strapped off *(assumed)*
     - ±0.5 ns
   * - RGMII PHY receive clock high or low time, 45 % of the shortest
       period, 7.2 ns
     - 3.24 ns at least
   * - RGMII transmit clock high or low time at the PHY, 45 % of 8.0 ns
     - 3.6 ns at least

The global network between a DCCA and the I/O cells is not in the database,
and the 50 ps that nextpnr gives each of its pips (300 ps from
``link_clock_buffer`` to a link register) is no figure for its insertion, so
the insertion stays assumed. Of its 3.0 ns, the RGMII clock's own input
buffer (0.85 ns) and the route to its DCCA (0.25 ns) leave 1.9 ns for the
global network. The link clock's global network lies inside its PLL's loop,
so only ``g`` enters the link budget. The DELAYG step is not in the database
either. nextpnr-ecp5 0.11.1 accepts DELAYG's
DEL_MODE settings (SCLK_CENTERED and the others) but writes only DEL_VALUE
to the bitstream, so the factory delay presets are not available, and the
data sheet's figures for centred interfaces do not apply.
Every delay line of the image is therefore set in steps.

The spread of the step comes from process, voltage and temperature, so it
moves both edges of one delay line together, and only a small difference
between the line's rising and falling delay separates them. That matters for
the forwarded transmit clock, whose high and low times RGMII limits. The fixed
delay ``f`` of a line at zero steps is not in the database either, and the
budgets take it as 0. On transmit it cancels, because the data and control
pins pass delay lines of zero steps in the same I/O cells as their
registers, as the clock does. On the inputs it adds to ``D`` on every data
pin, so it takes from the setup margin, and the RGMII receive registers
tolerate 0.51 ns of it and the link registers 0.79 ns. At the SRAM it delays
the forwarded clock, and the write data's hold tolerates 0.63 ns.

Input registers
---------------

Every input of the RGMII receive port and of the link passes its input buffer,
a DELAYG delay line and then an IDDRX1F, all in the pin's I/O cell. We count
the register's setup ``tS`` and hold ``tH`` from the data at the pad to the
clock edge as it reaches the register, so each takes in the buffer delay
``p`` and its routes to the register, 50 ps into the IOLOGIC and, where the
pin has a delay line, 100 ps more from the line to the register. With the
database's figures that gives
``tS`` = setup + longest ``p`` and ``tH`` = hold − shortest ``p``. The
buffer delays the data by more than the register's hold, so ``tH`` is
negative and the data at the pad may change a little before the clock edge
reaches the register.

.. list-table::
   :header-rows: 1

   * - Register
     - ``p``
     - ``tS``
     - ``tH``
   * - link lanes, LVDS, IDDRX1F
     - 0.587 ns
     - 0.892 ns
     - −0.390 ns
   * - RGMII receive, LVCMOS25, IDDRX1F
     - 0.976 ns to 1.026 ns
     - 1.331 ns
     - −0.779 ns
   * - SRAM read capture, LVCMOS25, IREG
     - 0.876 ns to 0.926 ns
     - 1.243 ns
     - −0.618 ns

The delay line moves the data later by ``D``, within the spread of its step,
so a rising or falling change arrives between 0.9 ``D`` and 1.1 ``D`` after it
left the pad. The delay line has 128 steps (DEL_VALUE is a 7-bit setting), so
``D`` is at most 3.175 ns.

Take all times from a clock edge at the clock pin. The data that this edge
samples may still change at the pad until ``e1``, after every skew, and the
next change may come as early as ``e2``. A duty-cycle error of the far end's
clock shortens the data, so it enters through ``e2``. The edge reaches the
register ``I`` later, within ±``u`` (0.1 ns). When the register's clock comes
from a PLL, its falling edge can also sit ``d`` away from the middle of the
period set by the rising edges, while the bit that it takes stays where the
far end put it. A falling-edge capture then loses ``d`` on both sides::

    setup margin = I − u − d − tS − (e1 + 1.1 D)
    hold margin  = (e2 + 0.9 D) − I − u − d − tH

The two margins are equal for ``D = I + (tH − tS) / 2 − (e1 + e2) / 2``, and
each is then ``(e2 − e1 − tS − tH) / 2 − u − d − 0.1 D``. The spread of the
delay line does not move the best setting, it only takes its share of the
margin. Because ``I`` is assumed, each row below also gives the range of ``I``
over which its setting keeps both margins positive, from
``u + d + tS + e1 + 1.1 D`` to ``e2 + 0.9 D − u − d − tH``.

.. list-table::
   :header-rows: 1

   * - Input
     - ``e1``
     - ``e2``
     - ``I``
     - ``d``
     - ``D``
     - Setup and hold margins
     - Closes for ``I``
   * - link lanes, rising edges
     - −1.4 ns
     - 1.4 ns
     - 0.587 ns
     - 0 ns
     - 0 ns, 0 steps
     - 0.99 ns and 1.10 ns
     - −0.40 ns to 1.69 ns
   * - link lanes, falling edges
     - −1.4 ns
     - 1.4 ns
     - 0.587 ns
     - 0.2 ns
     - 0 ns, 0 steps
     - 0.79 ns and 0.90 ns
     - −0.20 ns to 1.49 ns
   * - RGMII receive, the edge that starts the shortest half period (3.24 ns)
     - 0.7 ns
     - 2.54 ns
     - 3.0 ns
     - 0 ns
     - 0.325 ns, 13 steps
     - 0.51 ns and 0.51 ns
     - 2.49 ns to 3.51 ns
   * - RGMII receive, the other edge at an 8.0 ns period (4.76 ns)
     - 0.7 ns
     - 4.06 ns
     - 3.0 ns
     - 0 ns
     - 0.325 ns, 13 steps
     - 0.51 ns and 2.03 ns
     - 2.49 ns to 5.03 ns
   * - RGMII receive, PHY receive delay on, any duty cycle (not built)
     - −1.0 ns
     - 1.0 ns
     - 3.0 ns
     - 0 ns
     - 1.95 ns, 78 steps
     - 0.42 ns and 0.43 ns
     - 2.58 ns to 3.43 ns

Only the RGMII receive clock's ``I`` contains the assumed global network
delay, and its setting keeps both margins positive for 1.39 ns to 2.41 ns of
it. The link's ``I`` moves only with ``g``, over which its setting closes from
−0.89 ns to 0.80 ns. The sections below give the figures behind each row, and
the SRAM section the read capture.

SRAM
----

Every SRAM pin except the clock is registered on the rising edge of
``sram_clock`` in its I/O cell, the address, controls and write data in OREG
mode, the data pins' output enable in TSREG mode and the read capture in IREG
mode. The clock pin's own I/O cell forwards ``sram_clock`` inverted (ODDRX1F
with D0 = 0 and D1 = 1) and delays it by 2.5 ns in its output delay (DELAYG
with 100 steps), so the SRAM samples its inputs 7.5 ns after the image changes
them. We call this lag of the SRAM's clock edge behind the launching edge the
clock phase ``φ``. ``φ`` is uncertain by the duty cycle of ``sram_clock``,
because the inverted clock starts at the falling edge, and by the spread of
the delay line, so ``φ`` = 7.5 ns ± 0.45 ns.

The clock and the signals leave through the same LVCMOS25 buffer on the same
clock network, so their buffer delay, their route out of the IOLOGIC and their
board trace cancel on the way to the SRAM, and the pad skew and the trace
mismatch remain. Their registers differ, though. ODDRX1F takes 0.739 ns to
0.743 ns from its clock to its output and OREG 1.018 ns, so the SRAM's clock
edge comes 0.275 ns to 0.279 ns earlier against the address than ``φ`` alone
says. An in-phase clock (``φ`` = 10 ns) would fail hold at the SRAM pins by
more than 1 ns.

The skew left between a pin and the clock pin depends on their banks. Bank
A's clock (L19) is in bank 3 with its address and controls, and 34 of its 36
data pins are in bank 2. Bank B's clock (C13) is in bank 1 with its address,
controls and 9 data pins, and the other 27 data pins are in bank 0. The
address and controls therefore take the skew of one bank (0.3 ns) and the
data pins that of two banks on one side of the die (0.5 ns). Two banks have
their own VCCIO supplies and their own branches of the clock network, which
is why we add 0.2 ns. Bank B's clock enable, byte writes and output enable
sit in bank 7 on the left side, but the first two are tied low and the SRAM
does not sample the third on its clock, so no skew between two sides enters.
Up to 34 outputs of one bank switch at the same edge, as bank 2 does with a
write word. Their extra delay (0.3 ns) can hold back either the signals or the
clock, whose bank switches with the address, so it counts on both sides of
every check at the SRAM and on the setup of the read capture.

Address, controls and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A signal launched on edge ``n`` is taken by the SRAM edge ``φ`` later, and
the next change comes on edge ``n + 1``, a period after the launch. A data pin
that stops driving after a write releases the bus through its TSREG (0.763 ns)
and the buffer's output enable (1.747 ns at the shortest), which is up to
0.294 ns ahead of an OREG change at the same corner. We count that release as
the end of the write data.

.. list-table::
   :header-rows: 1

   * - Check
     - Sum
     - Margin
   * - setup at the SRAM, address and controls
     - 7.05 ns (shortest ``φ``) − 0.279 ns (ODDRX1F against OREG) − 0.3 ns
       skew − 0.3 ns switching − 0.2 ns trace mismatch − 1.4 ns
     - 4.57 ns
   * - setup at the SRAM, write data
     - the same with 0.5 ns of skew
     - 4.37 ns
   * - hold at the SRAM, address and controls
     - 10.0 ns − 7.95 ns (longest ``φ``) + 0.275 ns − 0.3 ns − 0.3 ns − 0.2 ns
       − 0.4 ns
     - 1.12 ns
   * - hold at the SRAM, write data
     - the same with 0.5 ns of skew − 0.294 ns (release of the bus)
     - 0.63 ns

Write data follows its command by two edges and is taken two SRAM edges
later, so its checks differ from the address's only by the skew and the
release. The pad registers take their reset on a
clock edge, so a reset also changes the pins only at rising edges of
``sram_clock``.

Read capture
~~~~~~~~~~~~

For a read command on the pads from edge ``n``, the SRAM's output register
loads the word at the SRAM edge that follows the one which took the command,
at ``(n + 1) × 10 ns + φ`` plus the forwarded clock's clock-to-pad and trace.
The word reaches the image after ``tKQ`` and the trace back, stays until
``tKQX`` after the next SRAM edge, and is captured in the I/O cell on edge
``n + 3``. The read latency is therefore three edges from the pads to the
input register and five ``sram_clock`` cycles from the engine's command to the
checked word in the fabric. The clock-to-pad here is the ODDRX1F, its route
and the output buffer, 2.575 ns to 2.609 ns, and ``tS`` and ``tH`` are those
of the IREG in the table of the input registers. Launch and capture registers
share the clock network, so its insertion cancels. They are two I/O cells,
though, the forwarded clock's ODDRX1F and the data pin's IREG, in two banks
for most data pins, so the skew of two banks (0.5 ns) remains.

.. list-table::
   :header-rows: 1

   * - Check
     - Sum
     - Margin
   * - setup at the input register
     - 20.0 ns − 7.95 ns (longest ``φ``) − 2.609 ns clock to pad − 1.1 ns
       trace − 3.0 ns ``tKQ`` − 1.1 ns trace − 1.243 ns − 0.5 ns skew
       − 0.3 ns switching
     - 2.19 ns
   * - hold at the input register
     - 7.05 ns (shortest ``φ``) + 2.575 ns clock to pad + 0.9 ns trace
       + 1.3 ns ``tKQX`` + 0.9 ns trace − 10.0 ns + 0.618 ns − 0.5 ns skew
     - 2.84 ns

The checks hold for any nominal ``φ`` from 4.66 ns to 8.13 ns. The limits
are the write data's hold at the SRAM on the late side and the read capture's
hold on the early side. The nominal 7.5 ns sits 0.63 ns inside the late end,
which is also the most ``f`` that the budget takes, and the centre of the
window is 6.39 ns (56 steps). Changing DEL_VALUE by 10 steps moves ``φ`` by
0.25 ns, should the real parts need it.

Bus turnaround
~~~~~~~~~~~~~~

The bank leaves two cycles without a command when it changes direction. After
a read command on edge ``n``, the SRAM drives its word from SRAM edge
``n + 1`` and releases the bus ``tKQHZ`` after edge ``n + 2``, at the latest
20.0 + 7.95 (``φ``) + 3.709 (clock to the SRAM pin) + 3.0 = 34.66 ns after
edge ``n``. The first write command can come on edge ``n + 3``, and its data
pins drive from edge ``n + 5``, at the earliest 50.0 + 0.763 + 0.05 + 1.747
+ 0.9 = 53.46 ns at the SRAM pins, 18.8 ns later. The other way round, the
image releases the bus of its last write, commanded on edge ``m``, at the
latest 30.0 + 0.763 + 0.05 + 1.94 + 1.1 = 33.85 ns after edge ``m``, and the
SRAM drives the word of a read on edge ``m + 3`` no earlier than 40.0 + 7.05
+ 3.475 + 1.3 (``tKQLZ``) = 51.83 ns, 17.97 ns later. Each margin is more than
a period, so one idle cycle would do. The SRAM's output enable, which the
bank holds off outside reads, is not counted.

Testbench figures
~~~~~~~~~~~~~~~~~

The simulation has no pad or board delays, so the SRAM models of the
testbench fold the budget into four figures at the SRAM's clock pin, with the
forwarded clock's 2.5 ns delay simulated at its nominal value. An input must
be stable from ``SETUP_PS`` before to ``HOLD_PS`` after every edge that takes
it, and a read word is shown from ``READ_VALID_PS`` after its edge until
``READ_HOLD_PS`` after the next one, with its inverse outside that window so
that a capture on the wrong edge gives a parity error.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Sum
   * - ``SETUP_PS``
     - 3,129
     - 1.4 + 0.5 + 0.3 + 0.2 + 0.45 + 0.279 ns
   * - ``HOLD_PS``
     - 1,869
     - 0.4 + 0.5 + 0.3 + 0.2 + 0.45 − 0.275 + 0.294 ns
   * - ``READ_VALID_PS``
     - 10,302
     - 0.45 + 2.609 + 1.1 + 3.0 + 1.1 + 1.243 + 0.5 + 0.3 ns
   * - ``READ_HOLD_PS``
     - 5,343
     - 2.575 + 0.9 + 1.3 + 0.9 + 0.618 − 0.45 − 0.5 ns

The model takes the write data's figures for every input, so its address and
control checks are 0.2 ns stricter in setup and 0.494 ns stricter in hold
than their budget. Every other check has exactly the margin of the tables
above. A read word becomes valid 0.302 ns after the next SRAM edge and is
captured 2.5 ns after it. The bank controller's unit test uses the same four
figures.

RGMII
-----

The PHY is strapped with both its internal delays off, so the image centres
the clock in the data on transmit and the data on the clock on receive.

Transmit
~~~~~~~~

Data and control leave ODDRX1F cells on ``tx_clock``. The nibble of a rising
edge (the low nibble and TX_EN) stays on the pins until the falling edge,
4.0 ns ± 0.2 ns later because of the duty cycle, and the nibble of the
falling edge until the next rising edge at 8.0 ns. The clock pin's own
ODDRX1F forwards ``tx_clock`` (D0 = 1, D1 = 0), and its output delay (DELAYG
with 76 steps) moves it ``D`` = 1.9 ns behind the data, between 1.71 ns and
2.09 ns with the spread of the delay step, which moves both edges of the
clock together. Clock and data leave through the same register, route and
LVCMOS25 buffer (2.575 ns to 2.609 ns) on the same clock network, and every
data and control pin passes a DELAYG of zero steps, so that the fixed delay
``f`` of the delay line is on both sides. As with the SRAM, their
clock-to-pad delay and their board trace cancel, and 0.3 ns of pad skew and
0.2 ns of trace mismatch remain between any data pin and the clock pin.

Both edges of the forwarded clock see the same budget, with ``tS`` and
``tH`` the PHY's setup and hold:

.. list-table::
   :header-rows: 1

   * - Check
     - Sum
     - Margin
   * - setup at the PHY
     - 1.71 ns (shortest ``D``) − 0.3 ns skew − 0.2 ns trace mismatch − 1.0 ns
     - 0.21 ns
   * - hold at the PHY
     - 3.8 ns (shortest half period) − 2.09 ns (longest ``D``) − 0.3 ns
       − 0.2 ns − 1.0 ns
     - 0.21 ns
   * - clock high and low time at the PHY
     - 4.0 ns − 0.2 ns duty − 0.004 ns ODDRX1F − 0.05 ns delay line
       − 0.03 ns output buffer − 3.6 ns
     - 0.11 ns

The duty cycle of ``tx_clock`` shortens only the hold side, because the
forwarded clock and the nibble it takes start at the same edge of
``tx_clock``. Setting ``0.9 D − 1.5 ns`` equal to ``2.3 ns − 1.1 D`` gives
``D`` = 1.9 ns, a little short of the quarter period. Any setting from 67 to
83 steps keeps both margins positive, so the delay can follow the real parts
by a few steps either way.

RGMII also limits the clock's high and low times at the PHY to 45 % of the
period, 3.6 ns. The duty error of ``tx_clock`` and the differences between
the rising and falling delays of the ODDRX1F (739 ps to 743 ps), the delay
line and the output buffer (the database's range of 30 ps) leave 3.716 ns of
each half period. The spread of the 76 steps (±0.19 ns) does not enter,
because it moves both edges. Had the spread moved the rising edges early and
the falling ones late, the clock would have been low for 3.62 ns, and for
3.42 ns with the duty error.

With the clock edge-aligned and the PHY's own transmit delay on, 2.0 ns
± 0.5 ns *(assumed)*, the PHY's capture window would run from 0.5 ns to 3.5 ns
after each edge, which leaves nothing on either side and −0.2 ns of hold with
the duty cycle. A second output of the transmit PLL a quarter period late
would also centre the clock, but data and clock would then come from two PLL
outputs on two global networks, so neither their duty cycles nor their phase
error (±0.1 ns each) would cancel, and the falling edges would have −0.1 ns
of setup. The delay line on the clock pin avoids both.

Receive
~~~~~~~

On receive the PHY launches each nibble with a clock edge, within ±0.5 ns,
and the trace mismatch adds ±0.2 ns. The registers take the PHY's own clock,
so a nibble and the register edge that takes it always start from the same
PHY edge, and the duty cycle decides only how long the nibble lasts. RGMII
allows the receive clock a high and a low time of 45 % to 55 % of the period
(Duty_G) and a period of 7.2 ns to 8.8 ns (Tcyc), both in the RGMII v2.0
timing table as the KSZ8795CLX data sheet reprints it in its RGMII timing
section. The shortest high or low time is therefore 45 % of 7.2 ns, 3.24 ns.
With a 3.24 ns high time the nibble of a rising edge is valid at the pads
from 0.7 ns to 2.54 ns after that edge (``e1`` and ``e2``), and a 3.24 ns low
time does the same to the falling edge. At the 8.0 ns period the other
edge's nibble then lasts 4.76 ns, to 4.06 ns. The clock reaches the IDDRX1F
cells 3.0 ns later through the global network, and the rising edge takes the
nibble that it launched, as Q0.

The register's aperture at the pad, ``tS`` + ``tH`` + 2 ``u``, is 0.75 ns of
the 1.84 ns window. The rule of the input registers balances the margins at
``D`` = 3.0 − 1.055 − 1.62 = 0.325 ns, and the image uses 13 steps, with
0.51 ns of setup and of hold at the shortest high or low time and 1.27 ns of
hold with a 50 % clock. The input buffer takes up most of the insertion, so
the delay line adds little. The setting keeps both margins positive for any
insertion from 2.49 ns to 3.51 ns. The 10 steps used before were balanced for
a 3.6 ns high time, 45 % of 8.0 ns, without the 100 ps from the delay line to
the register, and leave 0.59 ns of setup and 0.44 ns of hold at 3.24 ns.

The PHY's receive delay stays off. With it on, RGMII promises 1.2 ns of setup
and of hold at the PHY (TsetupT and TholdT), around each edge of the delayed
clock, so the PHY's duty cycle is inside those figures, and the window at the
pads is 2.0 ns. The rule then asks for 1.95 ns (78 steps), which leaves 0.42 ns
and 0.43 ns and closes for an insertion from 2.58 ns to 3.43 ns only. The
delay off has more margin on both sides and a wider tolerance to the
insertion (1.02 ns against 0.85 ns), and its short delay line contributes
0.03 ns of spread against 0.2 ns. A PHY strapped with its delay on while the
image keeps 13 steps fails hold by 1.0 ns, so the strap must be checked on
the board.

Link
----

The front end forwards its 125 MHz clock centred in the 4 ns bit of each
lane. Lane-to-clock skew of ±0.5 ns leaves the bit valid at the pads from
1.5 ns before to 1.5 ns after each clock edge. We take that skew to include
the front end's own duty error, counted from its rising edges. The front
end's clock jitter moves the bits and the clock together at the pins, and the
link PLL follows only its slow part. The rest (±0.1 ns) moves ``link_clock``
against the bits as the skew does, so the bit is valid from ``e1`` = −1.4 ns
to ``e2`` = 1.4 ns.

The LLC PLL aligns the edge at its CLKFB pin with the edge at its CLKI pin.
Its output reaches the global network through ``link_clock_buffer``, a DCCA
in the RTL, and CLKFB is taken from the buffer's output, so nextpnr routes the
feedback from the global network into the PLL's tile. The route from CLKOP to
the buffer (150 ps), the buffer and the global network are then inside the
loop and cancel. What is left is the clock's path ahead of the PLL, the LVDS
buffer (0.437 ns) and the route to CLKI (0.25 ns), and ``g``, the global
network's delay to the link's I/O registers less its delay to CLKFB.

On the committed seed the lanes and the feedback share the network from the
buffer to the vertical spine in column 13, and each then takes a left row
branch, in rows 83 to 88 for the lanes and row 94 for the feedback. From the
spine a lane's clock passes three pips (onto the row branch, into JCLK0 of the
routing tile beside the cell and into the cell's clock), 150 ps. The feedback
passes five (onto the row branch, JCLK0, the PLL tile's JCLKFB3 and CLKFB
inputs and the PLL itself), 250 ps. That makes ``g`` = 300 − 400 ps = −0.1 ns,
and the clock reaches the registers ``I`` = 0.687 − 0.1 = 0.587 ns after its
pin. The 50 ps of a pip is nextpnr's figure, not the device's, which is why
the margin table also gives the range of ``g`` over which the setting closes.
The PLL's static phase error is part of the ±0.1 ns of ``u``.

The rule of the input registers gives ``D`` = 0.587 − 0.641 = −0.054 ns. The
lane's buffer and its routes to the register (0.587 ns) delay the bit as much
as the clock path does, and the register's setup is 0.108 ns longer than its
hold, so the best delay is just below zero. The image sets 0 steps, with
0.99 ns of setup and 1.10 ns of hold at the rising edges. The PLL locks only
the rising edges, and ``link_clock`` comes from the same kind of VCO and
output divider as ``tx_clock``, so its falling edges carry ±0.2 ns of duty
error (``d``) against the bits they take, which leaves 0.79 ns and 0.90 ns at
the falling edges. The setting closes for any ``I`` from −0.20 ns to 1.49 ns,
that is for ``g`` from −0.89 ns to 0.80 ns. Any setting from 0 to 28 steps
keeps all four margins positive at the routed ``I``, so the delay lines stay
in the lanes as a trim for the board. The 6 steps used before leave 0.63 ns
of setup at the falling edges, and 40 steps would leave −0.30 ns. Lane-to-lane
skew of whole bits is removed by the deskew on the frame marker.

For comparison, when nextpnr added the global buffer itself, it left CLKFB on
the PLL's output ahead of the buffer and routed it through 0.699 ns of fabric.
The loop then removed that route instead of the global network, and ``I``
was 0.437 + 0.25 − 0.699 + 0.15 + 1.9 = 2.04 ns, of which 1.9 ns was the
assumed global network delay.

Testbench figures for RGMII and the link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IDDRX1F model carries the register's own figures from the database. It
stops the simulation when its D input changes less than ``SETUP_PS`` +
``CLOCK_UNCERTAINTY_PS`` before, or less than ``HOLD_PS`` +
``CLOCK_UNCERTAINTY_PS`` after, an edge of its clock, and it reports its least
margins for rising and falling edges apart. The input buffer delay depends on
the pin's I/O type, so the front-end and PHY models, which know their pins,
apply it. They put a rising change at the early end of their skew window and
after the shortest buffer delay, and a falling change at the late end and
after the longest, so every pin meets both corners of its budget. Each sends
its clock late by the image's insertion (``CAPTURE_INSERTION_PS``). Only the
time between data and clock counts at a register, so the models take the
shortest buffer delay off the clock instead of adding it to every pin. On a
data line the DELAYG model passes a rising change after 0.9 ``D`` and a
falling one after 1.1 ``D``. A register's margins in ``sim.log`` are then
those of its budget. A line whose instance is named ``clock_delay`` carries a
forwarded clock and delays both edges by 1.1 ``D``, or by 0.9 ``D`` with
``+delayg_corner=shortest``, because the netlist of the image cannot carry a
simulation parameter to tell the model.

The PHY's clocks have an exact duty cycle unless a case asks otherwise.
``+phy_rx_high_ps`` sets its receive clock high time, and the cases
``rx_clock_short_high`` and ``rx_clock_short_low`` give it a high time of
3,240 ps and 4,760 ps through the plusargs of their case files, so CI makes
the RGMII duty terms. The front-end model's ``LINK_CLOCK_DUTY_PS`` is the
budget's ``d``, 200 ps. It starts each link bit taken by a falling edge that
much late and ends it that much early, so every case takes the link's
falling-edge bits at their budget's corner. The bits of the rising edges grow
by as much, and their margins in ``sim.log`` are 0.2 ns above their budget
row, which a run with ``LINK_CLOCK_DUTY_PS`` at 0 shows.

On transmit the DELAYG model makes both edges of the forwarded clock
2.09 ns late, or 1.71 ns late at the shortest corner, and the zero-step lines
of the data pins are wires. The PHY model flags
any change of the transmit pins from ``TX_SETUP_PS`` + ``TX_SKEW_PS`` before
to ``TX_HOLD_PS`` + ``TX_SKEW_PS`` + ``TX_DUTY_PS`` after a clock edge at its
pins, a window that moves ``TX_CLOCK_DELAY_PS`` later and widens by
``TX_DELAY_TOLERANCE_PS`` on each side when the PHY's transmit delay is on.
The simulated ``tx_clock`` has an exact duty cycle, so its error enters only
through ``TX_DUTY_PS``. For the same reason the PHY model flags a high or low
time of the clock shorter than ``TX_CLOCK_PULSE_PS`` + ``TX_DUTY_PS`` +
``TX_EDGE_DIFFERENCE_PS`` (3,884 ps), the last being the rise and fall
differences of the ODDRX1F, the delay line and the output buffer.

.. list-table::
   :header-rows: 1

   * - Model
     - Parameters
   * - IDDRX1F
     - ``SETUP_PS`` 305, ``HOLD_PS`` 197, ``CLOCK_UNCERTAINTY_PS`` 100
   * - DELAYG
     - ``STEP_PS`` 25, ``SPREAD_PERCENT`` 10, ``SPREAD_EDGES`` ``BY_NAME``
   * - front-end link
     - ``LANE_SKEW_PS`` 600 (0.5 + 0.1 ns), ``CAPTURE_INSERTION_PS`` 587,
       ``PAD_SHORTEST_PS`` and ``PAD_LONGEST_PS`` 587,
       ``LINK_CLOCK_DUTY_PS`` 200
   * - RGMII PHY, receive
     - ``RX_CLOCK_DELAY_PS`` 0, ``RX_SKEW_PS`` 700 (0.5 + 0.2 ns),
       ``CAPTURE_INSERTION_PS`` 3,000, ``PAD_SHORTEST_PS`` 976,
       ``PAD_LONGEST_PS`` 1,026, ``+phy_rx_high_ps`` half the period unless a
       case sets it
   * - RGMII PHY, transmit
     - ``TX_CLOCK_DELAY_PS`` 0, ``TX_DELAY_TOLERANCE_PS`` 0,
       ``TX_SETUP_PS`` and ``TX_HOLD_PS`` 1,000, ``TX_SKEW_PS`` 500 (0.3 + 0.2 ns),
       ``TX_DUTY_PS`` 200, ``TX_CLOCK_PULSE_PS`` 3,600,
       ``TX_EDGE_DIFFERENCE_PS`` 84 (4 + 50 + 30 ps)

Over the 41 top-level cases of the run record (``runs/io_capture.md``), the
least margins at the link registers are 794 ps of setup and 902 ps of hold on
the falling edges and 1,194 ps and 1,302 ps on the rising edges. The cases at
an exact PHY duty cycle leave 512 ps and 1,271 ps at the RGMII receive
registers, and every case 590 ps and 210 ps at the PHY's transmit capture,
whose clock is high and low for 4,000 ps against the model's limit of
3,884 ps. These are the budgets above, with the link's rising edges 0.2 ns
above their row, within the rounding of the models' edge times. With ``LINK_CLOCK_DUTY_PS`` at 0, ``two_ping_basic`` passes with
994 ps and 1,102 ps at the link's rising edges, their budget row.
``rx_clock_short_high`` and ``rx_clock_short_low`` pass with 512 ps and
511 ps at the RGMII registers, and with both transmit clock edges at the
shortest corner ``two_ping_basic`` passes with 210 ps and 590 ps at the
transmit capture. Settings outside the budgets fail their checks. With the
link lanes at 40 steps a setup check at a falling edge fails at 99 ps against
405 ps. At 40 RGMII steps ``rx_clock_short_high`` fails a setup check at
174 ps against 405 ps, and with the PHY's clock 0.6 ns later than the assumed
insertion it fails a hold check at 209 ps against 297 ps, which
``two_ping_basic`` passes with 671 ps. The earlier DELAYG model, with the
transmit clock's edges at opposite corners, fails the pulse check with a low
time of 3,620 ps.
An in-phase SRAM clock with its 100 steps fails a setup check at the SRAM.
On transmit, a PHY strapped with its delay on fails the check (a change
1.91 ns after a clock edge, inside the window from 0 to 4.2 ns), and so does
an edge-aligned clock (a change at the clock edge, inside the window from
−1.5 ns to 1.7 ns).

The register model sees the changes at the two ends of each skew window only.
A setting so far off that the clock edge falls inside a window passes its
checks and is caught by the frame checks instead, as a PHY with its receive
delay on and the image at 10 steps is. The DELAYG model is inertial and loses
a pulse shorter than 1.1 ``D``, so the PHY's receive delay on at 82 steps,
with the PHY model's ±1.0 ns corners, cannot be simulated.

PPS and board levels
--------------------

PPS, the PHY interrupt and the MDIO read data are asynchronous to core_clock
and pass two-flop synchronizers, so they have no budget beyond their pulse
width (PPS pulses are far longer than one core cycle, and an MDIO bit lasts
400 ns).

SPI flash
---------

The flash agent makes the SPI clock from core_clock (SCK high and low for two
core cycles each) and takes MISO on a fixed core cycle, 25 ns after the SCK
fall that launched it, without a synchronizer. The SCK path through USRMCLK to
the clock pin (8 ns, assumed), the flash's clock-to-output time (8 ns,
assumed) and the MISO input path to the capture register must stay below
25 ns less the register's setup time. The MISO path is the LVCMOS33 input
buffer (0.97 ns at the longest) and 3.18 ns of routing to the capture
register on the committed seed (``runs/io_capture.md``), so the three take
20.15 ns and leave 4.85 ns for the setup. The hold side is the next SCK fall, 33.3 ns
later, against the flash's output hold. MOSI changes on the SCK fall and is
taken by the flash on the next rise, 16.7 ns later, less the skew between the
two paths. nextpnr does not time these paths, and none of the figures has
been checked against a part or a board.
