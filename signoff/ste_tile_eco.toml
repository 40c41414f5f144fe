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
# the pins and their order, and every macro keep their places. To make
# room for the new cells beside the logic that they drive, the ECO's
# legalizer slides standard cells along their own rows, each by at most
# 5 um from its frozen place (specification, section 18.9); flops, clock
# gates, the clock tree's cells, the cells on a port's net, taps and
# macros never move. The merge slides frozen cells only for the buffer
# that feeds the chain-0 scan_out flop's new load, and the cells that it
# moved are excepted by name, as its report (reports/eco_moved.txt, Run
# eco_slide) lists them: each slid by at most 0.216 um along its row.
# Sign-off fails an except name that matches no change, so the list
# follows that report.
# The merge removes no frozen cell, and reports/eco_removed.toml, which it
# writes, stays empty. The clock tree is not frozen, because the ECO's new
# flops join leaf nets of the frozen tree.
[frozen]
start  = "build/ste_tile/9_final.odb"
keep   = ["ports", "outline", "pins", "pin_order", "placement"]
except = ["scan_out_buffer_0", "hold3055", "_10033_", "wire998"]
reason = "the ECO's legalizer slid these four standard cells along their row, by at most 0.216 um, to make room for the buffer beside g_slot[0].bucket[7] that feeds its new load; macros, flops, clock gates, clock-tree cells, taps and pins keep their places (specification, sections 18.6 and 18.9)"

# ==========================================================================
# Targets of the ECO
# ==========================================================================

# Same outline as the frozen tile, 173.88 x 91.80 um (section 17 of the
# specification), whose upper bound the limits give
[[goal]]
figure = "die_area_um2"
min = 15962

# The merge adds four flops, the compare and the muxes after the frozen
# logic, and the repair its buffers
[[goal]]
figure = "cells_added"
max = 3000

# No goal on cells_moved: the specification bounds how far a frozen cell
# may move (5 um along its row, section 18.9), not how many move, and the
# fix stage stops if any moved cell leaves its row or that bound
# (reports/eco_moved_final.txt lists them with their displacement).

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
