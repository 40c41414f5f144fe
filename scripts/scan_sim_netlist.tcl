# ==========================================================================
# scan_sim_netlist.tcl  gate netlist of a layout database
# ==========================================================================

read_db $::env(ODB)
write_verilog $::env(NETLIST)
