"""Holds the hand-off Liberty models to the abstract's ports and to the routed block's own timing.

    python3 scripts/views_model_check.py LEF SDC DESIGN DERATED CORNER=LIBERTY ...

LEF is the abstract, SDC the functional constraints (for the output load),
DESIGN and DERATED the port arcs that flow/views_model_arcs.tcl times on the
routed block without and with the derates, and each CORNER=LIBERTY a model
(slow, typ or fast).
"""

import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_compare import compare, read_table  # noqa: E402

# Library conditions of each corner: voltage, temperature
CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}

CORE_INPUTS = ("tone_valid", "tone_data", "report_ready")
CORE_OUTPUTS = ("tone_ready", "report_valid", "report_data")
PORT_INPUTS = ("cfg_req", "cfg_we", "cfg_addr", "cfg_wdata")
PORT_OUTPUTS = ("cfg_ack", "cfg_rdata")
SUPPLIES = ("VDD", "VSS")


def expected_arcs(pin):
    """The arcs (timing type, related pin) that the functional model must hold for a pin."""
    base = pin.split("[")[0]
    if base in ("clk", "cfg_clk"):
        return {("min_clock_tree_path", ""), ("max_clock_tree_path", "")}
    if base in CORE_INPUTS:
        return {("setup_rising", "clk"), ("hold_rising", "clk")}
    if base in CORE_OUTPUTS:
        return {("rising_edge", "clk")}
    if base in PORT_INPUTS:
        return {("setup_rising", "cfg_clk"), ("hold_rising", "cfg_clk")}
    if base in PORT_OUTPUTS:
        return {("rising_edge", "cfg_clk")}
    if base == "rst_n":
        return {("recovery_rising", "clk")}
    if base == "cfg_rst_n":
        return {("recovery_rising", "cfg_clk")}
    # Chains 0 to 6 shift on clk and chain 7 on cfg_clk. With scan_en low
    # the scan data still meets the flops' SCD setup, and its hold is
    # not checked. scan_en and scan_mode are constant.
    if base in ("scan_in", "scan_out"):
        clock = "cfg_clk" if pin.endswith("[7]") else "clk"
        return {("setup_rising", clock)} if base == "scan_in" else {("rising_edge", clock)}
    if base in ("scan_en", "scan_mode"):
        return set()
    return None


# Liberty text
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind, self.arguments, self.line = kind, arguments, line
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield word.strip('"'), line
        line += word.count("\n")
        position = match.end()


def parse_liberty(path):
    """The library group of a Liberty file; any statement it cannot read is an error."""
    with open(path) as file:
        stream = list(tokens(file.read(), path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ValueError(f"{path}: ends inside a group")
        word, line = stream[index]
        if expected is not None and word != expected:
            raise ValueError(f"{path}:{line}: expected {expected!r}, found {word!r}")
        index += 1
        return word, line

    def arguments():
        take("(")
        values = []
        while stream[index][0] != ")":
            word, _ = take()
            if word != ",":
                values.append(word)
        take(")")
        return values

    def group_body(group):
        take("{")
        while stream[index][0] != "}":
            name, line = take()
            if stream[index][0] == ":":
                take(":")
                value, _ = take()
                group.attributes[name] = value
                take(";")
            elif stream[index][0] == "(":
                values = arguments()
                if stream[index][0] == "{":
                    child = Group(name, values, line)
                    group_body(child)
                    group.groups.append(child)
                else:
                    group.attributes[name] = values
                    if stream[index][0] == ";":
                        take(";")
            else:
                raise ValueError(f"{path}:{line}: cannot read the statement {name!r}")
        take("}")

    name, line = take("library")
    library = Group(name, arguments(), line)
    group_body(library)
    if index != len(stream):
        raise ValueError(f"{path}:{stream[index][1]}: text after the library")
    return library


def lef_pins(path):
    """Signal pins of the abstract and their directions."""
    pins, current = {}, None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["PIN"]:
                current = words[1]
            elif words[:1] == ["DIRECTION"] and current:
                pins[current] = words[1].lower()
            elif words[:1] == ["USE"] and current and words[1] in ("POWER", "GROUND"):
                pins.pop(current, None)
                current = None
            elif words[:1] == ["END"] and current and words[1:2] == [current]:
                current = None
    return pins


def interpolate(table, load):
    """A one-axis table of the model at an output load."""
    axis = [float(value) for value in table.attributes["index_1"][0].split(",")]
    values = [float(value) for value in table.attributes["values"][0].split(",")]
    if len(axis) != len(values) or not axis[0] <= load <= axis[-1]:
        raise ValueError(f"table at line {table.line} does not span {load} pF")
    for low in range(len(axis) - 1):
        if axis[low] <= load <= axis[low + 1]:
            share = (load - axis[low]) / (axis[low + 1] - axis[low])
            return values[low] + share * (values[low + 1] - values[low])


def model_pins(library):
    cells = [cell for cell in library.find("cell") if cell.arguments == ["nprach_top"]]
    if len(cells) != 1:
        raise ValueError("no single cell nprach_top")
    pins = {}
    for pin in cells[0].find("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            pins[pin.arguments[0]] = pin
    return pins


def check_model(corner, path, ports, load, faults):
    """Checks one model and returns its port arcs as figures."""
    def fault(text):
        faults.append(f"{corner}: {text}")

    library = parse_liberty(path)
    voltage, temperature = CONDITIONS[corner]
    if (float(library.attributes.get("nom_voltage", "nan")) != voltage
            or float(library.attributes.get("nom_temperature", "nan")) != temperature):
        fault(f"written at {library.attributes.get('nom_voltage')} V and "
              f"{library.attributes.get('nom_temperature')} C, not at the {corner} corner")
    pins = model_pins(library)

    figures = []
    for port, direction in ports.items():
        pin = pins.get(port)
        if pin is None:
            fault(f"{port} is missing")
            continue
        if pin.attributes.get("direction") != direction:
            fault(f"{port} is {pin.attributes.get('direction')}, {direction} in the LEF")
        capacitance = pin.attributes.get("capacitance")
        if capacitance is None or (direction == "input" and not float(capacitance) > 0):
            fault(f"{port} has capacitance {capacitance}")
        arcs = {(timing.attributes.get("timing_type"), timing.attributes.get("related_pin", ""))
                for timing in pin.find("timing")}
        expected = expected_arcs(port)
        if expected is None:
            fault(f"{port} has no expected arcs")
        elif arcs != expected:
            fault(f"{port} has arcs {sorted(arcs)}, expected {sorted(expected)}")

        # Arcs compared with the design
        base = port.split("[")[0]
        if base not in CORE_INPUTS + CORE_OUTPUTS + PORT_INPUTS + PORT_OUTPUTS:
            continue
        group = "tone" if base.startswith("tone") else "report" if base.startswith("report") else "cfg"
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for rf in ("rise", "fall"):
                    table = timing.find(f"{rf}_constraint")
                    value = float(table[0].attributes["values"][0]) if table else None
                    figures.append((f"{corner} {group} {check}", f"{corner} {check} {port} {rf}", value))
            elif kind == "rising_edge":
                for rf in ("rise", "fall"):
                    table = timing.find(f"cell_{rf}")
                    value = interpolate(table[0], load) if table else None
                    figures.append((f"{corner} {group} clock to output", f"{corner} output {port} {rf}", value))

    for name in pins:
        if name not in ports and name not in SUPPLIES:
            fault(f"{name} is in the model but not in the LEF")
    return figures


def main(arguments):
    if len(arguments) < 5:
        print(__doc__)
        return 2
    lef, sdc, design_path, derated_path = arguments[:4]
    faults = []

    with open(sdc) as file:
        loads = re.findall(r"^set_load\s+([0-9.]+)\s+\[all_outputs\]", file.read(), re.M)
    if len(loads) != 1:
        print(f"views_model_check: FAIL no single set_load on all outputs in {sdc}")
        return 1
    load = float(loads[0])

    ports = lef_pins(lef)
    if not ports:
        print(f"views_model_check: FAIL no pins read from {lef}")
        return 1

    try:
        design = read_table(design_path)
        derated = read_table(derated_path)
    except (OSError, ValueError) as error:
        print(f"views_model_check: FAIL {error}")
        return 1

    failures = []
    for argument in arguments[4:]:
        corner, _, path = argument.partition("=")
        if corner not in CONDITIONS:
            print(f"views_model_check: FAIL unknown corner {corner}")
            return 1
        try:
            figures = check_model(corner, path, ports, load, faults)
        except (OSError, ValueError, KeyError, IndexError) as error:
            faults.append(f"{corner}: cannot read {path}: {error}")
            continue
        table = {key: (group, value, math.nan, "") for group, key, value in figures}
        if len(table) != len(figures):
            faults.append(f"{corner}: an arc twice in {path}")
        reference = {key: row for key, row in design.items() if key.split()[0] == corner}
        loose = {key: row for key, row in derated.items() if key.split()[0] == corner}
        title = f"Model {corner} ({os.path.basename(path)}) against the routed block at {load} pF"
        failures += compare(title, "model", table, "design", reference)
        compare(f"{title}, design derated (for the record)", "model", table, "derated", loose,
                report_only=True)

    for fault in faults:
        print(f"views_model_check: FAIL {fault}")
    print(f"views_model_check: {len(ports)} ports, {len(faults)} faults, "
          f"{len(failures)} arcs out of tolerance")
    return 1 if faults or failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
