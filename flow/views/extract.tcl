read_db $::env(ODB)

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# CORNER
if {$::env(CAPACITANCE_SCALE) != 1} {
  adjust_rc -cc_factor $::env(CAPACITANCE_SCALE) -gndc_factor $::env(CAPACITANCE_SCALE)
}
write_spef $::env(SPEF)
