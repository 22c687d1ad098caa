# Conjugate product paths of a flow run, routed against global route, net by net (openroad -python)

import collections
import os
import re
import sys

import odb

results = os.environ["RUN_RESULTS"]
out = os.environ["LANE_OUT"]


# Path reports
pin_line = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+([\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
net_line = re.compile(r"^\s+(\S+) \(net\)\s*$")
value_line = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")
slack_line = re.compile(r"^\s+(-?[\d.]+)\s+slack \(")


def read_paths(path):
    paths = []
    for block in open(path).read().split("Startpoint: ")[1:]:
        steps = []
        clock = []
        slack = None
        setup = None
        crpr = 0.0
        net = None
        for line in block.splitlines():
            found = pin_line.match(line)
            if found:
                fanout, cap, slew, delay, time, edge, pin, cell = found.groups()
                steps.append(dict(pin=pin, cell=cell, slew=float(slew), delay=float(delay), time=float(time),
                                  output=fanout is not None, fanout=int(fanout or 0), cap=float(cap or 0.0),
                                  net=net))
                net = None
                continue
            found = net_line.match(line)
            if found:
                net = found.group(1)
                steps[-1]["out_net"] = net
                continue
            found = slack_line.match(line)
            if found:
                slack = float(found.group(1))
                continue
            found = value_line.match(line)
            if not found:
                continue
            delay, time, text = found.groups()
            if text.startswith("clock network delay"):
                clock.append(float(delay))
            elif text.startswith("clock reconvergence"):
                crpr = float(delay)
            elif text.startswith("library setup"):
                setup = float(delay)
        if slack is None or len(clock) != 2 or setup is None:
            sys.exit(f"lane nets: unparsed path in {path}: {block[:120]}")
        paths.append(dict(steps=steps, launch=clock[0], capture=clock[1], crpr=crpr, setup=setup, slack=slack))
    return paths


def split_delays(path):
    steps = path["steps"]
    clock_to_q = steps[1]["delay"]
    cells = sum(s["delay"] for s in steps[2:] if s["output"])
    wires = sum(s["delay"] for s in steps[1:] if not s["output"])
    return clock_to_q, cells, wires


routed = read_paths(f"{out}/routed.paths.rpt")
placed = read_paths(f"{out}/grt.paths.rpt")

# Variants: the global route with the sign-off capacitance scale, and the
# routed design on the unscaled extraction
variants = {}
for label, path in (("grt_x1.12", f"{out}/scaled/grt.paths.rpt"), ("routed_x1.00", f"{out}/unscaled/routed.paths.rpt")):
    if os.path.exists(path):
        variants[label] = read_paths(path)
        if len(variants[label]) != len(routed):
            sys.exit(f"lane nets: {len(variants[label])} paths in {path}, {len(routed)} routed")
if len(routed) != len(placed) or not routed:
    sys.exit(f"lane nets: {len(routed)} routed paths against {len(placed)} at global route")
for before, after in zip(placed, routed):
    if [s["pin"] for s in before["steps"]] != [s["pin"] for s in after["steps"]]:
        sys.exit(f"lane nets: the paths to {after['steps'][-1]['pin']} differ in their pins")


# Nets on the paths
nets = []
for path in routed:
    for step in path["steps"]:
        if step["output"] and step["out_net"] not in nets:
            nets.append(step["out_net"])
wanted = set(nets)


# Routed geometry
db = odb.dbDatabase.create()
odb.read_db(db, f"{results}/5_2_route.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def wire_geometry(net):
    layers = collections.Counter()
    vias = 0
    wire = net.getWire()
    if wire is None:
        return layers, vias
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = path.point
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                vias += 1
            elif shape.shape.isSegment():
                layers[shape.layer.getName()] += (abs(shape.point.getX() - previous.getX())
                                                  + abs(shape.point.getY() - previous.getY())) / dbu
            previous = shape.point
    return layers, vias


def half_perimeter(net):
    xs, ys = [], []
    for iterm in net.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu, (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)


geometry = {}
for name in nets:
    net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    if net is None:
        sys.exit(f"lane nets: no net {name} in the routed database")
    layers, vias = wire_geometry(net)
    hpwl, box = half_perimeter(net)
    geometry[name] = dict(length=sum(layers.values()), layers=layers, vias=vias, hpwl=hpwl, box=box)


# Guides
# A guide box spans whole global routing cells along its layer, so its
# length from cell centre to cell centre is its long side less its short one.
guides = collections.defaultdict(collections.Counter)
current = None
with open(f"{results}/5_1_grt.guide") as stream:
    for line in stream:
        line = line.strip()
        if current is None:
            if line.replace("\\", "") in wanted:
                current = line.replace("\\", "")
            continue
        if line == "(":
            continue
        if line == ")":
            current = None
            continue
        llx, lly, urx, ury, layer = line.split()
        width, height = int(urx) - int(llx), int(ury) - int(lly)
        guides[current][layer] += (max(width, height) - min(width, height)) / dbu
missing = wanted - set(guides)
if missing:
    print(f"lane nets: {len(missing)} nets without guides, for example {sorted(missing)[0]}")


# Extracted capacitance
# Capacitance to ground and coupling from the ECO stage's first slow-corner
# SPEF, in its scaled unit.
def spef_name(text):
    return text.replace("\\", "")


index = {}
capacitance = {}
with open(f"{results}/5_3_eco.0.slow.spef") as stream:
    section = None
    unit = 1.0
    net = None
    for line in stream:
        if line.startswith("*C_UNIT"):
            unit = float(line.split()[1])
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = None
            key, total = line.split()[1:3]
            net = index.get(key)
            if net is not None:
                capacitance[net] = dict(total=float(total) * unit, ground=0.0, coupling=0.0)
        elif net is not None and line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section = None
        elif line.startswith("*END"):
            section = None
            net = None
        elif section == "map" and line.startswith("*"):
            fields = line.split(None, 1)
            if len(fields) == 2 and spef_name(fields[1].strip()) in wanted:
                index[fields[0]] = spef_name(fields[1].strip())
        elif section == "cap" and net is not None:
            fields = line.split()
            if len(fields) == 4:
                capacitance[net]["coupling"] += float(fields[3]) * unit
            elif len(fields) == 3:
                capacitance[net]["ground"] += float(fields[2]) * unit
missing = wanted - set(capacitance)
if missing:
    sys.exit(f"lane nets: {len(missing)} nets missing in the SPEF, for example {sorted(missing)[0]}")


# Per path
with open(f"{out}/paths.tsv", "w") as table:
    table.write("# scripts/lane_nets.py: routed against global route per path, delays in ns\n")
    table.write("endpoint\tslack_grt\tslack_routed\tlaunch_grt\tlaunch_routed\tcapture_grt\tcapture_routed"
                "\tcrpr_grt\tcrpr_routed\tsetup_grt\tsetup_routed\tclk_q_grt\tclk_q_routed"
                "\tcells_grt\tcells_routed\twires_grt\twires_routed\tresized"
                + "".join(f"\tslack_{label}" for label in variants) + "\n")
    for number, (before, after) in enumerate(zip(placed, routed)):
        resized = sum(1 for b, a in zip(before["steps"], after["steps"]) if b["output"] and b["cell"] != a["cell"])
        row = [after["steps"][-1]["pin"].split("/")[0]]
        row += [f"{before['slack']:.3f}", f"{after['slack']:.3f}"]
        for key in ("launch", "capture", "crpr", "setup"):
            row += [f"{before[key]:.3f}", f"{after[key]:.3f}"]
        for b, a in zip(split_delays(before), split_delays(after)):
            row += [f"{b:.3f}", f"{a:.3f}"]
        row.append(str(resized))
        row += [f"{paths[number]['slack']:.3f}" for paths in variants.values()]
        table.write("\t".join(row) + "\n")


# Per net, worst path first
def net_rows(path_before, path_after):
    steps_before = {s["pin"]: s for s in path_before["steps"]}
    rows = []
    after_steps = path_after["steps"]
    for i, step in enumerate(after_steps):
        if not step["output"] or i + 1 >= len(after_steps):
            continue
        load = after_steps[i + 1]
        before = steps_before[step["pin"]]
        before_load = steps_before[load["pin"]]
        name = step["out_net"]
        shape = geometry[name]
        cap = capacitance[name]
        layers = " ".join(f"{layer}:{length:.0f}" for layer, length in sorted(shape["layers"].items()))
        guide = guides.get(name, {})
        rows.append([name, before["cell"], step["cell"], str(step["fanout"]),
                     f"{shape['hpwl']:.1f}", f"{sum(guide.values()):.1f}", f"{shape['length']:.1f}",
                     layers, str(shape["vias"]),
                     f"{before['cap'] * 1000:.1f}", f"{step['cap'] * 1000:.1f}",
                     f"{cap['total'] * 1000:.1f}", f"{cap['coupling'] * 1000:.1f}",
                     f"{before['delay']:.3f}", f"{step['delay']:.3f}",
                     f"{before['slew']:.3f}", f"{step['slew']:.3f}",
                     f"{before_load['delay']:.4f}", f"{load['delay']:.4f}"])
    return rows


header = ("net\tcell_grt\tcell_routed\tfanout\thpwl_um\tguide_um\trouted_um\tlayers_um\tvias"
          "\tload_grt_fF\tload_routed_fF\twire_spef_fF\tcoupling_fF\tdelay_grt\tdelay_routed"
          "\tslew_grt\tslew_routed\twire_delay_grt\twire_delay_routed\n")
with open(f"{out}/nets.tsv", "w") as table:
    table.write("# scripts/lane_nets.py: nets of the worst routed path and the global route's view of them\n")
    table.write(header)
    for row in net_rows(placed[0], routed[0]):
        table.write("\t".join(row) + "\n")

with open(f"{out}/all_nets.tsv", "w") as table:
    table.write("# scripts/lane_nets.py: nets of the 20 worst routed paths, each once\n")
    table.write(header)
    seen = set()
    for before, after in zip(placed, routed):
        for row in net_rows(before, after):
            if row[0] not in seen:
                seen.add(row[0])
                table.write("\t".join(row) + "\n")

# Totals
ratio_routed = sum(g["length"] for g in geometry.values()) / sum(g["hpwl"] for g in geometry.values())
ratio_guide = sum(sum(guides[n].values()) for n in nets) / sum(geometry[n]["hpwl"] for n in nets)
print(f"lane nets: {len(routed)} paths, {len(nets)} nets, routed/HPWL {ratio_routed:.2f}, guide/HPWL {ratio_guide:.2f}")
