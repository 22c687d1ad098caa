#!/usr/bin/env python3
"""Spoiled inputs for the power breakdown's own test: power_bad.py tsv|saif IN OUT

tsv drops the line of clk_trunk_0 from an instance TSV. saif drops every
eighth instance from a pin-level SAIF, which leaves about an eighth of the
pins without activity. csv drops the total line from a table's CSV.
"""

import re
import sys

kind, source, target = sys.argv[1:4]
lines = open(source).read().splitlines(keepends=True)

if kind == "tsv":
    kept = [line for line in lines if not line.startswith("clk_trunk_0\t")]
    if len(kept) != len(lines) - 1:
        sys.exit("power_bad: no single line of clk_trunk_0")
elif kind == "saif":
    kept = []
    count = 0
    skip_depth = None
    depth = 0
    for line in lines:
        text = line.strip()
        opening = text.startswith("(INSTANCE ") or text == "(NET"
        if opening:
            depth += 1
            if skip_depth is None and text.startswith("(INSTANCE ") and depth == 4:
                count += 1
                if count % 8 == 0:
                    skip_depth = depth
        if skip_depth is None:
            kept.append(line)
        if text == ")":
            if skip_depth == depth:
                skip_depth = None
            depth -= 1
    if count < 1000:
        sys.exit(f"power_bad: only {count} instances at the design's level")
elif kind == "csv":
    kept = [line for line in lines if ",total,total,total," not in line]
    if len(kept) != len(lines) - 1:
        sys.exit("power_bad: no single total line")
else:
    sys.exit(f"power_bad: unknown kind {kind}")

open(target, "w").writelines(kept)
