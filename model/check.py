"""Compare observed reports with the bit-exact model: python3 -m model.check FOLDER"""

import argparse
import os
import sys

from . import case as cases
from . import link
from .device import resolve
from .ping import unity_trims

REPORT_FIELDS = [
    (0, 2, "magic"), (2, 1, "version"), (3, 1, "type"), (4, 4, "ping count"),
    (8, 4, "PPS seconds"), (12, 4, "PPS cycles"), (16, 4, "interval"),
    (20, 4, "forward velocity"), (24, 4, "starboard velocity"), (28, 4, "downward velocity"),
    (32, 2, "coefficient"), (34, 2, "flags"), (36, 1, "peak lag row"), (37, 1, "peak lag column"),
    (38, 2, "row interpolation"), (40, 2, "column interpolation"), (42, 2, "phase"),
    (44, 1, "window start"), (45, 1, "window length"), (46, 2, "front-end ping number"),
]
DOMAIN_NAMES = {0: "link", 1: "SRAM", 2: "Ethernet transmit", 3: "Ethernet receive", 4: "core"}


class CheckError(Exception):
    pass


class Observed:
    def __init__(self):
        self.events = []        # (trigger | pps, core edge)
        self.reports = []
        self.replies = []       # (payload, events seen before it)
        self.icmp = []
        self.polls = []
        self.dropped = []
        self.boots = []         # (core edge, image, cause)
        self.programn = []
        self.resets = []        # (domain, asserted, released)
        self.dumps = []         # (address, bytes)
        self.holds = []         # (core edge, status)
        self.accesses = []      # (domain, first, second)
        self.registers = []     # (address, value, status) of forced register reads


def parse_observed(path):
    observed = Observed()
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words:
                continue
            try:
                kind, values = words[0], words[1:]
                if kind in ("trigger", "pps") and len(values) == 1:
                    observed.events.append((kind, int(values[0], 10)))
                elif kind == "report" and len(values) == 1:
                    data = bytes.fromhex(values[0])
                    if len(data) != 48:
                        raise ValueError
                    observed.reports.append(data)
                elif kind == "reply" and len(values) == 1:
                    observed.replies.append((bytes.fromhex(values[0]), len(observed.events)))
                elif kind == "icmp" and len(values) == 1:
                    observed.icmp.append(bytes.fromhex(values[0]))
                elif kind == "poll" and len(values) == 1:
                    observed.polls.append(bytes.fromhex(values[0]))
                elif kind == "dropped" and len(values) == 1:
                    observed.dropped.append(bytes.fromhex(values[0]))
                elif kind == "boot" and len(values) == 3:
                    edge, image, cause = (int(v, 10) for v in values)
                    if image not in (0, 1) or cause not in (0, 1):
                        raise ValueError
                    observed.boots.append((edge, image, cause))
                elif kind == "programn" and len(values) == 1:
                    observed.programn.append(int(values[0], 10))
                elif kind == "reset" and len(values) == 3:
                    domain, first, last = (int(v, 10) for v in values)
                    if domain not in DOMAIN_NAMES:
                        raise ValueError
                    observed.resets.append((domain, first, last))
                elif kind == "flash" and len(values) == 2:
                    observed.dumps.append((int(values[0], 16), bytes.fromhex(values[1])))
                elif kind == "hold" and len(values) == 2:
                    observed.holds.append((int(values[0], 10), int(values[1], 10)))
                elif kind == "access" and len(values) == 3:
                    observed.accesses.append(tuple(int(v, 10) for v in values))
                elif kind == "register" and len(values) == 3:
                    observed.registers.append((int(values[0], 16), int(values[1], 16),
                                               int(values[2], 10)))
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot parse {line.strip()!r}") from None
    return observed


def field_differences(expected, observed):
    lines = []
    for offset, size, name in REPORT_FIELDS:
        want = expected[offset:offset + size]
        got = observed[offset:offset + size]
        if want != got:
            lines.append(f"    bytes {offset}-{offset + size - 1} {name}: "
                         f"expected {want.hex()} observed {got.hex()}")
    return lines


def run_starts(plan, observed):
    """Core edge at which each run began: boots and released core resets, in time order."""
    starts = [edge for edge, _, _ in observed.boots]
    starts += [last for domain, _, last in observed.resets if domain == 4]
    return sorted(starts)


def run(folder):
    """Returns (passed, failed, lines)."""
    out = []
    for name in ("case.json", "host.mem", "observed.txt"):
        if not os.path.isfile(os.path.join(folder, name)):
            raise CheckError(f"{folder}: {name} is missing")
    case = cases.load(os.path.join(folder, "case.json"))

    # Link data as sent, checked against the case definition
    structure = cases.plan(case, unity_trims())
    samples, trims = cases.echoes(case, structure)
    plan = cases.plan(case, trims)
    link_data = []
    for k, (raw_i, raw_q) in enumerate(samples):
        path = os.path.join(folder, f"link_{k}.mem")
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
        data = link.read_mem(path)
        if data != b"".join(cases.link_frames(case, k, raw_i, raw_q, plan.settings)):
            raise CheckError(f"{path} does not match {folder}/case.json, rerun the stimulus writer")
        link_data.append(data)
    commands = plan.commands

    observed = parse_observed(os.path.join(folder, "observed.txt"))
    passed = failed = 0

    def result(ok, text):
        nonlocal passed, failed
        out.append(f"{text}: {'pass' if ok else 'FAIL'}")
        if ok:
            passed += 1
        else:
            failed += 1

    # Ping starts and the pings as received
    events = list(observed.events)
    triggers = [e for e in events if e[0] == "trigger"]
    if len(triggers) != case.pings:
        out.append(f"triggers: FAIL {len(triggers)} observed, {case.pings} expected")
        failed += 1
    checked = min(len(triggers), case.pings)
    pings = cases.received_pings(case, plan, link_data[:checked])
    resolution = cases.resolution(plan, pings, events)

    # Replies in the order the commands were sent. A reply may come again
    # when the host retried its command, and the retry of one command by
    # another with the same session and sequence draws the stored reply. A
    # command sent into a domain reset may lose its reply, and a delayed
    # copy of an older command must draw none.
    replying = [k for k, c in enumerate(commands) if c.kind == "reply"]
    expected = {k: resolve(commands[k].reply, resolution) for k in replying}
    position = 0
    clear_events = []

    def skip_delayed_copies():
        nonlocal position, passed
        while position < len(replying) and expected[replying[position]] is None:
            number = replying[position]
            out.append(f"reply {number} ({commands[number].purpose}): none, pass")
            passed += 1
            position += 1

    for reply, event_count in observed.replies:
        skip_delayed_copies()
        while (position + 1 < len(replying) and commands[replying[position]].optional
               and reply != expected[replying[position]]):
            number = replying[position]
            out.append(f"reply {number} ({commands[number].purpose}): lost, as a reset may do")
            position += 1
        if position < len(replying) and reply == expected[replying[position]]:
            number = replying[position]
            out.append(f"reply {number} ({commands[number].purpose}): pass")
            passed += 1
            if commands[number].clears_slip:
                clear_events.append(event_count)
            position += 1
            continue
        if position and reply == expected[replying[position - 1]]:
            continue
        if position < len(replying):
            number = replying[position]
            want = expected[number]
            out.append(f"reply {number} ({commands[number].purpose}): FAIL "
                       f"expected {want.hex() if want is not None else 'none'} observed {reply.hex()}")
        else:
            out.append(f"reply {len(commands)}: FAIL expected none observed {reply.hex()}")
        failed += 1
        position += 1
    skip_delayed_copies()
    for number in replying[position:]:
        if expected[number] is None:
            out.append(f"reply {number} ({commands[number].purpose}): none, pass")
            passed += 1
            continue
        if commands[number].optional:
            out.append(f"reply {number} ({commands[number].purpose}): lost, as a reset may do")
            continue
        out.append(f"reply {number} ({commands[number].purpose}): FAIL missing")
        failed += 1

    # Replies that the PHY model dropped on purpose are a command's reply, and
    # a command sent with its reply lost must have drawn its own
    answers = {bytes(r) for r in expected.values() if r is not None}
    answers |= {c.dropped for c in commands if c.dropped is not None}
    lost = [c for c in commands if c.kind == "dropped"]
    answers |= {c.reply for c in lost}
    for reply in observed.dropped:
        result(reply in answers, f"dropped reply {reply[:16].hex()}")
    for command in lost:
        result(command.reply in observed.dropped,
               f"lost reply ({command.purpose}) {command.reply[:20].hex()}")

    # Polls: the final reply of each poll command
    polls = [c for c in commands if c.kind == "poll"]
    previous = int.from_bytes(polls[0].payload[8:12], "big") - 1 if polls else 0
    for number, command in enumerate(polls):
        if number >= len(observed.polls):
            result(False, f"poll {number} ({command.purpose}) missing")
            continue
        reply = observed.polls[number]
        mask, value = command.poll
        sequence = int.from_bytes(reply[8:12], "big") if len(reply) >= 12 else -1
        ok = (len(reply) == 24 and reply[0:3] == b"\x43\x52\x01" and reply[3] == command.payload[3] | 0x80
              and reply[4:8] == command.payload[4:8] and reply[12:16] == command.payload[12:16]
              and reply[16:20] == bytes(4) and sequence > previous
              and int.from_bytes(reply[20:24], "big") & mask == value)
        previous = sequence
        result(ok, f"poll {number} ({command.purpose}) {reply.hex()}")
    if len(observed.polls) > len(polls):
        result(False, f"{len(observed.polls) - len(polls)} polls more than the script sent")

    # ICMP replies in the order of the answered requests
    answered = [c for c in commands if c.kind == "icmp" and c.reply is not None]
    for number, command in enumerate(answered):
        got = observed.icmp[number] if number < len(observed.icmp) else None
        result(got == command.reply, f"icmp reply {number} ({command.purpose})"
               + ("" if got == command.reply else f" expected {command.reply.hex()} "
                  f"observed {got.hex() if got is not None else 'none'}"))
    if len(observed.icmp) > len(answered):
        result(False, f"{len(observed.icmp) - len(answered)} ICMP datagrams more than expected")

    # Boots and reconfigurations
    want_boots = [(boot.image, boot.cause) for boot in plan.boots]
    got_boots = [(image, cause) for _, image, cause in observed.boots]
    result(want_boots == got_boots, f"boots {want_boots} observed {got_boots}")
    want_programn = sum(cause for _, cause in want_boots)
    result(len(observed.programn) == want_programn,
           f"programn_drive {len(observed.programn)} times, {want_programn} expected")

    # Forced holds, armed first accesses and flash contents
    got_holds = [status for _, status in observed.holds]
    if plan.holds or got_holds:
        result(got_holds == plan.holds, f"forced holds {got_holds}, expected {plan.holds}")
    got_access = [domain for domain, _, _ in observed.accesses]
    if plan.accesses or got_access:
        result(got_access == plan.accesses,
               f"first accesses {got_access}, expected {plan.accesses}")
    for domain, ready, start in observed.accesses:
        if domain == 1:
            result(start - ready == 3, f"ping start {start - ready} cycles after the banks are ready")
        if domain == 4 and plan.register_reads:
            result(start - ready >= 1000, f"register access {start - ready} cycles after the core "
                   f"reset, waiting for the load")
    got_registers = [(address, value) for address, value, status in observed.registers
                     if status == 0]
    if plan.register_reads or observed.registers:
        result(got_registers == plan.register_reads and len(got_registers) == len(observed.registers),
               f"forced register reads {observed.registers}, expected "
               f"{[(a, v, 0) for a, v in plan.register_reads]}")
    for number, (address, want, unknown) in enumerate(plan.dumps):
        if number >= len(observed.dumps):
            result(False, f"flash dump {address:06x} missing")
            continue
        got_address, got = observed.dumps[number]
        mismatch = [k for k in range(len(want)) if k >= len(got) or got[k] != want[k]]
        mismatch = [k for k in mismatch
                    if not any(start <= address + k < start + size for start, size in unknown)]
        ok = got_address == address and len(got) == len(want) and not mismatch
        detail = "" if ok else f" ({len(mismatch)} bytes differ, first at {address + mismatch[0]:06x})" \
            if mismatch else " (address or length)"
        result(ok, f"flash dump {address:06x}, {len(want)} bytes{detail}")

    # Pings that must start at their period
    for k in plan.on_time:
        if k < checked:
            interval = triggers[k][1] - triggers[k - 1][1]
            want = plan.settings[k - 1].period_us * 120
            result(interval == want, f"start of ping {k} on time ({interval} cycles, {want} expected)")

    for k in plan.late:
        if k < checked:
            interval = triggers[k][1] - triggers[k - 1][1]
            want = plan.settings[k - 1].period_us * 120
            result(interval > want, f"start of ping {k} after its period ({interval} cycles, period {want})")

    # Reports, run by run
    for count in reversed(clear_events):
        time = events[count - 1][1] if count else 0
        events.insert(count, ("clear", time))
    events.sort(key=lambda event: (event[1], {"pps": 0, "trigger": 1, "clear": 2}[event[0]]))
    last = triggers[checked - 1][1] if checked else -1
    kept = [e for e in events if e[1] <= last and not (e[0] == "trigger" and e not in triggers[:checked])]
    starts = run_starts(plan, observed)
    if len(starts) != len(plan.runs):
        out.append(f"runs: FAIL {len(starts)} boots and core resets observed, {len(plan.runs)} expected")
        failed += 1
        starts = cases.nominal_run_starts(plan)
    reports = cases.compute_reports(case, plan, pings, kept, starts)
    wanted = [(k, r) for k, r in enumerate(reports) if r is not None]
    lost = [k for k, entry in enumerate(plan.entries) if entry.report_lost]
    expected_count = len([k for k in range(case.pings) if k not in lost])
    for number in range(expected_count):
        if number >= len(observed.reports):
            out.append(f"report {number}: FAIL missing")
            failed += 1
            continue
        if number >= len(wanted):
            out.append(f"report {number}: FAIL no trigger observed for this ping")
            failed += 1
            continue
        k, report = wanted[number]
        want = report.payload()
        got = observed.reports[number]
        label = f"report {number}" + (f" (ping {k})" if k != number else "")
        if want == got:
            out.append(f"{label}: pass (flags {report.flags:04x})")
            passed += 1
        else:
            out.append(f"{label}: FAIL")
            out += field_differences(want, got)
            failed += 1
    for number in range(expected_count, len(observed.reports)):
        out.append(f"report {number}: FAIL unexpected report {observed.reports[number].hex()}")
        failed += 1
    return passed, failed, out


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.check")
    parser.add_argument("folder", help="case folder holding observed.txt")
    args = parser.parse_args(argv)
    try:
        passed, failed, lines = run(args.folder)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("0 passed, 1 failed")
        return 1
    print("\n".join(lines))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
