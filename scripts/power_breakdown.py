#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

BUFFER_KINDS = [
    ("delaybuf_", "root delay"),
    ("clock_trunk_", "lane trunk"),
    ("clock_skew_buffer_", "skew step"),
    ("clock_subtree_buffer_", "subtree delay"),
    ("clock_far_buffer_", "far sink"),
    ("clock_fanout_buffer_", "fanout split"),
    ("clkload", "dummy load"),
]
KIND_ORDER = ["root delay", "lane trunk", "inner", "leaf", "skew step", "subtree delay", "far sink", "fanout split", "dummy load", "clock gate"]
CLOCK_NAMES = ("clkbuf_", "clock_", "delaybuf_", "gated_tree_", "clkload")
FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])")
GATE = re.compile(r"^sg13g2_s?lgcp")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")


def fail(message):
    print(f"power-breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def table(title, header, rows):
    cells = [[str(value) for value in row] for row in [header, *rows]]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    numeric = [all(re.match(r"^[-+\d.%]+$", row[column]) for row in cells[1:]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(value.rjust(width) if right else value.ljust(width)
                                 for value, width, right in zip(row, widths, numeric)).rstrip()
    print(f"{title}\n{'-' * len(title)}\n\n{rule}\n{line(cells[0])}\n{rule}")
    for row in cells[1:]:
        print(line(row))
    print(f"{rule}\n")


def mw(watts):
    return f"{round(watts * 1e3, 3) + 0.0:.3f}"


def percent(share):
    return "-" if share is None else f"{100 * share:.1f}%"


def mean(values):
    return sum(values) / len(values) if values else None


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", type=Path, required=True, help="output folder of the sign-off run")
parser.add_argument("--odb", type=Path, required=True, help="final database of the same run")
parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"], help="clock ports")
args = parser.parse_args()
for path in (args.signoff / "power/instances.tsv", args.signoff / "activity/activity.tcl", args.signoff / "report.json", args.odb):
    if not path.is_file():
        fail(f"{path} does not exist")

# POWER BY INSTANCE
power = {}
for line in (args.signoff / "power/instances.tsv").read_text().splitlines()[1:]:
    name, cell, *watts = line.split("\t")
    if name in power:
        fail(f"{name} stands twice in instances.tsv")
    power[name] = (cell, *map(float, watts))
if not power:
    fail("instances.tsv lists no instance")

# The power check of this sign-off version states its total in the report, not in power.log.
try:
    reported = json.loads((args.signoff / "report.json").read_text())["checks"]["power"]["figures"]["power_mw"]["value"] / 1e3
except (KeyError, TypeError, ValueError) as error:
    fail(f"report.json gives no power total ({error})")

# ACTIVITY BY PIN
activity = {}
for line in (args.signoff / "activity/activity.tcl").read_text().splitlines():
    if match := re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line):
        activity[re.sub(r"\\(.)", r"\1", match[1])] = float(match[2])
missing = [clock for clock in args.clocks if clock not in activity]
if missing:
    fail(f"activity.tcl gives no toggle rate for {', '.join(missing)}")
cycles = {clock: activity[clock] / 2 for clock in args.clocks}


def toggles(instance, pin):
    return activity.get(f"{instance.replace('/', '.')}.{pin}")


# CLOCK NETWORKS
dump = subprocess.run(["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit", str(Path(__file__).with_name("clock_tree_dump.tcl"))],
                      env=os.environ | {"ODB": str(args.odb), "CLOCKS": " ".join(args.clocks)}, capture_output=True, text=True)
if dump.returncode or not dump.stdout.rstrip().endswith("DONE"):
    fail(f"openroad could not walk the clock networks of {args.odb}:\n{dump.stdout[-2000:]}{dump.stderr[-2000:]}")
tree, sinks = {}, {}
for line in dump.stdout.splitlines():
    fields = line.split("\t")
    if fields[0] == "CELL":
        name, master, clock, root, level, leaf, area, output = fields[1:]
        kind = next((kind for prefix, kind in BUFFER_KINDS if name.startswith(prefix)), None)
        if GATE.match(master):
            kind = "clock gate"
        kind = kind or ("leaf" if leaf == "1" else "inner")
        tree[name] = dict(master=master, clock=clock, root=root, level=int(level), kind=kind, area=float(area), output=output)
    elif fields[0] == "SINK":
        name, master, clock, root, output = fields[1:]
        sinks[name] = dict(master=master, clock=clock, root=root, output=output)

problems = [f"{name} ({cell['master']}) is in the clock tree but not in the power report" for name, cell in tree.items() if name not in power]

# BY GROUP
groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
flops = []
for name, (cell, internal, switching, leakage, total) in power.items():
    if cell.startswith("RM_IHPSG13_"):
        group = "SRAM macros"
    elif GATE.match(cell):
        group = "clock gates"
    elif name in tree:
        group = "clock-tree buffers"
    elif FLOP.match(cell):
        group = "flops"
        flops.append(name)
    elif PHYSICAL.match(cell):
        group = "fill and antenna cells"
    elif name.startswith(CLOCK_NAMES) and re.match(r"^sg13g2_(buf|inv|dlygate)", cell):
        problems.append(f"{name} ({cell}) is named as a clock buffer but drives no clock")
        continue
    else:
        group = "other logic"
    row = groups[group]
    row[0] += 1
    for column, watts in enumerate((internal, switching, leakage, total), 1):
        row[column] += watts
classified = sum(row[4] for row in groups.values())
order = ["SRAM macros", "flops", "clock-tree buffers", "clock gates", "other logic", "fill and antenna cells"]
rows = [[group, groups[group][0], *map(mw, groups[group][1:]), percent(groups[group][4] / classified)] for group in order if group in groups]
rows.append(["total", sum(row[0] for row in groups.values()), *(mw(sum(row[column] for row in groups.values())) for column in range(1, 5)), "100.0%"])
table("Power by group", ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"], rows)
print(f"Classified {classified * 1e3:.3f} mW against the report's {reported * 1e3:.3f} mW.\n")

# BY UNIT
units = defaultdict(list)
for name in flops:
    units[name.split(".")[0] if "." in name else "(top level)"].append(name)
rows = []
for unit, names in sorted(units.items(), key=lambda item: -sum(power[name][4] for name in item[1])):
    total = sum(power[name][4] for name in names)
    held, runs, gates, roots = [], [], set(), set()
    for name in names:
        sink = sinks.get(name)
        if sink is None:
            problems.append(f"{name} ({power[name][0]}) is reached by no clock port")
            continue
        roots.add(sink["root"])
        rate = toggles(name, sink["output"])
        if rate is None:
            problems.append(f"{name}.{sink['output']} has no activity")
        else:
            held.append(1 - rate / cycles[sink["root"]])
        if sink["clock"] in tree:
            gates.add(sink["clock"])
            gated = toggles(sink["clock"], tree[sink["clock"]]["output"])
            if gated is None:
                problems.append(f"{sink['clock']}.{tree[sink['clock']]['output']} has no activity")
            else:
                runs.append(gated / 2 / cycles[sink["root"]])
    gating = f"{len(gates)} gate{'s' if len(gates) > 1 else ''}" if gates else "no"
    if gates and len(runs) < len(names):
        gating += f", {len(runs)} of {len(names)} flops"
    rows.append([unit, " ".join(sorted(roots)), len(names), mw(total), percent(sum(power[name][2] for name in names) / total if total else None),
                 percent(mean(held)), gating, percent(mean(runs) if runs else 1.0)])
table("Flops by unit", ["Unit", "Clock", "Flops", "Power (mW)", "Switching share", "Hold share", "Clock gate", "Clock runs"], rows)

# BY CLOCK GATE
gated_flops = defaultdict(list)
for name in flops:
    sink = sinks.get(name)
    if sink is not None and sink["clock"] in tree:
        gated_flops[re.sub(r"g_bin\\?\[\d+\\?\]", "g_bin[*]", sink["clock"])].append(name)
rows = []
for gate, names in sorted(gated_flops.items()):
    members = sorted({sinks[name]["clock"] for name in names})
    opens = []
    for member in members:
        rate = toggles(member, tree[member]["output"])
        if rate is None:
            problems.append(f"{member}.{tree[member]['output']} has no activity")
        else:
            opens.append(rate / 2 / cycles[tree[member]["root"]])
    rows.append([gate, len(members), len(names), mw(sum(power[name][4] for name in names)), percent(mean(opens))])
table("Flops by clock gate", ["Gate", "Gates", "Flops", "Power (mW)", "Open"], rows)
print("Hold share is the mean over the unit's flops of 1 - (toggles of Q per clock cycle), with the cycles of the workload taken as")
print("the toggle rate of the flop's clock port over 2. Clock runs is the share of those cycles in which the gated clock")
print("pulses (toggles of the gate's GCLK over 2), averaged over the unit's gated flops, and 100% for a unit without a gate.")
print(", ".join(f"{clock} runs {rate / 1e6:.3f} M cycles/s in the workload" for clock, rate in cycles.items()) + ".\n")

# CLOCK TREE
by_row = defaultdict(lambda: [0, 0.0, 0.0])
by_kind = defaultdict(lambda: [0, 0.0, 0.0])
for name, cell in tree.items():
    if name not in power:
        continue
    clock = re.sub(r"g_bin\[\d+\]", "g_bin[*]", cell["clock"])
    for key, totals in (((clock, cell["kind"], cell["master"], cell["level"]), by_row), (cell["kind"], by_kind)):
        totals[key][0] += 1
        totals[key][1] += power[name][4]
        totals[key][2] += cell["area"]
clocks = args.clocks + sorted({key[0] for key in by_row} - set(args.clocks))
rows = [[*key, count, mw(watts), f"{area:.0f}"]
        for key, (count, watts, area) in sorted(by_row.items(), key=lambda item: (clocks.index(item[0][0]), KIND_ORDER.index(item[0][1]), item[0][3], item[0][2]))]
table("Clock tree by clock, kind, cell and level", ["Clock", "Kind", "Cell", "Level", "Count", "Power (mW)", "Area (um2)"], rows)
rows = [[kind, *by_kind[kind][:1], mw(by_kind[kind][1]), f"{by_kind[kind][2]:.0f}"] for kind in KIND_ORDER if kind in by_kind]
rows.append(["total", sum(row[0] for row in by_kind.values()), mw(sum(row[1] for row in by_kind.values())), f"{sum(row[2] for row in by_kind.values()):.0f}"])
table("Clock tree by kind", ["Kind", "Count", "Power (mW)", "Area (um2)"], rows)
print("Levels count the cells from the clock port, or from the clock gate for a gated clock. A leaf buffer drives only")
print("registers and macros. Gates are counted in the tree of the clock that feeds them.\n")

# CHECKS
for problem in problems:
    print(f"unclassified: {problem}")
if abs(classified - reported) > 1e-3 * reported:
    fail(f"the groups add up to {classified * 1e3:.3f} mW, and the report gives {reported * 1e3:.3f} mW")
if problems:
    fail(f"{len(problems)} instances or pins above could not be classified")
