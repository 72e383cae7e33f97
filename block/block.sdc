source constraints/func.sdc

# The flow leaves the test ports free, so that repair also sees the shift paths and buffers scan_en.
unset_case_analysis [get_ports {test_mode scan_en}]

# scan_en and test_mode are timed against clk. Their paths into the pclk flops
# exist only in this file, since both modes hold the two ports constant, and
# their setup is not repaired.
set_false_path -setup -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
