Flash agent
===========

The flash agent owns the configuration flash after the ECP5 has loaded its
bitstream from it. It loads the saved registers from the newest valid
configuration copy after every core reset, runs the host's flash commands,
writes configuration and boot record copies, and reboots the device through
PROGRAMN. It runs on core_clock and drives the flash pins as a mode 0 SPI
master at core_clock / 4 (30 MHz). The layout of the flash, the formats of the
copies, the commands and their statuses and the boot rule are those of the
specification's flash and boot section and its dual boot and updates section.
This page describes how the agent carries them out.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Content
   * - ``flash_agent``
     - task sequencer, transfer sequencer, host registers, page and load buffer, CRC
   * - ``flash_spi``
     - one byte at a time on the SPI pins, select and deselect timing

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``core_clock``, ``core_reset``
     - in
     - clock and asynchronous reset of the core domain
   * - ``cold_start``
     - in
     - 1 when the present core run began with configuration, read when the load ends
   * - ``update_image``
     - in
     - 1 in the update image, tied to the top level's ``UPDATE_IMAGE``
   * - ``flash_write``, ``flash_read``, ``flash_address[15:0]``, ``flash_write_data[31:0]``
     - in
     - register sub-bus for 0x0030 to 0x003F and 0x0400 to 0x043F
   * - ``flash_page``
     - in
     - 1 when ``flash_address`` lies in the page buffer (0x0400 to 0x043F),
       decoded and registered with the address by the register file
   * - ``flash_done``, ``flash_status[3:0]``, ``flash_read_data[31:0]``
     - out
     - answer one cycle after the request, two for a page buffer read that is served
   * - ``load_busy``
     - out
     - high from reset until the last saved value is written
   * - ``load_write``, ``load_address[15:0]``, ``load_data[31:0]``
     - out
     - one saved value, written as a host write would be
   * - ``save_read``, ``save_address[15:0]``
     - out
     - read of one saved register for a configuration copy
   * - ``save_data[31:0]``
     - in
     - the value, exactly two cycles after ``save_read``
   * - ``configuration_loaded``, ``configuration_valid``
     - out
     - the same signal: a valid configuration copy is in flash and in the registers
   * - ``boot_state[1:0]``
     - out
     - state of the boot record copy that counts (0 empty, 1 armed, 2 tried, 3 confirmed)
   * - ``busy``
     - out
     - bit 0 of the flash status register
   * - ``spi_clock``
     - out
     - to ``USRMCLKI`` of the top level's USRMCLK, whose ``USRMCLKTS`` is tied low
   * - ``spi_select_n``, ``spi_mosi``, ``write_protect_n``, ``hold_n``
     - out
     - flash pins
   * - ``spi_miso``
     - in
     - flash pin
   * - ``programn``
     - out
     - to ``programn_drive``, low to reconfigure

The parameters are ``BUSY_LIMIT`` (600,000,000 cycles, 5 s) and
``REBOOT_DELAY`` (2,400 cycles).

Operation
---------

The agent has two sequencers. The task sequencer walks through the start-up
load, a host command or a copy write, and for each flash access it starts one
transfer and waits for its end. The transfer sequencer turns a transfer into
SPI commands:

.. list-table:: Transfers
   :header-rows: 1

   * - Transfer
     - SPI commands
   * - read
     - 0x03 with the address, then the words, each checked and stored as it arrives
   * - program
     - for every 256-byte page: 0x06, 0x02 with the address and the bytes up to the
       page end, then status polls until the flash is idle
   * - erase
     - 0x06, 0xD8 with the address, then status polls
   * - wait
     - status polls only

A status poll is 0x05 and one byte read, and the poll is repeated until bit 0
(write in progress) is clear. A wait that passes ``BUSY_LIMIT`` cycles ends the
transfer as failed. No real part takes 5 s for a sector erase, so the limit
only stops a flash that is missing or broken.

Every word in flash is big-endian, and the CRC-32 is that of the link frame
(reflected polynomial 0xEDB88320, initial value all ones, final inversion),
formed one byte at a time as the bytes pass. A read transfer checks the magic
in word 0, keeps the sequence count of word 1 and word 2 (the state of a boot
record, the value count ``N`` of a configuration copy), and at the last word
compares the word with the inverted CRC of all the bytes before it. A program
transfer of a copy produces the same words, with the CRC word taken from the
running CRC when its turn comes.

A configuration copy has no fixed length, so the read of one starts with room
for 150 words and takes its real end from word 2. A count from 1 to 16,380
puts the CRC at word ``N + 3``, and the read runs on to it. With a count out of
that range, or a wrong magic, the read ends after word 3, because the copy is
invalid whatever follows and a bad count could run past the sector. For
example, a copy from a later image with ``N = 200`` is read to word 203, its
CRC is checked over all 203 words before it, and its first 146 values are
loaded. A copy with ``N = 100`` loads 100 values, and the last 46 trims keep
their reset values.

The page buffer and the load buffer share one 512-word RAM. Words 0 to 148 of
configuration copy 0 are kept in words 0x000 to 0x094, those of copy 1 in 0x100
to 0x194, and later words of a longer copy are checked but not kept. The page
buffer is words 0x1C0 to 0x1FF. The RAM's read is registered twice, which is
why a page buffer read answers a cycle later than the other registers.

Start-up load
-------------

After every core reset the agent clears the page buffer, waits until the flash
is idle, reads boot record copies 0 and 1 and configuration copies 0 and 1,
and picks the copy that counts in each pair. If a configuration copy counts,
its first ``min(N, 146)`` values go out on the load port, one every four
cycles, in the order of the copy (0x0010 to 0x0019, 0x0020 to 0x0027, 0x0100
to 0x017F). Then ``load_busy`` falls. The wait for an idle flash is there
because a core reset can come while the flash is still erasing a sector for an
earlier command, and a read sent then would be ignored.

A load with two valid configuration copies of this image takes 44,773 cycles
(373 µs) in the unit test (``runs/flash_agent.md``). Most of it is the 1,232
bytes of the four copies and their read commands at 34 cycles a byte on the
pins. With the handshake between bytes a read takes about 35 cycles a byte,
so a longer copy adds that much per byte. A load with one copy of
``N = 16,380`` (the whole 64 KB sector) took 2,313,181 cycles (19.3 ms), so two
such copies would hold the host for about 38 ms. A flash still busy with an erase
adds the rest of the erase.

The copy that counts is chosen by the specification's rule, ties included. The
subtraction of the two sequence counts is registered a cycle before the choice
(state T_COMPARE). With no valid configuration copy nothing is written and
``configuration_valid`` stays low, so every report carries flag 14.

Host registers and commands
---------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Read
     - Write
   * - 0x0030
     - flash address in bits 23:0
     - bits 23:0 are kept, bits 31:24 ignored
   * - 0x0031
     - 0
     - command, status as below
   * - 0x0032
     - flash status (interface register table)
     - status 1
   * - 0x0033 to 0x003F
     - 0, status 1
     - status 1
   * - 0x0400 to 0x043F
     - page buffer word, status 4 while a read or program command runs
     - page buffer word, status 4 while a read or program command runs

A command write is answered in the next cycle. Its status is chosen in this
order: 2 for a value outside 1 to 9, 4 while the agent is busy, then the
command's own checks of the specification's commands table (alignment before
protection). A command that gets status 0 has started. The agent latches the
flash address when the command starts, so the host can set the next address
while it runs.

Erase and program give status 5 in the golden image's region and in the four
copy sectors, and in the update region (0x400000 to 0x7FFFFF) unless the boot
record that counts is empty, a missing record included. The free region is
always open. Commands 5 and 7 are limited by image, but command 6 runs in both,
so a confirmed update can always be replaced. The host empties the record
from the update image and reboots it into golden with command 9, which stays
while the record is empty. The update region is rewritten, and the record is armed from
the golden image, which starts the new update's own trial. A power loss while
the region is rewritten leaves a unit that powers up in golden.

The agent is busy from reset until the load and any boot rule write have ended,
during every command, and for good after it has driven PROGRAMN. The page
buffer belongs to the agent only during commands 1 and 2, so the host can fill
it while an erase runs.

Copy writes
-----------

Commands 4 to 7, command 8 with the record at armed, and the boot rule write a
copy. The target and its sequence count follow the
specification's copy rule. The agent erases the target's sector, programs the
copy (a configuration copy is 150 words with ``N = 146``, 600 bytes in pages of
256, 256 and 88 bytes, and a boot record copy is 16 bytes in one page) and
reads it back. Only when the read-back copy is valid and carries the new
sequence count and state does the target become the copy that counts.

If any step fails (a wait past the busy limit, or a read-back that does not
match), the copy that counted before still counts, and the command, which was
answered with status 0 when it started, has no effect. The host sees this in the
boot record state of the flash status register, or by reading the copy with
command 1.

A power loss or core reset during a copy write touches only the target
sector. Until the last page is programmed the target has no valid CRC, so the
older copy loads at the next start. The CRC is in the last four bytes of that
page, so once the page is programmed the target is whole and carries the newer
sequence count, and it loads even though the agent never read it back. For
example, a power loss while the golden image reads back the tried record at
power-up leaves tried counting, and the next power-up stays in golden without
a trial. The agent does nothing special at either point.

The configuration values come from the register file over the save port while
the bytes go out, one ``save_read`` per word, about 136 cycles apart. A
register that the host writes while a save runs is saved with its old or its
new value, and two registers written in one command can be saved one old and
one new (report MAC high and low, for example), which is why the host writes
no saved register until the busy bit has cleared. A successful save also sets
``configuration_valid``, so flag 14 clears once a valid copy exists.

Boot rule and reboot
--------------------

When the load ends in the golden image with ``cold_start`` set, the agent
applies the boot rule. With the record at armed it writes tried, and after a
good read-back drives PROGRAMN low. With confirmed it drives PROGRAMN low at
once. With empty or tried, or after a core reset that was not a configuration,
it stays. The update image never applies the rule.

A reboot names its target image. Command 8 reboots into the update image and
runs only in the golden image with the record at armed or confirmed. Command 9
reboots into the golden image and runs only in the update image with the
record at empty or tried, because golden would start an armed or confirmed
update again at once. Each gives status 8 in the image that it names, so a
retry whose reply was lost and that reaches the image that came up never runs
again, and status 6 when the record does not allow it.

A reboot answers first and drives PROGRAMN low 2,400 cycles (20 µs) after the
cycle of its answer, so the reply has left. Command 8 with the record at armed
first writes tried as the boot rule does, and PROGRAMN follows when both the
write and the 2,400 cycles are over. If that write fails, the image stays. PROGRAMN then stays low, because the reconfiguration that it
starts also ends the logic that drives it (the pin is open drain with
``OPENDRAIN=ON``).

SPI timing
----------

A bit takes four core cycles. MOSI changes with the falling edge of SCK, SCK
rises two cycles later, and MISO is taken in the middle of the high phase,
three cycles after the falling edge that launched it. Between the bytes of one
command SCK stays low for two more cycles. Select falls together with the
first MOSI bit and rises one cycle after the last falling edge, and it stays
high for at least 18 cycles between commands. Write protect is held low and
hold high. The agent never writes the flash's status register, so write
protect costs nothing and keeps a locked status register locked.

.. list-table:: SPI timing at the FPGA
   :header-rows: 1

   * - Quantity
     - Value
   * - SCK period, high, low
     - 33.3 ns, 16.7 ns, 16.7 ns or longer
   * - MOSI setup to and hold after the SCK rise
     - 16.7 ns each, less the skew between the MOSI and SCK paths
   * - select fall to the first SCK rise
     - 16.7 ns
   * - last SCK rise to select rise
     - 25.0 ns
   * - select high between commands
     - 150.0 ns or more
   * - SCK fall to the MISO sample
     - 25.0 ns

The MISO budget is the one that matters. The SCK path through USRMCLK to the
clock pin, the flash's clock-to-output time and the MISO input path must
together stay below 25 ns less the capture register's setup time. With an
assumed 8 ns for the clock path, 8 ns for the flash and 4 ns for the input
path, 5 ns remain. None of these three figures has been checked against a part
or a board, and nextpnr does not time the path.

Verification
------------

The unit test (``tb/unit/flash_agent``, ``make -f tb/unit/flash_agent/unit.mk
unit-flash-agent``) runs the agent against ``spi_flash_model`` through the
USRMCLK simulation model and 4 ns output and 3 ns input pin delays. The model
erases in 150 µs and programs a page in 7 µs, a thousandth and a hundredth of
a typical part. A register file stand-in takes the load writes and answers save
reads with data that is right only in the second cycle. ``flash_images.py``
writes the flash images and the expected load results with Python's
``zlib.crc32``, and checks the copies that the agent wrote in the same way.

.. list-table:: Unit test scenarios
   :header-rows: 1

   * - Scenario
     - Checked
   * - load
     - no valid copy, one, two with wrapping counts in both directions, counts
       half a turn apart, a wrong CRC, a wrong magic, a boot record state above
       3, a corrupt boot record; every saved value and the load writes' timing
   * - value counts
     - ``N`` of 200 (146 loaded) and 100 (100 loaded, the rest at reset) in
       the newer of two copies, 16,380 (the whole sector read) as the only
       copy; ``N`` of 0, 16,381 and 0x40092 in the newer copy, each with a CRC
       that is right over the words its count would cover, so the older copy
       loads
   * - registers
     - every register and status of the table above, page buffer after reset
   * - commands 1 to 3
     - alignment, every protected region, the page buffer rule, status 4 for
       every command during an erase, AND programming, the last free page
   * - update region
     - erase and program at its first and last sector and page give status 5
       with the record confirmed (update image), armed (golden) and tried
       (update image), and run with it empty in both images; the free region
       with the record confirmed
   * - replacing an update
     - record emptied from the confirmed update, command 8 refused with status
       8, reboot with command 9, golden stays, a power loss in an update
       region erase, golden stays again, armed, trial
   * - save
     - target, sequence count, untouched counting copy, reload after a cold
       start and a core reset
   * - boot record commands
     - 5, 6, 7, 8 and 9 in both images, the trial sequence armed, tried,
       confirmed, with commands 8 and 9 refused in the confirmed update
   * - boot rule
     - every record state at a cold start in both images, armed and confirmed
       after a core reset
   * - reboot
     - commands 8 and 9 in every record state in both images (statuses 0, 6
       and 8), 2,400 cycles exactly or after the tried write
   * - power loss
     - during the erase and the program of a configuration copy (first and
       last page) and the program of a boot record copy, then reload of the
       older copy; during the read-back of a configuration copy, an armed
       record and the boot rule's tried record, then reload of the newer one
   * - read-back failure
     - no new copy counts, no reboot after a failed tried write
   * - core reset during an erase
     - the load waits and then loads
   * - flash stuck busy
     - the load and an erase end at the busy limit

The test made 19,479 checks with none failing, and each of the 41 faults of
``unit-flash-agent-mutants`` made it fail (``runs/flash_agent.md``). The
reboot split added five faults (command 8 accepted in the update image,
command 9 accepted in golden, command 9 under an armed or confirmed record,
command 10 accepted, and command 9 without the reboot delay), and the test
with the reboot cases above, 19,507 checks with none failing, failed on each
of the 46. The model
has its own test, ``unit-flash-model``, in which each of its timing and
protocol checks is given one bad input and must count exactly one error.

Out of context at 160 MHz the agent reached 176.7 and 161.9 MHz on seeds 1
and 2, with 1,321 LUT4, 810 flip-flops, 177 CCU2C and one DP16KD
(``runs/flash_agent.md``), and the same figures again when rerun before the
reboot split. With the split and four-bit statuses it reached 175.4 and 171.4
MHz with 1,274 LUT4, 811 flip-flops, 193 CCU2C and one DP16KD. To get there, the buffer read, the sequence
comparisons, the SPI ready flag, the last-word and page-end flags and the
start of an accepted command were each moved one cycle earlier, the buffer is
never read in a cycle that writes it, and each copy's last value index is kept
instead of its count, so choosing the copy needs no subtraction.

Simulation does not show the ECP5 configuration engine, the bitstream's boot
address, what PROGRAMN does to the device, the USRMCLK path's real delay, or
the flash's real erase and program times. The top-level testbench stands in
for a reconfiguration with a power cycle or a reload of the other image. None
of it has been tried on hardware.
