Floorplan
=========

The image is placed by nextpnr's static placer with two kinds of placement
constraint. The LPF fixes every pin, and a pre-place script
(``flow/floorplan.py``) pins the MAC array's 96 multipliers and 48 operand
RAMs to the places that the unit's out-of-context run uses, and the three
PLLs to their sites. Nothing else is constrained. The global buffers and the
logic of every unit go where nextpnr puts them. Closure came
from register stages in the RTL, not from regions, and we keep it that way
until a path needs a region that no register stage can give.

Device
------

The LFE5U-85F is a grid of 127 by 96 tiles. Places are given as nextpnr gives
them, in tile coordinates with x from the left edge and y from the top edge,
so ``X125/Y4`` is near the upper right corner. Multipliers and block RAMs sit
in rows of their own that run across the die, in 13 blocks of four per row.

.. list-table:: Hard blocks
   :header-rows: 1

   * - Block
     - Tile rows
     - Per row
     - In the device
   * - MULT18X18D
     - 10, 34, 58
     - 52
     - 156
   * - DP16KD (EBR)
     - 22, 46, 70, 82
     - 52
     - 208
   * - EHXPLLL
     - upper left, upper right, lower left, lower right
     - 
     - 4

The I/O banks line the edges. The pin and bank plan gives every ball, and the
table below gives only where each bank sits and what it carries.

.. list-table:: I/O banks
   :header-rows: 1

   * - Bank
     - Edge
     - Tiles
     - VCCIO
     - Interfaces
   * - 0
     - top, left half
     - x 4 to 65
     - 2.5 V
     - SRAM bank B data 26:0
   * - 1
     - top, right half
     - x 69 to 121
     - 2.5 V
     - SRAM bank B data 35:27, clock, address, chip enable, write enable,
       advance
   * - 2
     - right, upper half
     - y 11 to 44
     - 2.5 V
     - SRAM bank A data 33:0
   * - 3
     - right, lower half
     - y 47 to 92
     - 2.5 V
     - SRAM bank A data 35:34, clock, address and the other controls
   * - 6
     - left, lower half
     - y 47 to 92
     - 2.5 V
     - front-end link and front-end control
   * - 7
     - left, upper half
     - y 11 to 44
     - 2.5 V
     - oscillator, RGMII, PHY management, PPS, PROGRAMN drive, LEDs, six
       controls of SRAM bank B
   * - 8
     - bottom, left corner
     - x 4 to 18
     - 3.3 V
     - SPI flash

Three of the image's balls have dedicated clock functions. The oscillator
ball (A4) is the input of the upper-left PLL, the link clock ball (P3) that of
the lower-left PLL, and the RGMII receive clock ball (G3) is a primary clock
input of bank 7.

Constrained placement
---------------------

``flow/floorplan.py`` is the ``--pre-place`` script of ``make pnr`` and of the
update image's route. It runs the MAC array's own floorplan script,
``flow/ooc_mac_array.py``, which the out-of-context run uses too. The script
matches the 96 multipliers and 48 operand RAMs by name, with or without the
``mac.`` instance path in front, and sets the BEL of each. It stops the run if
it does not find all 144, so a renamed lane cannot slip out of the floorplan
unnoticed. The two lane groups take multiplier rows 34 and 58, their operand
RAMs share EBR row 46 between them, and block 12 of all three rows stays free.
The MAC array description (section Floorplan) gives the lane order and the
register stages that go with it, and the out-of-context run times the unit at
160 MHz in exactly these places.

The MAC array is constrained because its operand RAMs can never sit beside
their multipliers on this device, so the read path from RAM to multiplier
needs a known, short length, and because a floorplan that the unit closes out
of context should hold in the full chip without a second round of work. Every
other unit meets a third above its clock out of context without a floorplan
(the out-of-context unit record). The worst paths of the full routes were
spread across the die, most of them between units (the MAC array's y loader
and the replay stream, the sequencer's window end and the link receiver, the
register file's decode and its users). Each was closed with a register stage,
as the full-chip place and route record describes for runs 1 to 9.

The LPF fixes the ball, I/O standard and pad settings of every port and the
frequency of the three clock inputs, and locates nothing else. The pre-place
script pins the PLLs, and nextpnr chooses the sites of the global buffers
itself.

Multipliers and block RAM
-------------------------

The table of figures below gives the rows and tile columns that each unit
got. The MAC array fills blocks 0 to 11 of rows 34 and 58 and of EBR row
46, as its floorplan says. In the route of the table, the placer put the
quantizer's calibration multiplier and the velocity solver's multipliers in
block 12 of rows 34 and 58 and left row 10 empty. The quantizer's cell buffer
fills most of EBR row 70, lag binning's surfaces are split between rows 70
and 82, and the
smaller memories of the ping store, the host port, the register file, the
flash agent and the bank controllers share row 22. Rows 22, 70 and 82 keep
many free EBR, more than the eight that the water-track window's second
accumulator needs.

I/O banks and the logic behind them
-----------------------------------

The SRAM, RGMII and link pins have their registers in the I/O cells (IOLOGIC
on the left and right edges, SIOLOGIC on the top and bottom edges). Their pad
timing is therefore fixed by the I/O cell, the clock network and the board,
and the external interface timing description budgets it. The logic behind an
interface only has to reach its I/O cells within one period of its own clock,
and nextpnr times that path like any other. The table gives, for each
interface, its I/O cells by bank, how many of them have I/O logic, and where
the bulk of the logic behind it was placed (the tiles that hold the middle 80 %
of its LUTs and flip-flops, and the third of the die that holds their median).

A few cases are worth knowing:

- SRAM bank B has 60 pins on the top edge and six controls in bank 7 on the
  left edge. Of those six, only the output enable carries a signal, from a
  register in its own I/O cell on ``sram_clock``. Clock enable and the four
  byte writes are tied low. In the route of the table the bank controller's
  logic sits near the top edge, and only the path into that one register
  crosses to the left edge.
- ``fe_trigger_p`` and ``fe_mode_p`` leave from fabric registers at the top
  level. Unlike the SRAM pad registers they carry no ``syn_useioff``
  attribute, so nextpnr leaves them in the fabric, and each output carries a
  route from the middle of the die to bank 6. Both are levels that last many
  sample times, and no interface budget depends on their delay.
- The flash pins sit in the bottom left corner, and in the route of the table
  the flash agent sits in the left part of the middle third. MISO is a timed
  input taken on a fixed core cycle, and the crossing check of the clock and
  reset plan bounds its route by one core period.
- The SPI clock leaves through USRMCLK on the dedicated MCLK ball, so it has
  no user I/O cell.

PLLs and global buffers
-----------------------

Left alone, nextpnr's packer places the PLLs before placement, one after
another, each at the free PLL site closest to the pin that drives it, so the
sites depend on the netlist and not on the seed. Every route before run 11
of the full-chip record placed them the same way on all four seeds, and the
pre-place script now pins them to those sites, so that a change of the
netlist cannot move a clock source. ``link_pll`` gets the lower-left site, whose dedicated input is the link clock
ball. ``core_pll`` and ``tx_pll`` both take the oscillator, whose ball is the
dedicated input of the upper-left PLL, and only one of them can have that
site. It is ``tx_pll``, and ``core_pll`` takes the
upper-right site, with its reference carried across the top of the die on
general routing. That adds delay and some jitter to the reference of
``core_clock`` and ``sram_clock``. The delay matters nowhere, because both
clocks are crossed as unrelated and each reaches its registers and its SRAM
pads through its own global network. No budget holds a figure for the added
jitter. Pinning ``core_pll`` on the upper-left site would swap the two,
and the RGMII transmit clock, whose budget is the tightest, would then take
the general route instead.

nextpnr adds a DCCA for each PLL output and for the RGMII receive clock,
except ``link_clock``, whose buffer is ``link_clock_buffer`` in the RTL
(the clock and reset plan, section Clocks, says why). The buffers of the core,
SRAM and transmit clocks sit at the top centre, and those of the link and
receive clocks at the left edge.

Figures of the route
--------------------

Every figure of this page's table is from one route, which its title names.
``LUT4 and carry halves`` counts every TRELLIS_COMB cell. It splits into
logic LUTs, carry halves (with those that nextpnr adds at the ends of carry
chains) and the LUTs of distributed RAM. ``I/O cells`` counts the PIO sites of
the die, of which the package bonds 205 as user balls, and a differential pair
takes one I/O cell and two balls. The device totals are those of nextpnr's own
report.

.. Generated by flow/floorplan_report.py, do not edit by hand.

.. list-table:: Floorplan figures, route of seed 2 of commit 4e05753, release run in ``runs/release_run.md``
   :header-rows: 1

   * - Group
     - Item
     - Figure
   * - utilization
     - LUT4 and carry halves
     - 30,422 of 83,640 (36.4 %)
   * - utilization
     - LUT4 in logic
     - 19,672 of 83,640 (23.5 %)
   * - utilization
     - carry halves (CCU2C)
     - 9,508 of 83,640 (11.4 %)
   * - utilization
     - LUT4 in distributed RAM
     - 1,242 (828 RAM, 414 write port)
   * - utilization
     - flip-flops
     - 21,546 of 83,640 (25.8 %)
   * - utilization
     - distributed RAM write ports
     - 207 of 10,455 (2.0 %)
   * - utilization
     - EBR (DP16KD)
     - 120 of 208 (57.7 %)
   * - utilization
     - MULT18X18D
     - 104 of 156 (66.7 %)
   * - utilization
     - ALU54B
     - 0 of 78 (0.0 %)
   * - utilization
     - I/O cells
     - 165 of 365 (45.2 %)
   * - utilization
     - IOLOGIC
     - 76 of 224 (33.9 %)
   * - utilization
     - SIOLOGIC
     - 59 of 141 (41.8 %)
   * - utilization
     - PLL (EHXPLLL)
     - 3 of 4 (75.0 %)
   * - utilization
     - global buffers (DCCA)
     - 5 of 56 (8.9 %)
   * - utilization
     - USRMCLK
     - 1 of 1 (100.0 %)
   * - multiplier rows
     - ``mac`` (mac_array)
     - row 34: 48 (x 4 to 110); row 58: 48 (x 4 to 110)
   * - multiplier rows
     - ``quantizer`` (block_quantizer)
     - row 34: 4 (x 114, 115, 118, 119)
   * - multiplier rows
     - ``solver`` (velocity_solver)
     - row 58: 4 (x 114, 115, 118, 119)
   * - EBR rows
     - ``mac`` (mac_array)
     - row 46: 48 (x 4 to 111)
   * - EBR rows
     - ``quantizer`` (block_quantizer)
     - row 70: 36 (x 28 to 120)
   * - EBR rows
     - ``store`` (ping_store)
     - row 22: 16 (x 80 to 116); row 82: 2 (x 71, 73)
   * - EBR rows
     - ``binning`` (lag_binning)
     - row 70: 4 (x 109, 111, 116, 118); row 82: 4 (x 107, 109, 116, 118)
   * - EBR rows
     - ``host`` (host_port)
     - row 22: 3 (x 8, 35, 40)
   * - EBR rows
     - ``registers`` (register_file)
     - row 22: 2 (x 31, 42)
   * - EBR rows
     - ``agent`` (flash_agent)
     - row 22: 1 (x 33)
   * - EBR rows
     - ``bank_a`` (bank_controller A)
     - row 22: 1 (x 87)
   * - EBR rows
     - ``bank_b`` (bank_controller B)
     - row 22: 1 (x 78)
   * - EBR rows
     - ``link`` (link_receiver)
     - row 70: 1 (x 42)
   * - EBR rows
     - ``readback`` (readback_engine)
     - row 22: 1 (x 73)
   * - interfaces
     - front-end link
     - 5 I/O cells in bank 6, 4 with I/O logic, logic x 31 to 76, y 49 to 74, bottom left
   * - interfaces
     - front-end control
     - 2 I/O cells in bank 6, 0 with I/O logic, logic x 33 to 45, y 43 to 53, middle left
   * - interfaces
     - RGMII
     - 12 I/O cells in bank 7, 11 with I/O logic, logic x 5 to 35, y 19 to 26, top left
   * - interfaces
     - PHY management
     - 4 I/O cells in bank 7, 0 with I/O logic, logic x 31 to 38, y 33 to 40, middle left
   * - interfaces
     - PPS
     - 1 I/O cell in bank 7, 0 with I/O logic, logic x 54 to 72, y 41 to 53, middle centre
   * - interfaces
     - oscillator, PROGRAMN, LEDs
     - 4 I/O cells in bank 7, 0 with I/O logic
   * - interfaces
     - SPI flash
     - 5 I/O cells in bank 8, 0 with I/O logic, logic x 17 to 38, y 37 to 52, middle left
   * - interfaces
     - SRAM bank A
     - 66 I/O cells in banks 2 (34) and 3 (32), 60 with I/O logic, logic x 87 to 121, y 24 to 41, top right
   * - interfaces
     - SRAM bank B
     - 66 I/O cells in banks 0 (27), 1 (33) and 7 (6), 60 with I/O logic, logic x 78 to 93, y 4 to 21, top right
   * - PLL sites
     - ``clocks.core_pll``
     - EHXPLL_UR at X125/Y4
   * - PLL sites
     - ``clocks.link_pll``
     - EHXPLL_LL at X2/Y94
   * - PLL sites
     - ``clocks.tx_pll``
     - EHXPLL_UL at X1/Y4
   * - USRMCLK site
     - ``spi_clock_pin``
     - USRMCLK at X0/Y95
   * - DCCA sites
     - ``link_clock``
     - LDCC3 at X3/Y46, ``clocks.link_clock_buffer``
   * - DCCA sites
     - ``rgmii_rx_clock``
     - LDCC4 at X3/Y46, added by nextpnr
   * - DCCA sites
     - ``core_clock``
     - TDCC0 at X67/Y0, added by nextpnr
   * - DCCA sites
     - ``tx_clock``
     - TDCC2 at X67/Y0, added by nextpnr
   * - DCCA sites
     - ``sram_clock``
     - TDCC5 at X67/Y0, added by nextpnr
   * - unit logic
     - ``solver`` (velocity_solver)
     - 10,351 cells, x 59 to 114, y 56 to 87, bottom centre
   * - unit logic
     - ``mac`` (mac_array)
     - 8,877 cells, x 22 to 102, y 31 to 60, middle centre
   * - unit logic
     - ``host`` (host_port)
     - 6,759 cells, x 25 to 71, y 15 to 31, top centre
   * - unit logic
     - ``sequencer`` (ping_sequencer)
     - 4,886 cells, x 45 to 80, y 33 to 57, middle centre
   * - unit logic
     - ``quantizer`` (block_quantizer)
     - 4,197 cells, x 48 to 99, y 39 to 78, middle centre
   * - unit logic
     - ``registers`` (register_file)
     - 3,096 cells, x 14 to 56, y 30 to 48, middle centre
   * - unit logic
     - ``link`` (link_receiver)
     - 2,731 cells, x 31 to 76, y 49 to 74, bottom left
   * - unit logic
     - ``binning`` (lag_binning)
     - 2,048 cells, x 68 to 118, y 64 to 84, bottom right
   * - unit logic
     - ``bank_b`` (bank_controller B)
     - 1,646 cells, x 78 to 93, y 4 to 21, top right
   * - unit logic
     - ``bank_a`` (bank_controller A)
     - 1,644 cells, x 87 to 121, y 24 to 41, top right
   * - unit logic
     - ``agent`` (flash_agent)
     - 1,373 cells, x 17 to 38, y 37 to 52, middle left
   * - unit logic
     - ``readback`` (readback_engine)
     - 764 cells, x 44 to 87, y 20 to 35, top centre
   * - unit logic
     - ``store`` (ping_store)
     - 362 cells, x 70 to 95, y 23 to 85, top centre
   * - unit logic
     - ``clocks`` (clock_reset)
     - 251 cells, x 18 to 62, y 12 to 51, top left
   * - unit logic
     - ``management`` (mdio_master)
     - 120 cells, x 31 to 38, y 33 to 40, middle left
   * - unit logic
     - ``replay_slice`` (replay skid buffer)
     - 99 cells, x 83 to 86, y 23 to 26, top centre
   * - unit logic
     - ``x_slice`` (x skid buffer)
     - 81 cells, x 91 to 97, y 43 to 45, middle right
   * - unit logic
     - ``monitor`` (clock_monitor)
     - 66 cells, x 23 to 25, y 53 to 61, middle left

.. End of the generated table.

The table is written by ``flow/floorplan_report.py`` from a routed folder of
``make pnr`` (``routed.json`` and ``report.json``) and the Trellis database.
For a new route, one command replaces it::

    flow/floorplan_report.py build/pnr/2 --update doc/floorplan.rst \
        --run "route of seed 2 of ..., run N in ``runs/pnr_full_chip.md``"

Without ``--update`` it prints the table. It stops with an error, and leaves
the document as it was, on a missing file, a cell type it does not know, a
multiplier or block RAM without an instance path, a pin that belongs to no
interface, or a count that differs between the two files.

Placement picture
-----------------

.. figure:: ../runs/placement.png

   Placement of the route of seed 2 of commit 4e05753, from the release run
   in ``runs/release_run.md``, drawn by ``flow/placement_png.py``.

``make pnr`` draws the picture from the routed netlist, with one colour per
top-level instance. The top of the picture is the top edge of the die, so
bank B's pins are the dots along the top, bank A's along the right edge and
the link and RGMII pins on the left. Each tile is five pixels. Multipliers,
EBRs and PLLs are drawn as full squares, so the MAC array shows as three
magenta dashed lines (multiplier rows 34 and 58 and EBR row 46 between them),
and the teal dashes lower down are the quantizer's EBRs on row 70. The palette has 15 colours and repeats, so a few
instances share one.

.. list-table:: Colours of the picture
   :header-rows: 1

   * - Colour
     - Instances
   * - magenta
     - ``mac``
   * - red
     - ``solver``, ``agent``
   * - purple
     - ``host``
   * - navy
     - ``sequencer``
   * - teal
     - ``quantizer``
   * - maroon
     - ``registers``
   * - cyan
     - ``link``
   * - blue
     - ``binning``, ``x_slice``
   * - green
     - ``bank_a``, ``store``
   * - yellow
     - ``bank_b``, cells at the top level
   * - brown
     - ``readback``
   * - orange
     - ``clocks``
   * - lime
     - ``management``
   * - pink
     - ``monitor``
   * - olive
     - ``replay_slice``
