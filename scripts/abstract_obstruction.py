"""Rewrites the obstruction of an abstract written by write_abstract_lef to cover the outline on every layer, cut around the pins, and declares SYMMETRY X Y.

    python3 scripts/abstract_obstruction.py TECH_LEF IN_LEF OUT_LEF

Each pin shape is cut out with the spacing of its layer for its width, the
customary cut for an abstract, so a router can reach the pin and keeps the
spacing that the block's own metal keeps from it.
"""

import re
import sys

from lef_geometry import gaps, read_spacing, spacing_for

UNITS = 1000
NUMBER = r"-?\d+(?:\.\d+)?"


def to_units(text):
    return round(float(text) * UNITS)


def to_microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def obstruction(outline, holes):
    """Outline less the holes, cut along y or along x, whichever gives fewer rectangles."""
    along_y = gaps(outline, holes)
    flipped = gaps((outline[1], outline[0], outline[3], outline[2]), [(r[1], r[0], r[3], r[2]) for r in holes])
    along_x = [(r[1], r[0], r[3], r[2]) for r in flipped]
    return min(along_y, along_x, key=len)


def main(tech_lef, in_lef, out_lef):
    spacing = read_spacing(tech_lef, UNITS)
    with open(in_lef) as file:
        lines = file.read().split("\n")

    # Size, pins and the tool's obstruction
    size = None
    pins = {}
    obs_start = obs_end = None
    layer = None
    pin = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            match = re.fullmatch(rf"\s*SIZE ({NUMBER}) BY ({NUMBER}) ;\s*", line)
            if not match:
                sys.exit(f"abstract_obstruction: {in_lef}:{number + 1}: size not understood")
            size = (to_units(match.group(1)), to_units(match.group(2)))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            obs_start = number
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "END" and obs_start is not None and obs_end is None and len(words) == 1:
            obs_end = number
        elif words[0] in ("POLYGON", "VIA") or (words[0] == "RECT" and "MASK" in words):
            sys.exit(f"abstract_obstruction: {in_lef}:{number + 1}: {words[0]} shapes are not handled")
        elif words[0] == "RECT" and pin is not None:
            match = re.fullmatch(rf"\s*RECT\s+({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;\s*", line)
            if not match:
                sys.exit(f"abstract_obstruction: {in_lef}:{number + 1}: rectangle not understood")
            pins.setdefault(layer, []).append(tuple(to_units(value) for value in match.groups()))
    if size is None or obs_start is None or obs_end is None:
        sys.exit(f"abstract_obstruction: no SIZE or no OBS section in {in_lef}")

    layers = [line.split()[1] for line in lines[obs_start:obs_end] if line.split()[:1] == ["LAYER"]]
    missing = sorted(set(pins) - set(layers))
    if missing:
        sys.exit(f"abstract_obstruction: pins on {', '.join(missing)}, which the tool's obstruction leaves out")

    # Outline less the pins on each layer
    outline = (0, 0, size[0], size[1])
    section = ["  OBS"]
    for name in layers:
        holes = []
        for rect in pins.get(name, []):
            space = spacing_for(spacing[name], min(rect[2] - rect[0], rect[3] - rect[1]))
            holes.append((rect[0] - space, rect[1] - space, rect[2] + space, rect[3] + space))
        section.append(f"    LAYER {name} ;")
        for rect in sorted(obstruction(outline, holes), key=lambda r: (r[1], r[0])):
            section.append("     RECT  " + " ".join(to_microns(value) for value in rect) + " ;")
    section.append("  END")

    lines[obs_start:obs_end + 1] = section
    lines = [line for line in lines if line.split()[:1] != ["SYMMETRY"]]
    size_line = next(number for number, line in enumerate(lines) if line.split()[:1] == ["SIZE"])
    lines.insert(size_line + 1, "  SYMMETRY X Y ;")
    with open(out_lef, "w") as file:
        file.write("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
