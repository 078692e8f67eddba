#!/usr/bin/env python3
# Clock plan against the LPF's frequency constraints and every EHXPLLL and DCCA of the RTL
import glob
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
PFD_RANGE = (3.125, 400.0)
VCO_RANGE = (400.0, 800.0)
TOLERANCE = 1e-6

problems = []


def problem(text):
    problems.append(text)


def megahertz(text, where):
    match = re.fullmatch(r"([\d.]+)\s*(MHZ|KHZ|HZ)", text.strip().upper())
    if not match:
        problem(f"{where}: unparsed frequency '{text}'")
        return None
    scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}[match.group(2)]
    return float(match.group(1)) * scale


def same(first, second):
    return first is not None and second is not None and abs(first - second) <= TOLERANCE * max(1.0, abs(second))


# plan tables
def plan_tables(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    tables = {}
    index = 0
    while index < len(lines):
        match = re.match(r"\.\. list-table::\s*(.*)$", lines[index])
        index += 1
        if not match:
            continue
        title = match.group(1).strip()
        rows = []
        while index < len(lines) and (lines[index].startswith("   ") or not lines[index].strip()):
            line = lines[index]
            index += 1
            if line.startswith("   * - "):
                rows.append([line[7:].strip()])
            elif line.startswith("     - ") and rows:
                rows[-1].append(line[7:].strip())
            elif line.strip() and not line.strip().startswith(":"):
                problem(f"{path}: unparsed line in table '{title}': {line.strip()}")
            if index < len(lines) and lines[index].strip() and not lines[index].startswith("   "):
                break
        if title and rows:
            header = rows[0]
            tables[title] = []
            for row in rows[1:]:
                if len(row) != len(header):
                    problem(f"{path}: table '{title}' row {row} has {len(row)} cells, the header {len(header)}")
                    continue
                tables[title].append(dict(zip(header, row)))
    return tables


def names(cell):
    return re.findall(r"``([^`]+)``", cell)


def name(cell, where):
    found = names(cell)
    if len(found) != 1:
        problem(f"{where}: expected one ``name`` in '{cell}'")
        return None
    return found[0]


def integer(cell, where):
    if not re.fullmatch(r"\d+", cell):
        problem(f"{where}: unparsed number '{cell}'")
        return None
    return int(cell)


# LPF statements
def lpf_constraints(path):
    frequencies, sites = {}, {}
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"(#|//)[^\n]*", "", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+\d+)"', statement)
        if match:
            sites[match.group(1)] = match.group(2)
            continue
        if re.fullmatch(r'IOBUF PORT "[^"]+"( \w+=[\w.]+)+', statement):
            continue
        match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" (\S+ \S+)', statement)
        if match:
            frequencies[match.group(1)] = megahertz(match.group(2), f"{path}: {statement}")
            continue
        problem(f"{path}: unparsed statement: {statement}")
    return frequencies, sites


# EHXPLLL instances
def strip_verilog_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group()), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def connections(body, where):
    found = {}
    for item in split_top(body):
        match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", item.strip(), re.S)
        if not match:
            problem(f"{where}: unparsed item '{item.strip()}'")
            continue
        found[match.group(1)] = match.group(2).strip()
    return found


def split_top(body):
    items, depth, start = [], 0, 0
    for index, char in enumerate(body):
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(body[start:index])
            start = index + 1
    if body[start:].strip():
        items.append(body[start:])
    return [item for item in items if item.strip()]


def pll_instances():
    plls = []
    for path in sorted(glob.glob(os.path.join(ROOT, "rtl", "**", "*.v"), recursive=True)):
        with open(path) as handle:
            text = strip_verilog_comments(handle.read())
        relative = os.path.relpath(path, ROOT)
        module = re.search(r"\bmodule\s+(\w+)", text)
        constants = dict(re.findall(r"\b(?:localparam|parameter)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*"
                                    r"((?:\d*'[dD])?\d+|\"[^\"]*\")\s*[;,)]", text))
        for match in re.finditer(r"\bEHXPLLL\b", text):
            where = f"{relative}:{text.count(chr(10), 0, match.start()) + 1}"
            # attributes since the previous statement
            head = text[:match.start()]
            since = head[max(head.rfind(";"), head.rfind("endmodule"), head.rfind("end\n")) + 1:]
            attributes = {}
            for group in re.findall(r"\(\*(.*?)\*\)", since, re.S):
                for item in split_top(group):
                    pair = re.fullmatch(r'\s*(\w+)\s*=\s*"([^"]*)"\s*', item)
                    if not pair:
                        problem(f"{where}: unparsed attribute '{item.strip()}'")
                        continue
                    attributes[pair.group(1)] = pair.group(2)
            rest = text[match.end():]
            parameters_match = re.match(r"\s*#\s*\(", rest)
            if not parameters_match:
                problem(f"{where}: EHXPLLL without parameters")
                continue
            open_at = match.end() + parameters_match.end() - 1
            close_at = closing(text, open_at)
            parameters = connections(text[open_at + 1:close_at], where)
            instance_match = re.match(r"\s*(\w+)\s*\(", text[close_at + 1:])
            if not instance_match:
                problem(f"{where}: unparsed instance name")
                continue
            ports_open = close_at + 1 + instance_match.end() - 1
            ports = connections(text[ports_open + 1:closing(text, ports_open)], where)
            values = {}
            for key, value in parameters.items():
                value = constants.get(value, value)
                literal = re.fullmatch(r"(?:\d*'[dD])?(\d+)", value)
                if literal:
                    values[key] = int(literal.group(1))
                elif re.fullmatch(r'"[^"]*"', value):
                    values[key] = value.strip('"')
                else:
                    problem(f"{where}: unparsed value .{key}({value})")
            plls.append({"name": instance_match.group(1), "where": where, "module": module.group(1),
                         "parameters": values, "attributes": attributes, "ports": ports})
    return plls


def buffer_instances():
    buffers = []
    for path in sorted(glob.glob(os.path.join(ROOT, "rtl", "**", "*.v"), recursive=True)):
        with open(path) as handle:
            text = strip_verilog_comments(handle.read())
        relative = os.path.relpath(path, ROOT)
        module = re.search(r"\bmodule\s+(\w+)", text)
        for match in re.finditer(r"\bDCCA\b", text):
            where = f"{relative}:{text.count(chr(10), 0, match.start()) + 1}"
            instance_match = re.match(r"\s*(\w+)\s*\(", text[match.end():])
            if not instance_match:
                problem(f"{where}: unparsed DCCA instance")
                continue
            ports_open = match.end() + instance_match.end() - 1
            ports = connections(text[ports_open + 1:closing(text, ports_open)], where)
            buffers.append({"name": instance_match.group(1), "where": where, "module": module.group(1),
                            "ports": ports})
    return buffers


def top_net(module, net):
    """The net that an instance of module connects to its port net, or net itself"""
    for path in sorted(glob.glob(os.path.join(ROOT, "rtl", "**", "*.v"), recursive=True)):
        with open(path) as handle:
            text = strip_verilog_comments(handle.read())
        for match in re.finditer(rf"\b{module}\s+(\w+)\s*\(", text):
            body = text[match.end():closing(text, match.end() - 1)]
            mapped = connections(body, os.path.relpath(path, ROOT)).get(net)
            if mapped is not None:
                return mapped
    return net


def main():
    plan = os.path.relpath(os.path.join(ROOT, "doc", "clocks_resets.rst"))
    tables = plan_tables(plan)
    needed = ["Clocks", "Clock inputs", "PLLs", "PLL outputs", "Global buffers", "Settings of every PLL"]
    for title in needed:
        if not tables.get(title):
            problem(f"{plan}: no table '{title}'")
    if problems:
        return report()

    # clock inputs against the LPF
    frequencies, sites = lpf_constraints(os.path.relpath(os.path.join(ROOT, "constraints", "cvl_top.lpf")))
    inputs = {}
    for row in tables["Clock inputs"]:
        port = name(row["Port"], "Clock inputs")
        inputs[port] = {"ball": row["Ball"], "frequency": megahertz(row["Frequency"], f"Clock inputs {port}"),
                        "feeds": names(row["Feeds"])}
    for port in sorted(set(inputs) | set(frequencies)):
        if port not in frequencies:
            problem(f"{port}: in the plan's clock inputs but has no FREQUENCY line in the LPF")
        elif port not in inputs:
            problem(f"{port}: FREQUENCY {frequencies[port]} MHz in the LPF, not in the plan")
        elif not same(frequencies[port], inputs[port]["frequency"]):
            problem(f"{port}: LPF {frequencies[port]} MHz, plan {inputs[port]['frequency']} MHz")
        if port in inputs and sites.get(port) != inputs[port]["ball"]:
            problem(f"{port}: LPF ball {sites.get(port)}, plan {inputs[port]['ball']}")

    # PLLs against the plan
    planned = {name(row["PLL"], "PLLs"): row for row in tables["PLLs"]}
    planned_outputs = {}
    for row in tables["PLL outputs"]:
        planned_outputs[(name(row["PLL"], "PLL outputs"), row["Output"])] = row
    common = {row["Setting"]: row["Value"] for row in tables["Settings of every PLL"]}
    clocks = {name(row["Clock"], "Clocks"): row for row in tables["Clocks"]}
    plls = pll_instances()
    found = {pll["name"]: pll for pll in plls}

    # global buffers: each takes one PLL output to one clock, always enabled
    buffers = {entry["name"]: entry for entry in buffer_instances()}
    planned_buffers = {name(row["Buffer"], "Global buffers"): row for row in tables["Global buffers"]}
    for missing in sorted(set(planned_buffers) - set(buffers)):
        problem(f"{missing}: in the plan, no DCCA of that name in the RTL")
    buffer_of = {}
    for label, entry in buffers.items():
        row = planned_buffers.get(label)
        if row is None:
            problem(f"{entry['where']}: DCCA {label} is not in the plan")
            continue
        if entry["ports"].get("CE") != "1'b1":
            problem(f"{label}: CE is {entry['ports'].get('CE')}, the plan keeps every buffer enabled")
        driver = [(pll["name"], output) for pll in plls for output in OUTPUTS
                  if pll["module"] == entry["module"] and entry["ports"].get("CLKI")
                  and pll["ports"].get(output, "").strip() == entry["ports"]["CLKI"]]
        planned_input = re.fullmatch(r"``(\w+)`` (CLKOP|CLKOS|CLKOS2|CLKOS3)", row["Input"])
        if not planned_input:
            problem(f"Global buffers {label}: unparsed input '{row['Input']}'")
        elif driver != [planned_input.groups()]:
            problem(f"{label}: CLKI from {driver or entry['ports'].get('CLKI')}, plan {row['Input']}")
        else:
            buffer_of[planned_input.groups()] = label
        clock = top_net(entry["module"], entry["ports"].get("CLKO", ""))
        if clock != name(row["Clock"], f"Global buffers {label}"):
            problem(f"{label}: CLKO drives {clock}, plan {row['Clock']}")
    for missing in sorted(set(planned) - set(found)):
        problem(f"{missing}: in the plan, no EHXPLLL of that name in the RTL")
    derived_clocks = {}
    for pll in plls:
        label, parameters, where = pll["name"], dict(pll["parameters"]), pll["where"]
        row = planned.get(label)
        if row is None:
            problem(f"{where}: EHXPLLL {label} is not in the plan")
            continue
        source = top_net(pll["module"], pll["ports"].get("CLKI", ""))
        if source != name(row["Input"], f"PLLs {label}"):
            problem(f"{label}: CLKI from {source}, plan {row['Input']}")
        if label not in inputs.get(source, {}).get("feeds", []):
            problem(f"{label}: the plan's clock input {source} does not list it")
        input_frequency = inputs.get(source, {}).get("frequency")

        for key, column in (("CLKI_DIV", "CLKI_DIV"), ("CLKFB_DIV", "CLKFB_DIV"), ("FEEDBK_PATH", "FEEDBK_PATH")):
            expected = row[column] if key == "FEEDBK_PATH" else integer(row[column], f"PLLs {label}")
            if parameters.pop(key, None) != expected:
                problem(f"{label}: {key} {pll['parameters'].get(key)}, plan {row[column]}")

        # outputs
        dividers = {}
        for output in OUTPUTS:
            planned_row = planned_outputs.get((label, output))
            enable = parameters.pop(f"{output}_ENABLE", None)
            settings = {field: parameters.pop(f"{output}_{field}", None) for field in ("DIV", "CPHASE", "FPHASE")}
            connected = pll["ports"].get(output, "").strip()
            if planned_row is None:
                if enable == "ENABLED" or connected or any(value is not None for value in settings.values()):
                    problem(f"{label}: {output} is set up in the RTL but not in the plan")
                continue
            if enable != "ENABLED":
                problem(f"{label}: {output}_ENABLE is {enable}, the plan uses the output")
            for field, value in settings.items():
                if value != integer(planned_row[field], f"PLL outputs {label} {output}"):
                    problem(f"{label}: {output}_{field} {value}, plan {planned_row[field]}")
            buffer = buffer_of.get((label, output))
            local = buffers[buffer]["ports"].get("CLKO", "") if buffer else connected
            clock = top_net(pll["module"], local)
            if clock != name(planned_row["Clock"], f"PLL outputs {label} {output}"):
                problem(f"{label}: {output} drives {clock}, plan {planned_row['Clock']}")
            dividers[output] = (settings["DIV"], clock, planned_row, buffer, local)

        # frequencies from the dividers
        feedback = pll["parameters"].get("FEEDBK_PATH")
        if feedback not in dividers:
            problem(f"{label}: feedback {feedback} is not a planned output")
            continue
        planned_clkfb = row.get("CLKFB", "")
        planned_feedback = re.fullmatch(r"(CLKOP|CLKOS|CLKOS2|CLKOS3)(?: through ``(\w+)``)?", planned_clkfb)
        if not planned_feedback or planned_feedback.group(1) != row["FEEDBK_PATH"]:
            problem(f"PLLs {label}: CLKFB '{planned_clkfb}' is not the FEEDBK_PATH output, alone or through a buffer")
        elif planned_feedback.group(2) != dividers[feedback][3]:
            reached = f"through {dividers[feedback][3]}" if dividers[feedback][3] else "directly"
            problem(f"{label}: {feedback} reaches its clock {reached}, plan CLKFB {planned_clkfb}")
        elif pll["ports"].get("CLKFB", "").strip() != dividers[feedback][4]:
            problem(f"{label}: CLKFB on {pll['ports'].get('CLKFB')}, plan {planned_clkfb} "
                    f"({dividers[feedback][4]})")
        if input_frequency is None or not pll["parameters"].get("CLKI_DIV") \
                or not pll["parameters"].get("CLKFB_DIV") or not dividers[feedback][0]:
            problem(f"{label}: frequencies cannot be derived")
            continue
        pfd = input_frequency / pll["parameters"]["CLKI_DIV"]
        feedback_frequency = pfd * pll["parameters"]["CLKFB_DIV"]
        vco = feedback_frequency * dividers[feedback][0]
        if not same(pfd, megahertz(row["PFD"], f"PLLs {label}")):
            problem(f"{label}: PFD {pfd:g} MHz, plan {row['PFD']}")
        if not same(vco, megahertz(row["VCO"], f"PLLs {label}")):
            problem(f"{label}: VCO {vco:g} MHz, plan {row['VCO']}")
        if not PFD_RANGE[0] <= pfd <= PFD_RANGE[1] or not VCO_RANGE[0] <= vco <= VCO_RANGE[1]:
            problem(f"{label}: PFD {pfd:g} MHz or VCO {vco:g} MHz outside the device's range")
        attributes = dict(pll["attributes"])
        pin_frequency = attributes.pop("FREQUENCY_PIN_CLKI", None)
        if pin_frequency is None or not same(float(pin_frequency), input_frequency):
            problem(f"{label}: FREQUENCY_PIN_CLKI {pin_frequency}, input {input_frequency:g} MHz")
        for output, (divider, clock, planned_row, buffer, _) in dividers.items():
            frequency = vco / divider
            through = f" through ``{buffer}``" if buffer else ""
            derived_clocks[clock] = (frequency, f"``{label}`` {output}{through}")
            if not same(frequency, megahertz(planned_row["Frequency"], f"PLL outputs {label} {output}")):
                problem(f"{label}: {output} runs at {frequency:g} MHz, plan {planned_row['Frequency']}")
            pin_frequency = attributes.pop(f"FREQUENCY_PIN_{output}", None)
            if pin_frequency is None or not same(float(pin_frequency), frequency):
                problem(f"{label}: FREQUENCY_PIN_{output} {pin_frequency}, derived {frequency:g} MHz")

        # everything else is common to every PLL
        for key, value in list(parameters.items()) + list(attributes.items()):
            if key not in common:
                problem(f"{label}: setting {key} = {value} is not in the plan")
            elif str(value) != common[key]:
                problem(f"{label}: {key} = {value}, plan {common[key]}")
        for key in common:
            if key not in pll["parameters"] and key not in pll["attributes"]:
                problem(f"{label}: {key} missing, the plan sets it on every PLL")

    # the clock table
    for port, entry in inputs.items():
        for feed in entry["feeds"]:
            if feed not in planned:
                derived_clocks.setdefault(feed, (entry["frequency"], f"input ``{port}``"))
    for clock in sorted(set(clocks) | set(derived_clocks)):
        if clock not in clocks:
            problem(f"{clock}: made by {derived_clocks[clock][1]}, not in the plan's clock table")
            continue
        row = clocks[clock]
        if clock not in derived_clocks:
            problem(f"{clock}: in the plan's clock table, made by no PLL output or clock input")
            continue
        frequency, source = derived_clocks[clock]
        if not same(frequency, megahertz(row["Frequency"], f"Clocks {clock}")):
            problem(f"{clock}: {frequency:g} MHz, plan {row['Frequency']}")
        if " ".join(row["Source"].split()) != source:
            problem(f"{clock}: source {source}, plan {row['Source']}")

    if not plls:
        problem("no EHXPLLL found in rtl/")
    return report(len(plls), len(buffers), len(frequencies), len(clocks))


def report(pll_count=0, buffer_count=0, frequency_count=0, clock_count=0):
    for text in problems:
        print(f"clock_check: {text}")
    if problems:
        print(f"clock_check: FAILED, {len(problems)} differences")
        return 1
    print(f"clock_check: {pll_count} PLLs, {buffer_count} global buffers, {frequency_count} LPF frequencies "
          f"and {clock_count} clocks "
          "agree with the clock plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
