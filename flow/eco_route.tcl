# ==========================================================================
# eco_route.tcl  first route of the ECO tile, with the frozen wires kept
# ==========================================================================

source flow/setup.tcl
source flow/late.tcl
source flow/eco_steps.tcl
load_routed_stage 8_repair
set_flow_routing_layers

# The frozen nets keep their wires, and the global router routes the nets
# without wires, counting the others' wires as used tracks. The detailed
# router then reuses the kept wires and routes the rest. Outline, pins,
# placement and the power grid stay as they are.
#
# Routed again from empty (runs/eco.rst, Run eco_owed_select), the tile's
# clock nets reached 143.7 ps of slew at SS against the constraints'
# 75 ps, the reset input's net 524.9 ps, and 33 scan inputs missed hold at
# FF by up to 12.3 ps, all on frozen nets that the new route lengthened.
# With the frozen wires kept (Run eco_route_repair), those nets keep their
# lengths and hold is met. Up to Run eco_owed_select this stage removed
# every wire, because the detailed router began at 716,818 violations on
# the repair step's database; the cause was the repair step's extraction,
# which the repair no longer runs. A route that kept only the clock,
# scan, delay-cell and pin nets and routed every other net again (Run
# eco_kept_nets) stopped twice in its third pass on a scan input without
# an access point.
global_route -allow_congestion -congestion_report_file $out/reports/eco_route_congestion.rpt -verbose
route_in_detail $out/reports/eco_route_drc.rpt

# The fix stage extracts this database in a session of its own and
# repairs it on those parasitics, so it is saved unextracted.
save_stage 8_wire
