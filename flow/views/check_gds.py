import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Check the hand-off GDS against the kit's macro layouts.")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--macro-gds", nargs="+", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
faults = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    faults.append(f"top cells {tops}, expected only {args.top}")
top = layout.cell(args.top)

# MACROS
# Each macro's cell must be placed in the block and hold exactly the kit's geometry, layer by layer.
for path in args.macro_gds:
    kit = db.Layout()
    kit.read(path)
    for kit_cell in kit.top_cells():
        name = kit_cell.name
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"{name} is not in the GDS")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name) if top else 0
        if not placed:
            faults.append(f"{name} is not placed in {args.top}")
        layers = {}
        for index in kit.layer_indexes():
            info = kit.get_info(index)
            layers[(info.layer, info.datatype)] = [db.Region(kit_cell.begin_shapes_rec(index)), db.Region()]
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            layers.setdefault(key, [db.Region(), db.Region()])[1] = db.Region(cell.begin_shapes_rec(index))
        differing = [f"{layer}/{datatype}" for (layer, datatype), (expected, found) in sorted(layers.items())
                     if not (expected ^ found).is_empty()]
        print(f"{name}: {placed} placed, geometry against the kit's on {len(layers)} layers: "
              f"{'the same' if not differing else 'differs on ' + ' '.join(differing)}")
        if differing:
            faults.append(f"{name} differs from {path} on layers {' '.join(differing)}")

for fault in faults:
    print(fault)
if faults:
    sys.exit(f"{len(faults)} faults in {args.gds}")
print(f"{args.gds}: top cell {args.top} with the kit's layout of every macro")
