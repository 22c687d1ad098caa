# Extracted wire capacitance per routed micron against the estimate's layer values, by congestion (openroad -python)

import collections
import csv
import math
import os
import re
import sys

import numpy
import odb

results = os.environ["RUN_RESULTS"]
out = os.environ["LANE_OUT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
layers = ["Metal2", "Metal3", "Metal4", "Metal5"]

# Layer values of the estimate, in fF per um
estimate = {}
for line in open(f"{platform}/setRC.tcl"):
    found = re.match(r"set_layer_rc -layer (\S+) .*-capacitance (\S+)", line)
    if found:
        estimate[found.group(1)] = float(found.group(2)) * 1000.0
if any(layer not in estimate for layer in layers):
    sys.exit("lane wire cap: setRC.tcl lacks a routing layer")

# Congestion by 50 um bin
bin_size = 50.0
usage = collections.defaultdict(list)
with open(f"{out}/routing.csv") as stream:
    for row in csv.DictReader(stream):
        x = (float(row["x0"]) + float(row["x1"])) / 2
        y = (float(row["y0"]) + float(row["y1"])) / 2
        usage[(int(x // bin_size), int(y // bin_size))].append(float(row["value (%)"]))
usage = {key: sum(v) / len(v) for key, v in usage.items()}

# Routed geometry
db = odb.dbDatabase.create()
odb.read_db(db, f"{results}/5_2_route.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
geometry = {}
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.getWire() is None:
        continue
    lengths = collections.Counter()
    vias = 0
    xs = 0.0
    ys = 0.0
    total = 0.0
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = path.point
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                vias += 1
            elif shape.shape.isSegment():
                length = (abs(shape.point.getX() - previous.getX()) + abs(shape.point.getY() - previous.getY())) / dbu
                lengths[shape.layer.getName()] += length
                xs += length * (shape.point.getX() + previous.getX()) / 2 / dbu
                ys += length * (shape.point.getY() + previous.getY()) / 2 / dbu
                total += length
            previous = shape.point
    if total < 20.0:
        continue
    geometry[net.getName().replace("\\", "")] = (lengths, vias, xs / total, ys / total, total)

# Extraction, unscaled
index = {}
capacitance = {}
with open(f"{results}/5_3_eco.0.spef") as stream:
    section = None
    net = None
    for line in stream:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = None
            key = line.split()[1]
            net = index.get(key)
            if net is not None:
                capacitance[net] = [float(line.split()[2]), 0.0]
        elif line.startswith("*CAP"):
            section = "cap" if net is not None else None
        elif line.startswith("*RES") or line.startswith("*END"):
            section = None
        elif section == "map" and line.startswith("*"):
            fields = line.split(None, 1)
            if len(fields) == 2:
                name = fields[1].strip().replace("\\", "")
                if name in geometry:
                    index[fields[0]] = name
        elif section == "cap":
            fields = line.split()
            if len(fields) == 4:
                capacitance[net][1] += float(fields[3])
if len(capacitance) < 0.9 * len(geometry):
    sys.exit(f"lane wire cap: {len(capacitance)} of {len(geometry)} nets found in the SPEF")

# Ratio of extraction to estimate, by congestion class and by layer mix
classes = [(0, 70), (70, 80), (80, 90), (90, 1000)]


def class_label(low, high):
    return f"{low}% up" if high > 100 else f"{low}-{high}%"


rows = collections.defaultdict(list)
fits = collections.defaultdict(lambda: ([], []))
for name, (lengths, vias, x, y, total) in geometry.items():
    if name not in capacitance:
        continue
    congestion = usage.get((int(x // bin_size), int(y // bin_size)))
    if congestion is None:
        continue
    guess = sum(estimate.get(layer, 0.0) * length for layer, length in lengths.items())
    extracted = capacitance[name][0] * 1000.0
    upper = (lengths["Metal4"] + lengths["Metal5"]) / total
    label = next(class_label(low, high) for low, high in classes if low <= congestion < high)
    rows[label].append((extracted / guess, capacitance[name][1] / capacitance[name][0], upper, total))
    matrix, vector = fits[label]
    matrix.append([lengths[layer] for layer in layers])
    vector.append(extracted)

with open(f"{out}/wire_cap.txt", "w") as report:
    report.write("# scripts/lane_wire_cap.py: routed signal nets of 20 um or more, extraction at C_UNIT 1 against setRC.tcl\n")
    report.write("setRC fF/um: " + " ".join(f"{layer} {estimate[layer]:.3f}" for layer in layers) + "\n")
    report.write("congestion  nets  extracted/estimate (median, mean)  coupling share  upper-layer share"
                 "  fitted fF/um " + " ".join(layers) + "\n")
    for low, high in classes:
        label = class_label(low, high)
        values = rows[label]
        if len(values) < 50:
            continue
        ratios = sorted(v[0] for v in values)
        matrix, vector = fits[label]
        fitted = numpy.linalg.lstsq(numpy.array(matrix), numpy.array(vector), rcond=None)[0]
        report.write(f"{label:10s} {len(values):6d}  {ratios[len(ratios) // 2]:.3f} {sum(ratios) / len(ratios):.3f}"
                     f"  {sum(v[1] for v in values) / len(values):.3f}  {sum(v[2] for v in values) / len(values):.3f}  "
                     + " ".join(f"{value:.3f}" for value in fitted) + "\n")
print(open(f"{out}/wire_cap.txt").read())
