#!/usr/bin/env python3
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "tech"))
import fit_layer_rc  # noqa: E402


def read_table(path, key):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"FAIL {path} holds no rows")
    return {row[key].replace("\\", ""): row for row in rows}


def read_layer_capacitance(path):
    """Capacitance per micron of each layer at the slow corner, the corner of the sign-off SPEF."""
    with open(path) as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if rows and "capacitance_slow" not in rows[0]:
        raise SystemExit(f"FAIL {path} has no column capacitance_slow")
    found = {row["name"]: float(row["capacitance_slow"]) for row in rows if row["kind"] == "layer"}
    missing = [layer for layer in fit_layer_rc.LAYERS if layer not in found]
    if missing:
        raise SystemExit(f"FAIL {path} gives no capacitance for {', '.join(missing)}")
    return found


def total_pf(row):
    return (float(row["pin_pf"]) + float(row["wire_pf"])) * 1e12


def share_within(pairs, tolerance):
    inside = sum(1 for estimate, extracted in pairs if abs(estimate - extracted) <= tolerance * extracted)
    return 100.0 * inside / len(pairs)


def slack_moves(worst, estimated_ends, extracted_ends, where, failures):
    """Sorted moves of the sign-off slack from an estimate, for the worst endpoints."""
    moves = []
    for name in worst:
        if name not in estimated_ends:
            failures.append(f"{name} is among the worst hundred at sign-off but has no slack {where}")
            continue
        moves.append((float(extracted_ends[name]["slack_ns"]) - float(estimated_ends[name]["slack_ns"]), name))
    return sorted(moves)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--global-route", required=True, help="parasitics_dump.tcl output on the global routes")
    parser.add_argument("--extracted", required=True, help="parasitics_dump.tcl output on the sign-off SPEF")
    parser.add_argument("--table", required=True,
                        help="parasitics_dump.tcl output on the SPEF that table_parasitics.tcl wrote")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--margin", type=float, required=True, help="setup margin of the global-route repair, ns")
    parser.add_argument("--share-target", type=float, default=90.0)
    parser.add_argument("--move-target", type=float, default=0.3)
    args = parser.parse_args()

    failures = []
    extracted_nets = read_table(os.path.join(args.extracted, "nets.tsv"), "net")
    estimated_nets = read_table(os.path.join(args.global_route, "nets.tsv"), "net")
    extracted_ends = read_table(os.path.join(args.extracted, "endpoints.tsv"), "endpoint")
    estimated_ends = read_table(os.path.join(args.global_route, "endpoints.tsv"), "endpoint")
    table_ends = read_table(os.path.join(args.table, "endpoints.tsv"), "endpoint")
    worst = sorted(extracted_ends, key=lambda name: float(extracted_ends[name]["slack_ns"]))[:100]

    # TABLE ON THE ROUTED WIRES
    capacitance = read_layer_capacitance(args.layer_rc)
    routed = fit_layer_rc.read_def(args.def_path)
    pairs = []
    long_pairs = []
    for name, (lengths, _) in routed.items():
        if name not in extracted_nets or sum(lengths.values()) <= 0.0:
            continue
        row = extracted_nets[name]
        estimate = float(row["pin_pf"]) * 1e12 + sum(lengths[layer] * capacitance[layer] for layer in lengths)
        pairs.append((estimate, total_pf(row)))
        if sum(lengths.values()) > 300.0:
            long_pairs.append((estimate, total_pf(row)))
    if not pairs:
        raise SystemExit("FAIL no routed signal net of the DEF is in the extracted net table")
    routed_share = share_within(pairs, 0.1)
    print(f"table on routed wires: total capacitance within 10% of extraction for {routed_share:.1f}% "
          f"of {len(pairs)} signal nets (target {args.share_target:.0f}%)")
    if long_pairs:
        bias = sorted((estimate - extracted) / extracted for estimate, extracted in long_pairs)[len(long_pairs) // 2]
        print(f"  of which {len(long_pairs)} nets over 300 um: {share_within(long_pairs, 0.1):.1f}% within 10%, "
              f"median error {100.0 * bias:+.1f}%")
    if routed_share < args.share_target:
        failures.append(f"the layer table predicts {routed_share:.1f}% of nets within 10%, "
                        f"under {args.share_target:.0f}%")

    # TABLE ON THE ROUTED WIRES, TIMED
    moves = slack_moves(worst, table_ends, extracted_ends, "with the table", failures)
    if moves:
        print(f"table on routed wires, timed: worst {len(worst)} setup endpoints move by {moves[0][0]:+.3f} to "
              f"{moves[-1][0]:+.3f} ns from the table to the extraction (target {args.move_target:.2f} ns)")
        for move, name in (moves[0], moves[-1]):
            if abs(move) > args.move_target:
                failures.append(f"slack of {name} moves {move:+.3f} ns with the table, more than "
                                f"{args.move_target:.2f} ns")

    # GLOBAL-ROUTE ESTIMATE
    # Reported beside the margins, which must cover it. No target.
    common = [name for name in estimated_nets if name in extracted_nets]
    pairs = [(total_pf(estimated_nets[name]), total_pf(extracted_nets[name])) for name in common]
    ratios = sorted(float(estimated_nets[name]["wire_pf"]) / float(extracted_nets[name]["wire_pf"])
                    for name in common if float(extracted_nets[name]["wire_pf"]) > 0.0)
    print(f"global-route estimate: total capacitance within 10% of extraction for "
          f"{share_within(pairs, 0.1):.1f}% of {len(pairs)} nets; "
          f"wire capacitance {ratios[len(ratios) // 2]:.2f} times the extracted at the median")
    moves = slack_moves(worst, estimated_ends, extracted_ends, "at global routing", failures)
    if moves:
        print(f"global-route estimate: worst {len(worst)} setup endpoints move by {moves[0][0]:+.3f} to "
              f"{moves[-1][0]:+.3f} ns from global routing to sign-off (reported, no target)")

    # MARGINS
    met = [name for name in estimated_ends if float(estimated_ends[name]["slack_ns"]) >= args.margin]
    judged = [name for name in met if name in extracted_ends]
    missed = sorted((float(extracted_ends[name]["slack_ns"]), name) for name in judged
                    if float(extracted_ends[name]["slack_ns"]) < 0.0)
    under = len(estimated_ends) - len(met)
    print(f"global-route margin {args.margin:.2f} ns: {len(met)} listed endpoints met it and {under} did not; "
          f"{len(missed)} of those that met it fail at sign-off")
    for slack, name in missed[:10]:
        print(f"  {name}: {float(estimated_ends[name]['slack_ns']):+.3f} ns at global routing, "
              f"{slack:+.3f} ns at sign-off")
        failures.append(f"{name} met the margin at global routing and fails at sign-off by {slack:.3f} ns")

    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else f"FAIL {len(failures)} flow results missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
