# ==========================================================================
# bressay_ste.toml  sign-off configuration of the top level
# ==========================================================================
include        = "signoff/bressay_ste.limits.toml"
design         = "design.json"
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/bressay_ste/synth.v"
odb   = "build/bressay_ste/5_place.odb"

[[mode]]
name = "func"
sdc  = ["constraints/bressay_ste.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bressay_ste.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "ste_tile"
lef  = "build/ste_tile/views/ste_tile.lef"
gds  = "build/ste_tile/views/ste_tile.gds"
lib  = { slow = "build/ste_tile/views/ste_tile_ss.lib", typical = "build/ste_tile/views/ste_tile_tt.lib", fast = "build/ste_tile/views/ste_tile_ff.lib" }

[[macro]]
name = "ste_xbar"
lef  = "build/ste_xbar/views/ste_xbar.lef"
gds  = "build/ste_xbar/views/ste_xbar.gds"
lib  = { slow = "build/ste_xbar/views/ste_xbar_ss.lib", typical = "build/ste_xbar/views/ste_xbar_tt.lib", fast = "build/ste_xbar/views/ste_xbar_ff.lib" }

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each through a two-stage synchronizer in its own domain"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# ==========================================================================
# Port budgets
# ==========================================================================

[[timing.port]]
name = "*_req_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "idle_slot"
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*_rsp_*"
modes = ["shift"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "active_version"
modes = ["shift"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ctl_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ctl_clk"
driver = "BUFx2_ASAP7_75t_R"
