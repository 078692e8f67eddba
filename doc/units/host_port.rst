Host port and register file
===========================

The host port connects the image to a 1000BASE-T PHY over RGMII. The two MACs
sit in their own clock domains and hold nothing but framing, the FCS and a
frame buffer. Everything that understands a frame runs on core_clock in the
packet engine: the address filter, ARP, ICMP echo, the UDP command port, the
retry table, readback and the reports. The register file, also on core_clock,
holds the registers of the interface description's register table and is
reached over a register bus that only the packet engine drives. It passes the
hold, PHY management and flash registers on to the units that own them, and
the PHY's management interface is driven by ``mdio_master``.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clock
     - Content
   * - ``host_port``
     - all three
     - pads, FIFOs, the MACs and the packet engine
   * - ``rgmii_receive``
     - rx_clock
     - start delimiter, FCS check, word packing
   * - ``packet_engine``
     - core_clock
     - receive buffer, ARP, ICMP echo, commands, retry table, readback, reports,
       frame building
   * - ``rgmii_transmit``
     - tx_clock
     - frame ring, preamble, padding, FCS, gap
   * - ``crc32_byte``
     - none
     - one byte step of the Ethernet CRC, used by both MACs
   * - ``register_file``
     - core_clock
     - registers, trim copies, request pulses, sub-buses, load and save port
   * - ``mdio_master``
     - core_clock
     - clause 22 frames on MDC and MDIO, PHY status

``register_file`` and ``mdio_master`` are instantiated beside ``host_port`` at
the top level, so the register bus and the readback port are ports of
``host_port``.

Receive path
------------

Each RGMII input goes through an IDDRX1F on rx_clock, which is the pad
receive clock as it is (nextpnr places it on a global network from the PCLK
pin). Every RGMII byte starts on a rising edge, so the MAC reads the control
line at the first rising edge of a frame to decide whether the falling-edge
nibble of the IDDR belongs to the same output cycle or the next one. This
keeps the MAC independent of how the capture register pairs its outputs.

After the start delimiter, the MAC packs bytes into 32-bit words behind two
zero bytes, so that the IPv4 header, the UDP payload and the ICMP message
start on word boundaries in core_clock. At the end of the frame it writes a
trailer word with the byte count (destination address to FCS) and a good bit,
which is set only when the FCS residue is right, no RX_ER was seen and no word
was lost at the FIFO. Words cross into core_clock through a 16-word
``async_fifo``.

The packet engine drains that FIFO on every cycle into a receive buffer of one
block RAM, split into two halves of 256 words. A frame goes into the next
half only if that half is free, and it is kept only if its trailer is good and
it fits in 1,022 bytes with its FCS. A first word that arrives while a frame is
still open means the trailer was lost in a reset, and the new frame overwrites
the old one.

Frames are handled one at a time. The engine reads the first 17 words of the
frame into header registers, checks them in three register levels, and then
either answers ARP, answers an echo request, runs a command, resends the stored
reply or drops the frame. The checks are:

.. list-table:: Accepted frames
   :header-rows: 1

   * - Frame
     - Conditions
   * - any
     - destination is the local MAC or broadcast
   * - ARP
     - request (operation 1) for Ethernet and IPv4, target address is the
       local IP, at least 46 bytes with FCS
   * - IPv4, both kinds below
     - EtherType 0x0800, version 4 with IHL 5, not a fragment, destination is
       the local IP, header checksum correct, the datagram fits in the frame
   * - command
     - protocol 17, UDP length at least 24 and within the IPv4 length,
       destination port is the command port, payload starts with 0x4343 and
       version 1
   * - echo request
     - protocol 1, type 8 and code 0, IPv4 length at least 28, ICMP checksum
       correct

Everything else is dropped without a reply, including IPv4 options, frames to
the broadcast IP, commands shorter than their 16-byte header and every other
ICMP message. The UDP checksum is not checked, because the FCS already covers
the frame. A frame shorter than 64 bytes with a good FCS is accepted.

Commands
--------

An accepted command first goes through the retry table (next section), except
a readback, which never does. A retry draws the stored reply again with a new
IPv4 identification, a delayed copy is dropped, and every other command is
executed. The status is chosen in this order:

.. list-table:: Command status
   :header-rows: 1

   * - Status
     - Condition
     - Reply payload
   * - 3
     - opcode is none of 0x01, 0x02 and 0x03
     - 20 bytes
   * - 2
     - count outside 1 to 64, or a write whose payload is not exactly
       16 + 4 × count bytes, or a read whose payload is not exactly 16 bytes
     - 20 bytes
   * - 2
     - a write of more than one word whose range includes an action register
       (0x0005, 0x0006, 0x0028 or 0x0031). Nothing is written
     - 20 bytes
   * - 1
     - a write range that is not wholly writable, or that runs past 0xFFFF
       (nothing is written)
     - 20 bytes
   * - 1 to 8
     - the first register access that did not answer 0. A read word whose
       access failed is 0
     - 20 bytes for a write, 20 + 4 × count for a read
   * - 0
     - success
     - 20 bytes for a write, 20 + 4 × count for a read

For example, a write of 0x0004 to 0x0006 gets status 2 and clears no flag,
while a one-word write to the hold register gets the status of the hold, 0, 4
or 8. A read may cover the action registers, so reading 0x0028 and 0x0029 as two
words returns the last PHY read and the PHY status. When a status 2 for the
action rule and a status 1 for the range would both apply, the status is 2.

A write is checked against the writable ranges (0x0002 to 0x0007, 0x0010 to
0x0019, 0x0020 to 0x0028, 0x0030 to 0x0031, 0x0100 to 0x017F and 0x0400 to
0x043F) before the first word goes to the register file, because the register
bus only reports an error after each write. These ranges are a copy of the
register table in ``packet_engine``, so they must change together with
``register_file``. The unit tests sweep all 65,536 addresses of the register
file against the table and write on each side of every range through the host
port.

The reply goes to the Ethernet source address, IP and port of the command, and
leaves from the local MAC, IP and command port in effect when the command
arrived. A command that changes those registers is therefore answered from the
old address.

Register bus
------------

The packet engine makes one access at a time. It pulses ``reg_write`` or
``reg_read`` with ``reg_address`` and ``reg_write_data``, holds both, and waits
for the one-cycle ``reg_done`` that comes with ``reg_status`` and
``reg_read_data``. It registers the answer before it looks at it, so each word
of a command takes five cycles when the register file answers at once.

Inside the register file an access passes two register stages. The first
takes the address and sorts it into its group (0x000x, 0x001x, 0x002x, 0x003x,
the trims and the page buffer). The second registers the write enables as one
bit per register, the clamped values and the first level of the read mux, and
it sends a forwarded access out on its sub-bus. The flash sub-bus also
carries ``flash_page``, the page buffer's group bit from the first stage, so
that the flash agent's buffer select starts at a register. A plain register
therefore answers three cycles after the request, and a write has taken
effect when ``reg_done`` rises. In the full route the write decode took 7.88 and 8.25 ns
and the read mux 7.7 ns of the 8.33 ns period (``runs/pnr_full_chip.md``,
run 5), which is why both now start from registers of the register file.

.. list-table:: Where an access goes
   :header-rows: 1

   * - Address
     - Write
     - Read
   * - 0x0000, 0x0001
     - status 1
     - register file
   * - 0x0002 to 0x0004, 0x0007, 0x0010 to 0x0019, 0x0020 to 0x0027, 0x0100 to 0x017F
     - register file
     - register file, 0 for the domain reset and flag clear registers
   * - 0x0005
     - hold sub-bus
     - hold sub-bus
   * - 0x0006
     - hold sub-bus
     - register file, 0
   * - 0x0028
     - PHY sub-bus
     - PHY sub-bus
   * - 0x0029
     - status 1
     - PHY sub-bus
   * - 0x0030, 0x0400 to 0x043F
     - flash sub-bus
     - flash sub-bus
   * - 0x0031
     - flash sub-bus
     - register file, 0
   * - 0x0032
     - status 1
     - flash sub-bus
   * - any other
     - status 1
     - status 1, read as 0

A sub-bus has the handshake of the register bus (``hold_*``, ``phy_*`` and
``flash_*``). The register file registers its done, status and data and
answers one cycle later, so an access answered by its sub-bus ``n`` cycles after
the sub-bus request takes ``n + 3`` cycles. The sequencer answers the hold
sub-bus within 4 cycles, ``mdio_master`` answers a management write when its
frame is over, and the flash agent answers at once. Statuses are four bits
wide on the register bus, the hold and flash sub-buses and the readback port,
because the hold, readback and flash commands can answer status 8. The PHY
sub-bus keeps three bits and is widened in the register file.

The flash agent is a second master. While ``load_busy`` is high, a host access
is held in the register file and only goes ahead, and gets its ``reg_done``,
after the load, so a value the host writes during the start-up load is the one
that stays. ``load_write`` goes through the same stages as a host write and
takes effect the same way, trims included, but never reaches a sub-bus and
never pulses ``reg_done``. ``save_read`` reads a saved register (0x0010 to
0x0019, 0x0020 to 0x0027 and the trims) through a port of its own, with
``save_data`` exactly two cycles after the address, in any cycle. The trims
are kept twice in block RAM for this, so a save never waits for a host
access.

Retry table
-----------

The table has four entries, one per client (source IP and UDP port), and
implements the retry rule of the interface description. The keys sit in
flip-flops: a valid bit, IP, port, session, sequence, reply length and a two-bit
age per entry. The replies sit in one block RAM of 512 words, 128 per entry,
addressed by the entry number and the reply word. A 64-word read reply is 69
words, so every reply fits its own entry and a command never overwrites
another client's reply.

The match runs while the engine waits in CHECK, in two register levels like
the other checks. The first level compares each entry with the captured header
(client, session, sequence equal) and keeps the sign bit of
``sequence - stored sequence`` as "older". The second level ORs these into
``is_retry`` and ``is_stale`` and picks ``target_entry``, which is the client's
own entry if it has one and otherwise the oldest. A third level combines them
with the frame checks into one flag per action, and DECIDE then sends the
stored reply, drops the frame, or executes into ``target_entry``. The keys are
written in FINISH together with the last reply word, so the next frame, which
reaches CHECK at least 19 cycles later, already matches against them.

The ages are a permutation of 0 to 3, with 0 the most recently used. A use
sets the entry's age to 0 and moves up every entry that was younger. Executing
a command and resending a reply count as a use, while a dropped copy does not.
An entry that was never used stays older than every used one, so the oldest
entry is also the first free one and no search for an invalid entry is needed.
A core reset clears the valid bits and restores the ages, so a retry that
arrives after a core reset is executed again.

A readback (opcode 0x03) skips the table altogether. It runs whatever its
sequence, its reply is not stored, and its client's entry keeps its key, its
reply and its age. A host that retries a readback therefore reads again, and a
retry of the command before it still draws that command's stored reply.

Readback
--------

The packet engine checks a readback command before it starts anything. The
UDP payload must be exactly 24 bytes, the region (bytes 12 to 13) 0, 1 or 2
and the count (bytes 14 to 15) 1 to 256, and otherwise the reply has status 2
and no words. A good command pulses ``readback_start`` with the region, the
ping count (bytes 16 to 19), the first word (bytes 20 to 23) and the count,
holds them, and waits for ``readback_done``. Its status becomes the reply's.
With status 0 or 7 the reply carries the count's words, read from the
readback engine's buffer through ``readback_index`` and ``readback_word``, and
with 2, 4 or 8 it carries none.

.. code-block:: verilog

        output wire        readback_start,       // pulse
        output wire [1:0]  readback_region,      // held until readback_done
        output wire [31:0] readback_ping, readback_offset,
        output wire [8:0]  readback_count,       // 1 to 256
        input  wire        readback_done,        // pulse, with readback_status
        input  wire [3:0]  readback_status,      // 0, 2, 4, 7 or 8
        output wire [7:0]  readback_index,
        input  wire [31:0] readback_word,        // two cycles after readback_index

The buffer answers a fixed two cycles after its index and cannot wait, while
the transmit pipeline stalls whenever the transmit FIFO is full. The engine
therefore fetches the words ahead into a queue of eight words with five
credits, one for each of the three cycles in flight and two for words waiting,
and the pipeline pops one word per word it sends. The queue starts filling
with the frame header, at least 10 words before the first data word is
needed.
The echo reply uses the same queue on the receive buffer.

A 256-word reply is a UDP payload of 1,044 bytes and a frame of 1,086 bytes
without FCS, 272 words in the transmit ring.

ICMP echo
---------

An echo request is checked like a command up to the IPv4 header, then for
protocol 1, type 8 and code 0. Its message (the IPv4 length less 20 bytes)
starts at word 9 of the buffer. The engine reads words 10 to the last once and
adds their 16-bit halves, with the bytes past the message in the last word
masked to 0, because they are the FCS or padding. The request is good when
that sum with type, code and checksum added folds to 0xFFFF. The reply sends
the request's words back with type 0, code 0 and the complement of the same
sum as its checksum, since the reply's first word is 0 apart from it. Its IPv4
header is built like every other, with protocol 1, and its identification
counts with the other datagrams.

The reply leaves from the receive buffer, so the buffer half is released only
after the reply is built. Frames leave as whole words, so a message whose
length is not a multiple of four is followed by one to three zero bytes that
the IPv4 length leaves out (a 37-byte echo data field gives a frame of 82
bytes). The largest request that fits the receive buffer has 976 data bytes.

Reports
-------

A report is sent as a 48-byte UDP datagram from the local MAC, IP and command
port to the report MAC, IP and port. The engine reads ``report_payload``
directly while it builds the frame and pulses ``report_ready`` once the last
word is in the transmit FIFO, so the velocity solver must hold the payload
until then.

When a report and a received frame are both waiting, the report goes first.
A frame whose handling has already started is finished first, and its reply
then goes ahead of the report. A report therefore waits at most for one
command and one frame already on the line. The longest frame is a 256-word
readback reply (1,110 byte times with preamble, FCS and gap, 8.9 µs). The
longest commands are a PHY management write, whose reply waits for its frame
(26.3 µs measured), and a readback, which waits for its engine. That is a few
microseconds normally and 150 µs at most, when the engine gives up, which the
specification's report latency bound includes. Frames already in the
transmit ring go out before the report too, so with several clients sending
readbacks back to back a report can also wait behind one more reply.

Transmit path
-------------

Every outgoing frame is built as whole 32-bit words with the same two leading
zero bytes (42 header bytes, plus a payload of 48 bytes or of 20 + 4 × count
bytes, plus the 2 zero bytes, or an echo message rounded up). The words carry
first and last flags and cross into tx_clock through a 16-word
``async_fifo``. The reply store is read one stage ahead of the pick registers
and its block RAM output is registered in the fabric, as on the receive buffer.

The transmit MAC collects the words in a ring of one block RAM (512 words)
and starts a frame only when its last word is in the ring. The core can stall
between words, so store and forward keeps an underrun off the line. A first
word while a frame is still open discards the open frame, which is what
remains when a core reset cuts a frame short. The MAC sends seven 0x55 bytes
and 0xD5, the frame without its two zero bytes, zero padding up to 60 bytes,
the FCS and then at least 12 idle byte times. Each data and control output
goes through an ODDRX1F (low nibble and TX_EN on the rising edge), and the
transmit clock is forwarded by an ODDRX1F with D0 high and D1 low, then
delayed 76 steps (1.9 ns) by a DELAYG in the same I/O cell.

IPv4 headers carry version 4, IHL 5, DSCP 0, the don't-fragment bit, TTL 64,
protocol 17 (1 for an echo reply) and a filled header checksum. The
identification starts at 0 after a core reset and counts every datagram,
replies, echo replies and reports alike. The UDP checksum is 0.

PHY management
--------------

``mdio_master`` answers the PHY sub-bus. A write to 0x0028 sends one clause 22
frame, 32 preamble ones, start 01, the opcode (10 read, 01 write), the PHY and
register address from bits 25:21 and 20:16, the turnaround and 16 data bits,
and answers when the frame is over. MDC is core_clock divided by 48 (2.5 MHz),
so the 64 bits take 25.6 µs. A read of 0x0028 returns the data of the last
read frame, and a read of 0x0029 the synchronized interrupt pin (bit 0, set
while ``phy_interrupt_n`` is low) and ``phy_out_of_reset`` (bit 1).

MDC is low for the first 24 cycles of a bit and high for the last 24. The
station changes MDIO with the falling edge, which gives the PHY 200 ns of
setup and hold against the 10 ns it needs. In a read, MDIO is released from
the first turnaround bit, and each data bit is taken through a two-flop
synchronizer in the cycle before MDC rises. The pin is then sampled about
25 ns before the rising edge, and a PHY may drive its bit up to 300 ns after
the rising edge before, which leaves 75 ns. The pad itself, a BB with
``mdio_oe`` on its tristate, is at the top level.

.. code-block:: verilog

    module mdio_master (
        input  wire        core_clock, core_reset,
        input  wire        phy_write, phy_read,      // sub-bus
        input  wire [15:0] phy_address,
        input  wire [31:0] phy_write_data,
        output wire        phy_done,
        output wire [2:0]  phy_status,
        output wire [31:0] phy_read_data,
        output wire        mdc, mdio_out, mdio_oe,
        input  wire        mdio_in,
        input  wire        phy_interrupt_n,          // pin, not synchronized
        input  wire        phy_out_of_reset          // core_clock level
    );

Latency and sizes
-----------------

The unit testbench prints the latencies below on every run (lines starting
with ``latency``, ``runs/host_port.md``). The readback engine there answers
20 cycles after its start.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Time
   * - ``report_valid`` with the engine idle
     - first preamble nibble on the pins
     - 0.30 µs
   * - end of a write of 4 words on the wire
     - first preamble nibble of the reply
     - 0.78 µs
   * - end of a read of 64 words
     - first preamble nibble of the reply
     - 4.31 µs
   * - end of a readback of 256 words
     - first preamble nibble of the reply
     - 2.84 µs
   * - end of an echo request with 32 data bytes
     - first preamble nibble of the reply
     - 0.66 µs
   * - end of a PHY management write
     - first preamble nibble of the reply
     - 26.25 µs

The buffer sizes come from the frame sizes:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Reason
   * - receive FIFO
     - 16 words
     - drained every core cycle, a word arrives every 32 ns, so it holds only
       the 3 or 4 words in flight through the pointer synchronizers
   * - receive buffer
     - 2 × 256 words
     - largest accepted frame is 1,022 bytes with FCS (256 words with the zero
       bytes), and a second half takes the next frame while one is handled
   * - transmit FIFO
     - 16 words
     - the ring accepts a word every tx_clock cycle
   * - transmit ring
     - 512 words
     - at least one whole frame (272 words for a 256-word readback reply),
       and room for more while the line is busy
   * - prefetch queue
     - 8 words, 5 used
     - three words in flight from a two-cycle memory and two waiting

A dropped minimum frame takes the engine 25 core cycles (17 to read the
header, 5 for the checks, and one each to decide, release and return to idle)
against 80 core cycles (672 ns) between minimum frames on the line, so the
engine keeps up with back-to-back short frames. A host that sends large
commands faster than their replies leave fills the ring, then the receive
buffer, and further frames are dropped. A host that waits for each reply never
sees this. Three 256-word readbacks sent back to back fill the ring in the
unit test, and the third reply is built while the pipeline stalls.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_reset``
     - registers return to their reset values, the retry table and the
       identification clear, both FIFOs empty through their reset handshake.
       A frame being received or built is lost, and so is a waiting readback
       or MDIO frame. A frame already complete in the transmit ring is still
       sent
   * - ``tx_reset``
     - the ring, the MAC and the transmit FIFO clear. A frame on the line is
       cut short (the far end sees a bad FCS) and frames waiting in the ring
       are lost. The engine waits for the FIFO, and the rest of a frame it was
       writing is discarded by the ring, so that reply or report is lost
   * - ``rx_reset``
     - the receive MAC and the receive FIFO clear and the frame in progress is
       lost. A frame that starts in the first cycle after the reset ends is
       received, because its first word reaches the FIFO about 12 cycles later
       and the handshake takes about 6

A host recovers from a lost reply by retrying, which resends the stored reply
without running the command again. A lost report is not sent again.

.. list-table:: Boundary ports during and after a reset
   :header-rows: 1

   * - Port
     - During the reset
     - After it
   * - ``reg_write``, ``reg_read``, ``readback_start``
     - low (core_reset)
     - driven only while a command is executed
   * - ``reg_done``, sub-bus requests
     - low (core_reset)
     - only in answer to an access. An access in the first cycle after the
       reset is taken
   * - ``report_ready``
     - low (core_reset), and no report is taken while the transmit FIFO is in
       its reset handshake
     - pulses once per report, when its frame is in the transmit FIFO
   * - ``rgmii_tx_control``
     - low from the first tx_clock edge of tx_reset
     - idle until a complete frame is in the ring
   * - ``mdc``, ``mdio_oe``
     - low (core_reset)
     - low until a management write
   * - ``ready``
     - low while core_reset or rx_reset is asserted or the transmit FIFO
       handshake runs
     - high once both paths are out of reset. It does not show link status,
       which the host reads from the PHY's status register over MDIO
   * - ``rx_clock``
     - the pad clock, never gated
     - the pad clock

Register file ports
-------------------

.. code-block:: verilog

    module register_file (
        input  wire        core_clock, core_reset,
        input  wire        reg_write, reg_read,     // from host_port, address and data held until reg_done
        input  wire [15:0] reg_address,
        input  wire [31:0] reg_write_data,
        output wire        reg_done,                // pulse, 3 cycles after a plain access
        output wire [3:0]  reg_status,
        output wire [31:0] reg_read_data,
        input  wire        load_busy, load_write,   // flash agent
        input  wire [15:0] load_address,
        input  wire [31:0] load_data,
        input  wire        save_read,
        input  wire [15:0] save_address,
        output wire [31:0] save_data,               // two cycles after save_read
        input  wire [4:0]  status,                  // status register bits 4:0
        input  wire        ping_held, configuration_loaded, update_image,
        output wire        run, transmit_enable,
        output wire        ping_register_hold,      // bit 0 of 0x0007, to ping_sequencer
        output wire [31:0] ping_period,             // microseconds
        output wire [7:0]  record_cells,            // 1 to 128
        output wire [6:0]  window_start,
        output wire [4:0]  window_length,           // 1 to 16
        output wire [15:0] sound_speed, mounting_angle,
        output wire [31:0] pps_period, pps_tolerance,
        output wire        window_mode,
        output wire [31:0] bottom_threshold,
        output wire [47:0] local_mac,  output wire [31:0] local_ip,  output wire [15:0] command_port,
        output wire [47:0] report_mac, output wire [31:0] report_ip, output wire [15:0] report_port,
        output wire [4:0]  domain_reset_request,    // pulses, bit 4 core
        output wire        slip_clear,              // pulse
        output wire        trim_write,              // pulse, to block_quantizer
        output wire [6:0]  trim_element,
        output wire [31:0] trim_value,
        // hold_*, phy_* and flash_*: write, read, address, write_data out,
        // done, status, read_data in
    );

.. list-table:: Register file ports
   :header-rows: 1

   * - Port
     - Meaning
   * - ``reg_write``, ``reg_read``
     - one-cycle request at ``reg_address``, never both in one cycle, never
       again before ``reg_done``
   * - ``reg_done``, ``reg_status``, ``reg_read_data``
     - the answer, for one cycle. Status 0 or 1 from the register file, or
       whatever the sub-bus answered. Read data is 0 for an unlisted or
       write-only address
   * - ``load_busy``
     - host accesses wait while it is high
   * - ``load_write``
     - a write of a saved register or trim, as a host write
   * - ``save_read``, ``save_address``, ``save_data``
     - a saved register or trim, data two cycles after the address
   * - ``status``, ``ping_held``, ``configuration_loaded``, ``update_image``
     - status register bits 4:0, 5, 6 and 7, all on core_clock
   * - ``run``, ``transmit_enable``
     - control register bits 0 and 1
   * - ``ping_register_hold``
     - bit 0 of the ping register hold register. The register file only keeps
       it, and the sequencer and the quantizer hold their shadows while it is
       set. Reads and saves of the ping registers and trims give the values
       written, held or not
   * - ``ping_period`` to ``report_port``
     - the register values as written, with the clamping below, to be
       shadowed by their users where the register is marked *ping*
   * - ``domain_reset_request``
     - a one-cycle pulse per bit written as 1 to the domain reset register,
       when the write is answered
   * - ``slip_clear``
     - a one-cycle pulse when bit 0 of the flag clear register is written as 1
   * - ``trim_write``, ``trim_element``, ``trim_value``
     - a one-cycle pulse with the element and value, the cycle after every
       write to a trim register, from the host or the load

The ping period, PPS period, PPS tolerance, bottom threshold, addresses and
trims keep all 32 bits. The other registers keep the bits they use and read
back 0 elsewhere. A value outside the listed range is clamped when it is
written (record length and window length to 1 at least, record length to 128
and window length to 16 at most, window start to 127 at most), so a read
returns the value in effect. For example, writing 200 to the record length
reads back 128.

The trims are kept in block RAM for read-back and for the save port, with a
written bit per element that stands in for the reset value of 0x40000000. A
core reset clears the written bits, so every trim reads as unity from the
first cycle after the reset, which matches the quantizer's own reset. Every
output is valid from the first cycle after core_reset ends, and no request
pulse is produced during or because of a reset.

Verification
------------

``make -f tb/unit/host_port/unit.mk unit-host-port`` builds two Verilator
testbenches and runs three simulations, and ``unit-host-port-icarus`` runs both
again in Icarus, where the host port testbench also fails on any unknown value
of a control output after the first reset.

``tb_register_file`` reads and writes all 65,536 addresses and checks the
status against the register table, the reset values, that each forwarded
access reaches exactly its own sub-bus and that every plain access answers in
three cycles. Stub sub-buses answer late (4, 40 and 3,072 cycles) and with
statuses 4, 5 and 8, and the test checks that the answer waits for them. It also
covers the clamping, the pulses, the ping register hold (bit 0 only, a ping
register written and saved under it, cleared by a reset), the status bits 5 to 7, every saved register
on the save port, a save in the same cycles as a host read, a host write held
through a start-up load that writes the same register, and an access in the
first cycle after a reset that cuts a write.

``tb_host_port`` runs the host port with the register file, ``mdio_master``
and the PHY management model (``tb/models/phy_management_model.v``) through an
RGMII PHY model of its own, once with each IDDR pairing, beside stubs of the
hold sub-bus, the flash sub-bus and the readback engine. It compares every
byte of every frame the port sends (ARP reply, replies, reports, readback and
echo replies) with a frame built in the testbench, and the PHY model checks
the preamble, start delimiter, FCS, minimum length and inter-frame gap of
each. The cases of the earlier port are ARP for the local and another address,
writes and reads up to 64 words, a retry, the same sequence from a new session
and from another port, every row of the retry rule, two clients interleaving
writes and retries, a read retried after another client changed the register,
a fifth client that replaces the least recently used entry, retries after an
eviction, every status code, frames with a bad FCS, RX_ER, a wrong MAC, IP,
port or header checksum, a broadcast command, trims, clamping, pulses, a
report alone and a report meeting a command, back-to-back commands, frames of
1,022 and 1,023 bytes, and a reset of each domain in mid-traffic followed by
traffic right after it. The new cases are:

.. list-table::
   :header-rows: 1

   * - Part
     - Cases
   * - action registers
     - multi-word writes over hold, release, PHY management and the flash
       command run nothing and get status 2, a hold refused by a sub-bus that
       answers after 30 cycles, a hold taken, read and released, a hold
       refused with status 8, the ping register hold written, read and
       cleared, and refused together with the release in one write
   * - readback
     - 4 and 256 words with their request fields, engine statuses 7, 4, 2 and 8,
       counts 0 and 257, region 3 and a payload of the wrong length (no engine
       start), a readback after a write, then the write retried (stored reply,
       not run), a readback with the stored sequence and a retried readback
       (both run), a report offered while a readback waits, three 256-word
       readbacks back to back
   * - start-up load
     - a command held while ``load_busy`` is high, a load write of the same
       register meanwhile, the host's value after the load
   * - ICMP echo
     - requests with 0, 32, 37 and 976 data bytes compared byte for byte with
       a reply whose checksums the testbench computes from the reply alone,
       and no reply to a bad ICMP checksum, type 13, type 0, another IP or a
       frame over the buffer
   * - PHY management
     - a write frame and reads of PHY registers 0, 1 and 2, the reply after the
       frame, the interrupt bit set by a link change and cleared by the status
       read, a read of an absent PHY (0xFFFF), MDC period, high and low times,
       MDIO setup and hold and the frame format checked by the model

``make -f tb/unit/host_port/unit.mk unit-host-port-mutants`` plants 35
faults, one at a time, and fails unless a test catches each. The first nine
are those of the earlier port (the IPv4 checksum constant, the session in the
retry match, a single stored reply for every client, older copies executed,
the same entry always replaced, the FCS check, the padding, the read-only
check and one end of a writable range). The others break the action count
rule, the readback's exception from the retry table, the first word fetched,
the words sent with status 4, the region check, the count check, the reply
length, the echo checksum check, the echo reply checksum, the mask of an odd
echo tail, the prefetch credits, the MDC divider, the write turnaround, the
management reply that waits for its frame, the read sample, the wait for the
load, the sub-bus answer, the save timing, the PHY routing, a reset value and
the order of the status bits. The last five make the ping register hold
unwritable in the packet engine's ranges or in the register file, and cut
status 8 to three bits in the register file, in the command reply and in the
readback reply. The tests use the port's own PHY models, so a
shared misreading of the interface description would pass them. The
top-level testbench, with its own PHY model, is the independent check.

Out of context at 160 MHz (``runs/ooc_units.md``), the packet engine reached
178.5 and 170.7 MHz on seeds 1 and 2, the register file 166.4 and 164.4 MHz
and ``mdio_master`` 238.7 and 245.8 MHz. Rerun on the same tools before the
changes for status 8 and the ping register hold, the packet engine reached
184.4 and 181.7 MHz and the register file 169.9 and 164.7 MHz, and after them
166.1 and 182.7 MHz and 166.8 and 166.4 MHz, all above 160 MHz. The pads of
the host port cannot be placed out of context, so the port as a whole is timed
only in the full route.
