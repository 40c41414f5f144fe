# ==========================================================================
# ste_xbar.toml  sign-off configuration of the rotation crossbar
# ==========================================================================
include = "signoff/ste_xbar.limits.toml"
design  = "designs/ste_xbar.json"

[files]
synth = "build/ste_xbar/synth.v"
odb   = "build/ste_xbar/5_place.odb"

[[mode]]
name = "func"
sdc  = ["constraints/ste_xbar.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ste_xbar.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"
