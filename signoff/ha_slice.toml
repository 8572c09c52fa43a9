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

# ---------------------------------------------------------------- ports
# The top's steering and skid registers sit in its north band, up to about
# 450 um of wire from a slice's pins, so each side gets half the period. The
# reset and the participant mask are retimed by one flop at the pin and come
# from the south edge, so the top keeps 940 ps of their cycle and the slice
# 310 ps (Specification 11.2).
[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.94]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "cfg_participants*"
input_ns  = [0.0, 0.94]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------- memories
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------- constant and unread bits
[[allow]]
what   = "constant_output"
names  = ["cmp_data[12]", "cmp_data[27]", "mem_data[57]"]
reason = "bit 5 of a tracker index, which never reaches 32 with 24 entries"

[[allow]]
what   = "constant_output"
names  = ["cmp_data[13]", "cmp_data[14]", "cmp_data[15]"]
reason = "the home slice field, which the top inserts when it merges the slices' output"

[[allow]]
what   = "unread_input"
names  = ["rsp_data[13]", "rsp_data[14]", "rsp_data[15]"]
reason = "the home slice field, which the top has already used to steer the response"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"
