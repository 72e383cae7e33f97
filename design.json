{
  "top": "spectrum_accumulator",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_sum.sv",
    "rtl/sram_square.sv",
    "rtl/accumulator_lane.sv",
    "rtl/bin_statistics.sv",
    "rtl/readout_sequencer.sv",
    "rtl/spectrum_input.sv",
    "rtl/metadata_input.sv",
    "rtl/delay_correction.sv",
    "rtl/shot_matcher.sv",
    "rtl/accumulator_control.sv",
    "rtl/apb_interface.sv",
    "rtl/register_file.sv",
    "rtl/spectrum_accumulator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.708, "target_ns": 9.708},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "spectrum_accumulator_tb",
    "files": ["tb/spectrum_accumulator_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=short_shot", "+test=random +seed=1", "+test=random +seed=2",
                  "+test=model", "+test=frames", "+test=registers", "+test=flush", "+test=pairing",
                  "+test=resets", "+test=reset_sweep +seed=1", "+test=reset_sweep +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/spectrum_model.py",
  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "block/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_shot_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
