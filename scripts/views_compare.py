"""Compares two tables of timing figures and prints the worst difference of each group.

    python3 scripts/views_compare.py [--report-only] TITLE NAME TABLE REFERENCE_NAME REFERENCE_TABLE

A table has one figure a line: group, key, value in ns (or none), the period
of the figure's clock in ns, and an optional note, separated by tabs. Two
figures agree within the larger of 2% of the reference's period and 5 ps.
"""

import math
import sys


def tolerance(period):
    return max(0.02 * period, 0.005)


def read_table(path):
    rows = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in (4, 5):
                raise ValueError(f"{path}:{number}: expected 4 or 5 fields: {line!r}")
            group, key, value, period = fields[:4]
            note = fields[4] if len(fields) == 5 else ""
            value = None if value == "none" else float(value)
            period = float(period)
            if (value is not None and not math.isfinite(value)) or not period > 0:
                raise ValueError(f"{path}:{number}: bad value or period: {line!r}")
            if key in rows:
                raise ValueError(f"{path}:{number}: {key} twice")
            rows[key] = (group, value, period, note)
    if not rows:
        raise ValueError(f"{path}: no figures")
    return rows


def show(value):
    return "none" if value is None else f"{value:+.3f}"


def compare(title, name, table, reference_name, reference, report_only=False, out=sys.stdout):
    """Prints the table of groups and returns the failing keys."""
    failures = []
    for key in sorted(set(table) - set(reference)):
        failures.append(f"{key}: only in {name}")
    for key in sorted(set(reference) - set(table)):
        failures.append(f"{key}: only in {reference_name}")

    # Worst key of each group, by its difference over its tolerance
    groups = {}
    for key, (group, expected, period, note) in reference.items():
        if key not in table:
            continue
        value = table[key][1]
        limit = tolerance(period)
        if value is None and expected is None:
            ratio, difference = 0.0, None
        elif value is None or expected is None:
            ratio, difference = math.inf, None
        else:
            difference = value - expected
            ratio = abs(difference) / limit
        if ratio > 1.0:
            failures.append(f"{key}: {name} {show(value)}, {reference_name} {show(expected)}, "
                            f"tolerance {limit:.3f} ns {note}".rstrip())
        entry = groups.setdefault(group, {"count": 0, "bad": 0, "worst": None})
        entry["count"] += 1
        entry["bad"] += ratio > 1.0
        if entry["worst"] is None or ratio > entry["worst"][0]:
            entry["worst"] = (ratio, key, value, expected, difference, limit, note)

    header = (f"{'group':<30} {'figures':>7} {name:>9} {reference_name:>9} {'diff':>7} "
              f"{'limit':>6}  {'verdict':<7}  worst")
    print(f"\n{title}", file=out)
    print(header, file=out)
    print("-" * len(header), file=out)
    for group, entry in groups.items():
        ratio, key, value, expected, difference, limit, note = entry["worst"]
        verdict = "ok" if entry["bad"] == 0 else f"{entry['bad']} over"
        shown = "" if difference is None else f"{difference:+.3f}"
        worst = key if entry["count"] > 1 else note
        print(f"{group:<30} {entry['count']:>7} {show(value):>9} {show(expected):>9} {shown:>7} "
              f"{limit:>6.3f}  {verdict:<7}  {worst}", file=out)

    if report_only:
        return []
    for failure in failures[:40]:
        print(f"FAIL {failure}", file=out)
    if len(failures) > 40:
        print(f"FAIL ... and {len(failures) - 40} more", file=out)
    return failures


def main(arguments):
    report_only = arguments[:1] == ["--report-only"]
    if report_only:
        arguments = arguments[1:]
    if len(arguments) != 5:
        print(__doc__)
        return 2
    title, name, path, reference_name, reference_path = arguments
    try:
        table, reference = read_table(path), read_table(reference_path)
    except (OSError, ValueError) as error:
        print(f"{title}: FAIL {error}")
        return 1
    failures = compare(title, name, table, reference_name, reference, report_only)
    print(f"{title}: {len(failures)} figures out of tolerance")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
