# ==========================================================================
# eco_extract.tcl  parasitics of the ECO tile's first route
# ==========================================================================

# The routed database is extracted in a session of its own, which writes
# the parasitics and saves no database, so that the fix stage and the
# route of its changes start from wires that no extraction has touched
# (runs/eco.rst, Run eco_route_repair).
source flow/setup.tcl
source flow/late.tcl
load_routed_stage 8_wire {ss ff} extract
report_stage_figures eco_wire
