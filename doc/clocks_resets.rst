Clock and reset plan
====================

Five clocks run in the image. Three PLLs make four of them, and the fifth is
the PHY's receive clock. The sources are unrelated, so every path between two
domains goes through one of the crossings listed below, and nextpnr's
cross-domain figures are read only as routed delays, never as constraints.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``core_clock``
     - 120 MHz
     - ``core_pll`` CLKOP
   * - ``sram_clock``
     - 100 MHz
     - ``core_pll`` CLKOS
   * - ``tx_clock``
     - 125 MHz
     - ``tx_pll`` CLKOP
   * - ``link_clock``
     - 125 MHz
     - ``link_pll`` CLKOP through ``link_clock_buffer``
   * - ``rx_clock``
     - 125 MHz
     - input ``rgmii_rx_clock``

The three clock inputs carry a ``FREQUENCY`` constraint each in the LPF.
``rgmii_rx_clock`` sits on a PCLK ball and drives ``rx_clock`` directly.

.. list-table:: Clock inputs
   :header-rows: 1

   * - Port
     - Ball
     - Frequency
     - Feeds
   * - ``oscillator_clock``
     - A4
     - 25 MHz
     - ``core_pll``, ``tx_pll``
   * - ``link_clock_p``
     - P3
     - 125 MHz
     - ``link_pll``
   * - ``rgmii_rx_clock``
     - G3
     - 125 MHz
     - ``rx_clock``

Each PLL takes its feedback from CLKOP, so CLKOP runs at the input frequency
times CLKFB_DIV over CLKI_DIV, the VCO at that times CLKOP_DIV, and every
other output at the VCO frequency over its own divider. The core and SRAM
clocks share ``core_pll``, but their 6:5 ratio gives no usable fixed phase,
so they are crossed as if unrelated. nextpnr derives the constraint of every
PLL output from these settings, so the LPF constrains only the inputs.

.. list-table:: PLLs
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - FEEDBK_PATH
     - CLKFB
     - PFD
     - VCO
   * - ``core_pll``
     - ``oscillator_clock``
     - 5
     - 24
     - CLKOP
     - CLKOP
     - 5 MHz
     - 600 MHz
   * - ``tx_pll``
     - ``oscillator_clock``
     - 1
     - 5
     - CLKOP
     - CLKOP
     - 25 MHz
     - 625 MHz
   * - ``link_pll``
     - ``link_clock_p``
     - 1
     - 1
     - CLKOP
     - CLKOP through ``link_clock_buffer``
     - 125 MHz
     - 625 MHz

.. list-table:: PLL outputs
   :header-rows: 1

   * - PLL
     - Output
     - Clock
     - DIV
     - CPHASE
     - FPHASE
     - Frequency
   * - ``core_pll``
     - CLKOP
     - ``core_clock``
     - 5
     - 2
     - 0
     - 120 MHz
   * - ``core_pll``
     - CLKOS
     - ``sram_clock``
     - 6
     - 2
     - 0
     - 100 MHz
   * - ``tx_pll``
     - CLKOP
     - ``tx_clock``
     - 5
     - 2
     - 0
     - 125 MHz
   * - ``link_pll``
     - CLKOP
     - ``link_clock``
     - 5
     - 2
     - 0
     - 125 MHz

CPHASE 2 and FPHASE 0 are what ecppll 1.4 writes for these dividers when no
phase shift is asked for (``runs/crossings.md``), so no output is shifted.
That matters for ``link_clock``, because the front end centres its forwarded
clock in the data eye. A shift is added in steps of one VCO cycle in CPHASE
and an eighth of one in FPHASE, so one CPHASE step moves an output by
360°/DIV (72° for a divider of 5).

A PLL aligns the edge at its CLKFB pin with the edge at its CLKI pin, so
whatever lies between CLKOP and CLKFB is taken out of the clock's delay
behind the PLL. nextpnr puts a PLL output on a global network by adding a
DCCA behind it, but it leaves CLKFB on the output itself and routes it through
fabric (699 ps, ``runs/io_capture.md``). The SRAM and RGMII transmit budgets
do not depend on that, because their clock and data leave on the same clock
network. The link registers take data that the front end centres on its
forwarded clock, so ``link_pll`` drives ``link_clock`` through a DCCA of its
own, ``link_clock_buffer``, and takes CLKFB from the buffer's output. nextpnr
then routes the feedback from the global network into the PLL, and the buffer
and the network fall inside the loop. The external interface timing
description (section Link) takes the clock at the link registers to be about
0.59 ns behind the clock pin, the input buffer and the route to CLKI less the
0.1 ns by which the routed feedback is longer than the lanes' clock, where it
was about 2.04 ns. FEEDBK_PATH stays CLKOP, the output whose divider closes
the loop. nextpnr derives the clock constraints from it, which it cannot do
for USERCLOCK, and the PLL's configuration bits are the same for both.

.. list-table:: Global buffers
   :header-rows: 1

   * - Buffer
     - Input
     - Clock
   * - ``link_clock_buffer``
     - ``link_pll`` CLKOP
     - ``link_clock``

Every global buffer in the RTL is listed here with its CE tied high. The
buffers that nextpnr adds for the other clocks are not in the RTL and not
listed.

.. list-table:: Settings of every PLL
   :header-rows: 1

   * - Setting
     - Value
   * - PLLRST_ENA
     - DISABLED
   * - INTFB_WAKE
     - DISABLED
   * - STDBY_ENABLE
     - DISABLED
   * - DPHASE_SOURCE
     - DISABLED
   * - OUTDIVIDER_MUXA
     - DIVA
   * - OUTDIVIDER_MUXB
     - DIVB
   * - OUTDIVIDER_MUXC
     - DIVC
   * - OUTDIVIDER_MUXD
     - DIVD
   * - ICP_CURRENT
     - 12
   * - LPF_RESISTOR
     - 8
   * - MFG_ENABLE_FILTEROPAMP
     - 1
   * - MFG_GMCREF_SEL
     - 2

``flow/clock_check.py`` runs in ``make test`` and compares these tables with
the LPF and with every EHXPLLL and DCCA in the RTL: each ``FREQUENCY`` line
and clock ball, each divider, phase, enable and feedback setting, the net on
each CLKFB and each buffer's input, output and enable, the
``FREQUENCY_PIN`` attributes and the output frequencies derived from the
dividers. Any difference, or a line it cannot parse, fails the check.

Resets
------

Every domain has its own active-high reset, asserted asynchronously and
released on the third edge of its own clock by ``reset_synchronizer``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
   * - ``core_reset``
     - loss of lock of the core PLL, a request (2,400 cycles after it, held 64)
   * - ``sram_reset``
     - loss of lock of the core PLL, a request in the domain reset register
   * - ``link_reset``
     - loss of lock of the link PLL, a request, the link clock monitor, loss of lock of the core PLL
   * - ``tx_reset``
     - loss of lock of the transmit PLL, a request, loss of lock of the core PLL
   * - ``rx_reset``
     - a request, loss of lock of the core PLL

A request from the domain reset register is held for 64 core cycles, so the
slowest domain sees several edges of its own clock in reset. The link clock
monitor divides ``link_clock`` by 1,024 with a counter that has no reset and
watches the result from ``core_clock``. When it sees no edge for 4,096 core
cycles (34 µs), it reports the link stopped, which resets the link domain and
drops the ping in flight.

Three registers on ``core_clock`` have no reset and take their value only
from configuration. ``core_has_run`` marks that the core has left the reset of
configuration, ``cold`` tells the flash agent that the image has just been
configured, so that it applies the boot rule once, and the start count of the
hold counts the core resets after configuration. A core reset leaves all three
alone, apart from the start count's step as the reset ends.

The PHY reset counter, which holds ``phy_reset_n`` low for 131,072 core
cycles (1.09 ms) after configuration, takes the core lock reset alone. A
requested core reset therefore leaves the PHY out of reset, with its link and
the settings written through the PHY management register, and only
configuration or a loss of the core PLL's lock resets the PHY.

A reset of one side of a crossing resets both sides of it. Each FIFO and
toggle handshake takes the OR of its two resets into a reset synchronizer on
each side, so both pointers clear together and neither side reports ready
while the other is in reset. A pulse in flight when either side of a
``pulse_crossing`` is reset arrives once or is lost, and ``source_busy`` is
high from the moment either reset is asserted until the source side has left
its reset. The receiving unit sees its peer's reset as a
ready signal that falls, and the sequencer drops and flags the ping in flight.

Crossings
---------

Every path between two domains goes through one of the crossings below. A
FIFO row stands for the whole ``async_fifo``: its two Gray pointer buses, the
synchronizer that tells the write side the read side is alive, and the reset
synchronizer on each side. A reset synchronizer row lists the domains that
drive its asynchronous input, besides its own. ``pad`` is a ball with no
clock, and ``PLL lock`` is a PLL's LOCK output.

.. list-table:: Crossings
   :header-rows: 1

   * - Instance
     - Kind
     - From
     - To
     - Content
   * - ``link.path.sample_fifo``
     - FIFO
     - link
     - core
     - checked frame words and error events
   * - ``bank_a.streams.command_fifo``
     - FIFO
     - core
     - sram
     - stream commands of bank A
   * - ``bank_a.streams.write_fifo``
     - FIFO
     - core
     - sram
     - write stream words of bank A
   * - ``bank_a.streams.replay_fifo``
     - FIFO
     - sram
     - core
     - replay words of bank A with their parity flag
   * - ``bank_a.streams.readback_fifo``
     - FIFO
     - sram
     - core
     - readback words of bank A with their parity flag
   * - ``bank_b.streams.command_fifo``
     - FIFO
     - core
     - sram
     - stream commands of bank B
   * - ``bank_b.streams.write_fifo``
     - FIFO
     - core
     - sram
     - write stream words of bank B
   * - ``bank_b.streams.replay_fifo``
     - FIFO
     - sram
     - core
     - replay words of bank B with their parity flag
   * - ``bank_b.streams.readback_fifo``
     - FIFO
     - sram
     - core
     - readback words of bank B with their parity flag
   * - ``host.receive_fifo``
     - FIFO
     - rx
     - core
     - received frames with their FCS result
   * - ``host.transmit_fifo``
     - FIFO
     - core
     - tx
     - whole frames, store and forward
   * - ``link.path.status_sync``
     - synchronizer
     - link
     - core
     - link alive and link up, two independent levels
   * - ``monitor.heartbeat_sync``
     - synchronizer
     - link
     - core
     - link clock heartbeat, ``link_clock`` / 1,024
   * - ``bank_a.streams.write_busy_sync``
     - synchronizer
     - sram
     - core
     - write busy level of bank A
   * - ``bank_a.streams.sram_reset_level_sync``
     - synchronizer
     - sram
     - core
     - ``sram_reset`` for the peer reset flag
   * - ``bank_b.streams.write_busy_sync``
     - synchronizer
     - sram
     - core
     - write busy level of bank B
   * - ``bank_b.streams.sram_reset_level_sync``
     - synchronizer
     - sram
     - core
     - ``sram_reset`` for the peer reset flag
   * - ``host.rx_reset_sync``
     - synchronizer
     - rx
     - core
     - ``rx_reset`` for the port status
   * - ``sequencer.stamper.pps_sync``
     - synchronizer
     - pad
     - core
     - PPS
   * - ``management.pin_sync``
     - synchronizer
     - pad
     - core
     - MDIO read data and the PHY interrupt
   * - ``flash_miso``
     - timed input
     - pad
     - core
     - SPI flash data on a fixed cycle, under its own I/O budget
   * - ``clocks.core_lock_reset_sync``
     - reset synchronizer
     - PLL lock
     - core
     - loss of lock of the core PLL
   * - ``clocks.core_reset_sync``
     - reset synchronizer
     - PLL lock
     - core
     - loss of lock, a requested core reset
   * - ``clocks.link_reset_sync``
     - reset synchronizer
     - PLL lock, core
     - link
     - loss of lock, request, clock monitor, core lock reset
   * - ``clocks.sram_reset_sync``
     - reset synchronizer
     - PLL lock, core
     - sram
     - loss of lock, request
   * - ``clocks.tx_reset_sync``
     - reset synchronizer
     - PLL lock, core
     - tx
     - loss of lock, request, core lock reset
   * - ``clocks.rx_reset_sync``
     - reset synchronizer
     - core
     - rx
     - request, core lock reset
   * - ``bank_a.streams.core_side_reset_sync``
     - reset synchronizer
     - sram
     - core
     - either reset of bank A's streams
   * - ``bank_a.streams.sram_side_reset_sync``
     - reset synchronizer
     - core
     - sram
     - either reset of bank A's streams
   * - ``bank_b.streams.core_side_reset_sync``
     - reset synchronizer
     - sram
     - core
     - either reset of bank B's streams
   * - ``bank_b.streams.sram_side_reset_sync``
     - reset synchronizer
     - core
     - sram
     - either reset of bank B's streams

Bounds in the routed design
---------------------------

nextpnr treats two clocks from different PLLs or pins as unrelated. It
reports the worst routed delay of each domain pair but checks no bound on it,
and ``set_false_path`` does nothing for ECP5. We therefore bound every
crossing ourselves in the routed netlist. After routing,
``flow/route_delays.py`` runs inside nextpnr and writes the routed delay of
every arc. ``flow/crossings.py`` then finds every register input that a
register of another domain reaches, through logic or not, and matches it to
the table above by the register names of ``async_fifo``,
``synchronizer``, ``pulse_crossing`` and ``reset_synchronizer``. A crossing
input that no row explains fails the check, and so does a row that is not
found, a bound that is exceeded, or a first synchronizer stage fed by logic
that merges two launching registers, which could glitch.

The delay of a crossing input is the launching register's clock to output,
the routed arcs and the logic cells on the way. The check charges 0.40 ns for
clock to output and 0.35 ns for each logic cell, the largest figures that
nextpnr prints for these cells at speed grade 8. The skew between the bits of
a bus also takes in each register's clock insertion delay, the launching
register's added and the capturing register's subtracted. nextpnr gives the
arcs of a global clock network no delay, so for the five clocks of the image
the skew is that of the data routes alone.

A Gray pointer changes at most once per source clock edge, and by one bit.
The destination samples every bit at the same edge, but bit i shows the
pointer as it was a delay d_i earlier. If all the d_i lie within less than one
source period, at most one change falls between them, and the sampled word is
either the old pointer or the new one. The skew must therefore stay under
the source period. We bound both the skew and the largest delay by the
faster clock's period, which also keeps the pointer's latency at two or
three destination edges. For the link sample FIFO that is 8.0 ns, the link
period.

A level into a two-flop synchronizer needs no skew bound, because each bit
stands alone. Its delay must stay under one destination period, so that a
change reaches the output within three destination edges of the change
itself. Beyond that the PPS stamp, which dates an edge by the synchronizer's
two-edge latency, would come out a cycle late.

A reset synchronizer is asserted at once, so only the release matters. Its
three stages must all see the release within the same destination period for
the reset to end on the third edge, so both the largest delay into their
reset inputs and the skew between the three stay under one destination
period.

.. list-table:: Bounds
   :header-rows: 1

   * - Crossing
     - Largest delay
     - Skew between bits
   * - Gray pointer bus
     - faster clock's period
     - faster clock's period
   * - synchronizer input
     - destination period
     - 
   * - reset synchronizer input
     - destination period
     - destination period

The words in a FIFO's LUT RAM cross without a timed path. nextpnr times the
write port against the write clock and the read as logic from the read
address, so no arc runs from the write clock to the read side. The word and
its pointer leave on the same write edge, and the read side fetches the word
at least two of its own edges after the pointer arrives, so the word has
settled long before. No check covers this. In a block RAM FIFO the word
crosses inside the block.

The results of the full route are in the crossings run record
(``runs/crossings.md``).
