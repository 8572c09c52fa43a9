# ============================================================================
# ha_top.toml : sign-off configuration of the top
# ============================================================================

# The IR-drop feed points lie on the M9 straps under each supply bump, 50 um
# apart per rail (make top-bumps writes them from the grid).
include = ["signoff/ha_top.limits.toml", "signoff/ha_top.bumps.toml"]
design  = "designs/ha_top.json"

# The top with its eight slices is about ten times a slice, and its
# gate-level runs and extraction take the longest.
patience = 4

[files]
synth = "build/ha_top/synth.v"
odb   = "build/ha_top/final.odb"
gds   = "build/ha_top/final.gds"

# ---------------------------------------------------------------- goals
# Release 1.2 removes the top's hold buffers at their cause, so its cell area
# and its power in the workload run must both fall below release 1.1's
# (4,955.7 um2 and 135.46 mW, run R045), and its hold must stay at least
# release 1.1's +4.0 ps in both modes (run R046 derives each bound).
[[goal]]
figure = "cell_area_um2"
max    = 4955.6

[[goal]]
figure = "power_mw"
max    = 135.45

[[goal]]
figure = "hold_slack_ns"
min    = 0.0040

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ha_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ha_top.sdc"]

# Capture is the functional cycle of a scan pattern, on clk_scan at both
# domain roots, so the paths between the domains are timed in full there.
[[mode]]
name = "capture"
sdc  = ["constraints/ha_top.sdc"]

# ---------------------------------------------------------------- clocks
# In both test modes the register domain's tree takes clk_scan through its
# own multiplexer, and the constraints name that tree clk_scan_reg, so that
# the register port counts from its own registers' arrival. Capture keeps
# shift's limits on clk_scan.
[[timing.clock]]
name           = "clk_scan_reg"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "clk_scan"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# ---------------------------------------------------------------- ports
# Scan ports are unused in func and get a nominal budget there. In shift every
# data port is timed against clk_scan, and the remaining static inputs are
# held by case analysis.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.125]
output_ns = [0.0, 0.125]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------- hardened slice
[[macro]]
name = "ha_slice"
lef  = "build/ha_top/views/ha_slice.lef"
gds  = "build/ha_slice/final.gds"
lib  = { slow = "build/ha_top/views/ha_slice_slow.lib", typical = "build/ha_top/views/ha_slice_typical.lib", fast = "build/ha_top/views/ha_slice_fast.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# ---------------------------------------------------------------- reserved fields
[[allow]]
what   = "constant_output"
names  = ["mesh_cmp_data[28]", "mesh_cmp_data[29]", "mesh_cmp_data[30]", "mesh_cmp_data[31]", "mesh_cmp_data[32]", "mesh_cmp_data[33]", "mesh_cmp_data[34]", "mesh_cmp_data[35]", "mesh_cmp_data[36]", "mesh_cmp_data[37]", "mesh_cmp_data[38]", "mesh_cmp_data[39]", "mesh_cmp_data[40]", "mesh_cmp_data[41]", "mesh_cmp_data[42]", "mesh_cmp_data[43]", "mesh_cmp_data[44]", "mesh_cmp_data[45]", "mesh_cmp_data[46]", "mesh_cmp_data[47]", "mesh_cmp_data[48]", "mesh_cmp_data[49]", "mesh_cmp_data[50]", "mesh_cmp_data[51]", "mesh_cmp_data[52]", "mesh_cmp_data[53]", "mesh_cmp_data[54]", "mesh_cmp_data[55]", "mesh_cmp_data[56]", "mesh_cmp_data[57]", "mesh_cmp_data[58]", "mesh_cmp_data[59]", "mesh_cmp_data[60]", "mesh_cmp_data[61]", "mesh_cmp_data[62]", "mesh_cmp_data[63]", "mesh_cmp_data[64]", "mesh_cmp_data[65]", "mesh_cmp_data[66]", "mesh_cmp_data[67]", "mesh_cmp_data[68]", "mesh_cmp_data[69]", "mesh_cmp_data[70]", "mesh_cmp_data[71]"]
reason = "reserved bits of the completion message, sent as 0"

[[allow]]
what   = "constant_output"
names  = ["mesh_mem_data[61]", "mesh_mem_data[62]", "mesh_mem_data[63]"]
reason = "reserved bits of the memory command, sent as 0"

[[allow]]
what   = "unread_input"
names  = ["mesh_req_data[59]", "mesh_req_data[60]", "mesh_req_data[61]", "mesh_req_data[62]", "mesh_req_data[63]", "mesh_req_data[64]", "mesh_req_data[65]", "mesh_req_data[66]", "mesh_req_data[67]", "mesh_req_data[68]", "mesh_req_data[69]", "mesh_req_data[70]", "mesh_req_data[71]", "mesh_req_data[72]", "mesh_req_data[73]", "mesh_req_data[74]", "mesh_req_data[75]", "mesh_req_data[76]", "mesh_req_data[77]", "mesh_req_data[78]", "mesh_req_data[79]", "mesh_req_data[80]", "mesh_req_data[81]", "mesh_req_data[82]", "mesh_req_data[83]", "mesh_req_data[84]", "mesh_req_data[85]", "mesh_req_data[86]", "mesh_req_data[87]", "mesh_req_data[88]", "mesh_req_data[89]", "mesh_req_data[90]", "mesh_req_data[91]", "mesh_req_data[92]", "mesh_req_data[93]", "mesh_req_data[94]", "mesh_req_data[95]"]
reason = "reserved bits of the request message, ignored"

[[allow]]
what   = "unread_input"
names  = ["mesh_rsp0_data[28]", "mesh_rsp0_data[29]", "mesh_rsp0_data[30]", "mesh_rsp0_data[31]", "mesh_rsp1_data[28]", "mesh_rsp1_data[29]", "mesh_rsp1_data[30]", "mesh_rsp1_data[31]"]
reason = "reserved bits of the response message, ignored"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "the registers are 32-bit words at word addresses, so the byte offset is not decoded"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage synchronizers"

# In capture test_mode holds both synchronizers' outputs released, and
# clk_scan clocks their stages. The tester holds both reset ports inactive
# through a pattern, and an assertion still passes the same two stages.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["capture"]
reason = "both resets are asserted asynchronously and pass two-stage synchronizers clocked by clk_scan, whose outputs test_mode holds released"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.request"]
reason = "the register request is held until acknowledged and enters clk_core through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.core_acknowledge"]
reason = "the core's acknowledge is held until the request falls and enters clk_reg through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.access_addr", "u_reg_cdc.access_wdata", "u_reg_cdc.access_write"]
reason = "held from the request until the acknowledge falls; the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.core_rdata"]
to     = ["u_reg_cdc.reg_rdata"]
reason = "held from the core's acknowledge until the request falls; clk_reg takes it only on the synchronized acknowledge"

# The slices tie these outputs to 0, so their timing view gives them no clock.
[[crossing]]
scheme = "static"
from   = ["u_slice*.cmp_data[12]", "u_slice*.cmp_data[27]", "u_slice*.mem_data[57]"]
reason = "bit 5 of a tracker index, which never reaches 32 with 24 entries"
