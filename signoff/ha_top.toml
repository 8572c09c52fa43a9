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

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ha_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ha_top.sdc"]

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

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage synchronizers"
