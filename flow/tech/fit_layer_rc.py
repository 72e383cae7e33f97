#!/usr/bin/env python3
# Usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef NETS.tsv Via1=20,Via2=20,Via3=20,Via4=20 BASE.tsv RUN
# NETS.tsv is flow/parasitics_dump.tcl's net table on the same SPEF, which gives each
# net's pin capacitance. The via argument is the resistance of one cut as extracted.
# Writes the new table to standard output. Rows of BASE.tsv that the run cannot fit
# (vias, and layers without routing) are kept.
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


def main():
    def_path, spef_path, nets_path, via_text, base_path, run = sys.argv[1:7]
    via_ohms = {name: float(value) for name, value in (item.split("=") for item in via_text.split(","))}
    routed = read_def(def_path)
    resistance = read_spef_resistance(spef_path)
    extracted = read_nets(nets_path)
    names = [name for name, (lengths, _) in routed.items()
             if name in extracted and name in resistance and sum(lengths.values()) > 0.0]
    lengths = numpy.array([[routed[name][0][layer] for layer in LAYERS] for name in names])
    vias = numpy.array([[routed[name][1][via] * via_ohms.get(via, 0.0) for via in VIAS] for name in names])
    pins = numpy.array([extracted[name][0] for name in names])
    totals = pins + numpy.array([extracted[name][1] for name in names])

    # Relative least squares on the total capacitance, so that short nets count as much as long ones.
    cap_fit = numpy.linalg.lstsq(lengths / totals[:, None], (totals - pins) / totals, rcond=None)[0]
    cap_fit = numpy.maximum(cap_fit, 0.0)
    wire_resistance = numpy.array([resistance[name] for name in names]) - vias.sum(axis=1)
    weights = 1.0 / numpy.maximum(wire_resistance, 1.0)
    res_fit = numpy.linalg.lstsq(lengths * weights[:, None], wire_resistance * weights, rcond=None)[0]

    error = numpy.abs(pins + lengths @ cap_fit - totals) / totals
    used = lengths.sum(axis=0)
    share = used / used.sum()
    fitted = {layer: (res / 1000.0, cap) for layer, res, cap, length in zip(LAYERS, res_fit, cap_fit, used) if length > 0.0}
    wire = (share @ numpy.maximum(res_fit, 0.0) / 1000.0, share @ cap_fit)
    print(f"# Generated by flow/tech/fit_layer_rc.py from the OpenRCX extraction of run {run}: {len(names)} nets,")
    print(f"# total capacitance within 10% for {100.0 * numpy.mean(error <= 0.1):.1f}%, median error "
          f"{100.0 * numpy.median(error):.1f}%. Resistance in kohm, capacitance in pF, per micron.")
    with open(base_path) as handle:
        print(handle.readline().rstrip("\n"))
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            kind, name, resistance, capacitance = line.rstrip("\n").split("\t")
            if kind == "layer" and name in fitted:
                resistance, capacitance = (f"{value:.5e}" for value in fitted[name])
            elif kind == "wire":
                resistance, capacitance = (f"{value:.5e}" for value in wire)
            print("\t".join([kind, name, resistance, capacitance]))

if __name__ == "__main__":
    main()
