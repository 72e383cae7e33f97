#!/usr/bin/env python3
# Writes the layer table to standard output. The net table comes from
# flow/parasitics_dump.tcl on the same SPEF and gives each net's pin capacitance.
import argparse
import csv
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]


def read_def(path):
    """Wire length in microns on each layer and the via count of each signal net."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for record in section.split(";")[1:]:
        match = re.search(r"^\s*-\s+(\S+)", record)
        if not match or "USE SIGNAL" not in record or "+ ROUTED" not in record:
            continue
        name = match.group(1).replace("\\", "")
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(VIAS, 0)
        routed = record[record.index("+ ROUTED") + len("+ ROUTED"):]
        for statement in re.split(r"\bNEW\b", routed):
            tokens = statement.split()
            if not tokens or tokens[0] not in LAYERS:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
            previous = None
            for x, y in points:
                if previous is None:
                    current = (float(x), float(y))
                else:
                    current = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    lengths[layer] += (abs(current[0] - previous[0]) + abs(current[1] - previous[1])) / units
                previous = current
            for token in tokens:
                for via in VIAS:
                    if token.lower().startswith(via.lower() + "_"):
                        vias[via] += 1
        nets[name] = (lengths, vias)
    return nets


def read_spef_resistance(path):
    """Summed resistance in ohms of each net."""
    names = {}
    totals = {}
    with open(path) as handle:
        mode = None
        net = None
        for line in handle:
            if line.startswith("*NAME_MAP"):
                mode = "map"
                continue
            if line.startswith("*D_NET"):
                net = names.get(line.split()[1], line.split()[1]).replace("\\", "")
                totals[net] = 0.0
                mode = None
                continue
            if line.startswith("*RES"):
                mode = "res"
                continue
            if line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                mode = None
                continue
            if mode == "map":
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*"):
                    names[parts[0]] = parts[1]
                elif line.startswith("*") and not line.startswith("* "):
                    mode = None
            elif mode == "res" and net:
                parts = line.split()
                if len(parts) == 4:
                    totals[net] += float(parts[3])
    return totals


def read_nets(path):
    """Pin and wire capacitance in pF of each net, from parasitics_dump.tcl."""
    found = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            found[row["net"].replace("\\", "")] = (float(row["pin_pf"]) * 1e12, float(row["wire_pf"]) * 1e12)
    return found


def read_lef_layers(path):
    """Resistance in kohm and capacitance in pF per micron of each routing layer at its
    minimum width, from the technology LEF (plate and both edges, no neighbours)."""
    found = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
        body = match.group(2)
        values = {}
        for key, pattern in (("width", r"^\s*WIDTH\s+([\d.]+)\s*;"), ("rpersq", r"RESISTANCE RPERSQ ([\d.eE+-]+)"),
                             ("cpersq", r"CAPACITANCE\s+CPERSQDIST ([\d.eE+-]+)"),
                             ("edge", r"EDGECAPACITANCE\s+([\d.eE+-]+)")):
            found_value = re.search(pattern, body, re.M)
            if found_value:
                values[key] = float(found_value.group(1))
        if len(values) == 4:
            found[match.group(1)] = (values["rpersq"] / values["width"] / 1000.0,
                                     values["cpersq"] * values["width"] + 2.0 * values["edge"])
    return found


def share_within(estimate, extracted):
    return numpy.mean(numpy.abs(estimate - extracted) <= 0.1 * extracted)


def fit_capacitance(lengths, pins, totals):
    """Capacitance per micron of each layer that puts the most nets within 10% of their
    extracted total. A bounded least-squares fit of the relative error starts a
    coordinate search, since the target counts nets and does not weigh their errors."""
    used = lengths.sum(axis=0) > 0.0
    capacitance = numpy.zeros(lengths.shape[1])
    start = numpy.linalg.lstsq(lengths[:, used] / totals[:, None], (totals - pins) / totals, rcond=None)[0]
    capacitance[used] = numpy.maximum(start, 0.0)
    best = share_within(pins + lengths @ capacitance, totals)
    for step in (0.02, 0.01, 0.005, 0.0025, 0.001):
        improved = True
        while improved:
            improved = False
            for layer in numpy.flatnonzero(used):
                for sign in (1.0, -1.0):
                    trial = capacitance.copy()
                    trial[layer] *= 1.0 + sign * step
                    share = share_within(pins + lengths @ trial, totals)
                    if share > best:
                        best, capacitance, improved = share, trial, True
    return capacitance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--spef", required=True, help="OpenRCX extraction of that DEF at the slow corner")
    parser.add_argument("--nets", required=True, help="parasitics_dump.tcl's net table on that SPEF")
    parser.add_argument("--via-ohms", required=True, help="resistance of one cut as extracted, Via1=20,...")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for layers without routing")
    parser.add_argument("--base", required=True, help="the present table, whose via rows are kept")
    parser.add_argument("--run", required=True, help="name of the run that the extraction comes from")
    parser.add_argument("--timing-scale", type=float, default=1.0,
                        help="factor on the fitted capacitance that centres the slack move of the worst hundred "
                             "setup endpoints between the table and the extraction")
    parser.add_argument("--timing-run", default="", help="name of the run that gave the timing scale")
    parser.add_argument("--corner-scale", required=True,
                        help="capacitance factor of the sign-off extraction at each corner, the corner of --spef "
                             "first: slow=1.12,typ=1.0,fast=0.88")
    args = parser.parse_args()

    via_ohms = {name: float(value) for name, value in (item.split("=") for item in args.via_ohms.split(","))}
    corner_scale = {name: float(value) for name, value in (item.split("=") for item in args.corner_scale.split(","))}
    fitted_corner = next(iter(corner_scale))
    routed = read_def(args.def_path)
    resistance = read_spef_resistance(args.spef)
    extracted = read_nets(args.nets)
    names = [name for name, (lengths, _) in routed.items()
             if name in extracted and name in resistance and sum(lengths.values()) > 0.0]
    lengths = numpy.array([[routed[name][0][layer] for layer in LAYERS] for name in names])
    vias = numpy.array([[routed[name][1][via] * via_ohms.get(via, 0.0) for via in VIAS] for name in names])
    pins = numpy.array([extracted[name][0] for name in names])
    totals = pins + numpy.array([extracted[name][1] for name in names])
    used = lengths.sum(axis=0) > 0.0

    cap_fit = fit_capacitance(lengths, pins, totals) * args.timing_scale
    wire_resistance = numpy.array([resistance[name] for name in names]) - vias.sum(axis=1)
    weights = 1.0 / numpy.maximum(wire_resistance, 1.0)
    res_fit = numpy.zeros(len(LAYERS))
    res_fit[used] = numpy.maximum(numpy.linalg.lstsq(lengths[:, used] * weights[:, None], wire_resistance * weights,
                                                     rcond=None)[0], 0.0)

    # Layers that carry no signal wire in the run take the kit's own values.
    kit = read_lef_layers(args.tech_lef)
    rows = {}
    for index, layer in enumerate(LAYERS):
        if used[index]:
            rows[layer] = (res_fit[index] / 1000.0, cap_fit[index], "fit")
        elif layer in kit:
            rows[layer] = (*kit[layer], "kit")
        else:
            raise SystemExit(f"{layer} has no routing in the run and no values in {args.tech_lef}")
    share = used * lengths.sum(axis=0) / lengths.sum()
    wire = (share @ res_fit / 1000.0, share @ cap_fit)
    error = (pins + lengths @ cap_fit - totals) / totals
    from_kit = [layer for layer in LAYERS if rows[layer][2] == "kit"]

    print(f"# Generated by flow/tech/fit_layer_rc.py from the OpenRCX extraction of run {args.run}: {len(names)} nets,")
    print(f"# total capacitance within 10% for {100.0 * numpy.mean(numpy.abs(error) <= 0.1):.1f}%, median error "
          f"{100.0 * numpy.median(error):+.1f}%. Resistance in kohm, capacitance in pF, per micron of centre line.")
    if args.timing_scale != 1.0:
        print(f"# Capacitance {args.timing_scale:.3f} times the fit that puts most nets within 10%, which centres "
              f"the slack move of the worst hundred setup endpoints from the table to the extraction of run "
              f"{args.timing_run}.")
    if from_kit:
        print(f"# No signal wire of that run is on {', '.join(from_kit)}, whose values come from the technology LEF.")
    factors = ", ".join(f"{corner} {scale:g}" for corner, scale in corner_scale.items())
    print(f"# Fitted at the {fitted_corner} corner. The other corners' capacitance is scaled as the sign-off "
          f"extraction scales it ({factors}), and resistance is the same at every corner.")

    # CORNERS
    def corner_values(capacitance):
        return [f"{capacitance * (scale / corner_scale[fitted_corner]):.5e}" for scale in corner_scale.values()]

    with open(args.base) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    print("\t".join(["kind", "name", "resistance"] + [f"capacitance_{corner}" for corner in corner_scale]))
    for line in lines[1:]:
        kind, name, resistance_text = line.rstrip("\n").split("\t")[:3]
        if kind == "layer":
            if name not in rows:
                raise SystemExit(f"{args.base} has a row for {name}, which is not one of {', '.join(LAYERS)}")
            fields = [f"{rows[name][0]:.5e}"] + corner_values(rows[name][1])
        elif kind == "wire":
            fields = [f"{wire[0]:.5e}"] + corner_values(wire[1])
        else:
            fields = [resistance_text] + ["-"] * len(corner_scale)
        print("\t".join([kind, name] + fields))


if __name__ == "__main__":
    main()
