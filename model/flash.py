"""Configuration flash: layout, configuration copies, boot records and the agent's rules."""

import re
from dataclasses import dataclass, field

from .link import crc32

SIZE = 1 << 24
PAGE = 256
SECTOR = 1 << 16

GOLDEN = 0x000000
UPDATE = 0x400000
FREE = 0x800000
CONFIGURATION_COPIES = (0xFC0000, 0xFD0000)
BOOT_RECORD_COPIES = (0xFE0000, 0xFF0000)

CONFIGURATION_MAGIC = 0x43464731
BOOT_RECORD_MAGIC = 0x424F4F54

EMPTY, ARMED, TRIED, CONFIRMED = 0, 1, 2, 3
STATE_NAMES = {"empty": EMPTY, "armed": ARMED, "tried": TRIED, "confirmed": CONFIRMED}

SAVED_REGISTERS = (list(range(0x0010, 0x001A)) + list(range(0x0020, 0x0028))
                   + list(range(0x0100, 0x0180)))
MAXIMUM_VALUES = 16380          # a copy fills at most its sector

# flash commands
(READ_PAGE, PROGRAM_PAGE, ERASE_SECTOR, SAVE, ARM, EMPTY_RECORD, CONFIRM, REBOOT_UPDATE,
 REBOOT_GOLDEN) = range(1, 10)

STATUS_OK = 0
STATUS_RANGE = 2
STATUS_BUSY = 4
STATUS_PROTECTED = 5
STATUS_NOT_HERE = 6
STATUS_EARLIER_START = 8


def words_bytes(words):
    return b"".join((w & 0xFFFFFFFF).to_bytes(4, "big") for w in words)


def encode_configuration(sequence, values, count=None, extra=()):
    """Magic, sequence count, value count N, N values, CRC-32. This image
    writes N = 146. A longer copy, as a later image may save, carries the
    `extra` words after the saved registers, and a shorter one stops early."""
    count = len(SAVED_REGISTERS) if count is None else count
    known = [values[a] for a in SAVED_REGISTERS[:count]]
    extra = list(extra)[:max(0, count - len(SAVED_REGISTERS))]
    if len(known) + len(extra) != count:
        raise ValueError(f"a copy of {count} values needs {count - len(known)} extra words")
    body = words_bytes([CONFIGURATION_MAGIC, sequence & 0xFFFFFFFF, count] + known + extra)
    return body + crc32(body).to_bytes(4, "big")


def encode_boot_record(sequence, state):
    body = words_bytes([BOOT_RECORD_MAGIC, sequence & 0xFFFFFFFF, state])
    return body + crc32(body).to_bytes(4, "big")


def _words(data):
    return [int.from_bytes(data[k:k + 4], "big") for k in range(0, len(data), 4)]


def configuration_bytes(header):
    """Length of the copy that begins with these 12 bytes, or None when its
    value count is out of range."""
    count = int.from_bytes(header[8:12], "big")
    return 4 * (count + 4) if 1 <= count <= MAXIMUM_VALUES else None


def decode_configuration(data):
    """(sequence, {address: value}) of a valid copy, or None. The CRC covers
    the whole copy, and the first min(N, 146) values are loaded."""
    length = configuration_bytes(data[:12])
    if length is None or len(data) < length:
        return None
    words = _words(data[:length])
    if words[0] != CONFIGURATION_MAGIC or crc32(data[:length - 4]) != words[-1]:
        return None
    return words[1], dict(zip(SAVED_REGISTERS, words[3:-1]))


def decode_boot_record(data):
    """(sequence, state) of a valid copy, or None."""
    words = _words(data[:16])
    if words[0] != BOOT_RECORD_MAGIC or crc32(data[:12]) != words[3] or words[2] > CONFIRMED:
        return None
    return words[1], words[2]


def newer(a, b):
    return 1 <= (a - b) % (1 << 32) <= (1 << 31) - 1


def counting(copies):
    """Index of the copy that counts among two decoded copies, or None."""
    valid = [k for k, copy in enumerate(copies) if copy is not None]
    if not valid:
        return None
    if len(valid) == 1:
        return valid[0]
    first, second = copies[0][0], copies[1][0]
    return 1 if newer(second, first) else 0


def protected(address):
    return address < UPDATE or address >= CONFIGURATION_COPIES[0]


def in_update_region(address):
    return UPDATE <= address < FREE


class Flash:
    """Content of the 128 Mbit device. Program clears bits, erase sets a sector to 0xFF."""

    def __init__(self):
        self.data = bytearray(b"\xff" * SIZE)
        self.erased = []            # sectors erased, in order

    def copy(self):
        other = Flash()
        other.data[:] = self.data
        return other

    def read(self, address, count):
        return bytes(self.data[address:address + count])

    def program(self, address, content):
        """Page program of up to 256 bytes, wrapping inside the page."""
        base = address & ~(PAGE - 1)
        for k, byte in enumerate(content):
            where = base + ((address - base + k) % PAGE)
            self.data[where] &= byte

    def program_run(self, address, content):
        for offset in range(0, len(content), PAGE):
            self.program(address + offset, content[offset:offset + PAGE])

    def erase(self, address):
        base = address & ~(SECTOR - 1)
        self.data[base:base + SECTOR] = b"\xff" * SECTOR
        self.erased.append(base)

    def write(self, address, content):
        """Place bytes as an initial image does (no erase needed)."""
        self.data[address:address + len(content)] = content

    def configurations(self):
        return [decode_configuration(self.read(a, configuration_bytes(self.read(a, 12)) or 12))
                for a in CONFIGURATION_COPIES]

    def boot_records(self):
        return [decode_boot_record(self.read(a, 16)) for a in BOOT_RECORD_COPIES]

    def configuration(self):
        """Values of the counting configuration copy, or None."""
        copies = self.configurations()
        index = counting(copies)
        return None if index is None else copies[index][1]

    def boot_state(self):
        copies = self.boot_records()
        index = counting(copies)
        return EMPTY if index is None else copies[index][1]

    def mem_lines(self):
        """$readmemh lines of every block of bytes other than 0xFF. Blocks
        closer than 16 bytes are joined."""
        blocks = []
        for match in re.finditer(rb"[^\xff]+", self.data):
            if blocks and match.start() - blocks[-1][1] < 16:
                blocks[-1][1] = match.end()
            else:
                blocks.append([match.start(), match.end()])
        lines = []
        for start, end in blocks:
            lines.append(f"@{start:06x}")
            lines.extend(f"{byte:02x}" for byte in self.data[start:end])
        return lines or ["// erased"]


@dataclass
class Operation:
    """A flash write as the device takes it: the range it changes, the
    number of its sector erase and of its first and last page program,
    each counted from 1 since time 0."""

    address: int
    length: int
    erase: int = None
    first_program: int = None
    last_program: int = None


@dataclass
class Agent:
    """The flash agent's state as the host sees it."""

    flash: Flash
    update_image: bool = False
    configuration_loaded: bool = False
    values: dict = field(default_factory=dict)     # saved registers after the load
    programs: int = 0                              # page program commands sent to the device
    erases: int = 0
    last_operation: Operation = None               # the last copy, program or erase

    def load(self):
        """Start-up load after every core reset."""
        values = self.flash.configuration()
        self.configuration_loaded = values is not None
        self.values = dict(values or {})
        return self.values

    @property
    def boot_state(self):
        return self.flash.boot_state()

    def status_word(self, busy=False, loading=False):
        return (int(busy) | int(self.update_image) << 1 | self.boot_state << 2
                | int(self.configuration_loaded) << 4 | int(loading) << 5)

    def _write_copy(self, addresses, decoded, encode):
        """Erase the copy that does not count (copy 0 when neither is valid)
        and program it with the counting copy's sequence count plus one."""
        index = counting(decoded)
        target = 0 if index is None else 1 - index
        sequence = 1 if index is None else (decoded[index][0] + 1) & 0xFFFFFFFF
        content = encode(sequence)
        self.flash.erase(addresses[target])
        self.erases += 1
        self.flash.program_run(addresses[target], content)
        pages = (len(content) + PAGE - 1) // PAGE
        self.last_operation = Operation(addresses[target], len(content), self.erases,
                                        self.programs + 1, self.programs + pages)
        self.programs += pages
        return addresses[target], sequence

    def write_boot_record(self, state):
        return self._write_copy(BOOT_RECORD_COPIES, self.flash.boot_records(),
                                lambda sequence: encode_boot_record(sequence, state))

    def save(self, registers):
        return self._write_copy(CONFIGURATION_COPIES, self.flash.configurations(),
                                lambda sequence: encode_configuration(sequence, registers))

    def command(self, value, address, page_buffer, registers):
        """Status of a flash command and its effect. Returns (status, action),
        where action is None, "reboot" or the page read into the buffer."""
        address &= 0xFFFFFF
        if value == READ_PAGE:
            if address % PAGE:
                return STATUS_RANGE, None
            return STATUS_OK, self.flash.read(address, PAGE)
        if value in (PROGRAM_PAGE, ERASE_SECTOR):
            alignment = PAGE if value == PROGRAM_PAGE else SECTOR
            if address % alignment:
                return STATUS_RANGE, None
            if protected(address) or (in_update_region(address) and self.boot_state != EMPTY):
                return STATUS_PROTECTED, None
            if value == PROGRAM_PAGE:
                self.flash.program(address, page_buffer)
                self.programs += 1
                self.last_operation = Operation(address, PAGE, None, self.programs, self.programs)
            else:
                self.flash.erase(address)
                self.erases += 1
                self.last_operation = Operation(address, SECTOR, self.erases)
            return STATUS_OK, None
        if value == SAVE:
            self.save(registers)
            self.configuration_loaded = True
            return STATUS_OK, None
        if value == ARM:
            if self.update_image:
                return STATUS_NOT_HERE, None
            self.write_boot_record(ARMED)
            return STATUS_OK, None
        if value == EMPTY_RECORD:
            self.write_boot_record(EMPTY)
            return STATUS_OK, None
        if value == CONFIRM:
            if not self.update_image or self.boot_state != TRIED:
                return STATUS_NOT_HERE, None
            self.write_boot_record(CONFIRMED)
            return STATUS_OK, None
        # Each reboot names its target, so a retry that reaches the image
        # that came up is refused and never reboots twice.
        if value == REBOOT_UPDATE:
            state = self.boot_state
            if self.update_image:
                return STATUS_EARLIER_START, None
            if state in (EMPTY, TRIED):
                return STATUS_NOT_HERE, None
            if state == ARMED:
                self.write_boot_record(TRIED)
            return STATUS_OK, "reboot"
        if value == REBOOT_GOLDEN:
            if not self.update_image:
                return STATUS_EARLIER_START, None
            if self.boot_state in (ARMED, CONFIRMED):
                return STATUS_NOT_HERE, None
            return STATUS_OK, "reboot"
        return STATUS_RANGE, None

    def cold_start_reboots(self):
        """Boot rule of the golden image at a cold start: True when it reboots."""
        if self.update_image:
            return False
        state = self.boot_state
        if state == ARMED:
            self.write_boot_record(TRIED)
            return True
        return state == CONFIRMED
