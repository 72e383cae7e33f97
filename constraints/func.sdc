source /opt/signoff/sdc.tcl

set clk_period 9.708
set pclk_period 20.0

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# MODE
# Functional operation holds both test ports low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# SPECTRUM INPUT
set core [at_mean_arrival clk]
set spectrum_inputs [get_ports {spec_tvalid spec_tlast spec_tdata[*] spec_tuser[*]}]
set_input_delay {*}$core -max 3.9 $spectrum_inputs
set_input_delay {*}$core -min 0.0 $spectrum_inputs
set_output_delay {*}$core -max 3.9 [get_ports spec_tready]
set_output_delay {*}$core -min 0.0 [get_ports spec_tready]

# METADATA INPUT
set metadata_inputs [get_ports {meta_valid meta_data[*]}]
set_input_delay {*}$core -max 4.9 $metadata_inputs
set_input_delay {*}$core -min 0.0 $metadata_inputs
set_output_delay {*}$core -max 4.9 [get_ports meta_ready]
set_output_delay {*}$core -min 0.0 [get_ports meta_ready]

# READOUT OUTPUT
set readout_outputs [get_ports {readout_tvalid readout_tlast readout_tdata[*]}]
set_input_delay {*}$core -max 4.4 [get_ports readout_tready]
set_input_delay {*}$core -min 0.0 [get_ports readout_tready]
set_output_delay {*}$core -max 4.4 $readout_outputs
set_output_delay {*}$core -min 0.0 $readout_outputs

# APB
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 8.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# RESETS AND TEST PORTS
set core_static [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $core_static
set_input_delay {*}$core -min 0.0 $core_static
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max [expr {0.4 * $pclk_period}] [get_ports {presetn scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {presetn scan_in[7]}]
set_output_delay {*}$apb -max [expr {0.4 * $pclk_period}] [get_ports scan_out[7]]
set_output_delay {*}$apb -min 0.0 [get_ports scan_out[7]]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. The APB handshake holds address, data and read data
# stable while request or acknowledge passes its two-stage synchronizer, rst_n reaches
# the pclk domain only through a two-stage synchronizer, and presetn stays in its own.
# Every crossing is therefore bounded by one core clock period, with no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
