Bottom tracking
---------------

In tracking mode (register window mode, bit 0 set) the sequencer places each
ping's bottom window on the bottom that the previous ping saw. While a ping is
recorded, the sequencer keeps the largest ``cell_energy`` of its record and
the first cell that reached it. The bottom of that ping is this cell ``b``
when the largest energy is greater than ``threshold << 18``, where
``threshold`` is the bottom threshold register. Otherwise the ping has no
bottom return.

At the start of ping ``n`` in tracking mode, with ``L`` and ``R`` the window
length and record length that ping ``n`` takes from its registers::

    start(n) = clamp(b - (L - 1) // 2, 0, max(R - L, 0))

when ping ``n - 1`` ended without a drop and found a bottom ``b``. In every
other case, and for ping 0 after a reset, ping ``n`` keeps the window start of
ping ``n - 1``, or the register's value for ping 0. For example, with
``L = 4`` and ``R = 16`` a bottom in cell 9 gives a window over cells 8 to 11,
and a bottom in cell 15 gives cells 12 to 15.

The threshold is the one that ping ``n - 1`` took at its start, and the mode
is the one that ping ``n`` takes. ``L`` and ``R`` are the values after the
sequencer's clamps, and a window length of 0 is placed as a length of 1 (the
ping then reports its window outside the record). Every drop of ping ``n - 1``
counts, including a drop after its window closed, which leaves its report
unflagged.

In fixed mode (bit 0 clear, the reset value) every ping takes the window start
register. A write to the window start register in tracking mode is stored and
takes effect when the mode returns to fixed. The window start in the report
(byte 44) is always the window that the ping used. A window that moves between
pings is correlated as usual (the binning uses the current ping's window cells
in both pings), so tracking never flags a pair by itself.

Report validity
---------------

Flag bit 15 is the velocity-valid bit. It is set exactly when none of bits 0
(dropped), 1 (no partner), 2 (window outside the record), 5 (a window energy is
zero) and 9 (dropped by a domain reset) is set. When it is clear, the
velocities, the coefficient, the lag indices, the interpolations and the phase
are 0. A host therefore needs to test one bit for a velocity, and a zero
velocity with bit 15 set is a measured zero. Bit 15 does not cover the
calibration: flag 14 says only that no configuration copy was loaded from
flash, and a host that writes the trims itself gets calibrated velocities with
flag 14 set, so a host that relies on the saved trims tests flag 14 too.

A drop that the receiver finds at sample index ``k`` enters the report of its
ping only when ``k < (window_start + window_length) × 64``, that is, when the
drop cuts into the window. A drop after the window closes leaves the report as
it would be without the drop, because the window's samples are intact and the
report can already be on the wire. It still leaves the ping's slot
incomplete, so the next ping reports no partner (flag 1). A link stop or a link
domain reset counts as a drop at the first sample index that did not arrive.

An SRAM domain reset during a ping ends that ping's correlation at once. The
MAC array abandons the rest of its pair schedule, the report carries flag 9
with no velocity, and the next ping starts at its period.

Hold and readback
-----------------

The host holds one complete ping by writing its ping count (report bytes 4 to
7) to the hold register, reads any part of it with readback commands, and
releases it with a write to the release register. A held slot is never
written, so while a ping is held, the bank that holds it writes each new ping
into its other slot and correlation goes on.

A readback names the held ping, a region, a word offset and a word count of 1
to 256. Its reply carries the words in order.

.. list-table:: Readback regions
   :header-rows: 1

   * - Region
     - Words
     - Word ``k`` of the region
   * - 0, samples
     - ``record_cells × 4096``
     - SRAM word ``k`` of the slot: cell ``k >> 12``, element ``(k >> 5) & 127``,
       samples ``2(k & 31)`` and ``2(k & 31) + 1``, sent as the bytes I0, Q0,
       I1, Q1 (INT8, two's complement)
   * - 1, exponents
     - ``record_cells × 32``
     - cell ``k >> 5``, the exponents of elements ``4(k & 31)`` to
       ``4(k & 31) + 3``, one byte each in that order
   * - 2, context
     - 8
     - ping count, front-end ping number, record cells, window start, window
       length, sound speed, mounting angle, interval ``T`` (the report's value)

A sample's value is ``q × 2**s`` in the calibrated scale, with ``q`` the INT8
sample and ``s`` its element's exponent in that cell. Words of the samples
region are read from the SRAM and checked for parity. Readback takes only the
bank cycles that the stream writes and the replay leave, so it never delays
either stream. A parity error in any word gives status 7, with the words sent
as read.

Readback rate. A bank spends at most 4,096 of every 51,200 sram_clock cycles of
a cell on stream writes and as many on replay, so at least 84 % of its cycles
are free for readback, about 84 M words/s. The host port is the limit. One
256-word readback takes the command on the wire (90 byte times, 0.72 µs), the
port from the end of the command to the reply (2.8 µs at an idle bank, up to
5.4 µs), and the reply, a frame of 1,090 bytes (14 + 20 + 8 + 20 + 1,024 + 4
of FCS) plus 20 byte times of preamble and gap (8.88 µs at 1 Gb/s), about
15.0 µs in all. Taking one command at a time with a host turnaround of ``t``
µs, a full-length ping (128 cells, 524,288 words) needs 2,048 readbacks and
takes ``2,048 × (15.0 + t)`` µs, 30.7 ms for ``t = 0`` and 51 ms for a host
that answers within 10 µs. The full-length run measures it.

Ping context. The sequencer keeps the eight context words of each slot from
the ping's start and its interval ``T``, so the context of a held ping stays
readable after its report has left.

Flash and boot
--------------

The configuration flash is a 128 Mbit SPI NOR device with 64 KB sectors and
256-byte pages, reached through the shared configuration pins and USRMCLK. The
agent uses only the commands read (0x03), write enable (0x06), page program
(0x02), sector erase (0xD8) and read status (0x05, bit 0 busy). Its SPI clock
is core_clock divided by 4 (30 MHz). It holds write protect low and hold high,
and never writes the flash's status register.

.. list-table:: Flash layout
   :header-rows: 1

   * - Address
     - Content
     - Program and erase
   * - 0x000000 to 0x3FFFFF
     - golden image
     - protected
   * - 0x400000 to 0x7FFFFF
     - update image
     - allowed while the boot record is empty
   * - 0x800000 to 0xFBFFFF
     - free
     - allowed
   * - 0xFC0000, 0xFD0000
     - configuration copies 0 and 1, one sector each
     - protected
   * - 0xFE0000, 0xFF0000
     - boot record copies 0 and 1, one sector each
     - protected

Words in flash are big-endian. A configuration copy holds the magic
0x43464731, a sequence count, a value count ``N``, ``N`` values of the saved
registers in this order, and the CRC-32 of all the words before it (the CRC of
the link frame, over their bytes): 0x0010 to 0x0019, 0x0020 to 0x0027 and the
trims 0x0100 to 0x017F. This image writes ``N = 146``, so 150 words. A copy
with ``N`` from 1 to 16,380 is read and checked whole, and its first
``min(N, 146)`` values are loaded in that order, so a later image that saves
more registers after these leaves a copy that this one still loads, and
registers a shorter copy does not reach keep their reset values. A boot record copy holds the magic
0x424F4F54, a sequence count, the state (0 empty, 1 armed, 2 tried, 3
confirmed) and the CRC-32 of those three words. A copy is valid when its magic
and CRC are right, and of two valid copies the newer one counts, where ``a`` is
newer than ``b`` when ``(a - b) mod 2**32`` is between 1 and ``2**31 - 1``. If
neither of two valid copies is newer (equal counts, or counts exactly ``2**31``
apart), copy 0 counts. A boot record copy whose state is above 3 is not valid.
A missing record counts as empty.

A copy is written by erasing the sector of the copy that does not count (copy
0 when neither is valid), programming it with the sequence count of the
counting copy plus one (1 when there is none), and reading it back. The new
copy counts only if the read-back shows it valid with the new sequence count
and state. If the read-back fails, or the flash stays busy for more than 5 s,
the copy that counted before still counts and the command, already answered,
has no effect. A power loss or core reset before the last page of the new
copy is programmed leaves the counting copy as it was, so the older state
loads. After that page the new copy is whole and valid, so the newer state
loads even though the read-back did not run. A register written while a save
runs is saved with its old or its new value, so a host writes no saved
register until the busy bit has cleared.

After every core reset the agent waits until the flash has finished any
program or erase that the reset cut into, reads both boot record copies and
both configuration copies and writes the newest valid configuration into the
registers, which takes about 0.4 ms with this image's copies (a copy of
16,380 values adds about 19 ms, at about 35 core cycles a byte). Flag 14 of the reports is clear when a
valid copy was loaded, or a save has since written one, and set otherwise.
Host commands wait during the load. At power-up only, the golden image then
applies the boot rule of the section on dual boot and updates: with the record
at armed it writes tried, reads it back and reboots (it stays if the read-back
fails), with confirmed it reboots, and otherwise it stays.

The host drives the agent through the flash address register, the page
buffer (256 bytes, byte ``4k`` in bits 31:24 of buffer word ``k``) and the
flash command register. A command write is checked, started and answered at
once, and the host polls the busy bit of the flash status register.

.. list-table:: Flash commands
   :header-rows: 1

   * - Value
     - Command
     - Status other than 0
   * - 1
     - read the page at the flash address into the page buffer
     - 2 unless the address is page aligned
   * - 2
     - program the page buffer into the page at the flash address
     - 2 unless page aligned, 5 in a protected region or in the update
       region while the boot record is not empty
   * - 3
     - erase the sector at the flash address
     - 2 unless sector aligned, 5 in a protected region or in the update
       region while the boot record is not empty
   * - 4
     - save the saved registers' present values as a new configuration copy
     -
   * - 5
     - write the boot record at armed
     - 6 in the update image
   * - 6
     - write the boot record at empty
     - 
   * - 7
     - confirm: write the boot record at confirmed
     - 6 in the golden image, or unless the record is tried
   * - 8
     - reboot into the update image
     - 6 in the golden image with the record at empty or tried, 8 in the
       update image
   * - 9
     - reboot into the golden image
     - 6 in the update image with the record at armed or confirmed, 8 in the
       golden image

A value outside 1 to 9 gives status 2. Every command returns status 4 while
the agent is busy with an earlier one, with the boot rule's write, or after it
has rebooted, and a page buffer access returns status 4 while command 1 or 2
runs. A reboot answers first and then drives ``programn_drive`` low 2,400
core cycles (20 µs) later, once the reply has left, and keeps it low. In the
golden image with the record at armed, the reboot first writes tried as at
power-up (an erase and a program, up to a few seconds with a real flash), and
PROGRAMN falls once that write has ended and 2,400 cycles have passed since
the answer, or the image stays if the write fails. The update image reboots
into the golden image with command 9, which the golden image would follow by
starting the update again under an armed or confirmed record, so command 9
needs the record at empty or tried. Each reboot names its target, so a retry
whose reply was lost and that reaches the image that came up is refused with
status 8 and never runs twice.

A new update is therefore written in three steps from either image: the
record is set to empty (command 6), the update region is erased and
programmed, and the record is armed from the golden image (command 5). While
the record is empty the golden image stays at every power-up, so a power loss
in the middle of the update region leaves a unit that boots golden. An update
that has been confirmed can only be replaced this way, and the new one makes
its own trial.

Simulation covers the agent, the flash model and the boot rule, with the
device's reconfiguration modelled by the testbench as a power cycle or a
reload of the other image. It does not show the ECP5 configuration engine,
the bitstream's boot address, the PROGRAMN timing or the flash's real erase
and program times, and none of these has been tried on hardware.

ICMP echo and PHY management
----------------------------

The packet engine answers an ICMP echo request (type 8, code 0) to the local
IPv4 address whose ICMP checksum is right, with an echo reply (type 0) to the
sender that carries the same identifier, sequence and data. The reply's IPv4
header is built like every other (identification counter, TTL 64,
don't-fragment). A reply whose message is not a whole number of 32-bit words
is followed in the frame by one to three zero bytes, which its IPv4 total
length leaves out. A request whose frame is longer than the receive buffer
(1,022 bytes from the destination address to the FCS, so 976 bytes of echo
data) is dropped, as is any other ICMP message.

The PHY's management interface runs clause 22 frames at an MDC of 2.5 MHz
(core_clock divided by 48). A write to the PHY management register starts one
frame, and its reply leaves when the frame has finished, 25.6 µs later. The
PHY status register shows the synchronized interrupt pin and whether the PHY
is out of reset.

Core domain reset
-----------------

A core reset is requested by bit 4 of the domain reset register, or comes with
the loss of the core PLL's lock. A requested one begins 2,400 core cycles
(20 µs) after the write, so that the command's reply has left, and is held for
64 cycles. It resets everything on core_clock: the registers go to their reset
values and are then loaded from the configuration flash, so the run bit is
clear and pings stop until the host sets it. The start count alone keeps its
value and goes up by one. The ping count starts again at 0,
the slot table is emptied (the first ping after the reset has no partner), a
held ping is released, the retry entries are cleared and the PPS stamper
starts unlocked. A report not yet handed to the transmit MAC is lost.

The other domains keep running. Their crossings into the core are drained
through the reset handshake and their ports report not ready until the core
is out of reset. The link receiver ends the ping in progress and waits for
sample 0 of a new ping, the bank controllers close both streams, and a frame
that the transmit MAC has started goes out whole. The PHY stays out of reset
(``phy_reset_n`` high), so its link and the settings written through the PHY
management register are kept, and the PHY status register shows it out of
reset throughout. Only configuration and a loss of the core PLL's lock reset
the PHY.
