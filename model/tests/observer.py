"""observed.txt as a testbench in step with the model would write it."""

import os

from model import case as cases
from model import link
from model.device import resolve
from model.ping import unity_trims


def observe(folder, stretch=0, drop_pps=(), lose_optional=False, edit=None):
    """Write observed.txt for the nominal timing, each ping start late by
    `stretch` cycles per ping and some PPS edges left out. `edit(kind, line)`
    may change or drop (None) a line before it is written."""
    case = cases.load(os.path.join(folder, "case.json"))
    structure = cases.plan(case, unity_trims())
    _, trims = cases.echoes(case, structure)
    plan = cases.plan(case, trims)
    data = [link.read_mem(os.path.join(folder, f"link_{k}.mem")) for k in range(case.pings)]
    pings = cases.received_pings(case, plan, data)
    events, count, edge = [], 0, 0
    for kind, time in cases.nominal_events(case, structure=plan):
        if kind == "trigger":
            time += count * stretch
            count += 1
        elif edge in drop_pps:
            edge += 1
            continue
        else:
            edge += 1
        events.append((kind, time))
    events.sort(key=lambda e: (e[1], e[0] != "pps"))
    reports = cases.compute_reports(case, plan, pings, events)
    resolution = cases.resolution(plan, pings, events)

    # (core edge, order, line)
    timed = []
    for boot in plan.boots:
        edge_time = round(boot.time_us * 120)
        if boot.cause:
            timed.append((edge_time - 1, 0, f"programn {edge_time - 1}"))
        timed.append((edge_time, 0, f"boot {edge_time} {boot.image} {boot.cause}"))
    for run in plan.runs:
        if run.cause == "core_reset":
            edge_time = round(run.start_us * 120)
            timed.append((edge_time, 0, f"reset 4 {edge_time - 64} {edge_time}"))
    for kind, time in events:
        if kind != "clear":
            timed.append((time, 1, f"{kind} {time}"))
    polls = 0
    for command in plan.commands:
        time = round(command.time_us * 120) + 240
        if command.dropped is not None:
            timed.append((time, 2, f"dropped {command.dropped.hex()}"))
        if command.kind == "dropped":
            timed.append((time, 2, f"dropped {command.reply.hex()}"))
        elif command.kind == "reply" and command.reply is not None:
            if lose_optional and command.optional:
                continue
            timed.append((time, 2, f"reply {resolve(command.reply, resolution).hex()}"))
        elif command.kind == "poll":
            polls += 1
            reply = bytearray(command.payload[:16]) + bytes(4) + command.poll[1].to_bytes(4, "big")
            reply[0:2] = b"\x43\x52"
            reply[3] |= 0x80
            reply[8:12] = (int.from_bytes(command.payload[8:12], "big") + polls).to_bytes(4, "big")
            timed.append((time, 2, f"poll {bytes(reply).hex()}"))
        elif command.kind == "icmp" and command.reply is not None:
            timed.append((time, 2, f"icmp {command.reply.hex()}"))
    reported = [k for k, r in enumerate(reports) if r is not None]
    for k in reported:
        time = events_trigger(events, k) + 120_000
        timed.append((time, 3, f"report {reports[k].payload().hex()}"))
    end = max(t for t, _, _ in timed) + 1
    for number, (address, want, unknown) in enumerate(plan.dumps):
        content = bytearray(want)
        for start, size in unknown:
            for k in range(size):
                if 0 <= start + k - address < len(content):
                    content[start + k - address] = 0xAA
        timed.append((end + number, 4, f"flash {address:06x} {bytes(content).hex()}"))
    for status in plan.holds:
        timed.append((end, 4, f"hold 0 {status}"))
    for domain in plan.accesses:
        timed.append((end, 4, f"access {domain} 0 {48000 if domain == 4 else 3 if domain == 1 else 0}"))
    for address, value in plan.register_reads:
        timed.append((end, 4, f"register {address:04x} {value:08x} 0"))
    timed.sort(key=lambda item: (item[0], item[1]))
    lines = []
    for _, _, line in timed:
        if edit is not None:
            line = edit(line.split()[0], line)
        if line is not None:
            lines.append(line)
    with open(os.path.join(folder, "observed.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return lines


def events_trigger(events, k):
    return [time for kind, time in events if kind == "trigger"][k]
