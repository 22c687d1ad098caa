# Where the lane's conjugate products stand on the die and what crowds them (openroad -python)

import collections
import math
import os
import re
import sys

import odb

results = os.environ["RUN_RESULTS"]
out = os.environ["LANE_OUT"]
stage = os.environ.get("LANE_DB", "5_2_route")
bin_size = 50.0

db = odb.dbDatabase.create()
odb.read_db(db, f"{results}/{stage}.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def plain(inst):
    return inst.getName().replace("\\", "")


def is_fill(master):
    return master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))


def is_register(inst):
    master = inst.getMaster()
    return master.isBlock() or master.isSequential()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def driver(net):
    if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def data_inputs(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and not iterm.isClocked():
            yield iterm


# Units
# Synthesis names the logic cells by number, so a cell belongs to the unit of
# the first register whose input cone reaches it. The lane is split by
# register stem, so the conjugate rows stand apart from their neighbours.
def unit_of(inst):
    name = plain(inst)
    lane = re.match(r"(gen_lane\[\d+\]\.u_lane)\.([A-Za-z_]+?)(?:_\d+)?[\[$.]", name)
    if lane:
        stem = lane.group(2)
        return "lane " + stem
    return re.split(r"[.\[$]", name)[0] or name


owner = {}
registers = [inst for inst in block.getInsts() if is_register(inst)]
for register in registers:
    unit = unit_of(register)
    owner[register.getId()] = unit
    queue = collections.deque()
    for iterm in register.getITerms():
        if iterm.isInputSignal() and not iterm.isClocked() and iterm.getMTerm().getName() in ("D", "A", "B", "RESET_B"):
            queue.append(iterm.getNet())
    while queue:
        cell = driver(queue.popleft())
        if cell is None or is_register(cell) or cell.getId() in owner:
            continue
        owner[cell.getId()] = unit
        queue.extend(iterm.getNet() for iterm in data_inputs(cell))


# Conjugate product cone
conj = [inst for inst in registers if re.match(r"gen_lane\[0\]\.u_lane\.conj_(partial|carry)\[", plain(inst))]
cone = {}
sources = {}
queue = collections.deque()
for register in conj:
    queue.append(register.findITerm("D").getNet())
while queue:
    cell = driver(queue.popleft())
    if cell is None or cell.getId() in cone:
        continue
    if is_register(cell):
        sources[cell.getId()] = cell
        continue
    cone[cell.getId()] = cell
    queue.extend(iterm.getNet() for iterm in data_inputs(cell))
cone = list(cone.values())
sources = list(sources.values())
if not conj or not cone:
    sys.exit("lane area: no conjugate product registers or cone")


def spread(cells):
    xs = sorted(centre(c)[0] for c in cells)
    ys = sorted(centre(c)[1] for c in cells)
    pick = lambda values, q: values[min(len(values) - 1, int(q * len(values)))]
    return dict(count=len(cells), area=sum(area(c) for c in cells),
                box=(xs[0], ys[0], xs[-1], ys[-1]),
                box90=(pick(xs, 0.05), pick(ys, 0.05), pick(xs, 0.95), pick(ys, 0.95)),
                centre=(sum(xs) / len(xs), sum(ys) / len(ys)))


groups = {
    "conj cone (logic)": cone,
    "conj sources (registers)": sources,
    "conj registers": conj,
    "gatherer (registers and logic)": [inst for inst in block.getInsts() if owner.get(inst.getId()) == "u_gather"],
    "gatherer clock gates": [inst for inst in block.getInsts()
                             if plain(inst).startswith("u_gather.") and inst.getMaster().getName().startswith("sg13g2_slgcp")],
}
source_stems = collections.Counter(unit_of(s) for s in sources)


# Density in bins
# Placed cell area over the row area of each bin, without fill.
columns = int(math.ceil((core.xMax() - core.xMin()) / dbu / bin_size))
rows_count = int(math.ceil((core.yMax() - core.yMin()) / dbu / bin_size))
x0, y0 = core.xMin() / dbu, core.yMin() / dbu


def bin_of(x, y):
    return (min(columns - 1, max(0, int((x - x0) / bin_size))), min(rows_count - 1, max(0, int((y - y0) / bin_size))))


row_area = collections.Counter()
for row in block.getRows():
    box = row.getBBox()
    llx, lly, urx, ury = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
    i, j = bin_of(llx, (lly + ury) / 2)
    while i < columns and x0 + i * bin_size < urx:
        low = max(llx, x0 + i * bin_size)
        high = min(urx, x0 + (i + 1) * bin_size)
        if high > low:
            row_area[(i, j)] += (high - low) * (ury - lly)
        i += 1

cell_area = collections.Counter()
unit_area = collections.defaultdict(collections.Counter)
total_cells = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or is_fill(master):
        continue
    x, y = centre(inst)
    key = bin_of(x, y)
    cell_area[key] += area(inst)
    total_cells += area(inst)
    unit = owner.get(inst.getId())
    if unit is None:
        name = plain(inst)
        unit = re.split(r"[_\d]", name)[0] + "*" if not name.startswith("_") else "unowned"
    unit_area[key][unit] += area(inst)
average = total_cells / sum(row_area.values())


def density(key):
    return cell_area[key] / row_area[key] if row_area[key] else float("nan")


with open(f"{out}/area.txt", "w") as report:
    report.write(f"# scripts/lane_area.py on {stage}.odb, {bin_size:.0f} um bins\n")
    report.write(f"core {x0:.1f} {y0:.1f} {core.xMax() / dbu:.1f} {core.yMax() / dbu:.1f} um, "
                 f"average density {average:.3f} (cell area over row area, fill excluded)\n\n")
    for label, cells in groups.items():
        s = spread(cells)
        report.write(f"{label}: {s['count']} cells, {s['area']:.0f} um2\n")
        report.write("  box    x {:.0f} to {:.0f}, y {:.0f} to {:.0f} um\n".format(s["box"][0], s["box"][2], s["box"][1], s["box"][3]))
        report.write("  5-95%  x {:.0f} to {:.0f}, y {:.0f} to {:.0f} um\n".format(s["box90"][0], s["box90"][2], s["box90"][1], s["box90"][3]))
        report.write("  centre ({:.0f}, {:.0f}) um\n".format(*s["centre"]))
    products = collections.defaultdict(list)
    for register in conj:
        bit = int(re.search(r"conj_\w+\[(\d+)\]", plain(register)).group(1))
        products[bit // 25].append(register)
    for product, cells in sorted(products.items()):
        s = spread(cells)
        report.write(f"conj registers of product {product}: {s['count']}, centre ({s['centre'][0]:.0f}, {s['centre'][1]:.0f}) um\n")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            report.write(f"SRAM {plain(inst)}: x {box.xMin() / dbu:.0f} to {box.xMax() / dbu:.0f}, "
                         f"y {box.yMin() / dbu:.0f} to {box.yMax() / dbu:.0f} um\n")
    report.write("source register stems: " + ", ".join(f"{k} {v}" for k, v in source_stems.most_common()) + "\n\n")

    # Density where the cone stands
    keys = collections.Counter(bin_of(*centre(c)) for c in cone)
    weighted = sum(density(k) * n for k, n in keys.items()) / sum(keys.values())
    report.write(f"cone bins: {len(keys)}, density seen by the cone's cells {weighted:.3f}, "
                 f"highest {max(density(k) for k in keys):.3f}\n")
    share = sum(cell_area[k] for k in keys)
    cone_area = sum(area(c) for c in cone)
    report.write(f"cone cells are {100 * cone_area / share:.1f}% of the cell area in those bins\n\n")

    # Other units in the same bins
    report.write("cell area in the cone's bins by unit (um2, share):\n")
    mix = collections.Counter()
    for k in keys:
        mix.update(unit_area[k])
    for unit, value in mix.most_common(15):
        report.write(f"  {unit:40s} {value:9.0f} {100 * value / share:5.1f}%\n")

    # Density along the corridor
    report.write("\ndensity by x column (mean over the column's bins with rows), x in um:\n")
    for i in range(columns):
        column_keys = [(i, j) for j in range(rows_count) if row_area[(i, j)] > 0]
        used = sum(cell_area[k] for k in column_keys)
        free = sum(row_area[k] for k in column_keys)
        cone_here = sum(n for k, n in keys.items() if k[0] == i)
        report.write(f"  {x0 + i * bin_size:7.0f} {used / free if free else 0:.3f} cone cells {cone_here}\n")

with open(f"{out}/cone.list", "w") as listing:
    for inst in cone + sources + conj:
        listing.write(inst.getName() + "\n")

with open(f"{out}/bins.tsv", "w") as table:
    table.write("# scripts/lane_area.py: cell area, row area and density per bin, x and y of the bin's lower left in um\n")
    table.write("x\ty\tcell_um2\trow_um2\tdensity\tcone_cells\n")
    for i in range(columns):
        for j in range(rows_count):
            key = (i, j)
            table.write(f"{x0 + i * bin_size:.0f}\t{y0 + j * bin_size:.0f}\t{cell_area[key]:.0f}\t{row_area[key]:.0f}"
                        f"\t{density(key):.3f}\t{keys.get(key, 0)}\n")
print(open(f"{out}/area.txt").read()[:3000])

# Worst routed path, cell by cell
listing = f"{out}/paths.list"
if os.path.exists(listing):
    first = open(listing).readline()
    names = []
    for pin in re.findall(r"\{([^}]*)\}|(\S+)", first):
        name = (pin[0] or pin[1]).rsplit("/", 1)[0]
        if name not in names:
            names.append(name)
    # Cell area in the worst path's bins by unit and by the step that made the cell
    # LANE_WINDOW (x0 y0 x1 y1 in um) takes fixed bins instead, so that
    # stages compare on the same area.
    path_bins = set()
    if "LANE_WINDOW" in os.environ:
        low_x, low_y, high_x, high_y = (float(v) for v in os.environ["LANE_WINDOW"].split())
        for i in range(columns):
            for j in range(rows_count):
                middle_x, middle_y = x0 + (i + 0.5) * bin_size, y0 + (j + 0.5) * bin_size
                if low_x <= middle_x <= high_x and low_y <= middle_y <= high_y:
                    path_bins.add((i, j))
    else:
        for name in names:
            inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
            if inst is not None:
                path_bins.add(bin_of(*centre(inst)))
    by_unit = collections.Counter()
    by_origin = collections.Counter()
    by_master = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(master) or bin_of(*centre(inst)) not in path_bins:
            continue
        by_unit[owner.get(inst.getId(), "none")] += area(inst)
        found = re.match(r"(_\d+_|[A-Za-z]+)", plain(inst))
        origin = "synthesis" if found is None or found.group(1).startswith("_") or "$" in plain(inst) else found.group(1)
        by_origin[origin] += area(inst)
        if origin != "synthesis":
            by_master[f"{origin}:{master.getName()}"] += area(inst)
    free = sum(row_area[key] for key in path_bins)
    spans = [(x0 + i * bin_size, y0 + j * bin_size) for i, j in sorted(path_bins)]
    with open(f"{out}/area.txt", "a") as report:
        report.write(f"\nworst path bins: {len(path_bins)} (x {min(p[0] for p in spans):.0f} to {max(p[0] for p in spans) + bin_size:.0f}, "
                     f"y {min(p[1] for p in spans):.0f} to {max(p[1] for p in spans) + bin_size:.0f} um), row area {free:.0f} um2, "
                     f"cell area {sum(by_unit.values()):.0f} um2, density {sum(by_unit.values()) / free:.3f}\n")
        report.write("  by unit: " + ", ".join(f"{unit} {value:.0f}" for unit, value in by_unit.most_common(8)) + "\n")
        report.write("  by name prefix: " + ", ".join(f"{origin} {value:.0f}" for origin, value in by_origin.most_common(10)) + "\n")
        report.write("  added cells by master: " + ", ".join(f"{key} {value:.0f}" for key, value in by_master.most_common(10)) + "\n")

    with open(f"{out}/worst_path_cells.tsv", "w") as table:
        table.write("# scripts/lane_area.py: cells of the worst routed conjugate path, x and y in um\n")
        table.write("cell\tmaster\tx\ty\tbin_density\tunit\n")
        for name in names:
            inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
            if inst is None:
                table.write(f"{name}\tabsent\t\t\t\t\n")
                continue
            x, y = centre(inst)
            table.write(f"{name}\t{inst.getMaster().getName()}\t{x:.1f}\t{y:.1f}\t{density(bin_of(x, y)):.3f}"
                        f"\t{owner.get(inst.getId(), '')}\n")
