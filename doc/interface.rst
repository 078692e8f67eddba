CVL spatial correlator interface
================================

An integrator sees the image through its gigabit Ethernet port. It answers one
UDP command port, sends one velocity report per ping to a configured
destination, and serves stored echoes of a held ping for field support. Every
multi-byte field on the wire is big-endian.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Function
   * - ``oscillator_clock``
     - in
     - LVCMOS25
     - 25 MHz board oscillator, ULC PLL input
   * - ``link_clock_p``
     - in
     - LVDS
     - 125 MHz forwarded link clock, LLC PLL input
   * - ``link_data_p[3:0]``
     - in
     - LVDS
     - link lanes, 250 Mb/s each, captured by IDDRX1F
   * - ``fe_trigger_p``
     - out
     - LVDS
     - ping trigger to the front end, high for one sample time
   * - ``fe_mode_p``
     - out
     - LVDS
     - transmit enable to the front end, a level
   * - ``sram_a_clock``, ``sram_b_clock``
     - out
     - LVCMOS25
     - 100 MHz SRAM clock, forwarded by ODDRX1F
   * - ``sram_x_address[19:0]``
     - out
     - LVCMOS25
     - word address
   * - ``sram_x_data[35:0]``
     - inout
     - LVCMOS25
     - data with byte parity in bits 35:32
   * - ``sram_x_chip_enable_n``, ``sram_x_write_enable_n``, ``sram_x_advance_n``, ``sram_x_clock_enable_n``, ``sram_x_output_enable_n``, ``sram_x_byte_write_n[3:0]``
     - out
     - LVCMOS25
     - pipelined no-turnaround synchronous SRAM controls (``x`` is ``a`` or ``b``)
   * - ``rgmii_rx_clock``, ``rgmii_rx_control``, ``rgmii_rx_data[3:0]``
     - in
     - LVCMOS25
     - RGMII receive, clock on a PCLK pin
   * - ``rgmii_tx_clock``, ``rgmii_tx_control``, ``rgmii_tx_data[3:0]``
     - out
     - LVCMOS25
     - RGMII transmit, clock delayed 1.9 ns in its I/O cell, PHY transmit delay strapped off
   * - ``phy_mdc``, ``phy_mdio``
     - out, inout
     - LVCMOS25
     - PHY management
   * - ``phy_reset_n``, ``phy_interrupt_n``
     - out, in
     - LVCMOS25
     - PHY reset and interrupt
   * - ``pps``
     - in
     - LVCMOS25
     - vehicle pulse per second, rising edge
   * - ``programn_drive``
     - out
     - LVCMOS25
     - low to reconfigure, wired to PROGRAMN
   * - ``status_led[1:0]``
     - out
     - LVCMOS25
     - bit 0 high while the front-end link is ready (status bit 0), bit 1
       high while pinging (status bit 2)
   * - ``flash_select_n``, ``flash_mosi``, ``flash_miso``, ``flash_write_protect_n``, ``flash_hold_n``
     - out, out, in, out, out
     - LVCMOS33
     - SPI configuration flash, clock through USRMCLK

Registers
---------

Registers are 32 bits wide at 16-bit word addresses. A register keeps only
the bits that its row names and reads 0 in the others, and a row that names no
bits keeps all 32. A value outside a listed range is clamped when it is
written, so a read returns the value in effect (writing 200 to the record
length reads back 128). A write to a register marked *ping* is shadowed and
takes effect at the next ping start, or at the first start after the ping
register hold is cleared, so a ping never sees a mix of old and new settings
from one command. A write to a register marked *now* takes effect on the next core
cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Effect
     - Content
   * - 0x0000
     - identity
     - RO
     - 0x43564C31
     - 
     - "CVL1"
   * - 0x0001
     - status
     - RO
     - 0 (0x80 in the update image)
     - 
     - bit 0 link ready, bit 1 SRAM ready, bit 2 pinging, bit 3 PPS locked, bit 4 PPS slip,
       bit 5 a ping is held, bit 6 configuration loaded from flash, bit 7 update image
       running
   * - 0x0002
     - control
     - RW
     - 0
     - now
     - bit 0 run (start pings at the period), bit 1 front-end transmit enable
   * - 0x0003
     - domain reset
     - WO
     - 
     - now
     - a 1 resets that domain alone: bit 0 link, bit 1 SRAM, bit 2 Ethernet transmit, bit 3 Ethernet
       receive, bit 4 core (20 µs after the write)
   * - 0x0004
     - flag clear
     - W1C
     - 
     - now
     - bit 0 clears the sticky PPS slip flag
   * - 0x0005
     - hold
     - RW
     - 0
     - now
     - write bits 30:24 start count and bits 23:0 ping count to hold that ping (status 4 when it
       cannot be held, status 8 when the start count is not the present one). Read: bit 31 a ping
       is held, bits 30:24 the present start count, bits 23:0 the held ping's count (0 when none
       is held)
   * - 0x0006
     - release
     - WO
     -
     - now
     - any value releases the held ping (status 4 when none is held)
   * - 0x0007
     - ping register hold
     - RW
     - 0
     - now
     - bit 0: while set, a ping start keeps the ping registers and trims of the ping before.
       The first start after it is cleared takes every value written
   * - 0x0010
     - ping period
     - RW
     - 100000
     - ping
     - microseconds between ping starts
   * - 0x0011
     - record length
     - RW
     - 16
     - ping
     - bits 7:0, cells of 64 samples, 1 to 128
   * - 0x0012
     - window start
     - RW
     - 0
     - ping
     - bits 6:0, first bottom-window cell, 0 to 127
   * - 0x0013
     - window length
     - RW
     - 4
     - ping
     - bits 4:0, bottom-window cells, 1 to 16
   * - 0x0014
     - sound speed
     - RW
     - 24000
     - ping
     - bits 15:0, units of 1/16 m/s
   * - 0x0015
     - mounting angle
     - RW
     - 0
     - ping
     - binary angle of the array x axis from vehicle forward, positive toward starboard, bits 15:0
   * - 0x0016
     - PPS period
     - RW
     - 120000000
     - now
     - core cycles per second
   * - 0x0017
     - PPS tolerance
     - RW
     - 120000
     - now
     - core cycles either side of the expected edge
   * - 0x0018
     - window mode
     - RW
     - 0
     - ping
     - bit 0: 0 fixed window, 1 bottom tracking
   * - 0x0019
     - bottom threshold
     - RW
     - 0
     - ping
     - a bottom needs a cell energy above this value × 2**18
   * - 0x0020
     - local MAC high
     - RW
     - 0x00000200
     - now
     - bits 15:0 are MAC bytes 0 and 1
   * - 0x0021
     - local MAC low
     - RW
     - 0x00000001
     - now
     - MAC bytes 2 to 5
   * - 0x0022
     - local IPv4 address
     - RW
     - 0xC0A8010A
     - now
     - 
   * - 0x0023
     - command port
     - RW
     - 5000
     - now
     - bits 15:0, UDP port of commands, also the source port of reports
   * - 0x0024
     - report MAC high
     - RW
     - 0x0000FFFF
     - now
     - bits 15:0 are MAC bytes 0 and 1
   * - 0x0025
     - report MAC low
     - RW
     - 0xFFFFFFFF
     - now
     - MAC bytes 2 to 5
   * - 0x0026
     - report IPv4 address
     - RW
     - 0xC0A801FF
     - now
     - 
   * - 0x0027
     - report port
     - RW
     - 5001
     - now
     - bits 15:0
   * - 0x0028
     - PHY management
     - RW
     - 0
     - now
     - write: bit 31 read (1) or write (0), bits 25:21 PHY address, bits 20:16 PHY register,
       bits 15:0 data to write; the reply leaves when the frame is done. Read: bits 15:0 data of
       the last read frame
   * - 0x0029
     - PHY status
     - RO
     - 0
     - 
     - bit 0 PHY interrupt asserted, bit 1 PHY out of reset
   * - 0x0030
     - flash address
     - RW
     - 0
     - now
     - byte address in the configuration flash, bits 23:0
   * - 0x0031
     - flash command
     - WO
     - 
     - now
     - a command of the flash commands table in the specification
   * - 0x0032
     - flash status
     - RO
     - 
     - 
     - bit 0 busy, bit 1 update image running, bits 3:2 boot record state (0 empty, 1 armed,
       2 tried, 3 confirmed), bit 4 configuration loaded, bit 5 start-up load running
   * - 0x0100 + e
     - trim of element e
     - RW
     - 0x40000000
     - ping
     - bits 31:16 tI, bits 15:0 tQ
   * - 0x0400 + k
     - flash page buffer word k (0 to 63)
     - RW
     - 0
     - now
     - flash bytes 4k to 4k + 3, byte 4k in bits 31:24

The start count tells one start of the image from another, so that a hold
retried after a core reset or a reboot cannot take a new ping of the same
count. Its bit 6 (bit 30 of the hold register) is set while the update image
runs, and bits 5:0 are 0 when the image has been configured and count the
core resets since then, modulo 64, whether requested or from the loss of the
core PLL's lock. A core reset leaves the start count as it is, apart from the
increment. A hold compares bits 23:0 of the ping count, so a host names the
ping by the low 24 bits of the report's ping count.

A change of ping registers that takes more than one command (the 128 trims
take two) is made atomic with the ping register hold. The host sets it,
writes the new values, and clears it, and the ping that starts in between
runs with the old values in full, the first ping after the clear with the new
values in full. Before the first start after a core reset, the values of the
ping before are the reset values. A host that never sets it gets every value
at the next ping start, as before, so a ping that starts between two of its commands can take
some old and some new values.

Reading an address that is not listed returns 0 with status 1 (bad address),
and writing one changes nothing and returns the same status. The same holds
for a write to a register marked RO. A read of a register marked WO or W1C
returns 0 with status 0. The hold,
release, PHY management and flash command registers start an action. A write
to one of them must have a word count of 1 and gets status 2 otherwise, and
the status of the action is the status of the reply.

Command protocol
----------------

A command is one UDP datagram to the command port. The reply goes to the
source address and port of the command.

.. list-table:: Command and reply header
   :header-rows: 1

   * - Bytes
     - Command
     - Reply
   * - 0 to 1
     - 0x4343
     - 0x4352
   * - 2
     - version, 1
     - version, 1
   * - 3
     - opcode
     - opcode with bit 7 set
   * - 4 to 7
     - session
     - session of the command
   * - 8 to 11
     - sequence
     - sequence of the command
   * - 12 to 13
     - first register address
     - as the command
   * - 14 to 15
     - word count, 1 to 64
     - as the command
   * - 16
     - data words (write)
     - status, then three zero bytes
   * - 20
     - 
     - data words (read)

Opcodes are 0x01 write registers, 0x02 read registers and 0x03 readback. A
write with a bad address or count writes nothing. Status is 0 for success, 1
for a bad address, 2 for a bad count or length and 3 for an unknown opcode.
Statuses 4 to 8 are listed with the outcomes below.

A readback command uses the header above with bytes 12 to 13 as the region (0
samples, 1 exponents, 2 context) and bytes 14 to 15 as the word count, 1 to
256, followed by the start count and ping count of the held ping (bytes 16 to
19, laid out as in the hold register, bit 31 ignored, so the hold register's
read value serves) and the first word (bytes
20 to 23). Its reply carries the status at byte 16 and the
words from byte 20, as a register read does. The regions and word formats are
in the specification. A readback reply is not kept for retries: a readback
runs every time it arrives and leaves the client's retry entry as it was, so
a retried readback reads again.

A host picks a random 32-bit session when it starts, numbers its commands from
any value and adds one for each new command. A retry repeats the command with
the same session, sequence and content. The image keeps a retry entry for each
client, where a client is a source IPv4 address and UDP port. An entry holds
the session, the sequence and the reply of the last command that the client
had executed. There are four entries, and a fifth client takes the entry that
was used least recently. Executing a command and resending its reply both
count as a use. For a command from a client whose entry has the same session,
``d = (sequence - stored sequence) mod 2**32`` decides the action.

.. list-table:: Retry rule
   :header-rows: 1

   * - Command
     - Action
   * - client without an entry
     - executed, and its reply creates the entry
   * - entry of another session
     - executed, and its reply replaces the entry
   * - same session, ``d = 0``
     - the stored reply is sent again, nothing is executed
   * - same session, ``1 <= d < 2**31``
     - executed, and its reply updates the entry
   * - same session, ``d >= 2**31``
     - dropped without a reply, because it is a delayed copy of an older
       command

For example, with sequence 5 stored, sequence 5 draws the stored reply,
sequences 6 to 0x80000004 are executed, and sequences 0x80000005 to
0xFFFFFFFF and 0 to 4 are dropped. Commands from different clients are handled one at a time in the
order their frames arrive. A host that sends one command at a time and
retries until it sees the reply has each command executed once, as long as
its entry is not replaced in between. A retry whose entry was taken by a
fifth client is executed again. A host that restarts on the same address and
port must wait one second before the first command of its new session. A core
reset clears every entry, so the command that a host is still waiting for can
run a second time.

Velocity report
---------------

Each ping produces one datagram of 48 bytes from the command port to the
report address and port.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - 0x4356
   * - 2
     - version, 1
   * - 3
     - type, 1
   * - 4 to 7
     - ping count since reset, the first ping is 0
   * - 8 to 11
     - PPS seconds at the ping start
   * - 12 to 15
     - core cycles from that PPS edge to the ping start
   * - 16 to 19
     - ping interval ``T`` in core cycles, 0 for the first ping
   * - 20 to 23
     - forward velocity, signed, 10 µm/s
   * - 24 to 27
     - starboard velocity
   * - 28 to 31
     - downward velocity
   * - 32 to 33
     - correlation coefficient, 2**-16
   * - 34 to 35
     - flags
   * - 36
     - peak lag row index (0 to 14)
   * - 37
     - peak lag column index (0 to 30)
   * - 38 to 39
     - row interpolation, signed, 2**-15 lag
   * - 40 to 41
     - column interpolation
   * - 42 to 43
     - peak phase, signed binary angle
   * - 44
     - window start
   * - 45
     - window length
   * - 46 to 47
     - front-end ping number of this ping, 0 when the ping took no sample 0

.. list-table:: Report flags
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - ping dropped, cause in bits 13:11
   * - 1
     - no valid partner
   * - 2
     - window outside the record
   * - 3
     - peak on a row edge
   * - 4
     - peak on a column edge
   * - 5
     - a window energy is zero
   * - 6
     - ping start was delayed past the period
   * - 7
     - PPS stamp taken from a virtual edge
   * - 8
     - PPS slip, sticky until cleared
   * - 9
     - a domain reset requested through the domain reset register dropped
       this ping
   * - 10
     - parity error in the partner's samples
   * - 13:11
     - drop cause: 1 code or disparity, 2 marker or lane alignment, 3 CRC, 4
       ping number, 5 sample index, 6 link stopped or no sample 0, 7 overrun
   * - 14
     - no valid configuration copy in flash
   * - 15
     - velocity valid: none of bits 0, 1, 2, 5 and 9 is set

When bit 15 is clear, the velocities, coefficient, lag indices,
interpolations and phase are 0. A drop after the window closes does not set
bits 0 and 13:11, as the specification's report validity section says. A
link stopped by its clock monitor drops the ping with flag 0 and cause 6,
without flag 9.

Frames
------

Reports and replies are Ethernet II frames with an IPv4 header of 20 bytes
(version 4, IHL 5, DSCP 0, identification counting from 0 after reset and
shared by all datagrams, don't-fragment set, TTL 64, header checksum filled)
and a UDP header with a zero checksum. The transmit MAC adds the preamble, the
start delimiter, padding to 60 bytes and the FCS, and keeps an inter-frame gap
of at least 12 bytes. Frames that fail their FCS, or whose destination is
neither the local MAC nor broadcast, are discarded on receive. An ARP request
for the local address is answered, and so is an ICMP echo request, as the
specification describes.

.. include:: interface_outcomes.rst
