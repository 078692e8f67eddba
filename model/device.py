"""What the image holds as the host sees it: registers, runs, slots, hold, flash agent and PHY.

The case planner drives this model in the order in which the testbench's
steps and the image's ping starts happen, and takes every expected reply from
it. Replies that depend on ping data or on the observed ping starts are left
as Deferred values and are resolved once those are known.
"""

from dataclasses import dataclass, field

from . import flash as flash_model
from . import host
from .ping import Settings

PING_REGISTER_ADDRESSES = {
    "period_us": 0x0010, "record_cells": 0x0011, "window_start": 0x0012,
    "window_length": 0x0013, "sound_speed": 0x0014, "mounting": 0x0015,
    "window_mode": 0x0018, "bottom_threshold": 0x0019,
}
LISTED = set(host.RESET_VALUES) | {host.STATUS, host.DOMAIN_RESET, host.FLAG_CLEAR,
                                   host.RELEASE, host.PHY_STATUS, host.FLASH_COMMAND,
                                   host.FLASH_STATUS}
READ_ONLY = {host.IDENTITY, host.STATUS, host.PHY_STATUS, host.FLASH_STATUS}
WRITE_ONLY = {host.DOMAIN_RESET, host.FLAG_CLEAR, host.RELEASE, host.FLASH_COMMAND}

# PHY management model on the board: address 1 answers, reset values of registers 0 to 3
PHY_ADDRESS = 1
PHY_RESET_REGISTERS = {0: 0x1140, 1: 0x796D, 2: 0x0022, 3: 0x1622}

# Nominal times in us: reconfiguration dark time, the start-up load, and the
# time from a boot until the PHY passes frames and the load is over.
RECONFIGURATION_US = 50
LOAD_US = 400
BOOT_TO_HOST_US = 1500
MINIMUM_PERIOD_EXTRA_US = 578


def minimum_period_us(record_cells):
    return record_cells * 512 + MINIMUM_PERIOD_EXTRA_US


class Deferred:
    """A reply that needs ping data or observed timing: function(resolution) -> bytes."""

    def __init__(self, function):
        self.function = function

    def __call__(self, resolution):
        return self.function(resolution)


def resolve(reply, resolution):
    return reply(resolution) if isinstance(reply, Deferred) else reply


@dataclass
class PingEntry:
    index: int                  # trigger index since time 0
    run: int
    count: int                  # ping count in its run, report bytes 4 to 7
    bank: int
    slot: int
    settings: Settings
    start_us: float
    ended: bool = False
    complete: bool = False
    report_lost: bool = False
    slot_lost: bool = False     # an SRAM reset after the ping was over


@dataclass
class Run:
    start_us: float
    configuration_loaded: bool
    image: int
    pings: list = field(default_factory=list)      # trigger indices
    cause: str = "boot"                            # boot or core_reset


@dataclass
class Boot:
    time_us: float
    image: int
    cause: int                  # 0 power, 1 reconfiguration through programn_drive


class Device:
    def __init__(self, initial_flash, trims_of_words):
        self.flash = initial_flash
        self.agent = flash_model.Agent(self.flash)
        self.trims_of_words = trims_of_words
        self.registers = {}
        self.boots = []
        self.runs = []
        self.pings = []
        self.slots = {}
        self.held = None
        self.flash_busy = False
        self.phy_registers = dict(PHY_RESET_REGISTERS)
        self.phy_read = 0
        self.phy_interrupt = False
        self.programs = 0
        self.erases = 0
        self.unknown_ranges = []            # flash ranges a power cut left undefined
        self.running = False
        self.core_resets = 0                # since the image was configured, modulo 64
        self.active = None                  # settings the last start of the run took

    # boots and resets

    def power_up(self, time_us, image=0, cause=0):
        """Power returns (cause 0) or the device reconfigures (cause 1)."""
        self.boots.append(Boot(time_us, image, cause))
        self.agent.update_image = image == 1
        self.phy_registers = dict(PHY_RESET_REGISTERS)
        self.phy_interrupt = False
        self.flash_busy = False
        self.core_resets = 0
        self._core_reset(time_us, "boot")
        if image == 0 and self.agent.cold_start_reboots():
            self.power_up(time_us + LOAD_US + 100 + RECONFIGURATION_US, 1, 1)

    def reboot(self, time_us):
        """programn_drive from the agent: the other image comes up."""
        image = 1 - self.boots[-1].image
        self.power_up(time_us + 20 + RECONFIGURATION_US, image, 1)

    def core_reset(self, time_us):
        self.core_resets = (self.core_resets + 1) % 64
        self._core_reset(time_us, "core_reset")

    def _core_reset(self, time_us, cause):
        for entry in self.pings:
            if not entry.ended:
                entry.ended = True
                entry.report_lost = True
        self.registers = dict(host.RESET_VALUES)
        self.registers.update(self.agent.load())
        self.slots = {}
        self.held = None
        self.running = False
        self.active = None
        self.runs.append(Run(time_us, self.agent.configuration_loaded, self.boots[-1].image,
                             cause=cause))

    @property
    def image(self):
        return self.boots[-1].image

    @property
    def run(self):
        return self.runs[-1]

    @property
    def start_count(self):
        """Bit 6 the update image, bits 5:0 the core resets since configuration."""
        return (self.image << 6) | self.core_resets

    # pings

    def ping_settings(self):
        r = self.registers
        return Settings(
            period_us=r[0x0010], record_cells=r[0x0011], window_start=r[0x0012],
            window_length=r[0x0013], sound_speed=r[0x0014] & 0xFFFF,
            mounting=r[0x0015] & 0xFFFF, window_mode=r[0x0018], bottom_threshold=r[0x0019],
            trims=self.trims_of_words([r[host.TRIM + e] for e in range(128)]))

    def next_settings(self):
        """Settings that a start takes now: the registers, or those of the
        ping before while the ping register hold is set."""
        if not self.registers[host.PING_REGISTER_HOLD] & 1:
            return self.ping_settings()
        if self.active is None:
            # no start since the core reset: the ping before has the reset values
            registers, self.registers = self.registers, dict(host.RESET_VALUES)
            try:
                return self.ping_settings()
            finally:
                self.registers = registers
        return self.active

    def start_ping(self, time_us, complete):
        run = self.run
        count = len(run.pings)
        bank = count & 1
        slot = 1 if self.held is not None and (self.held.bank, self.held.slot) == (bank, 0) else 0
        self.active = self.next_settings()
        entry = PingEntry(len(self.pings), len(self.runs) - 1, count, bank, slot,
                          self.active, time_us, complete=complete)
        self.pings.append(entry)
        run.pings.append(entry.index)
        self.slots[(bank, slot)] = entry.index
        return entry

    def end_ping(self, index):
        self.pings[index].ended = True

    def sram_reset(self, time_us):
        """An SRAM reset between pings clears the complete bit of the slot
        written last, so the next ping has no partner. A held slot is never
        the write slot and stays."""
        run = self.run
        if not run.pings:
            return
        entry = self.pings[run.pings[-1]]
        if not entry.ended:
            raise ValueError("an SRAM reset in a running ping belongs in domain_resets")
        if self.held is not entry:
            entry.slot_lost = True

    def slot_complete(self, entry):
        return (entry.ended and entry.complete and not entry.report_lost and not entry.slot_lost
                and self.slots.get((entry.bank, entry.slot)) == entry.index)

    def find(self, count):
        """Ping of the present run whose ping count has these low 24 bits, or None."""
        for index in reversed(self.run.pings):
            if self.pings[index].count & host.PING_COUNT_MASK == count & host.PING_COUNT_MASK:
                return self.pings[index]
        return None

    # hold and readback

    def hold(self, word):
        """A write of the hold register: start count in bits 30:24, ping count in 23:0."""
        if (word >> host.START_COUNT_SHIFT) & 0x7F != self.start_count:
            return host.STATUS_EARLIER_START
        entry = self.find(word)
        if self.held is not None or entry is None or not self.slot_complete(entry):
            return host.STATUS_NOT_AVAILABLE
        self.held = entry
        return host.STATUS_OK

    def release(self):
        if self.held is None:
            return host.STATUS_NOT_AVAILABLE
        self.held = None
        return host.STATUS_OK

    def hold_word(self):
        if self.held is None:
            return host.ping_name(self.start_count, 0)
        return (1 << 31) | host.ping_name(self.start_count, self.held.count)

    def readback(self, region, count, ping, offset):
        """(status, entry) of a readback command naming `ping` as the hold
        register does. Status 8 for another start count comes first, then 2
        for a bad region or count, 4 when the ping is not held, and 2 for a
        range outside the region."""
        if (ping >> host.START_COUNT_SHIFT) & 0x7F != self.start_count:
            return host.STATUS_EARLIER_START, None
        if region not in (0, 1, 2) or not 1 <= count <= 256:
            return host.STATUS_COUNT, None
        if self.held is None or (self.held.count ^ ping) & host.PING_COUNT_MASK:
            return host.STATUS_NOT_AVAILABLE, None
        cells = self.held.settings.record_cells
        words = {0: cells * 4096, 1: cells * 32, 2: 8}[region]
        if offset + count > words:
            return host.STATUS_COUNT, None
        return host.STATUS_OK, self.held

    # registers

    def write(self, address, words):
        """Status of a register write and the action it starts, if any."""
        addresses = range(address, address + len(words))
        if not 1 <= len(words) <= 64:
            return host.STATUS_COUNT, None
        if any(a not in LISTED or a in READ_ONLY for a in addresses):
            return host.STATUS_ADDRESS, None
        if any(a in host.ACTION_REGISTERS for a in addresses) and len(words) != 1:
            return host.STATUS_COUNT, None
        if address == host.HOLD:
            return self.hold(words[0]), None
        if address == host.RELEASE:
            return self.release(), None
        if address == host.PHY_MANAGEMENT:
            self.phy_frame(words[0])
            return host.STATUS_OK, None
        if address == host.FLASH_COMMAND:
            return self.flash_command(words[0])
        action = None
        for a, value in zip(addresses, words):
            if a == host.DOMAIN_RESET:
                action = ("domain_reset", value)
            elif a == host.FLAG_CLEAR:
                action = ("flag_clear", value)
            elif a == host.PING_REGISTER_HOLD:
                self.registers[a] = value & 1
            else:
                self.registers[a] = value & 0xFFFFFFFF
                if a == host.CONTROL:
                    self.running = bool(value & 1)
        return host.STATUS_OK, action

    def read(self, address, count):
        addresses = range(address, address + count)
        if not 1 <= count <= 64:
            return host.STATUS_COUNT, []
        if any(a not in LISTED or a in WRITE_ONLY for a in addresses):
            return host.STATUS_ADDRESS, []
        if host.STATUS in addresses:
            raise ValueError("the status register changes with the link and PPS, "
                             "so a case does not read it")
        words = []
        for a in addresses:
            if a == host.HOLD:
                words.append(self.hold_word())
            elif a == host.PHY_MANAGEMENT:
                words.append(self.phy_read)
            elif a == host.PHY_STATUS:
                words.append(int(self.phy_interrupt) | 2)
            elif a == host.FLASH_STATUS:
                words.append(self.agent.status_word(busy=self.flash_busy))
            else:
                words.append(self.registers[a])
        return host.STATUS_OK, words

    def phy_frame(self, word):
        read = bool(word >> 31)
        phy = (word >> 21) & 31
        register = (word >> 16) & 31
        data = word & 0xFFFF
        if read:
            if phy != PHY_ADDRESS:
                self.phy_read = 0xFFFF
            elif register not in self.phy_registers:
                raise ValueError(f"PHY register {register} is not in the PHY model")
            else:
                self.phy_read = self.phy_registers[register]
        elif phy == PHY_ADDRESS and register == 0:
            self.phy_registers[0] = data & 0x7FFF

    # flash agent

    def page_buffer(self):
        return b"".join(self.registers[host.PAGE_BUFFER + k].to_bytes(4, "big") for k in range(64))

    def flash_command(self, value):
        if self.flash_busy:
            return host.STATUS_NOT_AVAILABLE, None
        saved = {a: self.registers[a] for a in flash_model.SAVED_REGISTERS}
        erased = len(self.flash.erased)
        status, result = self.agent.command(value, self.registers[host.FLASH_ADDRESS],
                                            self.page_buffer(), saved)
        for sector in self.flash.erased[erased:]:
            self.unknown_ranges = [(start, size) for start, size in self.unknown_ranges
                                   if not sector <= start < sector + flash_model.SECTOR]
        if status != host.STATUS_OK:
            return status, None
        if isinstance(result, bytes):
            for k in range(64):
                self.registers[host.PAGE_BUFFER + k] = int.from_bytes(result[4 * k:4 * k + 4], "big")
        if result == "reboot":
            return status, ("reboot", None)
        self.flash_busy = True
        return status, None

    def flash_idle(self):
        self.flash_busy = False

    def power_cut(self, operation):
        """A power cut inside a flash write leaves the range it changes undefined."""
        start, length = operation.address, operation.length
        self.flash.data[start:start + length] = b"\xff" * length
        self.unknown_ranges.append((start, length))
        self.flash_busy = False
