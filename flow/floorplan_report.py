#!/usr/bin/env python3
# Floorplan figures of one routed folder as a reStructuredText table
import argparse
import json
import os
import re
import statistics
import sys

# cell types of the image, in the table's order, with the label of their row
RESOURCES = [
    ("TRELLIS_COMB", "LUT4 and carry halves"),
    ("TRELLIS_FF", "flip-flops"),
    ("TRELLIS_RAMW", "distributed RAM write ports"),
    ("DP16KD", "EBR (DP16KD)"),
    ("MULT18X18D", "MULT18X18D"),
    ("ALU54B", "ALU54B"),
    ("TRELLIS_IO", "I/O cells"),
    ("IOLOGIC", "IOLOGIC"),
    ("SIOLOGIC", "SIOLOGIC"),
    ("EHXPLLL", "PLL (EHXPLLL)"),
    ("DCCA", "global buffers (DCCA)"),
    ("USRMCLK", "USRMCLK"),
]

# top-level instances and their units
UNITS = {
    "agent": "flash_agent", "bank_a": "bank_controller A", "bank_b": "bank_controller B",
    "binning": "lag_binning", "clocks": "clock_reset", "host": "host_port", "link": "link_receiver",
    "mac": "mac_array", "management": "mdio_master", "monitor": "clock_monitor",
    "quantizer": "block_quantizer", "readback": "readback_engine", "registers": "register_file",
    "replay_slice": "replay skid buffer", "sequencer": "ping_sequencer", "solver": "velocity_solver",
    "store": "ping_store", "x_slice": "x skid buffer",
}

# (interface, port pattern, logic behind it as cell name prefixes)
INTERFACES = [
    ("front-end link", r"link_(clock|data)_p", ("link.",)),
    ("front-end control", r"fe_(trigger|mode)_p", ("fe_trigger_p_", "fe_mode_p_")),
    ("RGMII", r"rgmii_", ("host.receiver.", "host.transmitter.", "host.receive_fifo.",
                          "host.transmit_fifo.")),
    ("PHY management", r"phy_", ("management.",)),
    ("PPS", r"pps$", ("sequencer.stamper.",)),
    ("oscillator, PROGRAMN, LEDs", r"(oscillator_clock|programn_drive|status_led)", ()),
    ("SPI flash", r"flash_", ("agent.",)),
    ("SRAM bank A", r"sram_a_", ("bank_a.",)),
    ("SRAM bank B", r"sram_b_", ("bank_b.",)),
]

LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF")


def fail(text):
    sys.exit(f"floorplan_report: {text}")


def load(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")


def ball_banks():
    root = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    path = os.path.join(root, "ECP5", "LFE5U-85F", "iodb.json")
    data = load(path)
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry["bank"] for entry in data["pio_metadata"]}
    return {ball: metadata[(place["row"], place["col"], place["pio"])]
            for ball, place in data["packages"]["CABGA381"].items()}


def site(name, cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    match = re.fullmatch(r"X(\d+)/Y(\d+)/([\w.]+)", bel)
    if not match:
        fail(f"cell {name} ({cell['type']}) is not placed")
    return int(match.group(1)), int(match.group(2)), match.group(3)


def instance(name):
    return name.split(".")[0] if "." in name and not name.startswith("$") else None


def columns(values):
    values = sorted(set(values))
    if len(values) <= 4:
        return "x " + ", ".join(str(value) for value in values)
    return f"x {values[0]} to {values[-1]}"


def percent(used, available):
    return f"{used:,} of {available:,} ({100.0 * used / available:.1f} %)"


def region(points):
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)

    def tenth(values, fraction):
        return values[round(fraction * (len(values) - 1))]

    # thirds of the 127 by 96 tile grid, y 0 at the top edge
    x_middle, y_middle = statistics.median(xs), statistics.median(ys)
    side = "left" if x_middle < 42 else "centre" if x_middle < 85 else "right"
    height = "top" if y_middle < 32 else "middle" if y_middle < 64 else "bottom"
    return (f"x {tenth(xs, 0.1)} to {tenth(xs, 0.9)}, y {tenth(ys, 0.1)} to {tenth(ys, 0.9)}, "
            f"{height} {side}")


def rows(folder):
    design = load(os.path.join(folder, "routed.json"))
    report = load(os.path.join(folder, "report.json"))
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        fail(f"{folder}/routed.json: expected one module, found {len(modules)}")
    cells = modules[0]["cells"]
    netnames = modules[0]["netnames"]
    port_of_bit = {}
    for port, entry in modules[0]["ports"].items():
        for index, bit in enumerate(entry["bits"]):
            port_of_bit[bit] = f"{port}[{index}]" if len(entry["bits"]) > 1 else port
    utilization = report.get("utilization")
    if not utilization:
        fail(f"{folder}/report.json: no utilization section")

    # every cell must be of a known type and every used resource reported
    counts = {kind: 0 for kind, _ in RESOURCES}
    for name, cell in cells.items():
        if cell["type"] not in counts:
            fail(f"cell {name} has type {cell['type']}, which this report cannot attribute")
        counts[cell["type"]] += 1
    for kind, entry in utilization.items():
        if entry["used"] and kind not in counts:
            fail(f"report.json uses {entry['used']} {kind}, which this report cannot attribute")
        if kind in counts and entry["used"] != counts[kind]:
            fail(f"{kind}: report.json has {entry['used']}, routed.json {counts[kind]} cells")

    table = []

    # utilization of the route
    modes = {}
    for cell in cells.values():
        if cell["type"] == "TRELLIS_COMB":
            mode = cell["parameters"].get("MODE", "LOGIC")
            modes[mode] = modes.get(mode, 0) + 1
    for kind, label in RESOURCES:
        entry = utilization.get(kind)
        if entry is None or not entry["available"]:
            fail(f"report.json has no {kind} resource")
        table.append(("utilization", label, percent(entry["used"], entry["available"])))
        if kind == "TRELLIS_COMB":
            memory, write = modes.pop("DPRAM", 0), modes.pop("RAMW_BLOCK", 0)
            table.append(("utilization", "LUT4 in logic", percent(modes.pop("LOGIC", 0), entry["available"])))
            table.append(("utilization", "carry halves (CCU2C)", percent(modes.pop("CCU2", 0), entry["available"])))
            table.append(("utilization", "LUT4 in distributed RAM",
                          f"{memory + write:,} ({memory:,} RAM, {write:,} write port)"))
            if modes:
                fail(f"TRELLIS_COMB modes {sorted(modes)} cannot be attributed")

    # multiplier and EBR rows by unit
    for kind, label in (("MULT18X18D", "multiplier rows"), ("DP16KD", "EBR rows")):
        placed = {}
        for name, cell in cells.items():
            if cell["type"] != kind:
                continue
            owner = instance(name)
            if owner is None:
                fail(f"{kind} cell {name} has no instance path, so its unit is unknown")
            x, y, _ = site(name, cell)
            placed.setdefault(owner, {}).setdefault(y, []).append(x)
        for owner in sorted(placed, key=lambda item: (-sum(map(len, placed[item].values())), item)):
            text = "; ".join(f"row {y}: {len(xs)} ({columns(xs)})" for y, xs in sorted(placed[owner].items()))
            table.append((label, f"``{owner}`` ({UNITS.get(owner, 'top level')})", text))

    # pads, I/O logic and the logic behind each interface
    banks = ball_banks()
    pads = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        x, y, bel = site(name, cell)
        ball = cell["attributes"].get("LOC")
        if ball not in banks:
            fail(f"I/O cell {name} has no CABGA381 ball ({ball})")
        port = port_of_bit.get((cell["connections"].get("B") or [None])[0])
        if port is None:
            fail(f"I/O cell {name} has no top-level port on its pad")
        interface = next((entry for entry in INTERFACES if re.match(entry[1], port)), None)
        if interface is None:
            fail(f"I/O cell {name} (port {port}) belongs to no interface of this report")
        pads[(x, y, bel[-1])] = (interface[0], banks[ball])
    io_logic = {}
    for name, cell in cells.items():
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        x, y, bel = site(name, cell)
        pad = pads.get((x, y, bel[-1]))
        if pad is None:
            fail(f"{cell['type']} {name} at {bel} has no I/O cell beside it")
        io_logic[pad[0]] = io_logic.get(pad[0], 0) + 1
    for label, _, prefixes in INTERFACES:
        bank_counts = {}
        for interface, bank in pads.values():
            if interface == label:
                bank_counts[bank] = bank_counts.get(bank, 0) + 1
        if not bank_counts:
            fail(f"interface {label} has no I/O cell in the route")
        total = sum(bank_counts.values())
        text = f"{total} I/O {'cell' if total == 1 else 'cells'} in bank "
        if len(bank_counts) == 1:
            text += str(next(iter(bank_counts)))
        else:
            listed = [f"{bank} ({count})" for bank, count in sorted(bank_counts.items())]
            text = text.replace("bank ", "banks ") + ", ".join(listed[:-1]) + " and " + listed[-1]
        text += f", {io_logic.get(label, 0)} with I/O logic"
        if prefixes:
            points = [site(name, cell)[:2] for name, cell in cells.items()
                      if cell["type"] in LOGIC_TYPES and name.startswith(prefixes)]
            if not points:
                fail(f"no logic cell matches {', '.join(prefixes)} behind {label}")
            text += f", logic {region(points)}"
        table.append(("interfaces", label, text))

    # PLL, USRMCLK and global buffer sites
    for kind, group in (("EHXPLLL", "PLL sites"), ("USRMCLK", "USRMCLK site")):
        for name, cell in sorted(cells.items()):
            if cell["type"] == kind:
                x, y, bel = site(name, cell)
                table.append((group, f"``{name}``", f"{bel} at X{x}/Y{y}"))
    for name, cell in sorted(cells.items(), key=lambda item: site(*item)):
        if cell["type"] != "DCCA":
            continue
        x, y, bel = site(name, cell)
        output = cell["connections"].get("CLKO", [None])[0]
        clock = next((net for net, entry in netnames.items() if entry["bits"] == [output]), None)
        if clock is None:
            fail(f"DCCA {name} drives no clock net")

        # nextpnr names the global net of a buffer it adds after the clock
        clock = clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        origin = "added by nextpnr" if name.startswith("$gbuf$") else f"``{name}``"
        table.append(("DCCA sites", f"``{clock}``", f"{bel} at X{x}/Y{y}, {origin}"))

    # logic of each top-level instance
    logic = {}
    for name, cell in cells.items():
        owner = instance(name)
        if cell["type"] in LOGIC_TYPES and owner is not None:
            logic.setdefault(owner, []).append(site(name, cell)[:2])
    for owner in sorted(logic, key=lambda item: (-len(logic[item]), item)):
        table.append(("unit logic", f"``{owner}`` ({UNITS.get(owner, 'top level')})",
                      f"{len(logic[owner]):,} cells, {region(logic[owner])}"))
    return table


def text_of(table, run):
    lines = [f".. list-table:: Floorplan figures, {run}", "   :header-rows: 1", "",
             "   * - Group", "     - Item", "     - Figure"]
    for group, item, figure in table:
        lines += [f"   * - {group}", f"     - {item}", f"     - {figure}"]
    return "\n".join(lines) + "\n"


BEGIN = ".. Generated by flow/floorplan_report.py, do not edit by hand."
END = ".. End of the generated table."


def update(path, text):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path) as handle:
        document = handle.read()
    if document.count(BEGIN) != 1 or document.count(END) != 1 or document.index(BEGIN) > document.index(END):
        fail(f"{path}: needs exactly one '{BEGIN}' line followed by one '{END}' line")
    head, rest = document.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    with open(path, "w") as handle:
        handle.write(head + BEGIN + "\n\n" + text + "\n" + END + tail)


def main():
    parser = argparse.ArgumentParser(description="Floorplan figures of a routed folder (routed.json, report.json)")
    parser.add_argument("folder")
    parser.add_argument("--run", required=True, help="the run that the figures come from, as the title names it")
    parser.add_argument("--update", metavar="RST", help="replace the generated table in this document")
    arguments = parser.parse_args()

    text = text_of(rows(arguments.folder), arguments.run)
    if arguments.update:
        update(arguments.update, text)
        print(f"floorplan_report: table of {arguments.folder} written to {arguments.update}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
