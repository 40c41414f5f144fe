# ==========================================================================
# ste_xbar.toml  sign-off configuration of the rotation crossbar
# ==========================================================================
include = "signoff/ste_xbar.limits.toml"
design  = "designs/ste_xbar.json"

[files]
synth = "build/ste_xbar/synth.v"
odb   = "build/ste_xbar/9_final.odb"
gds   = "build/ste_xbar/views/ste_xbar.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ste_xbar.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ste_xbar.shift.sdc"]

# Simulated with the rest of the top in the bench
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
name = "lane_req_i*"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane_idle_i"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane_rsp_o*"
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bank_*_o*"
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bank_rsp_i*"
input_ns = [0.0, 0.55]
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
