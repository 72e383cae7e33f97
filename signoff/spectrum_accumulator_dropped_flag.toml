include = ["signoff/spectrum_accumulator.limits.toml", "signoff/spectrum_accumulator.common.toml"]
name = "spectrum_accumulator-dropped_flag"
design = "build/eco/dropped_flag/source/design.json"

[vars]
base = "build/flow/results/ihp-sg13g2/spectrum_accumulator/base"
results = "build/eco/dropped_flag/flow/results/ihp-sg13g2/spectrum_accumulator/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# METAL-ONLY CHANGE
# Release 1.3 is made in the metal layers of release 1.2's final database, with spare cells.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers"]
reason = "release 1.3 changes only wires and vias, so that the masks of the base layers of release 1.2 are kept"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
