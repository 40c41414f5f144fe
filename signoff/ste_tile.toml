# ==========================================================================
# ste_tile.toml  sign-off configuration of the bank tile
# ==========================================================================
include = "signoff/ste_tile.limits.toml"
design  = "designs/ste_tile.json"

[files]
synth = "build/ste_tile/synth.v"
odb   = "build/ste_tile/9_final.odb"
gds   = "build/ste_tile/views/ste_tile.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ste_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ste_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Simulated with the rest of the top in the bench
[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# ==========================================================================
# Port budgets
# ==========================================================================

[[timing.port]]
name = "req_i*"
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "idle_i*"
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rsp_o*"
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wbus_valid_i"
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wbus_*"
input_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rbus_*"
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# ==========================================================================
# Planted faults of the flow's own checks
# ==========================================================================

# The build is larger than 3 GB, so each fault names the built files that
# make flow-ci reads.

[[fault]]
patch   = "tests/faults/unmatched_constraint.patch"
command = "make flow-ci"
needs   = ["build/kit/*", "build/ste_tile/synth.v", "build/ste_tile/2_floorplan.odb", "build/ste_tile/3_pdn.odb", "build/ste_tile/4_gpl.odb"]
says    = "FLW-0001"

[[fault]]
patch   = "tests/faults/unconstrained_endpoint.patch"
command = "make flow-ci"
needs   = ["build/kit/*", "build/ste_tile/synth.v", "build/ste_tile/2_floorplan.odb", "build/ste_tile/3_pdn.odb", "build/ste_tile/4_gpl.odb"]
says    = "FLW-0030"

[[fault]]
patch   = "tests/faults/illegal_macro.patch"
command = "make flow-ci"
needs   = ["build/kit/*", "build/ste_tile/synth.v", "build/ste_tile/2_floorplan.odb", "build/ste_tile/3_pdn.odb", "build/ste_tile/4_gpl.odb"]
says    = "FLW-0031"

[[fault]]
patch   = "tests/faults/unconnected_supply.patch"
command = "make flow-ci"
needs   = ["build/kit/*", "build/ste_tile/synth.v", "build/ste_tile/2_floorplan.odb", "build/ste_tile/3_pdn.odb", "build/ste_tile/4_gpl.odb"]
says    = "PSM-0069"

[[fault]]
patch   = "tests/faults/floorplan_orientation.patch"
command = "make flow-ci"
needs   = ["build/kit/*", "build/ste_tile/synth.v", "build/ste_tile/2_floorplan.odb", "build/ste_tile/3_pdn.odb", "build/ste_tile/4_gpl.odb"]
says    = "FAIL  macro_orientation"
