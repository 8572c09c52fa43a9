# ============================================================================
# ha_slice.toml : sign-off configuration of one slice
# ============================================================================

include = "signoff/ha_slice.limits.toml"
design  = "designs/ha_slice.json"

[files]
synth = "build/ha_slice/synth.v"
odb   = "build/ha_slice/final.odb"
gds   = "build/ha_slice/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ha_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ha_slice.sdc"]

# ---------------------------------------------------------------- memories
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"
