#!/usr/bin/env python3
# Splits the slack move of the worst setup paths between two parasitics (the layer
# table's and the extraction's, as flow/path_stages.tcl times them through the same
# pins) into the clock arrivals and the data path's nets, and names the nets that
# carry it with their drivers, lengths and layers.
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "tech"))
from fit_layer_rc import LAYERS, read_def  # noqa: E402


def read_stages(path):
    paths = defaultdict(list)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            paths[row["endpoint"]].append(row)
    return paths


def read_clock_pins(path):
    with open(path) as handle:
        return {row["pin"]: float(row["arrival_ns"]) for row in csv.DictReader(handle, delimiter="\t")}


def clock_pin(pin_name):
    instance = pin_name.rsplit("/", 1)[0]
    return [instance + "/CLK", instance + "/A_CLK"]


def clock_arrival(clocks, pin_name):
    for name in clock_pin(pin_name):
        if name in clocks:
            return clocks[name]
    return 0.0


def drive(cell):
    match = re.search(r"_(\d+)$", cell)
    return int(match.group(1)) if match else 0


def net_stages(points):
    """Delay of each driven net on the path: from the driving cell's input (or the
    launching clock pin) to the next load pin on the path."""
    stages = []
    for index, point in enumerate(points):
        if point["direction"] != "output" or index + 1 >= len(points):
            continue
        start = float(points[index - 1]["arrival_ns"]) if index > 0 else None
        stages.append((index, point["net"], point["cell"], start, float(points[index + 1]["arrival_ns"])))
    return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="path_stages.tcl output with the table's parasitics")
    parser.add_argument("--extracted", required=True, help="path_stages.tcl output with the extraction")
    parser.add_argument("--table-clocks", required=True, help="clock_sinks.tsv with the table's parasitics")
    parser.add_argument("--extracted-clocks", required=True, help="clock_sinks.tsv with the extraction")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--long", type=float, default=300.0, help="length in um that counts as a long net")
    parser.add_argument("--out", required=True, help="TSV of every net stage")
    args = parser.parse_args()

    table = read_stages(args.table)
    extracted = read_stages(args.extracted)
    table_clocks = read_clock_pins(args.table_clocks)
    extracted_clocks = read_clock_pins(args.extracted_clocks)
    wires = read_def(args.def_path)

    failures = []
    rows = []
    summary = []
    for endpoint, points in extracted.items():
        other = table.get(endpoint)
        if other is None or [p["pin"] for p in other] != [p["pin"] for p in points]:
            failures.append(f"{endpoint}: the table's path does not follow the extraction's pins")
            continue
        move = float(points[0]["slack_ns"]) - float(other[0]["slack_ns"])
        launch = clock_arrival(extracted_clocks, points[0]["pin"]) - clock_arrival(table_clocks, points[0]["pin"])
        capture = clock_arrival(extracted_clocks, endpoint) - clock_arrival(table_clocks, endpoint)
        table_stages = {stage[0]: stage for stage in net_stages(other)}
        worst = None
        long_weak = 0.0
        for index, net, cell, start, end in net_stages(points):
            table_start, table_end = table_stages[index][3], table_stages[index][4]
            if start is None:
                delay = end - clock_arrival(extracted_clocks, points[0]["pin"])
                table_delay = table_end - clock_arrival(table_clocks, points[0]["pin"])
            else:
                delay = end - start
                table_delay = table_end - table_start
            lengths = wires.get(net, (dict.fromkeys(LAYERS, 0.0), {}))[0]
            length = sum(lengths.values())
            top = max(LAYERS, key=lambda layer: lengths[layer]) if length > 0 else "-"
            shift = delay - table_delay
            row = {
                "endpoint": endpoint, "net": net, "cell": cell, "length_um": f"{length:.0f}",
                "main_layer": top, "table_ff": other[index]["net_ff"], "extracted_ff": points[index]["net_ff"],
                "table_ns": f"{table_delay:.4f}", "extracted_ns": f"{delay:.4f}", "move_ns": f"{-shift:+.4f}",
            }
            rows.append(row)
            if worst is None or abs(shift) > abs(float(worst["move_ns"])):
                worst = row
            if drive(cell) == 1 and length > args.long:
                long_weak += -shift
        summary.append((move, endpoint, launch, capture, worst, long_weak))

    for failure in failures:
        print(failure)
    summary.sort()
    print("move_ns\tlaunch_ns\tcapture_ns\tlong_weak_ns\tendpoint\tlargest net\tcell\tlength_um\tlayer\t"
          "table_ff\textracted_ff\tnet_move_ns")
    for move, endpoint, launch, capture, worst, long_weak in summary:
        print(f"{move:+.3f}\t{launch:+.3f}\t{capture:+.3f}\t{long_weak:+.3f}\t{endpoint}\t{worst['net']}\t"
              f"{worst['cell']}\t{worst['length_um']}\t{worst['main_layer']}\t{worst['table_ff']}\t"
              f"{worst['extracted_ff']}\t{worst['move_ns']}")
    weak = sum(1 for entry in summary if drive(entry[4]["cell"]) == 1 and float(entry[4]["length_um"]) > args.long)
    with_weak = len({row["endpoint"] for row in rows
                     if drive(row["cell"]) == 1 and float(row["length_um"]) > args.long})
    print(f"paths: {len(summary)}, move {summary[0][0]:+.3f} to {summary[-1][0]:+.3f} ns")
    print(f"paths with a drive-1 cell on a net over {args.long:.0f} um: {with_weak}")
    print(f"paths whose largest net move is on such a net: {weak}")
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
