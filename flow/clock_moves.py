#!/usr/bin/env python3
# Compares clock arrivals and the worst setup paths of flow/parasitics_dump.tcl's
# dumps of one layout under different parasitics: per clock gate, the move of its
# registers' arrivals, and for the worst endpoints of the reference the move of
# slack split into launch clock, data path and capture clock.
import argparse
import csv
import os
import re
import statistics


def read(folder, name, key):
    path = os.path.join(folder, name)
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"FAIL {path} is empty")
    return {row[key]: row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, metavar="NAME=FOLDER", help="usually the extraction")
    parser.add_argument("--other", action="append", required=True, metavar="NAME=FOLDER")
    parser.add_argument("--worst", type=int, default=100)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    reference_name, reference_folder = args.reference.split("=", 1)
    reference_sinks = read(reference_folder, "clock_sinks.tsv", "pin")
    reference_paths = read(reference_folder, "paths.tsv", "endpoint")
    sinks = [pin for pin, row in reference_sinks.items() if row["clock"] == args.clock]
    arrivals = [float(reference_sinks[pin]["arrival_ns"]) for pin in sinks]
    print(f"{reference_name}: {args.clock} sinks from {min(arrivals):.3f} to {max(arrivals):.3f} ns, "
          f"skew {max(arrivals) - min(arrivals):.3f} ns")

    for item in args.other:
        name, folder = item.split("=", 1)
        other_sinks = read(folder, "clock_sinks.tsv", "pin")
        missing = [pin for pin in sinks if pin not in other_sinks]
        if missing:
            raise SystemExit(f"FAIL {len(missing)} clock pins of {reference_name} not in {name}, such as {missing[0]}")
        other = [float(other_sinks[pin]["arrival_ns"]) for pin in sinks]
        print(f"\n{name}: {args.clock} sinks from {min(other):.3f} to {max(other):.3f} ns, "
              f"skew {max(other) - min(other):.3f} ns")
        print(f"move {name} -> {reference_name} by gate")
        print("gate\tsinks\tleaves\tmedian arrival\tmove least\tmedian\tmost")
        by_gate = {}
        for pin in sinks:
            by_gate.setdefault(reference_sinks[pin]["gate"], []).append(pin)
        groups = []
        for gate, pins in by_gate.items():
            moves = sorted(float(reference_sinks[pin]["arrival_ns"]) - float(other_sinks[pin]["arrival_ns"])
                           for pin in pins)
            leaves = len({reference_sinks[pin]["leaf"] for pin in pins})
            median = statistics.median(float(reference_sinks[pin]["arrival_ns"]) for pin in pins)
            groups.append((gate, len(pins), leaves, median, moves))
        merged = {}
        for gate, count, leaves, median, moves in groups:
            label = re.sub(r"\\?\[\d+\\?\]", "[*]", gate)
            entry = merged.setdefault(label, [0, 0, [], []])
            entry[0] += count
            entry[1] += leaves
            entry[2].append(median)
            entry[3].extend(moves)
        for label, (count, leaves, medians, moves) in sorted(merged.items(), key=lambda kv: statistics.median(kv[1][3])):
            moves.sort()
            print(f"{label}\t{count}\t{leaves}\t{statistics.median(medians):.3f}\t{moves[0]:+.3f}\t"
                  f"{statistics.median(moves):+.3f}\t{moves[-1]:+.3f}")

        other_paths = read(folder, "paths.tsv", "endpoint")
        worst = sorted(reference_paths, key=lambda end: float(reference_paths[end]["slack_ns"]))[:args.worst]
        print(f"\nworst {args.worst} setup endpoints of {reference_name}: slack move {name} -> {reference_name}")
        print("endpoint\tslack\tmove\tlaunch\tdata\tcapture")
        split = []
        for end in worst:
            if end not in other_paths:
                print(f"{end}\tnot among {name}'s worst paths")
                continue
            a, b = other_paths[end], reference_paths[end]
            move = float(b["slack_ns"]) - float(a["slack_ns"])
            launch = float(b["launch_ns"]) - float(a["launch_ns"])
            data = float(b["data_ns"]) - float(a["data_ns"])
            capture = float(b["capture_ns"]) - float(a["capture_ns"])
            split.append((move, launch, data, capture, end, float(b["slack_ns"])))
        for move, launch, data, capture, end, slack in sorted(split):
            print(f"{end}\t{slack:+.3f}\t{move:+.3f}\t{launch:+.3f}\t{data:+.3f}\t{capture:+.3f}")
        if split:
            moves = [row[0] for row in split]
            print(f"moves {min(moves):+.3f} to {max(moves):+.3f} ns over {len(split)} endpoints; "
                  f"median of launch {statistics.median(r[1] for r in split):+.3f}, "
                  f"data {statistics.median(r[2] for r in split):+.3f}, "
                  f"capture {statistics.median(r[3] for r in split):+.3f} ns")


if __name__ == "__main__":
    main()
