# Global-route congestion where the lane's conjugate logic stands, from the heat map dump of scripts/lane_map.tcl

import collections
import csv
import os
import sys

out = os.environ["LANE_OUT"]
bin_size = 50.0

tiles = []
with open(f"{out}/routing.csv") as stream:
    for row in csv.DictReader(stream):
        x0, y0, x1, y1 = (float(row[k]) for k in ("x0", "y0", "x1", "y1"))
        tiles.append(((x0 + x1) / 2, (y0 + y1) / 2, float(row["value (%)"])))
if not tiles:
    sys.exit("lane congestion: no tiles in routing.csv")

bins = {}
with open(f"{out}/bins.tsv") as stream:
    lines = [line for line in stream if not line.startswith("#")]
for row in csv.DictReader(lines, delimiter="\t"):
    bins[(float(row["x"]), float(row["y"]))] = row
if not bins:
    sys.exit("lane congestion: no bins in bins.tsv")
xs = sorted({key[0] for key in bins})
ys = sorted({key[1] for key in bins})


def bin_of(x, y):
    i = max(0, min(len(xs) - 1, int((x - xs[0]) // bin_size)))
    j = max(0, min(len(ys) - 1, int((y - ys[0]) // bin_size)))
    return xs[i], ys[j]


# Tiles under an SRAM read 100% and say nothing about the wiring, so only
# tiles in bins with rows count.
usage = collections.defaultdict(list)
for x, y, value in tiles:
    key = bin_of(x, y)
    if float(bins[key]["row_um2"]) > 0:
        usage[key].append(value)
mean = {key: sum(values) / len(values) for key, values in usage.items()}
die = sum(v for values in usage.values() for v in values) / sum(len(values) for values in usage.values())

cone = {key: int(row["cone_cells"]) for key, row in bins.items() if int(row["cone_cells"]) > 0}
weighted = sum(mean[key] * n for key, n in cone.items() if key in mean) / sum(n for key, n in cone.items() if key in mean)
lines = [f"# scripts/lane_congestion.py: global-route usage over capacity, all layers, in {bin_size:.0f} um bins",
         f"die average {die:.1f}% over {len(mean)} bins with rows",
         f"seen by the conjugate logic's cells {weighted:.1f}% over {len(cone)} bins"]


def cluster(low, high):
    keys = [key for key in cone if low <= key[0] < high and key in mean]
    cells = sum(cone[key] for key in keys)
    if not cells:
        return
    value = sum(mean[key] * cone[key] for key in keys) / cells
    density = sum(float(bins[key]["density"]) * cone[key] for key in keys) / cells
    over = sum(1 for key in keys if mean[key] >= 90.0)
    lines.append(f"  x {low:.0f} to {high:.0f} um: {cells} cells in {len(keys)} bins, usage {value:.1f}%, "
                 f"density {density:.3f}, {over} bins at 90% or more")


cluster(0.0, 1200.0)
cluster(1200.0, 3600.0)

path = f"{out}/worst_path_cells.tsv"
if os.path.exists(path):
    with open(path) as stream:
        rows = list(csv.DictReader([line for line in stream if not line.startswith("#")], delimiter="\t"))
    keys = {bin_of(float(r["x"]), float(r["y"])) for r in rows}
    values = [mean[key] for key in keys if key in mean]
    lines.append(f"worst path: {len(rows)} cells in {len(keys)} bins, usage {min(values):.1f}% to {max(values):.1f}%")

# Usage along the corridor
lines.append("usage by x column, mean over the column's bins with rows:")
for x in xs:
    values = [mean[(x, y)] for y in ys if (x, y) in mean]
    if values:
        lines.append(f"  {x:7.0f} {sum(values) / len(values):5.1f}%")

with open(f"{out}/congestion.txt", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines[:8]))
