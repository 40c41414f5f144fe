# ==========================================================================
# ste_tile_eco.toml  sign-off configuration of the tile with the merge ECO
# ==========================================================================
include = "signoff/ste_tile.limits.toml"
design  = "designs/ste_tile_eco.json"

[files]
synth = "build/ste_tile_eco/synth.v"
odb   = "build/ste_tile_eco/9_final.odb"
gds   = "build/ste_tile_eco/views/ste_tile.gds"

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
reason = "scan flops are swapped in and chains stitched by the layout flow, and the ECO's new flops by the ECO script"

# ==========================================================================
# Frozen since the signed-off tile
# ==========================================================================

# The ECO is made on the frozen tile's final database, so the outline,
# the pins and their order, the macros and every unchanged cell keep
# their places. Placement covers the macros. The merge removes no frozen
# cell, so the except list, which the merge step writes for the frozen
# database (reports/eco_removed.toml), is empty. The clock tree is not
# frozen, because the ECO may buffer the clocks of its new flops.
[frozen]
start  = "build/ste_tile/9_final.odb"
keep   = ["ports", "outline", "pins", "pin_order", "placement"]
except = []
reason = "the ECO adds muxes after the frozen logic and removes no frozen cell, so every frozen cell keeps its place (specification, sections 18.6 and 18.9)"

# ==========================================================================
# Targets of the ECO
# ==========================================================================

# Same outline as the frozen tile, 173.88 x 91.80 um (section 17 of the
# specification), whose upper bound the limits give
[[goal]]
figure = "die_area_um2"
min = 15962

# The merge adds four flops, the compare and the muxes after the frozen
# logic, the repair its buffers, and nothing moves
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "cells_moved"
max = 0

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
