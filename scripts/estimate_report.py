#!/usr/bin/env python3
"""Tables of the global-route estimate against the extracted parasitics, from scripts/estimate_compare.tcl."""

import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from estimate_fit import read_spef  # noqa: E402

PIN_LINE = re.compile(
    r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
TIME_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*\S)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \(")
LENGTH_LINE = re.compile(r"Net (\S+) (global|detailed) route wire length: ([\d.]+)um")
LAYER_LINE = re.compile(r"^\s+Layer (\S+):\s+([\d.]+)um")


def parse_paths(path):
    """Paths of a report_checks -format full_clock_expanded -fields {fanout cap slew input_pins} report."""
    paths = []
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "lines": [], "capture": [], "section": "launch"}
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
            continue
        if "data arrival time" in line:
            current["section"] = "capture"
            continue
        match = PIN_LINE.match(line)
        if match:
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            entry = {"pin": pin, "cell": cell, "edge": edge, "delay": float(delay), "time": float(time),
                     "fanout": int(fanout) if fanout else None, "cap": float(cap) if cap else None}
            current["lines" if current["section"] == "launch" else "capture"].append(entry)
            continue
        match = SLACK_LINE.match(line)
        if match:
            current["slack"] = float(match.group(1))
            continue
        match = TIME_LINE.match(line)
        if match:
            delay, time, text = match.groups()
            if text == "clock reconvergence pessimism":
                current["crpr"] = float(delay)
            elif text == "library setup time":
                current["setup"] = float(delay)
            elif text == "clock uncertainty":
                current["uncertainty"] = float(delay)
            elif text.startswith("clock ") and text.endswith("edge)") and current["section"] == "capture":
                current["period"] = float(time)
            elif text == "input external delay":
                current["input_delay"] = float(delay)
    for path in paths:
        for key in ("end", "slack"):
            if key not in path:
                sys.exit(f"estimate report: path from {path['start']} without {key} in {path}")
        finish(path)
    return paths


def finish(path):
    """Split a path into clock latencies and stages of cell and wire delay."""
    lines = path.pop("lines")
    start = next((index for index, entry in enumerate(lines)
                  if entry["pin"].startswith(path["start"] + "/") or entry["pin"] == path["start"]), None)
    if start is None:
        sys.exit(f"estimate report: no start pin {path['start']}")
    path["launch"] = lines[start]["time"] - path.get("input_delay", 0.0)
    data = lines[start:]
    path["arrival"] = data[-1]["time"]
    path["data"] = path["arrival"] - path["launch"]
    capture = path.pop("capture")
    clock_pin = next((entry for entry in capture if entry["pin"].startswith(path["end"] + "/")), None)
    path["capture"] = clock_pin["time"] - path.get("period", 0.0) if clock_pin else 0.0
    stages = []
    for index, entry in enumerate(data):
        if entry["fanout"] is None:
            continue
        sink = data[index + 1] if index + 1 < len(data) else None
        stages.append({"driver": entry["pin"], "cell": entry["cell"], "fanout": entry["fanout"],
                       "load": entry["cap"], "cell_delay": entry["delay"],
                       "wire_delay": sink["delay"] if sink else 0.0, "sink": sink["pin"] if sink else ""})
    path["stages"] = stages


def parse_lengths(path):
    lengths = {}
    net = kind = None
    for line in Path(path).read_text().splitlines():
        match = LENGTH_LINE.search(line)
        if match:
            net, kind, total = match.groups()
            net = net.replace("\\", "")
            lengths.setdefault(net, {})[kind] = [float(total), {}]
            continue
        match = LAYER_LINE.match(line)
        if match and net:
            lengths[net][kind][1][match.group(1)] = float(match.group(2))
    return lengths


def layers(entry):
    return " ".join(f"M{name[-1]} {value:.0f}" for name, value in sorted(entry[1].items()) if value > 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="ESTIMATE_OUT of scripts/estimate_compare.tcl")
    parser.add_argument("spef", help="extracted SPEF of the slow corner")
    parser.add_argument("--estimate", default="stock", help="label of the estimate to tabulate net by net")
    parser.add_argument("--paths", type=int, default=10, help="worst paths tabulated net by net")
    args = parser.parse_args()
    folder = Path(args.folder)

    # Group slacks
    groups = {}
    labels = []
    for line in (folder / "groups.txt").read_text().splitlines():
        label, name, slack, _ = line.split("\t")
        if label not in labels:
            labels.append(label)
        groups.setdefault(name, {})[label] = float(slack)
    print("| group | " + " | ".join(labels) + " |")
    print("|---" * (len(labels) + 1) + "|")
    for name, slacks in groups.items():
        print(f"| {name} | " + " | ".join(f"{slacks[label]:+.3f}" for label in labels) + " |")
    print()
    for label in labels[1:]:
        named = [name for name in groups if name != "worst"]
        order = sorted(named, key=lambda name: groups[name][label])
        reference = sorted(named, key=lambda name: groups[name]["extracted"])
        print(f"{label}: group order {'same' if order == reference else 'differs'}: " + ", ".join(order))
    print()

    # Path components
    paths = {label: parse_paths(folder / f"paths.{label}.rpt") for label in labels}
    extracted = paths["extracted"]
    print("| estimate | slack | data path | cells | wires | launch clock | capture clock | reconvergence | setup time |")
    print("|---|---|---|---|---|---|---|---|---|")
    for label in labels[1:]:
        estimate = paths[label]
        if len(estimate) != len(extracted):
            sys.exit(f"estimate report: {len(estimate)} paths in {label}, {len(extracted)} extracted")

        def mean(function):
            return statistics.mean(function(e) - function(x) for e, x in zip(estimate, extracted))
        print(f"| {label} | {mean(lambda p: p['slack']):+.3f} | {mean(lambda p: p['data']):+.3f} "
              f"| {mean(lambda p: sum(s['cell_delay'] for s in p['stages'])):+.3f} "
              f"| {mean(lambda p: sum(s['wire_delay'] for s in p['stages'])):+.3f} "
              f"| {mean(lambda p: p['launch']):+.3f} | {mean(lambda p: p['capture']):+.3f} "
              f"| {mean(lambda p: p.get('crpr', 0.0)):+.3f} | {mean(lambda p: p.get('setup', 0.0)):+.3f} |")
    print()

    # Worst paths net by net
    pin_nets = dict(line.split(" ", 1) for line in (folder / "pins.txt").read_text().splitlines())
    ext_nets = read_spef(args.spef)
    est_nets = read_spef(folder / f"{args.estimate}_slow.spef")
    lengths = parse_lengths(folder / "wire_length.rpt")
    estimate = paths[args.estimate]
    for number, (est_path, ext_path) in enumerate(zip(estimate[:args.paths], extracted[:args.paths]), 1):
        print(f"Path {number}: {ext_path['start']} to {ext_path['end']}, slack {est_path['slack']:+.3f} "
              f"estimated, {ext_path['slack']:+.3f} extracted")
        print()
        print("| net | fanout | est C | ext C | est R | ext R | est stage | ext stage | guide | route | layers routed |")
        print("|---|---|---|---|---|---|---|---|---|---|---|")
        for est_stage, ext_stage in zip(est_path["stages"], ext_path["stages"]):
            if est_stage["driver"] != ext_stage["driver"]:
                sys.exit(f"estimate report: path {number} differs at {ext_stage['driver']}")
            net = pin_nets.get(ext_stage["driver"], "").replace("\\", "")
            est_rc = est_nets.get(net, [0.0, 0.0])
            ext_rc = ext_nets.get(net, [0.0, 0.0])
            guide = lengths.get(net, {}).get("global", [0.0, {}])
            route = lengths.get(net, {}).get("detailed", [0.0, {}])
            print(f"| {net} | {ext_stage['fanout']} | {est_rc[0] * 1e3:.1f} | {ext_rc[0] * 1e3:.1f} "
                  f"| {est_rc[1]:.0f} | {ext_rc[1]:.0f} "
                  f"| {est_stage['cell_delay'] + est_stage['wire_delay']:.3f} "
                  f"| {ext_stage['cell_delay'] + ext_stage['wire_delay']:.3f} "
                  f"| {guide[0]:.0f} | {route[0]:.0f} | {layers(route)} |")
        print(f"| clock, launch and capture | | | | | | {est_path['launch']:.3f}, {est_path['capture']:.3f} "
              f"| {ext_path['launch']:.3f}, {ext_path['capture']:.3f} | | | |")
        print()


if __name__ == "__main__":
    main()
