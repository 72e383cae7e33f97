#!/usr/bin/env python3
# Prints how setup slack moves from each stage's own estimate to sign-off, the
# figures from which the stage margins in the flow are derived. Each folder holds
# flow/parasitics_dump.tcl's endpoints.tsv for one stage.
import argparse
import csv
import os


def read_slacks(folder, name="endpoints.tsv"):
    path = os.path.join(folder, name)
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"FAIL {path} holds no endpoints")
    return {row["endpoint"]: float(row["slack_ns"]) for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="dump on the sign-off SPEF")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=FOLDER")
    parser.add_argument("--window", type=float, default=1.0,
                        help="endpoints within this slack of failing at the stage are judged, ns")
    parser.add_argument("--hold-signoff", help="fast-corner dump on the sign-off SPEF")
    parser.add_argument("--hold-stage", metavar="NAME=FOLDER", help="fast-corner dump of the last repair stage")
    parser.add_argument("--hold-margin", type=float, default=0.1, help="the stage's hold margin, ns")
    parser.add_argument("--hold-window", type=float, default=0.3,
                        help="endpoints under this hold slack at the stage are judged, ns")
    args = parser.parse_args()

    final = read_slacks(args.signoff)
    worst = sorted(final, key=final.get)[:100]
    print(f"sign-off: worst setup slack {final[worst[0]]:+.3f} ns at {worst[0]}")
    print("stage\tendpoints within the window\tlargest loss to sign-off\tat\t"
          "moves of the worst 100 at sign-off (least, median, most)")
    for item in args.stage:
        name, folder = item.split("=", 1)
        stage = read_slacks(folder)
        judged = [end for end, slack in stage.items() if slack < args.window and end in final]
        if not judged:
            raise SystemExit(f"FAIL no endpoint of {name} within {args.window} ns is timed at sign-off")
        loss, end = max((stage[end] - final[end], end) for end in judged)
        moves = sorted(final[end] - stage[end] for end in worst if end in stage)
        if len(moves) < len(worst):
            raise SystemExit(f"FAIL {len(worst) - len(moves)} of the worst hundred have no slack at {name}")
        print(f"{name}\t{len(judged)}\t{loss:+.3f} ns\t{end}\t"
              f"{moves[0]:+.3f} {moves[len(moves) // 2]:+.3f} {moves[-1]:+.3f} ns")

    if args.hold_signoff and args.hold_stage:
        final = read_slacks(args.hold_signoff, "hold.tsv")
        name, folder = args.hold_stage.split("=", 1)
        stage = read_slacks(folder, "hold.tsv")
        judged = [end for end, slack in stage.items() if slack < args.hold_window]
        losses = sorted((stage[end] - final[end], end) for end in judged if end in final)
        if not losses:
            raise SystemExit(f"FAIL no endpoint under {args.hold_window} ns of hold slack at {name} is in both dumps")
        values = [loss for loss, _ in losses]
        over = [end for loss, end in losses if loss > args.hold_margin]
        worst_end = min(final, key=final.get)
        print(f"hold at sign-off: worst {final[worst_end]:+.3f} ns at {worst_end}")
        print(f"hold, {name} to sign-off, {len(losses)} endpoints under {args.hold_window} ns at {name} "
              f"({len(judged) - len(losses)} of them above 0.5 ns at sign-off): median loss "
              f"{values[len(values) // 2]:+.3f} ns, 99th percentile {values[int(0.99 * (len(values) - 1))]:+.3f} ns, "
              f"largest {values[-1]:+.3f} ns at {losses[-1][1]}, {len(over)} over the {args.hold_margin} ns margin")
        for end in over:
            print(f"  over the margin: {end} {stage[end]:+.3f} -> {final[end]:+.3f} ns")


if __name__ == "__main__":
    main()
