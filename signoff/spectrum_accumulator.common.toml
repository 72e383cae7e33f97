[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously in the clk domain alone and released there through a two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "presetn is asserted asynchronously in the pclk domain alone and released there through a two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_apb_interface.u_core_reset_synchronizer.stage1"]
reason = "the APB side sees rst_n through a plain two-stage synchronizer, so that it refuses core accesses and drops a pending request on pclk edges"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every APB access is a whole 32-bit word, so the two byte-address bits are not decoded, and no register is wider than the 26 bits of BIN_ORIGIN"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_interface.request", "u_register_file.acknowledge"]
reason = "request and acknowledge of the four-phase APB handshake, each through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_interface.request_addr", "u_apb_interface.request_wdata", "u_apb_interface.request_write"]
reason = "address, write data and direction are held in the pclk domain from before request rises until acknowledge falls, and the clk domain uses them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.response_rdata", "u_register_file.response_error"]
reason = "read data and the error flag are held in the clk domain while acknowledge is high, and the pclk domain captures them only when its synchronized acknowledge is high"

# WORKLOAD POWER
# Typical corner, with the activity of the bench's workload run.
[[goal]]
figure = "power_mw"
max = 55.0

[[extra_bench]]
top = "accumulator_lane_tb"
files = ["tb/accumulator_lane_tb.sv"]
plusargs = ["+test=directed", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
