#!/usr/bin/env python3
"""Pin-level SAIF for OpenSTA from the net-level SAIF of a gate-level run.

OpenSTA's read_saif annotates pins only, and Verilator writes the nets of the
netlist but keeps no scope for most inlined cells, so every pin of a net is
given that net's record here. Instance names keep the database's escapes,
since OpenSTA looks them up as the database spells them.
"""

import argparse
import collections
import re
import sys

NET = re.compile(r"^\s*\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC \d+\))\)$")
HEADER = re.compile(r"^\((SAIFILE|SAIFVERSION .*|DIRECTION .*|PROGRAM_NAME .*|DIVIDER .*|TIMESCALE \S+|DURATION \d+)\)?$")


def fail(message):
    print(f"saif_pins: {message}")
    sys.exit(1)


def read_nets(path, scope):
    """Records of the nets directly in the scope, by plain name"""
    header = []
    records = {}
    stack = []
    try:
        source = open(path)
    except OSError as error:
        fail(str(error))
    with source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            net = NET.match(line)
            if net:
                if stack == scope + ["NET"]:
                    records[net.group(1).replace("\\", "")] = net.group(2)
                continue
            if text.startswith("(INSTANCE "):
                stack.append(text.split(None, 1)[1])
            elif text == "(NET":
                stack.append("NET")
            elif text == ")":
                if not stack:
                    if header:
                        continue
                    fail(f"{path} line {number}: unbalanced")
                stack.pop()
            elif HEADER.match(text):
                if not text.startswith("(SAIFILE"):
                    header.append(text)
            elif not text.startswith("//") and text:
                fail(f"{path} line {number} unparsed: {text}")
    if not records:
        fail(f"{path} has no nets in {'/'.join(scope)}")
    return header, records


def escape_pin(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("classes", help="output folder of scripts/power_classify.tcl")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="the design's instance path in the SAIF, with / between names")
    args = parser.parse_args()
    scope = args.scope.split("/")

    header, records = read_nets(args.saif, scope)

    instances = collections.defaultdict(list)
    ports = set()
    missing = []
    nets = set()
    port_names = set()
    try:
        with open(f"{args.classes}/ports.tsv") as source:
            if source.readline().rstrip("\n") != "port":
                fail(f"{args.classes}/ports.tsv has no header")
            port_names = {line.strip() for line in source if line.strip()}
        source = open(f"{args.classes}/pins.tsv")
    except OSError as error:
        fail(str(error))
    pins_path = f"{args.classes}/pins.tsv"
    with source:
        if source.readline().rstrip("\n") != "database_instance\tpin\tnet":
            fail(f"{pins_path} has no header")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(fields):
                fail(f"{pins_path} line {number} unparsed: {line.rstrip()}")
            instance, pin, net = fields
            nets.add(net)
            if net not in records:
                missing.append(net)
                continue
            instances[instance].append((pin, records[net]))
    for name in port_names:
        if name in records:
            ports.add(name)
        else:
            missing.append(name)

    missing = sorted(set(missing))
    print(f"saif_pins: {len(nets)} nets and {len(port_names)} port bits of the database, {len(missing)} of them not in the SAIF")
    for name in missing[:10]:
        print(f"saif_pins: no record for net {name}")

    # Instances under a hierarchical one (u_regs_reset/_4_) nest in its scope
    tree = {}
    for instance, pins in instances.items():
        node = tree
        for part in instance.split("/"):
            node = node.setdefault(part, {})
        node[None] = pins

    with open(args.output, "w") as output:
        output.write("(SAIFILE\n")
        for line in header:
            if line.startswith("PROGRAM_NAME") or line.startswith("(PROGRAM_NAME"):
                line = '(PROGRAM_NAME "saif_pins.py")'
            output.write(line + "\n")
        depth = 0
        for name in scope:
            depth += 1
            output.write(" " * depth + f"(INSTANCE {name}\n")
        output.write(" " * (depth + 1) + "(NET\n")
        for name in sorted(ports):
            output.write(" " * (depth + 2) + f"({escape_pin(name)} {records[name]})\n")
        output.write(" " * (depth + 1) + ")\n")

        def write(node, depth):
            for name in sorted(key for key in node if key is not None):
                child = node[name]
                output.write(" " * depth + f"(INSTANCE {name}\n")
                if None in child:
                    output.write(" " * (depth + 1) + "(NET\n")
                    for pin, record in child[None]:
                        output.write(" " * (depth + 2) + f"({escape_pin(pin)} {record})\n")
                    output.write(" " * (depth + 1) + ")\n")
                write(child, depth + 1)
                output.write(" " * depth + ")\n")

        write(tree, depth + 1)
        for level in range(depth, 0, -1):
            output.write(" " * level + ")\n")
        output.write(")\n")
    print(f"saif_pins: {sum(len(pins) for pins in instances.values())} pins of {len(instances)} instances, {len(ports)} port bits")


if __name__ == "__main__":
    main()
