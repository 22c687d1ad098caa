#!/usr/bin/env python3
"""Power of a database by part, from the per-instance TSV of scripts/power_instances.tcl
and the classes of scripts/power_classify.tcl (table), the field's average power from
the idle, beats and workload tables (field), and several breakdowns side by side (compare)."""

import argparse
import collections
import csv
import math
import re
import sys

CLOCK_CLASSES = {"trunk", "tap", "gate_tap", "clock_gate", "tree", "repair", "pad", "sram_pad", "dummy_load",
                 "sram_buffer", "antenna"}
REPAIR_BUFFER = re.compile(r"^(fanout|wire|input|output|load_slew|max_length|max_cap|rebuffer|split|gate_enable_)\d")
HOLD_CELL = re.compile(r"^hold\d+$")
TOLERANCE_MW = 0.01

SECTION_ORDER = ["clock network", "registers on the free clock (internal)", "registers under a clock gate (internal)",
                 "register outputs (switching)", "data logic", "hold cells", "SRAMs", "physical cells", "leakage",
                 "groups as sign-off counts them", "total"]
CLOCK_ORDER = ["trunk", "tap ", "gate tap ", "pads ahead of taps and gates", "SRAM clock buffers", "SRAM feed pads",
               "clock gates", "pads behind gates", "gated ", "dummy loads", "antenna diodes", "cfg_clk tree",
               "register clock pins", "SRAM clock pins"]

# The field
SYMBOL_S = 266.667e-6
SYMBOLS_PER_REPETITION = 20
BEATS_PER_SYMBOL = 96


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_tsv(path, header):
    """Rows of a TSV whose first line must be the given header"""
    try:
        source = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with source:
        first = source.readline().rstrip("\n").split("\t")
        if first != header:
            raise Failure(f"{path}: header {first}, expected {header}")
        rows = []
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path} line {number} unparsed: {line.rstrip()}")
            rows.append((number, fields))
    return rows


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{path} line {line}: {text!r} is no number")
    if not math.isfinite(value):
        raise Failure(f"{path} line {line}: {text}")
    return value


def unit_name(unit):
    # A unit's own reset stage (u_regs_reset) counts with the unit
    if unit in ("u_core_reset", "u_port_reset"):
        return "reset synchronizers"
    match = re.match(r"^(u_\w+)_reset$", unit)
    return match.group(1) if match else unit


def read_power(path):
    power = {}
    for line, fields in read_tsv(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        name = plain(fields[0])
        values = [number(path, line, text) for text in fields[2:]]
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise Failure(f"{path} line {line}: total {values[3]} is not the sum of its parts")
        if name in power:
            raise Failure(f"{path} line {line}: {name} twice")
        power[name] = (fields[1], *values)
    if not power:
        raise Failure(f"{path} holds no instance")
    return power


def attribute_units(instances, clock, classes):
    """Unit of every logic cell off the clock network

    A cell named inside a unit keeps it. A repair buffer takes the unit of
    the cell that drives it, past other repair buffers. Any other cell takes
    the unit that most of its fanout ends in, registers, SRAMs and clock
    gates counting for their unit and ports for "port buffers"; a cell whose
    fanout ends nowhere takes its driver's unit.
    """
    fanout = collections.defaultdict(list)
    driver_of = {}
    for line, (net, drivers, loads) in read_tsv(f"{classes}/nets.tsv", ["net", "drivers", "loads"]):
        drivers = drivers.split()
        loads = loads.split()
        for driver in drivers:
            fanout[driver].extend(loads)
        for load in loads:
            if drivers:
                driver_of.setdefault(load, []).append(drivers[0])

    def anchor(name):
        if name.startswith("port:"):
            return "port buffers"
        kind, unit = instances[name][1], instances[name][2]
        if unit and not name.startswith("clkbuf_"):
            return unit_name(unit)
        if kind in ("register", "sram", "clock_gate"):
            raise Failure(f"{name}: {kind} outside every unit")
        return None

    share = {}
    for start in instances:
        if start in share or start in clock or anchor(start) is not None:
            continue
        stack = [(start, False)]
        on_stack = set()
        while stack:
            name, expanded = stack.pop()
            if name in share:
                continue
            if not expanded:
                on_stack.add(name)
                stack.append((name, True))
                for load in fanout.get(name, []):
                    if load not in share and anchor(load) is None and load not in clock and load not in on_stack:
                        stack.append((load, False))
                continue
            counts = collections.Counter()
            for load in fanout.get(name, []):
                unit = anchor(load)
                if unit is not None:
                    counts[unit] += 1.0
                elif load in share:
                    for key, value in share[load].items():
                        counts[key] += value
            total = sum(counts.values())
            share[name] = {key: value / total for key, value in counts.items()} if total else {}
            on_stack.discard(name)

    def upstream(name, seen):
        for driver in driver_of.get(name, []):
            if driver in seen:
                continue
            seen.add(driver)
            unit = anchor(driver)
            if unit is not None:
                return unit
            if REPAIR_BUFFER.match(driver) or not share.get(driver):
                found = upstream(driver, seen)
                if found:
                    return found
            else:
                return max(share[driver].items(), key=lambda item: (item[1], item[0]))[0]
        return None

    units = {}
    for name, (cell, kind, unit) in instances.items():
        if name in clock or kind in ("register", "sram", "clock_gate", "physical"):
            continue
        own = anchor(name)
        if own is not None:
            units[name] = own
        elif REPAIR_BUFFER.match(name) or not share.get(name):
            units[name] = upstream(name, {name}) or "top level"
        else:
            units[name] = max(share[name].items(), key=lambda item: (item[1], item[0]))[0]
    return units


def clock_place(item):
    place = next((index for index, prefix in enumerate(CLOCK_ORDER) if item.startswith(prefix)), None)
    if place is None:
        raise Failure(f"clock network part {item!r} of no known kind")
    return place


def table(args):
    classes = args.classes
    power = read_power(args.instances)

    instances = {}
    for line, (name, cell, kind, unit) in read_tsv(f"{classes}/instances.tsv", ["instance", "cell", "kind", "unit"]):
        instances[plain(name)] = (cell, kind, unit)
    missing = sorted(set(instances) - set(power))
    extra = sorted(set(power) - set(instances))
    if missing or extra:
        for name in missing[:10]:
            print(f"power_breakdown: {name} is in the database but not in {args.instances}")
        for name in extra[:10]:
            print(f"power_breakdown: {name} is in {args.instances} but not in the database")
        raise Failure(f"{len(missing)} instances without a power line, {len(extra)} lines of no instance")

    clock = {}
    for line, (name, cell, kind, part, domain) in read_tsv(f"{classes}/clock.tsv",
                                                          ["instance", "cell", "class", "part", "clock"]):
        if kind not in CLOCK_CLASSES:
            raise Failure(f"{classes}/clock.tsv line {line}: {name} of class {kind!r}")
        if plain(name) not in instances:
            raise Failure(f"{classes}/clock.tsv line {line}: {name} not in the database")
        clock[plain(name)] = part

    registers = {}
    for line, (name, unit, domain, gated, gate) in read_tsv(f"{classes}/registers.tsv",
                                                           ["instance", "unit", "clock", "gated", "gate"]):
        if gated not in ("0", "1"):
            raise Failure(f"{classes}/registers.tsv line {line}: gated {gated!r}")
        registers[plain(name)] = gated == "1"
    unclocked = [name for name, (cell, kind, unit) in instances.items() if kind == "register" and name not in registers]
    if unclocked:
        raise Failure(f"{len(unclocked)} registers not reached from a clock port, {unclocked[0]} first")

    lines = collections.OrderedDict()
    cells = collections.Counter()

    def add(section, item, watts, count=1):
        lines[(section, item)] = lines.get((section, item), 0.0) + watts * 1e3
        cells[(section, item)] += count

    # Clock network
    moved = collections.Counter()
    for line, fields in read_tsv(f"{classes}/clock_nets.tsv", ["net", "driver", "part", "clock", "total_cap_f",
                                                               "register_cap_f", "sram_cap_f", "registers", "srams"]):
        net, driver = fields[0], plain(fields[1])
        total, register_cap, sram_cap = (number(f"{classes}/clock_nets.tsv", line, text) for text in fields[4:7])
        if driver.startswith("port:"):
            continue
        if driver not in clock:
            raise Failure(f"clock net {net}: driver {driver} not on the clock network")
        if total == 0 and register_cap + sram_cap == 0 and fields[7] == fields[8] == "0":
            continue
        if total <= 0 or register_cap + sram_cap > total * (1 + 1e-6):
            raise Failure(f"clock net {net}: pin capacitance {register_cap + sram_cap} against {total} in all")
        switching = power[driver][2]
        moved[(driver, "register clock pins")] += switching * register_cap / total
        moved[(driver, "SRAM clock pins")] += switching * sram_cap / total

    for name, part in clock.items():
        cell, internal, switching, leakage, total = power[name]
        taken = moved[(name, "register clock pins")] + moved[(name, "SRAM clock pins")]
        add("clock network", part, internal + switching - taken)
    add("clock network", "register clock pins (net switching)",
        sum(value for (name, kind), value in moved.items() if kind == "register clock pins"), len(registers))
    add("clock network", "SRAM clock pins (net switching)",
        sum(value for (name, kind), value in moved.items() if kind == "SRAM clock pins"),
        sum(1 for cell, kind, unit in instances.values() if kind == "sram"))

    # Registers, logic, hold cells, SRAMs
    units = attribute_units(instances, clock, classes)
    for name, (cell, kind, unit) in instances.items():
        cell_name, internal, switching, leakage, total = power[name]
        if name in clock:
            continue
        if kind == "register":
            section = "registers under a clock gate (internal)" if registers[name] else "registers on the free clock (internal)"
            add(section, unit_name(unit), internal)
            add("register outputs (switching)", "all registers", switching)
        elif kind == "sram":
            add("SRAMs", name, internal + switching)
        elif kind == "delay" and HOLD_CELL.match(name):
            add("hold cells", "hold cells", internal + switching)
        elif kind == "physical":
            add("physical cells", "fill and antenna cells", internal + switching)
        elif kind == "clock_gate":
            raise Failure(f"{name}: clock gate off the clock network")
        else:
            add("data logic", units[name], internal + switching)
    add("leakage", "all instances", sum(values[3] for values in power.values()), len(power))

    tsv_sum = sum(values[4] for values in power.values()) * 1e3
    total = sum(lines.values())
    if abs(total - tsv_sum) > TOLERANCE_MW:
        raise Failure(f"lines add up to {total:.4f} mW, the TSV to {tsv_sum:.4f} mW")

    # Sign-off's groups: every output a clock pin, sequential cells, SRAMs, the rest
    groups = collections.Counter()
    for name, values in power.items():
        kind = instances[name][1]
        group = ("clock network" if name in clock else "sequential" if kind == "register"
                 else "macros" if kind == "sram" else "combinational")
        groups[group] += values[4] * 1e3

    rows = []
    for (section, item), value in lines.items():
        rows.append((section, item, "line", value, cells[(section, item)]))
    section_totals = collections.Counter()
    section_cells = collections.Counter()
    for (section, item), value in lines.items():
        section_totals[section] += value
        if not item.endswith("(net switching)"):
            section_cells[section] += cells[(section, item)]
    for section in section_totals:
        rows.append((section, "subtotal", "subtotal", section_totals[section], section_cells[section]))
    for group in ("clock network", "sequential", "combinational", "macros"):
        rows.append(("groups as sign-off counts them", group, "reference", groups[group], ""))
    rows.append(("total", "total", "total", total, len(power)))

    # A database without gated registers still shows their section, so
    # that the tables of two releases line up.
    for section in ("registers under a clock gate (internal)", "registers on the free clock (internal)"):
        if section not in section_totals:
            rows.append((section, "subtotal", "subtotal", 0.0, 0))

    def rank(row):
        section, item, kind, value, count = row
        if section == "clock network" and kind == "line":
            within = (clock_place(item), item)
        elif kind == "line":
            within = (0, -value)
        else:
            within = (0, 0)
        return (SECTION_ORDER.index(section), {"line": 0, "subtotal": 2}.get(kind, 0), within)

    rows.sort(key=rank)

    with open(args.csv, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["stimulus", "section", "item", "kind", "mw", "percent", "instances"])
        for section, item, kind, value, count in rows:
            writer.writerow([args.name, section, item, kind, f"{value:.4f}", f"{100 * value / total:.2f}", count])

    text = [f"Power by part, {args.name} ({args.instances})", "", f"{'':58}{'cells':>8}{'mW':>9}{'%':>8}"]
    current = None
    for section, item, kind, value, count in rows:
        if kind == "total":
            name = "total"
        else:
            if section != current:
                text.append(section)
                current = section
            name = "  subtotal" if kind == "subtotal" else f"  {item}"
        shown = value if abs(value) >= 5e-4 else 0.0
        text.append(f"{name:58}{count:>8}{shown:9.3f}{100 * shown / total:8.1f}")
    text.append(f"{'TSV sum':66}{tsv_sum:9.3f}")
    with open(args.out, "w") as output:
        output.write("\n".join(text) + "\n")
    print("\n".join(text))


def read_total(path):
    try:
        source = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with source:
        rows = list(csv.DictReader(source))
    totals = [row for row in rows if row.get("kind") == "total"]
    if len(totals) != 1:
        raise Failure(f"{path} has {len(totals)} total lines")
    return float(totals[0]["mw"]) * 1e-3


def read_runs(path):
    figures = {}
    keys = {"idle_window_ps", "beats_window_ps", "beats_sent", "beats_half_window_ps", "beats_half_sent",
            "workload_duration_ps", "workload_beats", "workload_updates"}
    try:
        source = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with source:
        for line_number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in keys or not fields[1].isdigit():
                raise Failure(f"{path} line {line_number} unparsed: {line.rstrip()}")
            figures[fields[0]] = int(fields[1])
    if set(figures) != keys:
        raise Failure(f"{path} lacks {sorted(keys - set(figures))}")
    return figures


def plus(value):
    return f"+ {value:.3f}" if value >= 0 else f"- {-value:.3f}"


def minus(value):
    return f"- {value:.1f}" if value >= 0 else f"+ {-value:.1f}"


def field(args):
    runs = read_runs(args.runs)
    idle = read_total(args.idle)
    beats = read_total(args.beats)
    workload = read_total(args.workload)
    half = read_total(args.beats_half)

    beats_time = runs["beats_window_ps"] * 1e-12
    workload_time = runs["workload_duration_ps"] * 1e-12
    repetition = SYMBOLS_PER_REPETITION * SYMBOL_S
    beats_per_repetition = SYMBOLS_PER_REPETITION * BEATS_PER_SYMBOL

    beat = (beats - idle) * beats_time / runs["beats_sent"]
    gather = beats_per_repetition * beat
    update = (workload * workload_time - idle * workload_time - runs["workload_beats"] * beat) / runs["workload_updates"]
    average = idle + (gather + update) / repetition

    text = [
        "Field average: P_field = P_idle + (E_gather + E_update) / T_repetition",
        "",
        f"P_idle      {idle * 1e3:10.3f} mW   idle run, {runs['idle_window_ps'] / 1e6:.3f} us window",
        f"P_beats     {beats * 1e3:10.3f} mW   beats run, {runs['beats_sent']} beats in {beats_time * 1e6:.1f} us",
        f"P_workload  {workload * 1e3:10.3f} mW   workload run, {runs['workload_beats']} beats and "
        f"{runs['workload_updates']} updates in {workload_time * 1e6:.1f} us",
        "",
        f"E_beat = (P_beats - P_idle) x T_beats / beats = ({beats * 1e3:.3f} - {idle * 1e3:.3f}) mW x "
        f"{beats_time * 1e6:.1f} us / {runs['beats_sent']} = {beat * 1e9:.3f} nJ",
        f"E_gather = {beats_per_repetition} x E_beat = {gather * 1e6:.3f} uJ",
        f"E_update = (P_workload x T - P_idle x T - beats x E_beat) / updates",
        f"         = ({workload * 1e3:.3f} mW x {workload_time * 1e6:.1f} us - {idle * 1e3:.3f} mW x {workload_time * 1e6:.1f} us"
        f" - {runs['workload_beats']} x {beat * 1e9:.3f}) nJ / {runs['workload_updates']}",
        f"         = ({workload * workload_time * 1e9:.1f} - {idle * workload_time * 1e9:.1f}"
        f" {minus(runs['workload_beats'] * beat * 1e9)}) nJ / {runs['workload_updates']} = {update * 1e6:.3f} uJ",
        f"T_repetition = {SYMBOLS_PER_REPETITION} symbols x {SYMBOL_S * 1e6:.3f} us = {repetition * 1e3:.4f} ms",
        "",
        f"P_field = {idle * 1e3:.3f} mW + ({gather * 1e6:.3f} + {update * 1e6:.3f}) uJ / {repetition * 1e3:.4f} ms"
        f" = {idle * 1e3:.3f} {plus(gather / repetition * 1e3)} {plus(update / repetition * 1e3)}"
        f" = {average * 1e3:.3f} mW",
    ]

    # Two beat rates
    # The flops' clock energy in the Liberty depends on their state, which
    # OpenSTA takes from independent pin duties, so a run whose registers
    # hold ones is charged less clock energy than the idle run after reset.
    # At half the rate the registers pass through the same states, and the
    # difference of the two runs leaves the beats alone.
    half_time = runs["beats_half_window_ps"] * 1e-12
    rate = runs["beats_sent"] / beats_time
    half_rate = runs["beats_half_sent"] / half_time
    beat2 = (beats - half) / (rate - half_rate)
    gather2 = beats_per_repetition * beat2
    update2 = (workload * workload_time - idle * workload_time - runs["workload_beats"] * beat2) / runs["workload_updates"]
    average2 = idle + (gather2 + update2) / repetition
    text += [
        "",
        "Beat energy from two rates, P = P_state + rate x E_beat",
        f"P_beats_half {half * 1e3:9.3f} mW   {runs['beats_half_sent']} beats in {half_time * 1e6:.1f} us",
        f"E_beat = (P_beats - P_beats_half) / (rate - rate_half) = ({beats * 1e3:.3f} - {half * 1e3:.3f}) mW / "
        f"({rate / 1e3:.2f} - {half_rate / 1e3:.2f}) k/s = {beat2 * 1e9:.3f} nJ",
        f"E_gather = {beats_per_repetition} x E_beat = {gather2 * 1e6:.3f} uJ",
        f"E_update = ({workload * workload_time * 1e9:.1f} - {idle * workload_time * 1e9:.1f}"
        f" {minus(runs['workload_beats'] * beat2 * 1e9)}) nJ / {runs['workload_updates']} = {update2 * 1e6:.3f} uJ",
        f"P_field = {idle * 1e3:.3f} {plus(gather2 / repetition * 1e3)} {plus(update2 / repetition * 1e3)}"
        f" = {average2 * 1e3:.3f} mW",
    ]
    with open(args.out, "w") as output:
        output.write("\n".join(text) + "\n")
    print("\n".join(text))
    if args.csv:
        with open(args.csv, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(["figure", "idle_run", "two_rates"])
            writer.writerow(["P_idle_mw", f"{idle * 1e3:.4f}", f"{idle * 1e3:.4f}"])
            writer.writerow(["P_beats_mw", f"{beats * 1e3:.4f}", f"{beats * 1e3:.4f}"])
            writer.writerow(["P_workload_mw", f"{workload * 1e3:.4f}", f"{workload * 1e3:.4f}"])
            writer.writerow(["E_beat_nj", f"{beat * 1e9:.4f}", f"{beat2 * 1e9:.4f}"])
            writer.writerow(["E_update_uj", f"{update * 1e6:.4f}", f"{update2 * 1e6:.4f}"])
            writer.writerow(["P_field_mw", f"{average * 1e3:.4f}", f"{average2 * 1e3:.4f}"])


def read_table(path):
    """Lines of a table CSV by section and item, in mW"""
    try:
        source = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with source:
        reader = csv.DictReader(source)
        if reader.fieldnames is None or not {"section", "item", "kind", "mw"} <= set(reader.fieldnames):
            raise Failure(f"{path}: header {reader.fieldnames}")
        lines = collections.OrderedDict()
        for line, row in enumerate(reader, 2):
            lines[(row["section"], row["item"], row["kind"])] = (number(path, line, row["mw"]), row.get("instances", ""))
    if not any(kind == "total" for section, item, kind in lines):
        raise Failure(f"{path} has no total line")
    return lines


def read_field(path):
    try:
        source = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with source:
        rows = {row["figure"]: row for row in csv.DictReader(source)}
    if "P_field_mw" not in rows:
        raise Failure(f"{path} has no P_field_mw line")
    return rows


def compare(args):
    columns = []
    for label, folder in args.column:
        tables = {run: read_table(f"{folder}/{run}.csv") for run in ("workload", "idle")}
        columns.append((label, folder, tables, read_field(f"{folder}/field.csv")))

    width = max(11, *(len(label) + 2 for label, folder in args.column))
    text = ["Power by part side by side, typical corner (mW)", ""]
    for label, folder, tables, fields in columns:
        text.append(f"  {label}: {folder}")
    for run in ("workload", "idle"):
        keys = []
        for label, folder, tables, fields in columns:
            keys += [key for key in tables[run] if key not in keys]

        first = {key: index for index, key in enumerate(keys)}

        def rank(key):
            section, item, kind = key
            within = (clock_place(item), item) if section == "clock network" and kind == "line" else (0, "")
            return (SECTION_ORDER.index(section), {"line": 0, "subtotal": 2}.get(kind, 1), within, first[key])

        keys.sort(key=rank)
        text += ["", run.capitalize(), f"{'':52}" + "".join(f"{label:>{width}}" for label, *rest in columns)]
        current = None
        for section, item, kind in keys:
            if kind == "total":
                name = "total"
            else:
                if section != current:
                    text.append(section)
                    current = section
                name = "  subtotal" if kind == "subtotal" else f"  {item}"
            values = []
            for label, folder, tables, fields in columns:
                entry = tables[run].get((section, item, kind))
                shown = None if entry is None else entry[0] if abs(entry[0]) >= 5e-4 else 0.0
                values.append(f"{'-':>{width}}" if shown is None else f"{shown:{width}.3f}")
            text.append(f"{name:52}" + "".join(values))

    text += ["", "Summary", f"{'':52}" + "".join(f"{label:>{width}}" for label, *rest in columns)]
    summary = [("clock network, workload", "workload", ("clock network", "subtotal", "subtotal")),
               ("total, workload", "workload", ("total", "total", "total")),
               ("clock network, idle", "idle", ("clock network", "subtotal", "subtotal")),
               ("total, idle", "idle", ("total", "total", "total"))]
    for name, run, key in summary:
        text.append(f"{name:52}" + "".join(f"{tables[run][key][0]:{width}.3f}" for label, folder, tables, fields in columns))
    for name, method in (("field average, beat energy from the idle run", "idle_run"),
                         ("field average, beat energy from two rates", "two_rates")):
        text.append(f"{name:52}" + "".join(f"{number(label, 0, fields['P_field_mw'][method]):{width}.3f}"
                                           for label, folder, tables, fields in columns))
    with open(args.out, "w") as output:
        output.write("\n".join(text) + "\n")
    print("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table_parser = commands.add_parser("table")
    table_parser.add_argument("instances")
    table_parser.add_argument("classes")
    table_parser.add_argument("--name", required=True)
    table_parser.add_argument("--out", required=True)
    table_parser.add_argument("--csv", required=True)
    field_parser = commands.add_parser("field")
    field_parser.add_argument("--idle", required=True)
    field_parser.add_argument("--beats", required=True)
    field_parser.add_argument("--beats-half", required=True)
    field_parser.add_argument("--workload", required=True)
    field_parser.add_argument("--runs", required=True)
    field_parser.add_argument("--out", required=True)
    field_parser.add_argument("--csv")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--column", nargs=2, action="append", required=True, metavar=("LABEL", "FOLDER"),
                                help="a label and a power-breakdown output folder")
    compare_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"table": table, "field": field, "compare": compare}[args.command](args)
    except Failure as failure:
        print(f"power_breakdown: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
