include = ["signoff/spectrum_accumulator.limits.toml", "signoff/spectrum_accumulator.common.toml"]
design = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/spectrum_accumulator/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
