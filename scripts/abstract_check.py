"""Obstruction and symmetry of the block's abstract.

    python3 scripts/abstract_check.py TECH_LEF LEF LAYER...

Every layer named must be blocked over the whole outline except for a ring
no wider than the layer's spacing around each of its pins, no pin shape may
touch the obstruction, no other layer may be blocked or carry a pin, and the
macro must declare SYMMETRY X Y and nothing else.
"""

import re
import sys

from lef_geometry import gaps, read_spacing, spacing_for

UNITS = 1000
NUMBER = r"-?\d+(?:\.\d+)?"
NAME = r"[^\s;]+"

# Line forms of each section
FORMS = {
    "top": {
        "version": rf"VERSION {NUMBER} ;",
        "busbit": r'BUSBITCHARS "\S+" ;',
        "divider": r'DIVIDERCHAR "\S+" ;',
        "units": r"UNITS",
        "macro": rf"MACRO ({NAME})",
        "library": r"END LIBRARY",
    },
    "units": {
        "database": rf"DATABASE MICRONS ({NUMBER}) ;",
        "end": r"END UNITS",
    },
    "macro": {
        "foreign": rf"FOREIGN {NAME}(?: {NUMBER} {NUMBER})? ;",
        "class": r"CLASS BLOCK ;",
        "origin": rf"ORIGIN ({NUMBER}) ({NUMBER}) ;",
        "size": rf"SIZE ({NUMBER}) BY ({NUMBER}) ;",
        "symmetry": r"SYMMETRY((?: (?:X|Y|R90))+) ;",
        "pin": rf"PIN ({NAME})",
        "obs": r"OBS",
        "end": rf"END ({NAME})",
    },
    "pin": {
        "direction": r"DIRECTION (?:INPUT|OUTPUT|INOUT)(?: TRISTATE)? ;",
        "use": r"USE (?:SIGNAL|POWER|GROUND|CLOCK|ANALOG) ;",
        "shape": r"SHAPE \w+ ;",
        "port": r"PORT",
        "end": rf"END ({NAME})",
    },
    "port": {
        "layer": rf"LAYER ({NAME}) ;",
        "rect": rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;",
        "end": r"END",
    },
    "obs": {
        "layer": rf"LAYER ({NAME}) ;",
        "rect": rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;",
        "end": r"END",
    },
}

faults = 0


def fault(message):
    global faults
    faults += 1
    print(f"views_abstract: FAIL {message}")


def to_units(text):
    return round(float(text) * UNITS)


def microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def area(rects):
    return sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)


def read_lef(path):
    """Macro size, symmetry, pin shapes and obstruction; every line must take one of the forms above."""
    lef = {"size": None, "origin": (0, 0), "symmetry": None, "pins": [], "obs": [], "macros": 0,
           "obs_sections": 0, "library_end": False}
    state = "top"
    pin = layer = None
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = " ".join(raw.split())
            if not line or line.startswith("#"):
                continue
            if lef["library_end"]:
                fault(f"{path}:{number}: text after END LIBRARY")
                continue
            kind = match = None
            for kind, form in FORMS[state].items():
                match = re.fullmatch(form, line)
                if match:
                    break
            if not match:
                fault(f"{path}:{number}: line not understood in the {state} section: {line}")
                return None

            if state == "top":
                if kind == "units":
                    state = "units"
                elif kind == "macro":
                    lef["macros"] += 1
                    state = "macro"
                elif kind == "library":
                    lef["library_end"] = True
            elif state == "units":
                if kind == "database" and float(match.group(1)) != UNITS:
                    fault(f"{path}:{number}: database units {match.group(1)}, expected {UNITS}")
                if kind == "end":
                    state = "top"
            elif state == "macro":
                if kind == "origin":
                    lef["origin"] = (to_units(match.group(1)), to_units(match.group(2)))
                elif kind == "size":
                    lef["size"] = (to_units(match.group(1)), to_units(match.group(2)))
                elif kind == "symmetry":
                    lef["symmetry"] = match.group(1).split()
                elif kind == "pin":
                    pin = match.group(1)
                    state = "pin"
                elif kind == "obs":
                    lef["obs_sections"] += 1
                    layer = None
                    state = "obs"
                elif kind == "end":
                    state = "top"
            elif state == "pin":
                if kind == "port":
                    layer = None
                    state = "port"
                elif kind == "end":
                    if match.group(1) != pin:
                        fault(f"{path}:{number}: END {match.group(1)} closes pin {pin}")
                    state = "macro"
            else:
                if kind == "layer":
                    layer = match.group(1)
                elif kind == "rect":
                    if layer is None:
                        fault(f"{path}:{number}: rectangle before any LAYER")
                        continue
                    x0, y0, x1, y1 = (to_units(value) for value in match.groups())
                    rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    if state == "port":
                        lef["pins"].append((pin, layer, rect))
                    else:
                        lef["obs"].append((layer, rect))
                elif kind == "end":
                    state = "pin" if state == "port" else "macro"
    if state != "top" or not lef["library_end"]:
        fault(f"{path}: ends inside the {state} section or without END LIBRARY")
    return lef


def main(tech_lef, lef_path, layers):
    spacing = read_spacing(tech_lef, UNITS)
    lef = read_lef(lef_path)
    if lef is None:
        return 1

    # Sections
    for item, count in (("MACRO", lef["macros"]), ("OBS section", lef["obs_sections"])):
        if count != 1:
            fault(f"{count} {item}s in {lef_path}, expected one")
    if lef["size"] is None:
        fault(f"no SIZE in {lef_path}")
        return 1
    if lef["origin"] != (0, 0):
        fault(f"ORIGIN {microns(lef['origin'][0])} {microns(lef['origin'][1])}, expected 0 0")
    if not lef["pins"]:
        fault(f"no pin shapes in {lef_path}")
    for layer in layers:
        if layer not in spacing:
            fault(f"{layer} is not a routing layer of {tech_lef}")
            return 1

    # Orientations R0, MX, MY and R180, and never a quarter turn
    if lef["symmetry"] is None:
        fault("no SYMMETRY, expected SYMMETRY X Y")
    elif sorted(lef["symmetry"]) != ["X", "Y"]:
        fault(f"SYMMETRY {' '.join(lef['symmetry'])}, expected SYMMETRY X Y")

    # Layers outside the block's own
    outline = (0, 0) + lef["size"]
    for layer in sorted({layer for layer, rect in lef["obs"]} - set(layers)):
        fault(f"obstruction on {layer}, which the block leaves to the chip")
    for layer in sorted({layer for pin, layer, rect in lef["pins"]} - set(layers)):
        fault(f"pins on {layer}, which the block leaves to the chip")
    for layer, rect in lef["obs"]:
        if rect[0] < outline[0] or rect[1] < outline[1] or rect[2] > outline[2] or rect[3] > outline[3]:
            fault(f"{layer} obstruction {' '.join(microns(v) for v in rect)} reaches outside the outline")

    # Each layer blocked up to its pins
    for layer in layers:
        blocked = [rect for name, rect in lef["obs"] if name == layer]
        pins = [(pin, rect) for pin, name, rect in lef["pins"] if name == layer]
        rings = []
        for pin, rect in pins:
            space = spacing_for(spacing[layer], min(rect[2] - rect[0], rect[3] - rect[1]))
            rings.append((rect[0] - space, rect[1] - space, rect[2] + space, rect[3] + space))
        open_parts = gaps(outline, blocked + rings)
        if open_parts:
            box = [min(r[0] for r in open_parts), min(r[1] for r in open_parts),
                   max(r[2] for r in open_parts), max(r[3] for r in open_parts)]
            fault(f"{layer}: {area(open_parts) / UNITS**2:.2f} um2 of the outline neither blocked nor near a pin, "
                  f"within x = {microns(box[0])} to {microns(box[2])} um and y = {microns(box[1])} to {microns(box[3])} um")

        touched = sorted({pin for pin, rect in pins
                          if any(min(rect[2], b[2]) > max(rect[0], b[0]) and min(rect[3], b[3]) > max(rect[1], b[1])
                                 for b in blocked)})
        if touched:
            fault(f"{layer}: {len(touched)} pins overlap the obstruction ({', '.join(touched[:4])}"
                  f"{', ...' if len(touched) > 4 else ''})")
        print(f"views_abstract: {layer}: {len(blocked)} obstruction rectangles, {len(pins)} pin shapes")

    print(f"views_abstract: {len(layers)} layers, {len({pin for pin, layer, rect in lef['pins']})} pins, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
