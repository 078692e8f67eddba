External interface timing
=========================

Every external interface of the image is registered in the I/O cell, so its
timing is fixed by the pad, the clock network and the board, and nextpnr does
not time it. The budgets below add those parts up. No figure in them was
measured here. Figures marked *(database)* are those of the Project Trellis
ECP5 timing database for speed grade 8, which nextpnr-ecp5 itself times with.
Figures marked *(routed)* are the delays that nextpnr gives the routed arcs
inside and next to the I/O cells, the same on every route of the run record
(``runs/io_capture.md``). Figures marked *(assumed)* are board, part or device
figures that no source read here gives. They must be replaced with the data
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
and hold against the rising edge of CLK only, and we apply it to the falling
edge as well. Bank B's pins on the top banks use SIOLOGIC cells, for which
the database has no entry of its own, so they take the IOLOGIC figures.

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
   * - link clock pad to the link PLL's CLKI, CLKOP back to its CLKFB,
       CLKOP to its DCCA *(routed)*
     - 250 ps, 699 ps and 150 ps
   * - RGMII receive clock pad to its DCCA *(routed)*
     - 250 ps

For comparison, speed grade 6 gives 401 ps and 235 ps for the IDDRX1F and 887
to 1,005 ps for the LVCMOS25 input buffer.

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
   * - skew between two pads of one bank on one clock *(assumed)*
     - 0.3 ns
   * - board trace, each way, matched within a bus *(assumed)*
     - 1.0 ns ± 0.1 ns
   * - pipelined SRAM clock to data valid, tKQ *(assumed, a 200 MHz part)*
     - 3.0 ns
   * - pipelined SRAM output hold after clock, tKQX *(assumed)*
     - 1.3 ns
   * - pipelined SRAM setup and hold of inputs *(assumed)*
     - 1.4 ns and 0.4 ns
   * - front-end lane-to-clock skew, front end and board *(assumed)*
     - ±0.5 ns
   * - ``sram_clock``, ``tx_clock`` and ``link_clock`` high or low time
       against half the period *(assumed)*
     - ±0.2 ns
   * - RGMII PHY transmit capture setup and hold at its pins, transmit delay strapped off *(assumed)*
     - 1.0 ns each
   * - RGMII PHY receive clock-to-data skew at its pins, receive delay strapped off *(assumed)*
     - ±0.5 ns
   * - RGMII PHY receive clock high or low time, the RGMII limit of 45 % to 55 %
     - 3.6 ns at least

The global network between a DCCA and the I/O cells is not in the database,
and nextpnr gives its arcs no delay, so the insertion stays assumed. Of its
3.0 ns, the RGMII clock's own input buffer (0.85 ns) and the route to its DCCA
(0.25 ns) leave 1.9 ns for the global network, which the link clock takes as
well. The DELAYG step is not in the database either. nextpnr-ecp5 0.11.1
accepts DELAYG's DEL_MODE settings (SCLK_CENTERED and the others) but writes
only DEL_VALUE to the bitstream, so the factory delay presets are not
available, and the data sheet's figures for centred interfaces do not apply.
Every delay line of the image is therefore set in steps.

Input registers
---------------

Every input of the RGMII receive port and of the link passes its input buffer,
a DELAYG delay line and then an IDDRX1F, all in the pin's I/O cell. We count
the register's setup ``tS`` and hold ``tH`` from the data at the pad to the
clock edge as it reaches the register, so each takes in the buffer delay
``p`` and its route to the IOLOGIC. With the database's figures that gives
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
     - 0.487 ns
     - 0.792 ns
     - −0.290 ns
   * - RGMII receive, LVCMOS25, IDDRX1F
     - 0.876 ns to 0.926 ns
     - 1.231 ns
     - −0.679 ns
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
     - −1.5 ns
     - 1.5 ns
     - 2.04 ns
     - 0 ns
     - 1.5 ns, 60 steps
     - 1.00 ns and 1.00 ns
     - 1.04 ns to 3.04 ns
   * - link lanes, falling edges
     - −1.5 ns
     - 1.5 ns
     - 2.04 ns
     - 0.2 ns
     - 1.5 ns, 60 steps
     - 0.80 ns and 0.80 ns
     - 1.24 ns to 2.84 ns
   * - RGMII receive, rising edges at 45 % and falling edges at 55 %
     - 0.7 ns
     - 2.9 ns
     - 3.0 ns
     - 0 ns
     - 0.25 ns, 10 steps
     - 0.69 ns and 0.70 ns
     - 2.31 ns to 3.70 ns
   * - RGMII receive, rising edges at 55 % and falling edges at 45 %
     - 0.7 ns
     - 3.7 ns
     - 3.0 ns
     - 0 ns
     - 0.25 ns, 10 steps
     - 0.69 ns and 1.50 ns
     - 2.31 ns to 4.50 ns
   * - RGMII receive, PHY receive delay on, any duty cycle (not built)
     - −1.0 ns
     - 1.0 ns
     - 3.0 ns
     - 0 ns
     - 2.05 ns, 82 steps
     - 0.41 ns and 0.42 ns
     - 2.59 ns to 3.42 ns

Both inputs take their clock through the global network, so an error in its
assumed 1.9 ns moves ``I`` of both by the same amount. The built settings
keep all their margins positive for a global network delay from 1.21 ns to
2.60 ns. The sections below give the figures behind each row, and the SRAM
section the read capture.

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
   * - setup at the SRAM
     - 7.05 ns (shortest ``φ``) − 0.279 ns (ODDRX1F against OREG) − 0.3 ns
       skew − 0.2 ns trace mismatch − 1.4 ns
     - 4.87 ns
   * - hold at the SRAM, address and controls
     - 10.0 ns − 7.95 ns (longest ``φ``) + 0.275 ns − 0.3 ns − 0.2 ns − 0.4 ns
     - 1.42 ns
   * - hold at the SRAM, write data
     - the same − 0.294 ns (release of the bus)
     - 1.13 ns

Write data follows its command by two edges and is taken two SRAM edges
later, so it has the same setup. The pad registers take their reset on a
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
share the clock network, so its insertion cancels.

.. list-table::
   :header-rows: 1

   * - Check
     - Sum
     - Margin
   * - setup at the input register
     - 20.0 ns − 7.95 ns (longest ``φ``) − 2.609 ns clock to pad − 1.1 ns
       trace − 3.0 ns ``tKQ`` − 1.1 ns trace − 1.243 ns
     - 2.99 ns
   * - hold at the input register
     - 7.05 ns (shortest ``φ``) + 2.575 ns clock to pad + 0.9 ns trace
       + 1.3 ns ``tKQX`` + 0.9 ns trace − 10.0 ns + 0.618 ns
     - 3.34 ns

The checks hold for any ``φ`` from 4.16 ns to 8.63 ns. The limits are the
write data's hold at the SRAM on the late side and the read capture's hold on
the early side. The nominal 7.5 ns sits 1.13 ns inside the late end, and the
centre of the window is 6.4 ns (56 steps). Changing DEL_VALUE by 10 steps
moves ``φ`` by 0.25 ns, should the real parts need it.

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
     - 2,629
     - 1.4 + 0.3 + 0.2 + 0.45 + 0.279 ns
   * - ``HOLD_PS``
     - 1,369
     - 0.4 + 0.3 + 0.2 + 0.45 − 0.275 + 0.294 ns
   * - ``READ_VALID_PS``
     - 9,502
     - 0.45 + 2.609 + 1.1 + 3.0 + 1.1 + 1.243 ns
   * - ``READ_HOLD_PS``
     - 5,843
     - 2.575 + 0.9 + 1.3 + 0.9 + 0.618 − 0.45 ns

The model takes the write data's hold for every input, so its address and
control checks are 0.294 ns stricter than their budget. Every other check has
exactly the margin of the tables above.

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
2.09 ns with the spread of the delay step. Clock and data leave through the
same register, route and LVCMOS25 buffer (2.575 ns to 2.609 ns) on the same
clock network, so as with the SRAM their clock-to-pad delay and their board
trace cancel, and 0.3 ns of pad skew and 0.2 ns of trace mismatch remain
between any data pin and the clock pin.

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

The duty cycle of ``tx_clock`` shortens only the hold side, because the
forwarded clock and the nibble it takes start at the same edge of
``tx_clock``. Setting ``0.9 D − 1.5 ns`` equal to ``2.3 ns − 1.1 D`` gives
``D`` = 1.9 ns, a little short of the quarter period. Any setting from 67 to
83 steps keeps both margins positive, so the delay can follow the real parts
by a few steps either way.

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
(Duty_G in the RGMII v2.0 timing table, as the KSZ8795CLX data sheet
reprints it in its RGMII timing section). With a 3.6 ns high time the nibble
of a rising edge is valid at the pads from 0.7 ns to 2.9 ns after that edge
(``e1`` and ``e2``), and a 3.6 ns low time does the same to the falling edge.
The other edge's nibble then lasts 4.4 ns, to 3.7 ns. The clock reaches the
IDDRX1F cells 3.0 ns later through the global network, and the rising edge
takes the nibble that it launched, as Q0.

The register's aperture at the pad, ``tS`` + ``tH`` + 2 ``u``, is 0.75 ns of
the 2.2 ns window. The rule of the input registers balances the margins at
``D`` = 3.0 − 0.955 − 1.8 = 0.245 ns, and the image uses 10 steps (0.25 ns),
with 0.69 ns of setup and 0.70 ns of hold at the duty limits and 1.10 ns of
hold with a 50 % clock. The input buffer takes up most of the insertion, so
the delay line adds little. The setting keeps both margins positive for any
insertion from 2.31 ns to 3.70 ns.

The PHY's receive delay stays off. With it on, RGMII promises 1.2 ns of setup
and of hold at the PHY (TsetupT and TholdT), around each edge of the delayed
clock, so the PHY's duty cycle is inside those figures, and the window at the
pads is 2.0 ns. The rule then asks for 2.05 ns (82 steps), which leaves 0.41 ns
and 0.42 ns and closes for an insertion from 2.59 ns to 3.42 ns only. The
delay off has more margin on both sides and almost twice the tolerance to the
insertion, and its short delay line contributes 0.025 ns of spread against
0.2 ns. A PHY strapped with its delay on while the image keeps 10 steps fails
hold by 1.2 ns, so the strap must be checked on the board.

Link
----

The front end forwards its 125 MHz clock centred in the 4 ns bit of each
lane. Lane-to-clock skew of ±0.5 ns leaves the bit valid at the pads from
1.5 ns before to 1.5 ns after each clock edge. We take that skew to include
the front end's own duty error, counted from its rising edges.

The LLC PLL has FEEDBK_PATH CLKOP with CLKFB on ``link_clock``, so it aligns
the edge at its CLKFB pin with the edge at its CLKI pin. When nextpnr-ecp5
0.11.1 puts ``link_clock`` on a global network, it leaves CLKFB on the PLL's
own output, ahead of the DCCA, and routes it through general routing. The
feedback therefore removes 0.699 ns of fabric routing, not the global
network. From an edge at the clock pin, the LVDS buffer (0.437 ns) and the
route to CLKI (0.25 ns) lead to the PLL, CLKOP comes 0.699 ns before the
feedback edge, and the clock takes 0.15 ns to the DCCA and 1.9 ns through
the global network. That puts the clock at the registers ``I`` = 2.04 ns
after its pin, about half a bit.

The rule of the input registers gives ``D`` = 2.04 − 0.541 = 1.5 ns, which is
60 steps, with 1.00 ns on each side at the rising edges. The PLL locks only
the rising edges, and ``link_clock`` comes from the same kind of VCO and
output divider as ``tx_clock``, so its falling edges carry ±0.2 ns of duty
error (``d``) against the bits they take, which leaves 0.80 ns at the falling
edges. The setting closes for any ``I`` from 1.24 ns to 2.84 ns. Any setting
from 25 to 88 steps keeps all four margins positive at the assumed ``I``.
Without the delay line the hold margin would be −0.35 ns at the rising edges
and −0.55 ns at the falling ones.
Lane-to-lane skew of whole bits is removed by the deskew on the frame marker.

A DCCA instantiated in the RTL, with CLKFB on its output, makes nextpnr route
the feedback through the global network into the PLL's tile, which would
cancel most of the insertion and bring ``I`` down to about the 0.69 ns of the
input buffer and CLKI route. The clock plan does not use that yet.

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
shortest buffer delay off the clock instead of adding it to every pin. The
DELAYG model passes a rising change after 0.9 ``D`` and a falling one after
1.1 ``D``. A register's margins in ``sim.log`` are then those of its budget.

The clocks of the models have an exact duty cycle unless a parameter asks
otherwise. ``RX_HIGH_PERCENT`` sets the PHY's receive clock high time, and
``LINK_CLOCK_DUTY_PS`` starts each link bit taken by a falling edge that much
late and ends it that much early. The cases of CI run at the defaults, so the
duty terms are made only in the runs of the run record.

On transmit the same DELAYG model makes the rising edges of the forwarded
clock 1.71 ns late and its falling edges 2.09 ns late. The PHY model flags
any change of the transmit pins from ``TX_SETUP_PS`` + ``TX_SKEW_PS`` before
to ``TX_HOLD_PS`` + ``TX_SKEW_PS`` + ``TX_DUTY_PS`` after a clock edge at its
pins, a window that moves ``TX_CLOCK_DELAY_PS`` later and widens by
``TX_DELAY_TOLERANCE_PS`` on each side when the PHY's transmit delay is on.
The simulated ``tx_clock`` has an exact duty cycle, so its error enters only
through ``TX_DUTY_PS``.

.. list-table::
   :header-rows: 1

   * - Model
     - Parameters
   * - IDDRX1F
     - ``SETUP_PS`` 305, ``HOLD_PS`` 197, ``CLOCK_UNCERTAINTY_PS`` 100
   * - DELAYG
     - ``STEP_PS`` 25, ``SPREAD_PERCENT`` 10
   * - front-end link
     - ``LANE_SKEW_PS`` 500, ``CAPTURE_INSERTION_PS`` 2,040,
       ``PAD_SHORTEST_PS`` and ``PAD_LONGEST_PS`` 487,
       ``LINK_CLOCK_DUTY_PS`` 0
   * - RGMII PHY, receive
     - ``RX_CLOCK_DELAY_PS`` 0, ``RX_SKEW_PS`` 700 (0.5 + 0.2 ns),
       ``CAPTURE_INSERTION_PS`` 3,000, ``PAD_SHORTEST_PS`` 876,
       ``PAD_LONGEST_PS`` 926, ``RX_HIGH_PERCENT`` 50
   * - RGMII PHY, transmit
     - ``TX_CLOCK_DELAY_PS`` 0, ``TX_DELAY_TOLERANCE_PS`` 0,
       ``TX_SETUP_PS`` and ``TX_HOLD_PS`` 1,000, ``TX_SKEW_PS`` 500 (0.3 + 0.2 ns),
       ``TX_DUTY_PS`` 200

Over the 39 top-level cases of the run record (``runs/io_capture.md``), the
least margins at an exact duty cycle are 997 ps of setup and 999 ps of hold
at the link registers on both edges, 694 ps and 1,103 ps at the RGMII receive
registers, and 210 ps and 210 ps at the PHY's transmit capture. These are the
budgets above with a 50 % clock, within the rounding of ``I`` to 2,040 ps and
of the models' edge times. With the PHY's clock at 45 % or 55 % and the
link's falling-edge bits shortened, ``two_ping_basic`` passes with 694 ps and
703 ps at the RGMII duty limits and 797 ps and 799 ps at the link's falling
edges. The old settings fail their checks. At 60 RGMII steps the data comes
late enough for a change to follow the edge that should take it (a hold check
at 276 ps against 297 ps), and at 20 link steps with the shortened bits a
falling-edge hold check fails at 197 ps against 297 ps. An in-phase SRAM
clock with its 100 steps fails a setup check at the SRAM. On transmit, a PHY
strapped with its delay on fails the check (a change 1.91 ns after a clock
edge, inside the window from 0 to 4.2 ns), and so does an edge-aligned clock
(a change at the clock edge, inside the window from −1.5 ns to 1.7 ns).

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
