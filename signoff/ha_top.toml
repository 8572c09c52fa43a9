# ============================================================================
# ha_top.toml : sign-off configuration of the top
# ============================================================================

include = "signoff/ha_top.limits.toml"
design  = "designs/ha_top.json"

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

# ---------------------------------------------------------------- hardened slice
[[macro]]
name = "ha_slice"
lef  = "build/ha_slice/views/ha_slice.lef"
gds  = "build/ha_slice/final.gds"
lib  = { slow = "build/ha_slice/views/ha_slice_slow.lib", fast = "build/ha_slice/views/ha_slice_fast.lib" }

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
