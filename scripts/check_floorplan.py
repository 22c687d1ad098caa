"""Holds the placed nprach_top and the flow settings to the floorplan and scan targets.

Run under OpenROAD's Python:
    openroad -python scripts/check_floorplan.py SETTINGS FLOORPLAN_ODB GLOBAL_ODB PLACED_ODB REPORT
"""

import os
import re
import sys

import odb

settings_path, floorplan_path, global_path, placed_path, report_path = sys.argv[1:6]

failures = []
lines = []


def record(text):
    lines.append(text)
    print(text)


def check(ok, text):
    record(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def name(obj):
    return obj.getName().replace("\\", "")


def box(obj):
    bbox = obj if hasattr(obj, "xMin") else obj.getBBox()
    return bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()


# Settings
settings = {}
for line in open(settings_path):
    found = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
    if found:
        value = found.group(2)
        settings[found.group(1)] = float(value) if re.match(r"^[\d.]+$", value) else value

floorplan = load(floorplan_path)
placed = load(placed_path)
tech = placed.getDataBase().getTech()
dbu = placed.getDbUnitsPerMicron()
top_level = tech.findLayer("TopMetal1").getRoutingLevel()

check(settings["utilization"] == 0.53, f"utilization setting {settings['utilization']} is 0.53")
check(settings["aspect_ratio"] == 4.0, f"aspect ratio setting {settings['aspect_ratio']} is 4")
check(settings["macro_halo"] >= 40.0, f"macro halo setting {settings['macro_halo']} um is at least 40 um")
check(settings["region_density_limit"] <= 0.70, f"region density limit {settings['region_density_limit']} is at most 0.70")
check((settings["core_chains"], settings["port_chains"]) == (7, 1), "seven clk chains and one cfg_clk chain are set")
for key in ("min_routing_layer", "max_routing_layer", "top_supply_layer"):
    level = tech.findLayer(settings[key]).getRoutingLevel()
    check(0 < level <= top_level, f"{key} {settings[key]} is at most TopMetal1")

# Outline and starting utilization
die = box(floorplan.getDieArea())
core = box(floorplan.getCoreArea())
die_width = (die[2] - die[0]) / dbu
die_height = (die[3] - die[1]) / dbu
core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu**2
start_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in floorplan.getInsts()) / dbu**2
record(f"die {die_width:.2f} x {die_height:.2f} um, core {(core[2] - core[0]) / dbu:.2f} x {(core[3] - core[1]) / dbu:.2f} um")
check(abs(die_width / die_height - 4.0) < 0.04, f"die aspect {die_width / die_height:.3f} is 4:1, long edge east-west")
start = 100.0 * start_area / core_area
check(abs(start - 53.0) <= 1.0, f"starting utilization {start:.2f}% after scan replacement is 53% within 1 point")
end_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in placed.getInsts()) / dbu**2
record(f"placed utilization {100.0 * end_area / core_area:.2f}%")

# Macros
die = box(placed.getDieArea())
core = box(placed.getCoreArea())
middle = (core[1] + core[3]) / 2
halo = int(settings["macro_halo"] * dbu)
macros = {name(i): i for i in placed.getInsts() if i.getMaster().isBlock()}
expected = {f"gen_hist[{s}].u_hist.u_sram": "RM_IHPSG13_1P_256x64_c2_bm_bist" for s in range(4)}
expected["u_corr.u_sram"] = "RM_IHPSG13_1P_256x48_c2_bm_bist"
expected["u_xform.u_mem.u_sram"] = "RM_IHPSG13_1P_64x64_c2_bm_bist"
check(sorted(macros) == sorted(expected), f"the six SRAMs are {', '.join(sorted(macros))}")
for macro_name, inst in sorted(macros.items()):
    llx, lly, urx, ury = box(inst)
    north = (lly + ury) / 2 > middle
    check(expected.get(macro_name) == inst.getMaster().getName(), f"{macro_name} is a {inst.getMaster().getName()}")
    check(llx >= core[0] and lly >= core[1] and urx <= core[2] and ury <= core[3], f"{macro_name} lies inside the core")
    check(llx % 5 == 0 and lly % 5 == 0, f"{macro_name} is on the manufacturing grid")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{macro_name} is fixed")
    wanted = "R0" if north else "MX"
    check(inst.getOrient() == wanted, f"{macro_name} in the {'north' if north else 'south'} row is {inst.getOrient()}, pins to the corridor")
    own = inst.getHalo()
    sides = (own.xMin(), own.yMin(), own.xMax(), own.yMax()) if own else (0, 0, 0, 0)
    check(min(sides) >= halo, f"{macro_name} has a halo of {min(sides) / dbu:.0f} um")
    for other_name, other in macros.items():
        if other_name <= macro_name:
            continue
        olx, oly, oux, ouy = box(other)
        gap = max(olx - urx, llx - oux, oly - ury, lly - ouy)
        check(gap >= halo, f"{macro_name} and {other_name} stand {gap / dbu:.0f} um apart")

blocked = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in map(box, macros.values())]
rows_inside = [r.getName() for r in placed.getRows()
               if any(box(r)[0] < b[2] and box(r)[2] > b[0] and box(r)[1] < b[3] and box(r)[3] > b[1] for b in blocked)]
check(not rows_inside, f"no row inside a halo ({len(rows_inside)} found)")
intruders = []
for inst in placed.getInsts():
    if inst.getMaster().isBlock():
        continue
    llx, lly, urx, ury = box(inst)
    x, y = (llx + urx) / 2, (lly + ury) / 2
    if any(b[0] < x < b[2] and b[1] < y < b[3] for b in blocked):
        intruders.append(name(inst))
if placed_path == global_path:
    record(f"note  {len(intruders)} cell centres inside a halo before legal placement, judged on the placed database")
else:
    check(not intruders, f"no cell centre inside a halo ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

soft = [box(b.getBBox()) for b in placed.getBlockages() if b.isSoft()]
for row_north in (True, False):
    row = sorted((box(i) for i in macros.values() if ((box(i)[1] + box(i)[3]) / 2 > middle) == row_north))
    for left, right in zip(row, row[1:]):
        if right[0] - left[2] <= 2 * halo:
            continue
        covered = any(s[0] <= left[2] + halo and s[2] >= right[0] - halo for s in soft)
        check(covered, f"the channel at x = {left[2] / dbu:.0f} um has a soft blockage")

# Lanes against their memories
hist = {s: box(macros[f"gen_hist[{s}].u_hist.u_sram"]) for s in range(4)}
corr = box(macros["u_corr.u_sram"])


def pin_edge(bbox):
    north = (bbox[1] + bbox[3]) / 2 > middle
    return ((bbox[0] + bbox[2]) / 2, bbox[1] if north else bbox[3])


registers = {}
for inst in placed.getInsts():
    found = re.match(r"gen_lane\[(\d+)\]\.", name(inst))
    if found and re.match(r"sg13g2_s?df", inst.getMaster().getName()):
        llx, lly, urx, ury = box(inst)
        registers.setdefault(int(found.group(1)), []).append(((llx + urx) / 2, (lly + ury) / 2))
lanes = len(registers)
check(lanes in (1, 2), f"{lanes} lanes have a floorplan")
# Every path between a lane and an SRAM has one transport register stage, so
# the lane's registers may lie two reaches from each of its memories.
reach = settings["lane_reach"] * dbu
for lane, points in sorted(registers.items()):
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    for s in range(lane * 4 // lanes, (lane + 1) * 4 // lanes):
        px, py = pin_edge(hist[s])
        distance = abs(x - px) + abs(y - py)
        check(distance <= 2 * reach, f"lane {lane} registers lie {distance / dbu:.0f} um from history memory {s}")
    px, py = pin_edge(corr)
    distance = abs(x - px) + abs(y - py)
    check(distance <= 2 * reach, f"lane {lane} registers lie {distance / dbu:.0f} um from the correlation memory")

# Register port
# The cfg_clk registers serve the register port's pins on the west edge.
cfg_reach = settings["cfg_reach"] * dbu
far = [name(iterm.getInst()) for iterm in placed.findNet("cfg_clk").getITerms()
       if iterm.isInputSignal() and box(iterm.getInst())[0] > cfg_reach]
check(not far, f"{len(far)} cfg_clk registers lie beyond {settings['cfg_reach']:.0f} um of the west edge")

# Register block access stage
# Held at the midpoint between the west core edge and the correlation
# memory's centre, so that neither the access nor the decode spans a reach.
access_x = (core[0] + (corr[0] + corr[2]) / 2) / 2
access_y = (core[1] + core[3]) / 2
access = [i for i in placed.getInsts()
          if name(i).startswith(("u_regs.access_", "u_regs.reg_rdata", "u_regs.reg_ack"))
          and i.getMaster().getName().startswith("sg13g2_sdf")]
off = [name(i) for i in access
       if abs((box(i)[0] + box(i)[2]) / 2 - access_x) + abs((box(i)[1] + box(i)[3]) / 2 - access_y) > 300 * dbu]
check(access and not off, f"{len(access)} register access, read data and acknowledge registers lie within 300 um of "
      f"({access_x / dbu:.0f}, {access_y / dbu:.0f}) um ({len(off)} off{': ' + off[0] if off else ''})")

# Pins
xform = box(macros["u_xform.u_mem.u_sram"])
if lanes == 1:
    tone_span = (corr[2], core[2])
    report_span = (xform[2], core[2])
else:
    tone_span = (corr[2], hist[2][0])
    report_span = (xform[2], hist[3][0])
misplaced = []
for bterm in placed.getBTerms():
    pin_name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        llx, lly, urx, ury = box(bpin)
        layers = {b.getTechLayer().getRoutingLevel() for b in bpin.getBoxes()}
        if pin_name.startswith("tone_"):
            ok = lly == die[1] and tone_span[0] <= llx and urx <= tone_span[1]
        elif pin_name.startswith("report_"):
            ok = ury == die[3] and report_span[0] <= llx and urx <= report_span[1]
        else:
            ok = llx == die[0]
        if pin_name == "clk":
            centre = (lly + ury) / 2
            ok = ok and abs(centre - (die[1] + die[3]) / 2) <= 0.05 * (die[3] - die[1])
        if not ok or max(layers) > top_level:
            misplaced.append(pin_name)
check(not misplaced, f"pins sit on their edges and openings ({len(misplaced)} off{': ' + misplaced[0] if misplaced else ''})")

# Supply and layers
for net in placed.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    levels = set()
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                layer = via.getTopLayer()
            else:
                layer = shape.getTechLayer()
            levels.add(layer.getRoutingLevel())
    check(levels and max(levels) == top_level, f"supply {net.getName()} reaches TopMetal1 and nothing above")
    pins = {b.getTechLayer().getName() for bterm in net.getBTerms() for bpin in bterm.getBPins() for b in bpin.getBoxes()}
    check(pins == {"TopMetal1"}, f"supply {net.getName()} has its block pins on {', '.join(sorted(pins)) or 'nothing'}")
floating = []
for inst in placed.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            net = iterm.getNet()
            if not net or net.getSigType() != iterm.getSigType():
                floating.append(f"{name(inst)}/{iterm.getMTerm().getName()}")
check(not floating, f"every supply pin is on its supply net ({len(floating)} off{': ' + floating[0] if floating else ''})")
top_signal = placed.getMaxRoutingLayer()
check(0 < top_signal <= top_level, f"signal routing ends at level {top_signal}, at or below TopMetal1")


# Scan chains
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def source_port(net, through):
    while net:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        inst = driver(net)
        if not inst:
            return None
        pin = next((p for pattern, p in through if re.match(pattern, inst.getMaster().getName())), None)
        if not pin:
            return None
        net = inst.findITerm(pin).getNet()
    return None


clock_path = [(r"sg13g2_slgcp", "CLK"), (r"sg13g2_buf", "A")]
buffer_path = [(r"sg13g2_buf", "A")]
flops = {name(i): i for i in placed.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf")}
domains = {n: source_port(i.findITerm("CLK").getNet(), clock_path) for n, i in flops.items()}
plain = [name(i) for i in placed.getInsts() if re.match(r"sg13g2_df", i.getMaster().getName())]
check(not plain, f"every flop is a scan flop ({len(plain)} plain)")
off_enable = [n for n, i in flops.items() if source_port(i.findITerm("SCE").getNet(), buffer_path) != "scan_en"]
check(not off_enable, f"scan_en reaches every scan enable ({len(off_enable)} off)")


def fed_from_outside(inst):
    """A D cone that reaches a port, a tie or the other clock within three gates."""
    clock = domains[name(inst)]
    nets = [inst.findITerm("D").getNet()]
    for _ in range(3):
        inputs = []
        for net in filter(None, nets):
            if any(b.getIoType() == "INPUT" for b in net.getBTerms()):
                return True
            source = driver(net)
            if not source:
                continue
            if source.getMaster().getName().startswith("sg13g2_tie"):
                return True
            if name(source) in domains:
                if domains[name(source)] != clock:
                    return True
                continue
            inputs += [i.getNet() for i in source.getITerms() if i.isInputSignal()]
        nets = inputs
    return False


def next_stop(net):
    """The SCD pins and ports that a net reaches through buffers."""
    stops = []
    pending = [net]
    while pending:
        current = pending.pop()
        stops += [("port", b.getName()) for b in current.getBTerms() if b.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().getName().startswith("sg13g2_buf") and pin == "A":
                pending.append(inst.findITerm("X").getNet())
            elif pin == "SCD":
                stops.append(("flop", name(inst)))
    return stops


chains = []
seen = set()
for index in range(int(settings["core_chains"] + settings["port_chains"])):
    port = placed.findBTerm(f"scan_in[{index}]")
    chain = []
    net = port.getNet() if port else None
    end = None
    while net:
        stops = next_stop(net)
        flop_stops = [s for kind, s in stops if kind == "flop"]
        ports = [s for kind, s in stops if kind == "port" and s.startswith("scan_out")]
        if len(flop_stops) == 1 and flop_stops[0] not in seen:
            seen.add(flop_stops[0])
            chain.append(flop_stops[0])
            net = flops[flop_stops[0]].findITerm("Q").getNet()
        else:
            end = ports[0] if len(ports) == 1 and not flop_stops else None
            net = None
    chains.append(chain)
    check(end == f"scan_out[{index}]", f"chain {index} runs from scan_in[{index}] to {end}")
    clocks = {domains[f] for f in chain}
    wanted = "clk" if index < settings["core_chains"] else "cfg_clk"
    check(clocks == {wanted}, f"chain {index} has {len(chain)} flops, all on {wanted}")
    check(bool(chain) and not fed_from_outside(flops[chain[-1]]), f"chain {index} ends on {chain[-1] if chain else 'nothing'}, no synchronizer's first stage")
core_lengths = [len(c) for c in chains[: int(settings["core_chains"])]]
check(core_lengths and max(core_lengths) - min(core_lengths) <= 1, f"clk chains are balanced: {core_lengths}")
check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops are on a chain")

# Region densities at global placement
global_block = load(global_path)
gmacros = {name(i): box(i) for i in global_block.getInsts() if i.getMaster().isBlock()}
left_edge = min(b[0] for b in gmacros.values())
channel_mid = settings["macro_channel"] * dbu / 2
if lanes == 1:
    cuts = [core[0], left_edge, gmacros["gen_hist[1].u_hist.u_sram"][2] + channel_mid, corr[2] + halo, core[2]]
    region_names = ["register block", "lane 0", "shared units", "gatherer and report"]
else:
    cuts = [core[0], left_edge, gmacros["gen_hist[0].u_hist.u_sram"][2] + channel_mid, corr[2] + halo,
            gmacros["gen_hist[3].u_hist.u_sram"][0] - halo, core[2]]
    region_names = ["register block", "lane 0", "shared units", "gatherer and report", "lane 1"]


def region_density(block, low, high):
    rows = [box(r) for r in block.getRows()]
    free = sum(max(0, min(r[2], high) - max(r[0], low)) * (r[3] - r[1]) for r in rows)
    used = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        llx, lly, urx, ury = box(inst)
        used += max(0, min(urx, high) - max(llx, low)) * (ury - lly)
    return used / free if free else 1.0


for region, low, high in zip(region_names, cuts, cuts[1:]):
    density = region_density(global_block, low, high)
    limit = settings["region_density_limit"]
    check(density <= limit, f"{region} (x {low / dbu:.0f} to {high / dbu:.0f} um) has density {density:.3f} at global placement")
    if placed_path != global_path:
        record(f"note  {region} has density {region_density(placed, low, high):.3f} after repair and legal placement")

with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
    report.write(f"{len(failures)} failed\n")
print(f"{len(failures)} failed")
sys.stdout.flush()
os._exit(1 if failures else 0)
