"""Test cases: the host's commands, the script, the device's expected answers and the pings."""

import json
from dataclasses import dataclass, field

import numpy as np

from . import arithmetic as ar
from . import flash as flash_model
from . import host
from .bottom import track
from .device import (BOOT_TO_HOST_US, PING_REGISTER_ADDRESSES, Deferred, Device,
                     minimum_period_us)
from .echoes import EchoSettings, Seabed, array_velocity
from .exact import FLAG_NO_CONFIGURATION, FLAG_STRETCHED, FLAG_VIRTUAL_EDGE, FLAG_SLIP
from .ping import Settings, unity_trims

PING_REGISTERS = ("period_us", "record_cells", "window_start", "window_length",
                  "sound_speed", "mounting")
TRACKING_REGISTERS = ("window_mode", "bottom_threshold")
SETTING_NAMES = PING_REGISTERS + TRACKING_REGISTERS
FAULT_KINDS = ("crc", "ping_number", "index_gap")
PPS_EVENT_KINDS = ("glitch", "stop", "start")

# Nominal timing for expected.hex and the order of script steps, in us. The
# PHY model passes frames about 1,110 us after power-up, and a command with
# its reply takes a few microseconds.
PHY_UP_US = 1110
COMMAND_US = 4
LOCK_WAIT_US = 700
READBACK_US = 15
POLL_US = 500

# A cut this long after the last page program of a copy falls after the
# flash model's 7 us program time, and for a configuration copy before the
# agent's read-back ends (160 us for 600 bytes at 30 MHz).
PROGRAMMED_CUT_US = 30
CORE_RESET_WAIT_US = 600

# A transmit reset loses the reply of its own command, so the host retries
# after a short time-out and accepts a cut frame in the window.
DEFAULT_REPLY_TIMEOUT_US = 200
RESET_REPLY_TIMEOUT_US = 20
CUT_WINDOW_US = 40
TRANSMIT_RESET_DELAY_US = 2
RECEIVE_RESET_DELAY_US = 2

# Front-end timing at the pins: first frame 20 us after the trigger, one
# frame per 8 us, 131 symbols of 40 ns on each lane.
LINK_LATENCY_US = 20
FRAME_US = 8
FRAME_ON_WIRE_US = 5.24

# Polls come from their own client and session. Each poll step owns a block
# of sequence numbers, because the testbench adds one for every attempt.
POLL_SESSION = 0x504F4C4C
POLL_SEQUENCE_BLOCK = 1 << 20
FLASH_IDLE_MASK = 0x21

# cycles from hold_write to the cycle in which the sequencer takes the hold,
# counted back from ping_start
HOLD_TAKEN_CYCLES = 3

# frame bytes after the MAC addresses that the receive buffer holds
RECEIVE_BUFFER_BYTES = 1022

ACTION_KINDS = {
    "write", "read", "hold", "release", "hold_read", "readback", "readback_all", "flash",
    "page_write", "page_read", "flash_wait", "flash_dump", "power_cycle", "await_boot",
    "core_reset", "domain_reset", "force_reset", "hold_reset", "send_at_reset_end",
    "first_link_frame", "first_access_sram", "hold_at_start", "icmp", "mdio",
    "phy_interrupt", "wait_us", "drop_replies", "reply_timeout_us", "pps_stop", "pps_start",
    "phy_allow_cut", "register_at_reset_end", "retry", "trims",
}
ANCHORS = ("trigger", "boot", "readback")


@dataclass
class PpsEvent:
    edge: int           # anchor, the edge count seen at the pin (1 is the first)
    offset_us: int
    kind: str
    value: int          # pulse width of a glitch, period of a start


@dataclass
class Command:
    payload: bytes
    frame: bytes
    reply: object           # bytes, a Deferred, or None for a frame that must draw no reply
    purpose: str
    clears_slip: bool = False
    optional: bool = False      # its reply may be lost in a reset
    kind: str = "reply"         # reply, poll, icmp or dropped: the observation line it draws
    poll: tuple = None          # (mask, value) of a poll
    time_us: float = 0          # nominal time it is sent
    dropped: bytes = None       # reply to the first attempt, which the PHY model drops


@dataclass
class Phase:
    pings: int
    setup: str                          # registers, flash or none
    settings: dict                      # register name -> value written by the setup
    changes: dict                       # ping of the phase -> {register name: value}
    actions: list
    end: dict


@dataclass
class Case:
    name: str
    description: str
    seed: int
    pings: int                          # pings of every phase
    first_ping_number: int
    settings: Settings                  # phase 0's settings, for the echoes
    changes: dict                       # trigger index -> {register name: value}
    pps_period_us: int
    pps_tolerance: int
    motion: tuple                       # forward, starboard, down in m/s
    echo: EchoSettings
    correct_trims: bool
    faults: dict                        # trigger index -> [(kind, sample)]
    extra_frames: int
    phases: list = field(default_factory=list)
    link_stops: dict = field(default_factory=dict)      # ping -> (offset us, duration us)
    domain_resets: dict = field(default_factory=dict)   # ping -> (domain, offset us)
    pps_events: list = field(default_factory=list)
    flag_clears: list = field(default_factory=list)     # pings that must see the slip cleared
    session_checks: bool = False
    retry_table_checks: bool = False
    sram_parity_fill: bool = False
    flash: dict = field(default_factory=dict)
    stale_sample_zero: list = field(default_factory=list)  # pings whose arm sees a stale sample 0
    echo_scale: dict = field(default_factory=dict)      # ping -> factor on the raw samples
    zero_cells: dict = field(default_factory=dict)      # ping -> cells sent as zeros
    bottom_walk: float = 0.0                            # bottom cells moved per ping
    source: dict = field(default_factory=dict)

    @property
    def pps_period(self):
        return self.pps_period_us * 120

    def ping_settings(self, trims):
        return plan(self, trims).settings


def _register(key, path):
    if key not in SETTING_NAMES:
        raise ValueError(f"{path}: unknown setting {key!r}")
    return True


def _phase(source, path, default_settings):
    pings = int(source.get("pings", 0))
    setup = source.get("setup", "registers" if pings else "none")
    if setup not in ("registers", "flash", "none"):
        raise ValueError(f"{path}: setup must be registers, flash or none")
    if pings and setup == "none":
        raise ValueError(f"{path}: a phase with pings needs a setup")
    settings = dict(default_settings)
    settings.update({k: int(v) for k, v in source.get("settings", {}).items() if _register(k, path)})
    changes = {}
    for change in source.get("changes", []):
        ping = int(change["ping"])
        if not 2 <= ping < pings:
            raise ValueError(f"{path}: a change must take effect at ping 2 or later, "
                             f"before the last ping")
        changes[ping] = {key: int(value) for key, value in change.items()
                         if key != "ping" and _register(key, path)}
    end = dict(source.get("end", {"kind": "stop" if pings else "none"}))
    if end["kind"] not in ("stop", "core_reset", "power_cycle", "none"):
        raise ValueError(f"{path}: unknown phase end {end['kind']!r}")
    if end["kind"] != "none" and not pings:
        raise ValueError(f"{path}: a phase without pings ends with none")
    actions = list(source.get("actions", []))
    for action in actions:
        if action.get("kind") not in ACTION_KINDS:
            raise ValueError(f"{path}: unknown action {action.get('kind')!r}")
        anchor = action.get("at")
        if anchor is not None and sum(key in anchor for key in ANCHORS) != 1:
            raise ValueError(f"{path}: an action anchor names one of {ANCHORS}")
    return Phase(pings, setup, settings, changes, actions, end)


def load(path):
    with open(path) as stream:
        source = json.load(stream)
    name = source.get("name") or path.rsplit("/", 1)[-1].removesuffix(".json")
    known = {"name", "description", "seed", "pings", "front_end_first_ping", "settings",
             "changes", "pps", "motion", "echo", "trims", "faults", "extra_frames",
             "link_stops", "domain_resets", "flag_clears", "session_checks",
             "retry_table_checks", "sram_fill", "setup", "actions", "end", "phases", "flash",
             "stale_sample_zero", "echo_scale", "zero_cells", "bottom_walk", "measure",
             "plusargs"}
    unknown = set(source) - known
    if unknown:
        raise ValueError(f"{path}: unknown keys {sorted(unknown)}")

    base = {key: int(value) for key, value in source["settings"].items() if _register(key, path)}
    phases = [_phase(source, path, base)]
    for later in source.get("phases", []):
        phases.append(_phase(later, path, base))
    for previous, phase in zip(phases, phases[1:]):
        if previous.end["kind"] == "none" and previous.pings:
            raise ValueError(f"{path}: a phase with pings must end before the next")
    pings = sum(phase.pings for phase in phases)
    first_changes = {p: c for p, c in phases[0].changes.items()}

    faults = {}
    for fault in source.get("faults", []):
        if fault["kind"] not in FAULT_KINDS:
            raise ValueError(f"{path}: unknown fault {fault['kind']!r}")
        if int(fault["sample"]) < 1:
            raise ValueError(f"{path}: a fault in sample 0 leaves the ping start undefined")
        faults.setdefault(int(fault["ping"]), []).append((fault["kind"], int(fault["sample"])))
    link_stops = {}
    for stop in source.get("link_stops", []):
        ping = int(stop["ping"])
        if not 1 <= ping < phases[0].pings:
            raise ValueError(f"{path}: a link stop must fall in ping 1 or later")
        link_stops[ping] = (int(stop["offset_us"]), int(stop["duration_us"]))
    domain_resets = {}
    for reset in source.get("domain_resets", []):
        ping = int(reset["ping"])
        if not 1 <= ping < phases[0].pings or ping in domain_resets or ping in link_stops:
            raise ValueError(f"{path}: one domain reset or link stop per ping, from ping 1 on")
        if reset["domain"] not in ("link", "sram", "transmit", "receive"):
            raise ValueError(f"{path}: unknown domain {reset['domain']!r}")
        domain_resets[ping] = (reset["domain"], int(reset["offset_us"]))
    pps_source = source["pps"]
    pps_events = []
    for event in pps_source.get("events", []):
        if event["kind"] not in PPS_EVENT_KINDS:
            raise ValueError(f"{path}: unknown PPS event {event['kind']!r}")
        pps_events.append(PpsEvent(int(event["edge"]), int(event["offset_us"]), event["kind"],
                                   int(event.get("width_us", event.get("period_us", 0)))))
    flag_clears = [int(ping) for ping in source.get("flag_clears", [])]
    if any(not 1 <= ping < phases[0].pings for ping in flag_clears):
        raise ValueError(f"{path}: a flag clear must take effect at ping 1 or later")
    if source.get("sram_fill", "random") not in ("random", "parity"):
        raise ValueError(f"{path}: sram_fill must be random or parity")
    motion = source.get("motion", {})
    if source.get("trims", "correct") not in ("correct", "unity"):
        raise ValueError(f"{path}: trims must be correct or unity")
    stale = [int(ping) for ping in source.get("stale_sample_zero", [])]
    if any(not 1 <= ping < phases[0].pings for ping in stale):
        raise ValueError(f"{path}: a stale sample 0 needs a ping before it")

    settings = Settings(**{k: v for k, v in base.items()})
    return Case(
        name=name,
        description=source.get("description", ""),
        seed=int(source["seed"]),
        pings=pings,
        first_ping_number=int(source.get("front_end_first_ping", 1)),
        settings=settings,
        changes=first_changes,
        pps_period_us=int(pps_source["period_us"]),
        pps_tolerance=int(pps_source["tolerance_cycles"]),
        motion=(float(motion.get("forward", 0)), float(motion.get("starboard", 0)),
                float(motion.get("down", 0))),
        echo=EchoSettings(**source.get("echo", {})),
        correct_trims=source.get("trims", "correct") == "correct",
        faults=faults,
        extra_frames=int(source.get("extra_frames", 2)),
        phases=phases,
        link_stops=link_stops,
        domain_resets=domain_resets,
        pps_events=pps_events,
        flag_clears=flag_clears,
        session_checks=bool(source.get("session_checks", False)),
        retry_table_checks=bool(source.get("retry_table_checks", False)),
        sram_parity_fill=source.get("sram_fill", "random") == "parity",
        flash=dict(source.get("flash", {})),
        stale_sample_zero=stale,
        echo_scale={int(e["ping"]): float(e["factor"]) for e in source.get("echo_scale", [])},
        zero_cells={int(e["ping"]): [int(c) for c in e["cells"]] for e in source.get("zero_cells", [])},
        bottom_walk=float(source.get("bottom_walk", 0.0)),
        source=source,
    )


# Trims

def trim_words(trims):
    return [((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF) for i, q in trims]


def trims_of_words(words):
    trims = np.empty((ar.ELEMENTS, 2), dtype=np.int64)
    for e, word in enumerate(words):
        trims[e, 0] = ar.wrap16(word >> 16)
        trims[e, 1] = ar.wrap16(word)
    return trims


def pattern_bytes(seed, count):
    return np.random.default_rng(seed).integers(0, 256, count, dtype=np.uint8).tobytes()


def _configuration_values(case, entry, trims):
    values = {a: host.RESET_VALUES[a] for a in flash_model.SAVED_REGISTERS}
    for name, value in entry.get("settings", {}).items():
        _register(name, case.name)
        values[PING_REGISTER_ADDRESSES[name]] = int(value) & 0xFFFFFFFF
    if entry.get("pps", True):
        values[host.PPS_PERIOD] = case.pps_period
        values[host.PPS_TOLERANCE] = case.pps_tolerance
    kind = entry.get("trims", "correct")
    if kind == "correct":
        words = trim_words(trims)
    elif kind == "unity":
        words = trim_words(unity_trims())
    else:
        raise ValueError(f"{case.name}: configuration trims must be correct or unity")
    for e, word in enumerate(words):
        values[host.TRIM + e] = word
    return values


def initial_flash(case, trims):
    """The flash image at time 0: patterns standing for bitstreams, configuration
    copies and boot records, each whole, with a bad CRC or cut short."""
    image = flash_model.Flash()
    for block in case.flash.get("images", []):
        image.write(int(block["address"]), pattern_bytes(int(block["seed"]), int(block["bytes"])))
    for entry in case.flash.get("configuration", []):
        # A copy of a later image carries more values, here random words.
        count = int(entry.get("count", len(flash_model.SAVED_REGISTERS)))
        if not 1 <= count <= flash_model.MAXIMUM_VALUES:
            raise ValueError(f"{case.name}: a configuration copy holds 1 to "
                             f"{flash_model.MAXIMUM_VALUES} values")
        extra = pattern_bytes(case.seed + 5 + int(entry["copy"]),
                              4 * max(0, count - len(flash_model.SAVED_REGISTERS)))
        content = bytearray(flash_model.encode_configuration(
            int(entry["sequence"]), _configuration_values(case, entry, trims), count,
            [int.from_bytes(extra[k:k + 4], "big") for k in range(0, len(extra), 4)]))
        _damage(content, entry.get("damage", "none"), case)
        image.write(flash_model.CONFIGURATION_COPIES[int(entry["copy"])], bytes(content))
    for entry in case.flash.get("boot_record", []):
        content = bytearray(flash_model.encode_boot_record(
            int(entry["sequence"]), flash_model.STATE_NAMES[entry["state"]]))
        _damage(content, entry.get("damage", "none"), case)
        image.write(flash_model.BOOT_RECORD_COPIES[int(entry["copy"])], bytes(content))
    return image


def _damage(content, damage, case):
    if damage == "crc":
        content[-1] ^= 0x01
    elif damage == "partial":
        # a program cut after its first page
        content[256:] = b"\xff" * (len(content) - 256)
    elif damage != "none":
        raise ValueError(f"{case.name}: damage must be none, crc or partial")


# Echoes

def echoes(case, structure=None):
    """Raw samples of every ping as the front end sends them, and the trims."""
    structure = structure or plan(case, unity_trims())
    settings = structure.settings
    rng = np.random.default_rng(case.seed)
    frames_per_ping = max([s.record_samples for s in settings] + [64])
    samples = frames_per_ping + case.extra_frames
    for ping in case.stale_sample_zero:
        samples = max(samples, stale_tail_frames(settings[ping - 1].period_us) + 3)
    wavelength = case.settings.sound_speed / 16 / ar.CARRIER_HZ
    seabed = Seabed(samples, rng, case.echo, wavelength)
    trims = seabed.trims() if case.correct_trims else unity_trims()

    forward, starboard, down = case.motion
    velocity_x, velocity_y = array_velocity(forward, starboard, case.settings.mounting)
    result = []
    for k in range(case.pings):
        seconds = settings[k - 1].period_us * 1e-6 if k else 0.0
        displacement = (velocity_x * seconds, velocity_y * seconds, down * seconds)
        raw_i, raw_q = seabed.ping(displacement, k * case.bottom_walk)
        length = settings[k].record_samples + case.extra_frames
        if k + 1 in case.stale_sample_zero:
            length = max(length, stale_tail_frames(settings[k].period_us) + 3)
        raw_i, raw_q = raw_i[:length], raw_q[:length]
        if k in case.echo_scale:
            factor = case.echo_scale[k]
            raw_i = np.round(raw_i * factor).astype(np.int64)
            raw_q = np.round(raw_q * factor).astype(np.int64)
        for cell in case.zero_cells.get(k, []):
            raw_i[cell * ar.CELL_SAMPLES:(cell + 1) * ar.CELL_SAMPLES] = 0
            raw_q[cell * ar.CELL_SAMPLES:(cell + 1) * ar.CELL_SAMPLES] = 0
        result.append((raw_i, raw_q))
    return result, trims


def stale_tail_frames(period_us):
    """Frame m of a ping whose period is 22 + 8m us. Frames m + 1 and m + 2
    of that ping start 6 and 14 us after the next trigger, before the next
    ping's first frame at 20 us, so they carry the wrapped indices 0 and 1."""
    if (period_us - 22) % FRAME_US:
        raise ValueError("a stale sample 0 case needs a period of 22 + 8m us")
    return (period_us - 22) // FRAME_US


def link_frames(case, k, raw_i, raw_q, settings):
    from .link import ping_frames
    offset = None
    if k + 1 in case.stale_sample_zero:
        offset = 0x10000 - (stale_tail_frames(settings[k].period_us) + 1)
    return ping_frames(raw_i, raw_q, case.first_ping_number + k, case.faults.get(k, ()),
                       offset, settings[k].record_samples)


# Plan

@dataclass
class Plan:
    commands: list          # Command, in the order they are sent
    lines: list             # script.txt
    ping_start_us: int      # nominal trigger of ping 0
    pps_start_us: int
    clear_us: list          # nominal times of the slip clears
    settings: list = field(default_factory=list)     # Settings of every ping, trigger order
    entries: list = field(default_factory=list)      # device.PingEntry of every ping
    runs: list = field(default_factory=list)
    boots: list = field(default_factory=list)
    triggers_us: list = field(default_factory=list)
    pps_trains: list = field(default_factory=list)   # [first edge, period, stop or None, with events]
    dumps: list = field(default_factory=list)        # (address, expected bytes, unknown ranges)
    holds: list = field(default_factory=list)        # expected status of each forced hold
    accesses: list = field(default_factory=list)     # domain of each armed first access
    on_time: list = field(default_factory=list)      # pings that must start exactly at the period
    flash: object = None                             # initial flash image
    late: list = field(default_factory=list)         # pings that must start after their period
    register_reads: list = field(default_factory=list)  # (address, value) of forced reads


class Planner:
    """Builds the commands and the script, phase by phase, and drives the device model."""

    def __init__(self, case, trims):
        self.case = case
        self.trims = trims
        self.trim_words = trim_words(trims)
        rng = np.random.default_rng(case.seed + 1)
        self.session = int(rng.integers(1, 1 << 32))
        self.sequence = int(rng.integers(1, 1 << 16))
        other = np.random.default_rng(case.seed + 4)
        self.sessions = {"main": self.session, "other": int(other.integers(1, 1 << 32))}
        self.sequences = {"other": int(other.integers(1, 1 << 16))}
        if self.sessions["other"] == self.session:
            raise ValueError(f"{case.name}: sessions collide, choose another seed")
        self.lost = None           # (command number, runs at the time) of the last lost reply
        self.commands, self.lines = [], []
        self.flash = initial_flash(case, trims)
        self.device = Device(self.flash.copy(), trims_of_words)
        self.device.power_up(0)
        self.reports = 0
        self.time = 0
        self.triggers_us = []
        self.pending = []          # (time, kind, index) of ping starts and ends not yet applied
        self.pps_trains = []
        self.clear_us = []
        self.dumps, self.holds, self.accesses, self.on_time, self.late = [], [], [], [], []
        self.register_reads = []
        self.polls = 0
        self.readbacks = 0
        self.readback_times = {}
        self.ping_start_us = None
        self.pps_start_us = None
        self.ping_offset = 0       # trigger index of the phase's ping 0

    # commands

    def send(self, payload, reply, purpose, other_host=False, clears_slip=False, step="send",
             optional=False, frame=None, kind="reply", poll=None, host_name=None, lost=False):
        """A command frame. With `lost` the PHY model drops its reply, and the
        host goes on without it until a retry action sends the frame again."""
        number = len(self.commands)
        if frame is None:
            frame = host.udp_frame(payload, 0x100 + number, other_host, host_name)
        if lost:
            kind, step = "dropped", "send_nowait"
            self.lines.append("drop_replies 1")
            self.lost = (number, len(self.device.runs))
        self.commands.append(Command(payload, frame, reply, purpose, clears_slip, optional,
                                     kind, poll, self.time))
        self.time += COMMAND_US
        self.lines.append(f"{step} {number}")
        return number

    def next_sequence(self, host_name="main"):
        if host_name != "main":
            sequence = self.sequences[host_name]
            self.sequences[host_name] = (sequence + 1) & 0xFFFFFFFF
            return sequence
        sequence = self.sequence
        self.sequence = (self.sequence + 1) & 0xFFFFFFFF
        return sequence

    def write(self, address, words, purpose, host_name="main", **options):
        payload = host.command(host.OPCODE_WRITE, self.sessions[host_name],
                               self.next_sequence(host_name), address, words)
        status, action = self.device.write(address, list(words))
        self.send(payload, host.write_reply(payload, status), purpose, host_name=host_name,
                  **options)
        return status, action

    def read(self, address, count_or_words, purpose, host_name="main", **options):
        count = count_or_words if isinstance(count_or_words, int) else len(count_or_words)
        payload = host.command(host.OPCODE_READ, self.sessions[host_name],
                               self.next_sequence(host_name), address, count=count)
        status, words = self.device.read(address, count)
        if not isinstance(count_or_words, int) and list(count_or_words) != words:
            raise ValueError(f"{self.case.name}: {purpose} reads {words}, "
                             f"the case expects {list(count_or_words)}")
        self.send(payload, host.read_reply(payload, words, status), purpose, host_name=host_name,
                  **options)
        return words

    # pings

    def apply(self, time):
        """Ping starts and ends of the device model up to `time`."""
        while self.pending and self.pending[0][0] <= time:
            _, kind, index = self.pending.pop(0)
            if kind == "start":
                entry = self.device.start_ping(self.triggers_us[index], self.ping_complete(index))
                if entry.index != index:
                    raise AssertionError("ping order")
                # A record length written by an action, or kept by the ping
                # register hold, moves the end of the ping.
                end = entry.start_us + minimum_period_us(entry.settings.record_cells)
                self.pending = sorted(
                    [(end if (what, number) == ("end", index) else at, what, number)
                     for at, what, number in self.pending],
                    key=lambda item: (item[0], item[1] == "start"))
            elif kind == "end":
                self.device.end_ping(index)

    def ping_complete(self, index):
        """A ping completes unless a link fault, a link stop or a link or SRAM
        reset cuts it (a fault after the record is ignored)."""
        settings = self.device.next_settings()
        if any(sample < settings.record_samples for _, sample in self.case.faults.get(index, ())):
            return False
        if index in self.case.link_stops:
            return False
        return self.case.domain_resets.get(index, ("none",))[0] not in ("link", "sram")

    # phases

    def run(self):
        previous_end = None
        for number, phase in enumerate(self.case.phases):
            begin = self.begin_phase(number, phase, previous_end)
            self.phase(number, phase, begin)
            previous_end = phase.end
        self.apply(float("inf"))
        self.lines += [f"wait_reports {self.reports}", "end"]

    def begin_phase(self, number, phase, previous_end):
        if number == 0:
            return PHY_UP_US
        kind = previous_end["kind"]
        if kind == "core_reset":
            return self.reset_time_us + CORE_RESET_WAIT_US
        if kind == "power_cycle":
            self.lines += [f"wait_boots {len(self.device.boots)}", f"after_us {BOOT_TO_HOST_US}"]
            return self.device.boots[-1].time_us + BOOT_TO_HOST_US
        if kind == "stop":
            self.lines.append(f"wait_reports {self.reports}")
            return self.last_ping_over_us
        return self.time

    def setup(self, number, phase, begin):
        """Registers, PPS and run. Returns the nominal PPS start and the start of
        the phase's ping 0, and the ping registers the phase begins with."""
        case = self.case
        if number == 0 and case.sram_parity_fill:
            self.lines.append("sram_fill 1")
        sent_before = len(self.commands)
        if phase.setup == "registers":
            registers = dict(phase.settings)
            self.write(host.PPS_PERIOD, [case.pps_period, case.pps_tolerance],
                       "PPS period and tolerance")
        else:
            registers = {name: self.device.registers[PING_REGISTER_ADDRESSES[name]]
                         for name in SETTING_NAMES}
            if (self.device.registers[host.PPS_PERIOD], self.device.registers[host.PPS_TOLERANCE]) \
                    != (case.pps_period, case.pps_tolerance):
                raise ValueError(f"{case.name}: the flash configuration's PPS registers differ "
                                 f"from the case's PPS")
        self.lines.append(f"pps_start {case.pps_period_us}")
        pps_start = begin if number == 0 else begin + (len(self.commands) - sent_before) * COMMAND_US
        sent_after_pps = len(self.commands)
        if phase.setup == "registers":
            self.write(host.PING_PERIOD, [registers[name] & 0xFFFFFFFF for name in PING_REGISTERS],
                       "ping registers")
            if any(name in registers for name in TRACKING_REGISTERS):
                self.write(host.WINDOW_MODE, [registers.get(name, 0) & 0xFFFFFFFF
                                              for name in TRACKING_REGISTERS],
                           "window mode and bottom threshold")
            if number == 0 and case.session_checks:
                _session_checks(case, self.session, self.send)
            if number == 0 and case.retry_table_checks:
                _retry_table_checks(case, self.session, self.send, self.commands)
            self.write(host.TRIM, self.trim_words[:64], "trims of elements 0 to 63")
            self.write(host.TRIM + 64, self.trim_words[64:], "trims of elements 64 to 127")
        self.lines.append(f"wait_us {LOCK_WAIT_US}")
        start = pps_start + (len(self.commands) - sent_after_pps) * COMMAND_US + LOCK_WAIT_US + 1
        start += sum(c.reply is None for c in self.commands[sent_before:]) * DEFAULT_REPLY_TIMEOUT_US
        self.pps_trains.append([pps_start, case.pps_period_us, None, number == 0])
        self.write(host.CONTROL, [host.CONTROL_RUN | host.CONTROL_TRANSMIT], "run")
        return pps_start, start, registers

    def phase(self, number, phase, begin):
        self.time = begin
        self.ping_offset = len(self.triggers_us)
        starts = []
        self.phase_settings = dict(phase.settings)
        before = [a for a in phase.actions if a.get("before_setup")]
        if before:
            chain, time = [], begin
            for action in before:
                chain.append((time, None, None, None, self.duration(action), "action", action, True))
                time += self.duration(action)
            self.emit(number, Phase(0, "none", {}, {}, [], {}), [], chain)
            begin = self.time
        if phase.pings:
            pps_start, first, self.phase_settings = self.setup(number, phase, begin)
            if number == 0:
                self.ping_start_us, self.pps_start_us = first, pps_start
            starts = self.nominal_starts(phase, first)
        for k, start in enumerate(starts):
            self.triggers_us.append(start)
            self.pending.append((start, "start", self.ping_offset + k))
        self.pending.sort(key=lambda item: (item[0], item[1] == "start"))
        steps = self.timed_steps(number, phase, starts)
        self.emit(number, phase, starts, steps)

    def nominal_starts(self, phase, first):
        periods = []
        current = self.phase_settings["period_us"]
        for k in range(phase.pings):
            if k in phase.changes and "period_us" in phase.changes[k]:
                current = phase.changes[k]["period_us"]
            periods.append(current)
        starts = [first]
        for k in range(1, phase.pings):
            starts.append(starts[-1] + periods[k - 1])
        self.periods = periods
        return starts

    def timed_steps(self, number, phase, starts):
        """Steps as (nominal time, anchor kind, count, offset, duration, what, argument, chained)."""
        case = self.case
        steps = []
        base = self.ping_offset
        if phase.pings:
            ends = [starts[k] + minimum_period_us(self.record_cells(phase, k))
                    for k in range(phase.pings)]
            self.last_ping_over_us = ends[-1]
            last = phase.pings - 1
            for k in range(phase.pings):
                self.pending.append((ends[k], "end", base + k))
            self.pending.sort(key=lambda item: (item[0], item[1] == "start"))

            clears = case.flag_clears if number == 0 else []
            for ping in sorted(set(phase.changes) | set(clears) | {phase.pings}):
                offset = self.periods[ping - 1] // 2
                time = starts[ping - 1] + offset
                if ping in phase.changes:
                    steps.append((time, "triggers", base + ping, offset, COMMAND_US, "change", ping, False))
                if ping in clears:
                    steps.append((time, "triggers", base + ping, offset, COMMAND_US, "clear", ping, False))
                if ping == phase.pings and phase.end["kind"] == "stop":
                    steps.append((time, "triggers", base + ping, offset, COMMAND_US, "stop", ping, False))
            if phase.end["kind"] in ("core_reset", "power_cycle"):
                offset = int(phase.end["offset_us"])
                steps.append((starts[last] + offset, "triggers", base + last + 1, offset,
                              COMMAND_US, phase.end["kind"], last, False))
            if number == 0:
                for ping, (offset, duration) in case.link_stops.items():
                    steps.append((starts[ping] + offset, "triggers", ping + 1, offset, duration,
                                  "link_stop", duration, False))
                for ping, (domain, offset) in case.domain_resets.items():
                    takes = 2 * COMMAND_US + (RESET_REPLY_TIMEOUT_US if domain == "transmit" else 0)
                    steps.append((starts[ping] + offset, "triggers", ping + 1, offset, takes,
                                  "reset", ping, False))
                _, pps_times = _pps_edges(case, self.pps_start_us, starts[-1] + 1)
                for event, time in zip(case.pps_events, pps_times):
                    takes = event.value if event.kind == "glitch" else 0
                    steps.append((time, "pps", event.edge, event.offset_us, takes, "pps", event, False))

        time = self.time if not starts else starts[0]
        for action in phase.actions:
            if action.get("before_setup"):
                continue
            anchor = action.get("at")
            takes = self.duration(action)
            if anchor is None:
                steps.append((time, None, None, None, takes, "action", action, True))
                time += takes
                continue
            offset = int(anchor.get("offset_us", 0))
            if "trigger" in anchor:
                trigger = base + int(anchor["trigger"])
                time = self.triggers_us[trigger] + offset
                steps.append((time, "triggers", trigger + 1, offset, takes, "action", action, False))
            elif phase.pings:
                raise ValueError(f"{case.name}: boot and readback anchors are for phases "
                                 f"without pings")
            elif "boot" in anchor:
                steps.append((time, "boots", int(anchor["boot"]) + 1, offset, takes, "action",
                              action, False))
            else:
                steps.append((time, "readbacks", int(anchor["readback"]), offset, takes, "action",
                              action, False))
            time += takes
        return steps

    def boot_time(self, boot):
        """Nominal time of boot `boot` (0 is the power-up), known once the
        plan has reached it."""
        if boot < len(self.device.boots):
            return self.device.boots[boot].time_us
        return float("inf")

    def readback_time(self, count):
        return self.readback_times.get(count, self.time)

    def record_cells(self, phase, k):
        cells = self.phase_settings["record_cells"]
        for ping in sorted(phase.changes):
            if ping <= k and "record_cells" in phase.changes[ping]:
                cells = phase.changes[ping]["record_cells"]
        return cells

    def duration(self, action):
        kind = action["kind"]
        if kind in ("readback",):
            return READBACK_US
        if kind == "readback_all":
            cells = self.phase_settings.get("record_cells", 1)
            words = {0: 4096 * cells, 1: 32 * cells, 2: 8}[int(action["region"])]
            words = min(words, int(action.get("words", words)))
            return READBACK_US * -(-words // int(action.get("count", 256)))
        if kind in ("flash_wait",):
            return POLL_US
        if kind == "wait_us":
            return int(action["us"])
        if kind == "power_cycle":
            return int(action.get("off_us", 100)) + BOOT_TO_HOST_US
        if kind == "await_boot":
            return BOOT_TO_HOST_US
        if kind == "core_reset":
            return CORE_RESET_WAIT_US
        if kind == "mdio":
            return 30
        return COMMAND_US

    def emit(self, number, phase, starts, steps):
        case = self.case
        registers = dict(self.phase_settings)
        busy_until = starts[0] if starts else self.time
        anchor = None
        # Steps of a phase with pings are ordered by their nominal time. A
        # phase without pings runs its actions in the order given, because
        # boot and readback anchors have no nominal time before they happen.
        ordered = sorted(steps, key=lambda s: s[0]) if phase.pings else steps
        for time, kind, count, offset, takes, what, argument, chained in ordered:
            if not chained:
                if phase.pings and time < busy_until + 10:
                    raise ValueError(f"{case.name}: step {what} at {time} us comes too close "
                                     f"to the one before")
                if (kind, count) != anchor:
                    self.lines.append(f"wait_{kind} {count}")
                    anchor = (kind, count)
                self.lines.append(f"after_us {offset}")
                if kind == "boots":
                    time = self.boot_time(count - 1) + offset
                elif kind == "readbacks":
                    time = self.readback_time(count) + offset
            if not phase.pings:
                time = max(time, self.time)
            busy_until = max(busy_until, time + takes)
            self.apply(time)
            self.time = time
            if what == "change":
                registers.update(phase.changes[argument])
                for group, address in ((PING_REGISTERS, host.PING_PERIOD),
                                       (TRACKING_REGISTERS, host.WINDOW_MODE)):
                    names = [group.index(n) for n in phase.changes[argument] if n in group]
                    if not names:
                        continue
                    first, last = min(names), max(names)
                    words = [registers.get(group[n], 0) & 0xFFFFFFFF for n in range(first, last + 1)]
                    self.write(address + first, words, f"settings of ping {argument}")
            elif what == "clear":
                self.write(host.FLAG_CLEAR, [1], f"slip clear before ping {argument}",
                           clears_slip=True)
                self.clear_us.append(time)
            elif what == "stop":
                self.write(host.CONTROL, [host.CONTROL_TRANSMIT], "stop")
                self.reports += phase.pings
            elif what == "core_reset":
                self.end_with_core_reset(phase, argument, time)
            elif what == "power_cycle":
                self.end_with_power_cycle(phase, argument, time)
            elif what == "link_stop":
                self.lines.append(f"link_stop {argument}")
            elif what == "reset":
                self.domain_reset_step(argument, registers)
            elif what == "pps":
                if argument.kind == "glitch":
                    self.lines.append(f"pps_glitch {argument.value}")
                elif argument.kind == "stop":
                    self.lines.append("pps_stop")
                else:
                    self.lines.append(f"pps_start {argument.value}")
            elif what == "action":
                self.action(argument, time)
            else:
                raise AssertionError(what)

    def lost_report(self, phase, time):
        """The last ping's report is lost: the reset or power cut must come
        before the end of its record."""
        last = len(self.triggers_us) - 1
        cells = self.record_cells(phase, phase.pings - 1)
        if time - self.triggers_us[last] >= LINK_LATENCY_US + cells * 512:
            raise ValueError(f"{self.case.name}: a phase must end while its last ping is recorded")
        self.reports += phase.pings - 1

    def end_with_core_reset(self, phase, last, time):
        self.lost_report(phase, time)
        self.write(host.DOMAIN_RESET, [1 << host.DOMAIN_BITS["core"]], "core domain reset")
        self.lines += ["pps_stop", f"wait_us {CORE_RESET_WAIT_US}"]
        self.stop_pps(time)
        self.apply(time + 20)
        self.device.core_reset(time + 20)
        self.reset_time_us = time + 20

    def end_with_power_cycle(self, phase, last, time):
        off = int(phase.end.get("off_us", 100))
        self.lost_report(phase, time)
        self.lines += ["pps_stop", f"power_cycle {off}"]
        self.stop_pps(time)
        self.apply(time)
        self.device.power_up(time + off)

    def stop_pps(self, time):
        for train in self.pps_trains:
            if train[2] is None:
                train[2] = time

    def domain_reset_step(self, ping, registers):
        case = self.case
        domain = case.domain_resets[ping][0]
        request = [1 << host.DOMAIN_BITS[domain]]
        purpose = f"{domain} domain reset in ping {ping}"
        words = [registers[name] & 0xFFFFFFFF for name in PING_REGISTERS]
        words += [case.pps_period, case.pps_tolerance]
        if domain == "transmit":
            # The reset lands while the long reply of a trim read is on the
            # line, and it may lose its own reply too.
            self.lines += [f"reply_timeout_us {RESET_REPLY_TIMEOUT_US}",
                           f"phy_allow_cut {CUT_WINDOW_US}"]
            self.read(host.TRIM, self.trim_words[:64], "trim read cut by the transmit reset",
                      step="send_nowait", optional=True)
            self.lines.append(f"wait_us {TRANSMIT_RESET_DELAY_US}")
            self.write(host.DOMAIN_RESET, request, purpose)
            self.lines.append(f"reply_timeout_us {DEFAULT_REPLY_TIMEOUT_US}")
            self.read(host.TRIM, self.trim_words[:64], "trims read right after the transmit reset",
                      step="send_once")
        elif domain == "receive":
            # The frame right behind the reset command arrives in the reset.
            self.write(host.DOMAIN_RESET, request, purpose, step="send_nowait")
            self.read(host.PING_PERIOD, words, "register read cut by the receive reset",
                      step="send_nowait", optional=True)
            self.lines.append(f"wait_us {RECEIVE_RESET_DELAY_US}")
            self.read(host.PING_PERIOD, words, "registers read right after the receive reset",
                      step="send_once")
        else:
            self.write(host.DOMAIN_RESET, request, purpose)
            self.read(host.PING_PERIOD, words, f"registers read right after the {domain} reset",
                      step="send_once")
            if domain == "sram" and ping + 1 < self.case.phases[0].pings:
                self.on_time.append(ping + 1)

    # actions

    def action(self, action, time):
        kind = action["kind"]
        purpose = action.get("purpose", kind.replace("_", " "))
        step = "send_nowait" if action.get("nowait") else "send"
        device = self.device
        sender = {"host_name": action.get("host", "main"), "lost": action.get("reply") == "lost"}
        if sender["host_name"] not in self.sessions or action.get("reply", "kept") not in ("kept", "lost"):
            raise ValueError(f"{self.case.name}: an action's host is main or other, "
                             f"and its reply kept or lost")
        if kind == "write":
            self.write(int(action["address"]), [int(w) for w in action["words"]], purpose, step=step,
                       **sender)
        elif kind == "read":
            self.read(int(action["address"]), int(action.get("count", 1)), purpose, step=step,
                      **sender)
        elif kind == "hold":
            self.write(host.HOLD, [self.ping_name(action)], purpose, step=step, **sender)
        elif kind == "release":
            self.write(host.RELEASE, [0], purpose, step=step, **sender)
        elif kind == "hold_read":
            self.read(host.HOLD, 1, purpose, step=step, **sender)
        elif kind == "readback":
            self.readback(self.ping_name(action), int(action["region"]), int(action.get("offset", 0)),
                          int(action.get("count", 256)), purpose, step,
                          bool(action.get("sram_reset")))
        elif kind == "retry":
            self.retry(purpose)
        elif kind == "trims":
            self.write_trims(action, purpose)
        elif kind == "readback_all":
            entry = device.held
            if entry is None:
                raise ValueError(f"{self.case.name}: readback_all needs a held ping")
            region = int(action["region"])
            words = {0: 4096 * entry.settings.record_cells, 1: 32 * entry.settings.record_cells,
                     2: 8}[region]
            words = min(words, int(action.get("words", words)))
            chunk = int(action.get("count", 256))
            for offset in range(0, words, chunk):
                self.readback(self.ping_name(action), region, offset, min(chunk, words - offset),
                              f"{purpose}, word {offset}", "send")
        elif kind == "flash":
            if "address" in action:
                self.write(host.FLASH_ADDRESS, [int(action["address"])], "flash address")
            value = int(action["command"])
            payload = host.command(host.OPCODE_WRITE, self.session, self.next_sequence(),
                                   host.FLASH_COMMAND, [value])
            status, result = device.write(host.FLASH_COMMAND, [value])
            dropped = None
            if result is not None and result[0] == "reboot":
                device.reboot(self.time)
                if action.get("retried"):
                    # The reply was lost, and the host's retry arrives in the
                    # image that came up, whose retry entries are empty, so
                    # the command runs there again.
                    dropped = host.write_reply(payload, status)
                    status, result = device.write(host.FLASH_COMMAND, [value])
                    if result is not None and result[0] == "reboot":
                        device.reboot(self.time + BOOT_TO_HOST_US)
            self.send(payload, host.write_reply(payload, status), purpose, step=step)
            self.commands[-1].dropped = dropped
        elif kind == "page_write":
            words = action.get("words")
            if words is None:
                data = pattern_bytes(int(action["seed"]), 256)
                words = [int.from_bytes(data[4 * k:4 * k + 4], "big") for k in range(64)]
            self.write(host.PAGE_BUFFER, [int(w) for w in words], purpose)
        elif kind == "page_read":
            self.read(host.PAGE_BUFFER, 64, purpose)
        elif kind == "flash_wait":
            self.poll(host.FLASH_STATUS, FLASH_IDLE_MASK, 0, purpose)
            device.flash_idle()
        elif kind == "flash_dump":
            address, count = int(action["address"]), int(action["bytes"])
            self.lines.append(f"flash_dump {address} {count}")
            self.dumps.append((address, device.flash.read(address, count),
                               list(device.unknown_ranges)))
        elif kind == "power_cycle":
            self.power_cycle(action, time)
        elif kind == "await_boot":
            boots = len(device.boots)
            self.lines += [f"wait_boots {boots}", f"after_us {BOOT_TO_HOST_US}"]
        elif kind == "core_reset":
            self.write(host.DOMAIN_RESET, [1 << host.DOMAIN_BITS["core"]], purpose)
            self.lines.append("pps_stop")
            self.stop_pps(time)
            device.core_reset(time + 20)
            if not action.get("at_reset_end"):
                self.lines.append(f"wait_us {CORE_RESET_WAIT_US}")
        elif kind in ("domain_reset", "force_reset", "hold_reset"):
            bit = host.DOMAIN_BITS[action["domain"]]
            if kind == "domain_reset":
                self.write(host.DOMAIN_RESET, [1 << bit], purpose, step=step)
            elif kind == "force_reset":
                self.lines.append(f"domain_reset {bit}")
            else:
                self.lines.append(f"domain_reset_hold {bit} {int(action['us'])}")
            if action["domain"] == "sram":
                device.sram_reset(time)
        elif kind == "send_at_reset_end":
            domain = host.DOMAIN_BITS[action["domain"]]
            inner = dict(action["command"])
            before = len(self.lines)
            self.action(inner, time)
            step_line = self.lines.pop()
            if not step_line.startswith("send "):
                raise ValueError(f"{self.case.name}: send_at_reset_end takes one command")
            number = int(step_line.split()[1])
            self.lines.append(f"send_at_reset_end {domain} {number} {int(bool(action.get('once')))}")
            self.accesses.append(domain)
        elif kind == "register_at_reset_end":
            address = int(action["address"])
            status, words = device.read(address, 1)
            self.lines.append(f"register_at_reset_end {address}")
            self.accesses.append(4)
            self.register_reads.append((address, words[0]))
        elif kind == "first_link_frame":
            self.lines.append("first_link_frame")
            self.accesses.append(0)
        elif kind == "first_access_sram":
            # The next start waits for the banks, so it comes after its period.
            self.lines.append("first_access_sram")
            self.accesses.append(1)
            self.late.append(len([t for t in self.triggers_us if t <= time]))
        elif kind == "hold_at_start":
            start = self.ping_offset + int(action["start"])
            delay = int(action.get("delay", 0))
            self.lines.append(f"hold_at_start {int(action['ping'])} {start + 1} {delay}")
            # The sequencer takes a hold two cycles after hold_write and makes
            # its start decision a cycle before ping_start, so a request three
            # cycles before ping_start meets the start in the same cycle and
            # comes first (ping sequencer unit description).
            if delay <= -HOLD_TAKEN_CYCLES:
                self.apply(self.triggers_us[start] - 1e-3)
                self.holds.append(device.hold(int(action["ping"])))
                self.apply(self.triggers_us[start])
            else:
                self.apply(self.triggers_us[start])
                self.holds.append(device.hold(int(action["ping"])))
        elif kind == "icmp":
            self.icmp(action, purpose, step)
        elif kind == "mdio":
            word = host.phy_management_word(bool(action.get("read")), int(action["phy"]),
                                            int(action["register"]), int(action.get("data", 0)))
            self.write(host.PHY_MANAGEMENT, [word], purpose, step=step)
        elif kind == "phy_interrupt":
            level = int(action["level"])
            self.lines.append(f"phy_interrupt {level}")
            device.phy_interrupt = bool(level)
            self.lines.append("wait_us 2")
        elif kind == "wait_us":
            self.lines.append(f"wait_us {int(action['us'])}")
        elif kind == "drop_replies":
            self.lines.append(f"drop_replies {int(action['count'])}")
        elif kind == "reply_timeout_us":
            self.lines.append(f"reply_timeout_us {int(action['us'])}")
        elif kind == "phy_allow_cut":
            self.lines.append(f"phy_allow_cut {int(action['us'])}")
        elif kind == "pps_stop":
            self.lines.append("pps_stop")
            self.stop_pps(time)
        elif kind == "pps_start":
            self.lines.append(f"pps_start {self.case.pps_period_us}")
            self.pps_trains.append([time, self.case.pps_period_us, None, False])
        else:
            raise AssertionError(kind)

    def power_cycle(self, action, time):
        """A power cycle, optionally cut into the last flash write: 1 us into
        its erase or first page program, which leaves its range undefined, or
        after its last page program, which leaves it whole."""
        device = self.device
        off = int(action.get("off_us", 100))
        cut = action.get("cut")
        operation = device.agent.last_operation
        if cut is not None and operation is None:
            raise ValueError(f"{self.case.name}: a cut needs a flash write before it")
        if cut == "program" and operation.first_program is not None:
            self.lines += [f"wait_flash_programs {operation.first_program}", "after_us 1"]
        elif cut == "erase" and operation.erase is not None:
            self.lines += [f"wait_flash_erases {operation.erase}", "after_us 1"]
        elif cut == "programmed" and operation.last_program is not None:
            self.lines += [f"wait_flash_programs {operation.last_program}",
                           f"after_us {PROGRAMMED_CUT_US}"]
        elif cut is not None:
            raise ValueError(f"{self.case.name}: cut must be erase, program or programmed, "
                             f"and the last flash write must have one")
        if cut in ("program", "erase"):
            device.power_cut(operation)
            if operation.first_program is not None:
                # page programs after the cut never reach the flash
                device.agent.programs = operation.first_program - (cut == "erase")
        self.lines += ["pps_stop", f"power_cycle {off}"]
        self.stop_pps(time)
        device.power_up(time + off)

    def ping_name(self, action):
        """Hold register word of an action's ping: its start count, the
        present one unless the action gives another, and its ping count."""
        start = int(action.get("start_count", self.device.start_count))
        return host.ping_name(start, int(action["ping"]))

    def retry(self, purpose):
        """The frame of the last command whose reply was lost, sent again. It
        draws the stored reply unless a boot or core reset has cleared the
        retry entries since, and then it runs again."""
        if self.lost is None:
            raise ValueError(f"{self.case.name}: a retry needs a command whose reply was lost")
        number, runs = self.lost
        original = self.commands[number]
        reply = original.reply
        if len(self.device.runs) != runs:
            address = int.from_bytes(original.payload[12:14], "big")
            if original.payload[3] != host.OPCODE_WRITE or address not in (host.HOLD, host.RELEASE):
                raise ValueError(f"{self.case.name}: a retry after a reset is modelled for a "
                                 f"hold or a release")
            words = [int.from_bytes(original.payload[16:20], "big")]
            reply = host.write_reply(original.payload, self.device.write(address, words)[0])
        self.lost = None
        self.send(original.payload, reply, purpose, frame=original.frame)

    def write_trims(self, action, purpose):
        """Trims of `count` elements from `first`, each the case's own trim
        times `gain` and turned by `turn_deg` times its element number."""
        first, count = int(action["first"]), int(action.get("count", 64))
        gain, turn = float(action.get("gain", 1.0)), np.radians(float(action.get("turn_deg", 0)))
        if not (0 <= first and 1 <= count <= 64 and first + count <= ar.ELEMENTS):
            raise ValueError(f"{self.case.name}: trims of elements 0 to 127, at most 64 a command")
        words = []
        for e in range(first, first + count):
            value = complex(*self.trims[e]) * gain * np.exp(1j * turn * e)
            parts = [int(np.round(part)) for part in (value.real, value.imag)]
            if any(not -32768 <= part <= 32767 for part in parts):
                raise ValueError(f"{self.case.name}: trim of element {e} out of 16 bits")
            words.append(((parts[0] & 0xFFFF) << 16) | (parts[1] & 0xFFFF))
        self.write(host.TRIM + first, words, purpose)

    def readback(self, ping, region, offset, count, purpose, step, sram_reset=False):
        """A readback command. One that an SRAM reset meets answers status 4."""
        payload = host.readback(self.session, self.next_sequence(), region, ping, offset, count)
        status, entry = self.device.readback(region, count, ping, offset)
        if sram_reset:
            if status != host.STATUS_OK:
                raise ValueError(f"{self.case.name}: a readback cut by a reset must be valid otherwise")
            status = host.STATUS_NOT_AVAILABLE
        if status == host.STATUS_OK:
            reply = Deferred(lambda resolution, p=payload, e=entry.index:
                             host.readback_reply(p, readback_words(resolution, e, region, offset, count)))
        else:
            reply = host.readback_reply(payload, [], status)
        if region in (0, 1, 2) and 1 <= count <= 256:
            self.readbacks += 1
            self.readback_times[self.readbacks] = self.time
        self.send(payload, reply, purpose, step=step)

    def poll(self, address, mask, value, purpose):
        sequence = (self.polls + 1) * POLL_SEQUENCE_BLOCK
        self.polls += 1
        payload = host.command(host.OPCODE_READ, POLL_SESSION, sequence, address, count=1)
        number = len(self.commands)
        frame = host.udp_frame(payload, 0x100 + number, host="poll")
        self.commands.append(Command(payload, frame, payload[:16], purpose, kind="poll",
                                     poll=(mask, value), time_us=self.time))
        self.time += POLL_US
        self.lines.append(f"poll {number} {mask} {value}")

    def icmp(self, action, purpose, step):
        """An ICMP message from the main host. Only an echo request to the
        local address that fits the receive buffer draws a reply."""
        size = int(action.get("data_bytes", 32))
        variant = action.get("variant", "echo")
        if variant not in ("echo", "bad_checksum", "timestamp", "other_address"):
            raise ValueError(f"{self.case.name}: unknown ICMP variant {variant!r}")
        data = pattern_bytes(self.case.seed + len(self.commands), size)
        number = len(self.commands)
        message = host.icmp_message(13 if variant == "timestamp" else 8, 0, 0x4356, number, data,
                                    checksum_error=variant == "bad_checksum")
        destination = bytes([192, 168, 1, 99]) if variant == "other_address" else host.LOCAL_IP
        frame = host.ipv4_frame(1, message, 0x100 + number, "main", destination)
        answered = variant == "echo" and len(frame) - 12 <= RECEIVE_BUFFER_BYTES
        if variant == "echo" and abs(len(frame) - 12 - RECEIVE_BUFFER_BYTES) < 16:
            raise ValueError(f"{self.case.name}: an echo within 16 bytes of the receive buffer "
                             f"size is left to the unit tests")
        reply = host.icmp_echo_reply(message) if answered else None
        self.commands.append(Command(message, frame, reply, purpose, kind="icmp", time_us=self.time))
        self.time += COMMAND_US
        self.lines.append(f"{step if answered else 'send_stale'} {number}")

    def result(self):
        entries = self.device.pings
        return Plan(self.commands, self.lines, self.ping_start_us or 0, self.pps_start_us or 0,
                    self.clear_us, [e.settings for e in entries], entries, self.device.runs,
                    self.device.boots, self.triggers_us, self.pps_trains,
                    self.dumps, self.holds, self.accesses, self.on_time, self.flash,
                    self.late, self.register_reads)


def readback_words(resolution, index, region, offset, count):
    ping = resolution.pings[index]
    if region == 2:
        settings = ping.settings
        words = [resolution.counts[index], ping.front_end_number & 0xFFFF, settings.record_cells,
                 settings.window_start, settings.window_length, settings.sound_speed & 0xFFFF,
                 settings.mounting & 0xFFFF, resolution.intervals[index]]
        return words[offset:offset + count]
    quantized = ping.quantized()
    result = []
    for k in range(offset, offset + count):
        if region == 0:
            cell, element, pair = k >> 12, (k >> 5) & 127, k & 31
            values = [quantized.q_i[cell, 2 * pair, element], quantized.q_q[cell, 2 * pair, element],
                      quantized.q_i[cell, 2 * pair + 1, element],
                      quantized.q_q[cell, 2 * pair + 1, element]]
        else:
            cell, group = k >> 5, k & 31
            values = [quantized.exponent[cell, 4 * group + e] for e in range(4)]
        word = 0
        for value in values:
            word = (word << 8) | (int(value) & 0xFF)
        result.append(word)
    return result


def plan(case, trims):
    """Host commands in the order they are sent, the script that sends them and
    the device's expected state.

    A settings change, a slip clear or the final stop is sent half a period
    after the trigger of the ping before the one it is meant for. A link stop
    or domain reset comes at its offset after its own ping's trigger, and a
    PPS event at its offset after the PPS edge it names. Actions come at their
    anchor, or right after the action before them.
    """
    planner = Planner(case, trims)
    planner.run()
    return planner.result()


def _pps_edges(case, start_us, horizon_us):
    """Nominal PPS edges in us with the case's glitches, stops and restarts,
    and the time of each PPS event."""
    trains = [[start_us, case.pps_period_us, None]]     # first edge, period, stop
    glitches = []

    def edges():
        result = list(glitches)
        for first, period, stop in trains:
            end = horizon_us if stop is None else min(stop, horizon_us)
            time = first
            while period > 0 and time < end:
                result.append(time)
                time += period
        return sorted(result)

    times = []
    for event in case.pps_events:
        current = edges()
        if not 1 <= event.edge <= len(current):
            raise ValueError(f"{case.name}: PPS edge {event.edge} does not come before its event")
        time = current[event.edge - 1] + event.offset_us
        times.append(time)
        if event.kind == "glitch":
            glitches.append(time)
            continue
        for train in trains:
            if train[2] is None or train[2] > time:
                train[2] = time
        if event.kind == "start":
            trains.append([time, event.value, None])
    return edges(), times


def _session_checks(case, main_session, send):
    """Retry and session rules of the command protocol, on trims 0 to 2.

    The retry carries another value than the command it repeats, so the read
    back shows whether it was executed. The trim writes of the setup come
    later and put the right trims back.
    """
    rng = np.random.default_rng(case.seed + 2)
    first, second = (int(value) for value in rng.integers(1, 1 << 32, size=2))
    if len({first, second, main_session}) != 3:
        raise ValueError(f"{case.name}: sessions collide, choose another seed")
    values = [0x11110001, 0x22220002, 0x33330003, 0x44440004]
    unity = 0x40000000

    def write(session, sequence, address, value):
        return host.command(host.OPCODE_WRITE, session, sequence, address, [value])

    def read(session, sequence):
        return host.command(host.OPCODE_READ, session, sequence, host.TRIM, count=3)

    command = write(first, 1, host.TRIM, values[0])
    send(command, host.write_reply(command), "session A, sequence 1, trim 0")
    retry = write(first, 1, host.TRIM, values[1])
    send(retry, host.write_reply(command), "retry of session A, sequence 1, with another value")
    command = read(first, 2)
    send(command, host.read_reply(command, [values[0], unity, unity]), "read back after the retry")
    command = write(second, 1, host.TRIM + 1, values[2])
    send(command, host.write_reply(command), "session B, sequence 1, trim 1")
    command = write(second, 1, host.TRIM + 2, values[3])
    send(command, host.write_reply(command), "session B, sequence 1, trim 2 from another host",
         other_host=True)
    command = read(second, 2)
    send(command, host.read_reply(command, [values[0], values[2], values[3]]),
         "read back after session B")


def _retry_table_checks(case, main_session, send, commands):
    """Two hosts and a delayed copy against the retry table, on trim 0.

    Host 1 writes trim 0 with sequences 0 and 1, then host 2 writes it with
    its own sequence 1. Host 1 retries its sequence 1 and must draw its own
    stored reply without a second write, and the byte-for-byte copy of its
    sequence 0 that follows must draw nothing. With a single stored reply
    the retry would run again, and so would the copy.
    """
    rng = np.random.default_rng(case.seed + 3)
    first, second = (int(value) for value in rng.integers(1, 1 << 32, size=2))
    if len({first, second, main_session}) != 3:
        raise ValueError(f"{case.name}: sessions collide, choose another seed")
    values = {"old": 0x55550005, "first": 0x66660006, "second": 0x77770007}

    def write(session, sequence, value):
        return host.command(host.OPCODE_WRITE, session, sequence, host.TRIM, [value])

    old = write(first, 0, values["old"])
    send(old, host.write_reply(old), "host 1, sequence 0, trim 0")
    old_frame = commands[-1].frame
    command = write(first, 1, values["first"])
    send(command, host.write_reply(command), "host 1, sequence 1, trim 0")
    retry_frame = commands[-1].frame
    other = write(second, 1, values["second"])
    send(other, host.write_reply(other), "host 2, sequence 1, trim 0", other_host=True)
    send(command, host.write_reply(command), "retry of host 1, sequence 1, after host 2",
         frame=retry_frame)
    send(old, None, "delayed copy of host 1, sequence 0", step="send_stale", frame=old_frame)
    read = host.command(host.OPCODE_READ, first, 2, host.TRIM, count=1)
    send(read, host.read_reply(read, [values["second"]]), "read back of trim 0 by host 1")


def host_commands(case, trims):
    return plan(case, trims).commands


def host_frames(case, trims):
    commands = host_commands(case, trims)
    return ([c.frame for c in commands], [c.payload for c in commands],
            [c.purpose for c in commands])


def script(case):
    """Script lines and the nominal start of ping 0 and of the PPS, in us."""
    result = plan(case, unity_trims())
    return result.lines, result.ping_start_us, result.pps_start_us


def nominal_events(case, ping_start_us=None, pps_start_us=None, structure=None):
    """Trigger, PPS and slip clear times in core cycles for the nominal timing.
    The PPS train of the first phase carries the case's PPS events."""
    structure = structure or plan(case, unity_trims())
    triggers = [round(t * 120) for t in structure.triggers_us]
    horizon = triggers[-1] / 120 + 1 if triggers else 0
    events = [("trigger", t) for t in triggers]
    edges = []
    for first, period, stop, with_events in structure.pps_trains:
        end = horizon if stop is None else min(stop, horizon)
        if with_events:
            edges += [e for e in _pps_edges(case, first, end)[0] if e < end]
            continue
        time = first
        while time < end:
            edges.append(time)
            time += period
    events += [("pps", round(edge * 120)) for edge in edges if triggers and edge * 120 <= triggers[-1]]
    events += [("clear", round(time * 120)) for time in structure.clear_us
               if triggers and time * 120 <= triggers[-1]]
    order = {"pps": 0, "trigger": 1, "clear": 2}
    events.sort(key=lambda event: (event[1], order[event[0]]))
    return events


def nominal_run_starts(structure):
    """Core cycle at which every run begins: boots and core resets, in order."""
    return [round(run.start_us * 120) for run in structure.runs]


def received_pings(case, structure, link_data):
    """Pings as the receiver takes them, run by run, with the windows that
    bottom tracking gives.

    A link stop drops its ping with cause 6 at the first sample that did not
    arrive. A link domain reset does the same and also sets flag 9. An SRAM
    domain reset sets flag 9 alone. Either reset leaves the slot incomplete,
    so the next ping has no partner. A reset of an Ethernet domain drops
    nothing. A drop after the window closes leaves the report unflagged.
    """
    from .exact import CAUSE_LINK_STOPPED
    from .link import reception, split_frames
    from .ping import Ping
    settings = structure.settings
    pings = []
    for k, data in enumerate(link_data):
        entry = structure.entries[k]
        frames = split_frames(data)
        last_number = None
        if k and structure.entries[k - 1].run == entry.run:
            last_number = pings[-1].front_end_number
            if k in case.stale_sample_zero:
                previous = split_frames(link_data[k - 1])
                tail = stale_tail_frames(settings[k - 1].period_us)
                frames = previous[tail + 1:tail + 3] + frames
                last_number = case.first_ping_number + k - 1
        result = reception(frames, settings[k].record_samples, last_number)
        cause, drop_sample = result.cause, result.drop_sample
        domain = case.domain_resets.get(k, (None, 0))[0]
        if k in case.link_stops or domain == "link":
            offset = case.link_stops[k][0] if k in case.link_stops else case.domain_resets[k][1]
            arrived = link_samples_before(offset, settings[k])
            if arrived < settings[k].record_samples:
                cause, drop_sample = CAUSE_LINK_STOPPED, arrived
        raw_i, raw_q = result.raw_i, result.raw_q
        if raw_i is None:
            raw_i = raw_q = np.zeros((settings[k].record_samples, ar.ELEMENTS), dtype=np.int64)
        if cause and drop_sample is not None:
            raw_i = raw_i.copy()
            raw_q = raw_q.copy()
            raw_i[drop_sample:] = 0
            raw_q[drop_sample:] = 0
        reset_dropped = domain == "sram" or (domain == "link" and cause != 0)
        number = result.number if result.raw_i is not None else 0
        pings.append(Ping(raw_i, raw_q, settings[k], number, cause, reset_dropped,
                          None if domain == "sram" else drop_sample, entry.slot_lost))
    for run in structure.runs:
        members = [pings[index] for index in run.pings if index < len(pings)]
        track(members)
    return pings


def link_samples_before(offset_us, settings):
    """Samples whose frame has fully arrived `offset_us` after the trigger.
    A stop or reset too close to the end of the window is ambiguous and
    refused."""
    arrived = max(0, int((offset_us - LINK_LATENCY_US - FRAME_ON_WIRE_US) // FRAME_US) + 1)
    boundary = settings.window_end * ar.CELL_SAMPLES
    if abs(arrived - boundary) < 3 and arrived < settings.record_samples:
        raise ValueError("a link stop or reset within three samples of the window end is ambiguous")
    return min(arrived, settings.record_samples)


@dataclass
class Resolution:
    """What a deferred reply needs: the received pings, their ping counts and
    the intervals that the observed (or nominal) ping starts give."""
    pings: list
    counts: list
    intervals: list


def compute_reports(case, structure, pings, events, run_starts=None):
    """Bit-exact reports of every ping (None for a lost report) for the
    trigger, PPS and clear events given (core cycles)."""
    from .exact import report
    from .pps import stamps
    triggers = [time for kind, time in events if kind == "trigger"]
    run_starts = run_starts if run_starts is not None else nominal_run_starts(structure)
    reports = [None] * len(pings)
    for number, run in enumerate(structure.runs):
        members = [k for k in run.pings if k < len(pings) and k < len(triggers)]
        if not members:
            continue
        begin = run_starts[number]
        end = run_starts[number + 1] if number + 1 < len(run_starts) else None
        window = [e for e in events if e[1] >= begin and (end is None or e[1] < end)]
        ping_stamps = stamps(case.pps_period, case.pps_tolerance, window)
        for position, k in enumerate(members):
            entry = structure.entries[k]
            if entry.report_lost:
                continue
            interval = triggers[k] - triggers[k - 1] if position else 0
            previous_period = pings[k - 1].settings.period_us if position else None
            stamp = ping_stamps[position]
            flags = 0 if run.configuration_loaded else FLAG_NO_CONFIGURATION
            if previous_period is not None and interval > previous_period * 120:
                flags |= FLAG_STRETCHED
            if stamp.virtual:
                flags |= FLAG_VIRTUAL_EDGE
            if stamp.slip:
                flags |= FLAG_SLIP
            partner = pings[k - 1] if position else None
            reports[k] = report(pings[k], partner, interval, entry.count, stamp.seconds,
                                stamp.cycles, flags)
    return reports


def resolution(structure, pings, events):
    triggers = [time for kind, time in events if kind == "trigger"]
    intervals = []
    for k, entry in enumerate(structure.entries):
        same_run = k and k < len(triggers) and structure.entries[k - 1].run == entry.run
        intervals.append(triggers[k] - triggers[k - 1] if same_run else 0)
    return Resolution(pings, [e.count for e in structure.entries], intervals)
