source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
source flow/hooks/gated_trees.tcl
source flow/eco_timing.tcl

# A session of its own, since a second extraction in the ECO's session read 1.27
# times the capacitance of the first on unchanged wires.
extract_corners
report_figures after
report_clock_skew -setup -scenes slow -digits 3 > $::env(REPORTS_DIR)/5_4_eco_skew.rpt
report_check_types -max_slew -max_capacitance -violators
