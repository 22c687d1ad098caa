#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to an extracted SPEF."""

import argparse
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def read_lengths(path):
    """Global and detailed route lengths per net and layer from report_wire_length -verbose -file."""
    routes = {"grt:": {}, "drt:": {}}
    with open(path) as stream:
        header = stream.readline().split()
        columns = [header.index(f"{layer}_wl") for layer in LAYERS]
        for line in stream:
            fields = line.split()
            if not fields or fields[0] not in routes:
                continue
            if len(fields) != len(header):
                sys.exit(f"estimate fit: unparsed line in {path}: {line.strip()}")
            name = fields[1]
            values = [float(fields[index]) for index in columns]
            routes[fields[0]][name] = (values, int(fields[3]), int(fields[4]))
    return routes["grt:"], routes["drt:"]


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net in a SPEF file."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    with open(path) as stream:
        net = None
        section = None
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                net = names.get(name, name).replace("\\", "")
                nets[net] = [float(total) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = section = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res" and net:
                nets[net][1] += float(line.split()[3]) * r_scale
            elif net is None and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split()[:2]
                names[key] = value
    return nets


def fit(rows, targets):
    matrix = numpy.array(rows)
    vector = numpy.array(targets)
    solution, *_ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    predicted = matrix @ solution
    error = (predicted - vector) / numpy.maximum(vector, 1e-12)
    return solution, predicted, error


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lengths", help="report_wire_length -global_route -detailed_route -verbose -file output")
    parser.add_argument("spef", help="extracted SPEF without corner scale")
    parser.add_argument("--estimate", help="estimated SPEF of the same nets, for comparison")
    parser.add_argument("--via-ohms", type=float, default=20.0, help="cut resistance of Via1 to Via4")
    parser.add_argument("--min-length", type=float, default=100.0, help="shortest routed net fitted (um)")
    args = parser.parse_args()

    global_routes, detailed_routes = read_lengths(args.lengths)
    extracted = read_spef(args.spef)
    estimated = read_spef(args.estimate) if args.estimate else {}

    names = [name for name, (lengths, pins, vias) in detailed_routes.items()
             if name.replace("\\", "") in extracted and sum(lengths) >= args.min_length
             and name in global_routes and sum(global_routes[name][0]) > 0]
    if not names:
        sys.exit("estimate fit: no net to fit")

    # Capacitance on the detailed routes, per layer
    # No per-pin term, because the estimate has none.
    rows = [detailed_routes[name][0] for name in names]
    capacitance = [extracted[name.replace("\\", "")][0] for name in names]
    c_fit, c_pred, c_err = fit(rows, capacitance)

    # Resistance on the detailed routes, per layer and per via
    rows = [detailed_routes[name][0] + [detailed_routes[name][2]] for name in names]
    resistance = [extracted[name.replace("\\", "")][1] for name in names]
    r_fit, r_pred, r_err = fit(rows, resistance)

    # Length of the guides against the routes
    global_total = numpy.array([sum(global_routes[name][0]) for name in names])
    detailed_total = numpy.array([sum(detailed_routes[name][0]) for name in names])
    ratio = detailed_total / global_total

    print(f"nets fitted: {len(names)} of {len(detailed_routes)} routed, at least {args.min_length:g} um")
    print(f"{'layer':8} {'C fF/um':>9} {'R ohm/um':>9}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8} {c_fit[index] * 1e3:9.4f} {r_fit[index]:9.4f}")
    print(f"via R {r_fit[-1]:.2f} ohm")
    print(f"C error: median {numpy.median(c_err):+.3f}, 10-90% {numpy.percentile(c_err, 10):+.3f} {numpy.percentile(c_err, 90):+.3f}")
    print(f"R error: median {numpy.median(r_err):+.3f}, 10-90% {numpy.percentile(r_err, 10):+.3f} {numpy.percentile(r_err, 90):+.3f}")
    print(f"routed over guide length: median {numpy.median(ratio):.3f}, total {detailed_total.sum() / global_total.sum():.3f}, "
          f"90% {numpy.percentile(ratio, 90):.3f}, 99% {numpy.percentile(ratio, 99):.3f}")

    # Per-layer and total length, guides against routes
    for index, layer in enumerate(LAYERS):
        grt = sum(global_routes[name][0][index] for name in names)
        drt = sum(detailed_routes[name][0][index] for name in names)
        print(f"{layer:8} guides {grt / 1e3:9.1f} mm, routes {drt / 1e3:9.1f} mm")
    vias_global = sum(global_routes[name][2] for name in names)
    vias_detailed = sum(detailed_routes[name][2] for name in names)
    print(f"vias: guides {vias_global}, routes {vias_detailed}")

    # Per um of guide, which is what the estimate sees
    # The vias keep the cut resistance of the technology LEF and the fit
    # takes no per-pin term, since the estimate has neither.
    print(f"per um of guide, vias at {args.via_ohms:g} ohm:")
    rows = [global_routes[name][0] for name in names]
    capacitance = [extracted[name.replace("\\", "")][0] for name in names]
    cg_fit, _, cg_err = fit(rows, capacitance)
    resistance = [extracted[name.replace("\\", "")][1] - args.via_ohms * global_routes[name][2] for name in names]
    rg_fit, rg_pred, _ = fit(rows, resistance)
    rg_err = (rg_pred - numpy.array(resistance)) / numpy.array([extracted[n.replace("\\", "")][1] for n in names])
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8} {cg_fit[index] * 1e3:9.4f} {rg_fit[index]:9.4f}")
    print(f"C error: median {numpy.median(cg_err):+.3f}, 10-90% {numpy.percentile(cg_err, 10):+.3f} {numpy.percentile(cg_err, 90):+.3f}")
    print(f"R error: median {numpy.median(rg_err):+.3f}, 10-90% {numpy.percentile(rg_err, 10):+.3f} {numpy.percentile(rg_err, 90):+.3f}")

    if estimated:
        common = [name.replace("\\", "") for name in names if name.replace("\\", "") in estimated]
        c_ratio = numpy.array([estimated[n][0] / extracted[n][0] for n in common])
        r_ratio = numpy.array([estimated[n][1] / max(extracted[n][1], 1e-9) for n in common])
        c_sum = sum(estimated[n][0] for n in common) / sum(extracted[n][0] for n in common)
        r_sum = sum(estimated[n][1] for n in common) / sum(extracted[n][1] for n in common)
        print(f"estimate over extraction: C median {numpy.median(c_ratio):.3f} total {c_sum:.3f}, "
              f"R median {numpy.median(r_ratio):.3f} total {r_sum:.3f} ({len(common)} nets)")


if __name__ == "__main__":
    main()
