"""Routing-layer spacing from the kit's technology LEF, and rectangle sums in database units."""

import re


def read_spacing(tech_lef, units=1000):
    """Spacing rows of every routing layer, as [(width, largest spacing of the row)] in database units."""
    with open(tech_lef) as file:
        text = re.sub(r"#[^\n]*", "", file.read())
    spacing = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        if not re.search(r"\bTYPE\s+ROUTING\s*;", body):
            continue
        rows = []
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", body)
        if table:
            for row in re.split(r"\bWIDTH\b", table.group(1))[1:]:
                numbers = [float(value) for value in row.split()]
                rows.append((round(numbers[0] * units), round(max(numbers[1:]) * units)))
        else:
            simple = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            if simple:
                rows.append((0, round(float(simple.group(1)) * units)))
        if not rows:
            raise ValueError(f"{tech_lef}: no spacing read for routing layer {name}")
        spacing[name] = sorted(rows)
    return spacing


def spacing_for(rows, width):
    """Spacing of the widest row that a shape of this width falls in."""
    return [space for row_width, space in rows if row_width <= width][-1]


def slabs(rects, start, end):
    """Cuts [start, end] at every rectangle's y edges and yields each slab with the x intervals over it."""
    edges = sorted({start, end} | {y for rect in rects for y in (rect[1], rect[3]) if start < y < end})
    for low, high in zip(edges, edges[1:]):
        intervals = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= low and rect[3] >= high)
        merged = []
        for left, right in intervals:
            if merged and left <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], right)
            else:
                merged.append([left, right])
        yield low, high, merged


def gaps(outline, rects):
    """The parts of the outline that no rectangle covers, as rectangles."""
    x0, y0, x1, y1 = outline
    inside = [(max(r[0], x0), max(r[1], y0), min(r[2], x1), min(r[3], y1)) for r in rects]
    inside = [r for r in inside if r[0] < r[2] and r[1] < r[3]]
    open_rects = {}
    result = []
    for low, high, merged in slabs(inside, y0, y1):
        free = []
        left = x0
        for start, end in merged:
            if start > left:
                free.append((left, start))
            left = max(left, end)
        if left < x1:
            free.append((left, x1))

        # Slabs with the same free interval grow into one rectangle
        following = {}
        for interval in free:
            following[interval] = open_rects.pop(interval, low)
        for (left, right), bottom in open_rects.items():
            result.append((left, bottom, right, low))
        open_rects = following
    for (left, right), bottom in open_rects.items():
        result.append((left, bottom, right, y1))
    return result
