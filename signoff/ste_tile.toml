# ==========================================================================
# ste_tile.toml  sign-off configuration of the bank tile
# ==========================================================================
include = "signoff/ste_tile.limits.toml"
design  = "designs/ste_tile.json"

[files]
synth = "build/ste_tile/synth.v"
odb   = "build/ste_tile/5_place.odb"

[[mode]]
name = "func"
sdc  = ["constraints/ste_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ste_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"
