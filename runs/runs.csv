level,stage,wns_ps,tns_ps,hold_ps,overflow,drc_count,cell_area_um2,cells,run
ste_tile,place,-327.1,-5147.5,-8.5,-,-,1804.4,11388,ste_tile_scan_sizing
ste_tile,place,-39.8,-2916.5,-8.7,-,-,1752.6,10542,ste_tile_scan_sizing
ste_tile,place,+11.5,0,-8.7,-,-,1743.1,10492,ste_tile_scan_enable
ste_xbar,place,+9.4,0,+12.8,-,-,1870.4,12850,ste_xbar_place
bressay_ste,pdn,-,-,-,-,-,-,-,bressay_ste_pdn
bressay_ste,place,-277.0,-1332.8,-48.1,-,-,1519.4,9494,bressay_ste_place
bressay_ste,place,+14.8,0,-8854.9,-,-,1555.8,9842,bressay_ste_place
ste_tile,place,+12.2,0,-8.6,-,-,1754.7,10526,bressay_ste_place
ste_tile,place,+10.0,0,-8.7,-,-,1746.7,10478,bressay_ste_place
ste_xbar,place,+11.1,0,+2.4,-,-,1754.6,12168,bressay_ste_place
bressay_ste,place,+5.0,0,-45.0,-,-,1547.3,9767,bressay_ste_place
ste_tile,cts,-115.4,-115.4,+11.2,-,-,-,-,ste_tile_cts
ste_xbar,cts,+7.1,0,+11.0,-,-,-,-,ste_tile_cts
ste_tile,cts,+2.9,0,+11.7,-,-,-,-,ste_tile_cts
ste_xbar,cts,+8.8,0,+11.0,-,-,-,-,ste_tile_cts
ste_tile,grt,-11.4,-56.6,+8.2,0,-,-,-,ste_tile_route
ste_tile,route,-81.0,-3199.1,+0.9,0,0,-,-,ste_tile_route
ste_tile,eco,+2.4,0,+0.9,0,0,-,-,ste_tile_route
ste_tile,signoff,+2.4,0,+2.9,0,0,1924.8,-,ste_tile_route
ste_xbar,route,-,-,-,0,21934,-,-,ste_xbar_route
ste_xbar,route,-,-,-,0,10175,-,-,ste_xbar_route
ste_xbar,grt,-,-,-,0,-,-,-,ste_xbar_rotator
ste_xbar,route,-,-,-,0,209,-,-,ste_xbar_rotator
ste_tile,signoff,+1.9,0,-4.1,0,0,-,-,ste_tile_clock_layers
bressay_ste,signoff,-31.4,-,-6.3,0,-,1787.3,-,bressay_ste_signoff
ste_tile,signoff,-0.4,-0.4,-6.9,0,0,1961.9,-,ste_tile_clock_leaves
ste_xbar,route,+1.2,0,+1.7,0,151,-,-,ste_xbar_rows128
bressay_ste,cts,+12.1,0,+12.0,-,-,-,-,bressay_ste_rebuild
bressay_ste,grt,-69.6,-5986.9,-152.6,0,-,-,-,bressay_ste_rebuild
ste_xbar,signoff,-19.4,-20.2,+2.5,0,151,1976.4,-,ste_xbar_rows128
bressay_ste,grt,+5.4,0,+14.0,0,-,-,-,bressay_ste_clock_layers
ste_xbar,route,+1.2,0,+2.7,0,7,-,-,ste_xbar_lane_pins
bressay_ste,grt,+4.3,0,+24.0,0,-,-,-,bressay_ste_final
bressay_ste,route,-,-,-,0,0,-,-,bressay_ste_final
bressay_ste,signoff,+1.3,0,-6.1,0,755,1849.4,11643,bressay_ste_final
ste_xbar,signoff,-11.1,-14.2,+4.1,0,1,1977.5,14037,ste_xbar_lane_pins
bressay_ste,route,-,-,-,0,0,-,-,bressay_ste_sram_vias
bressay_ste,signoff,+2.1,0,-6.6,0,63,1849.2,11642,bressay_ste_sram_vias
ste_tile,route,-,-,-,0,0,-,-,ste_tile_clock_layers
ste_tile,signoff,+10.4,0,+2.3,0,0,1952.5,12058,ste_tile_clock_layers
ste_xbar,signoff,+8.8,0,+2.4,0,1,1977.5,14037,ste_xbar_eco_margin
bressay_ste,route,-,-,-,0,0,-,-,bressay_ste_partition_balance
bressay_ste,signoff,+13.9,0,+3.2,0,0,1847.7,11583,bressay_ste_partition_balance
ste_xbar,route,-,-,-,0,0,-,-,ste_xbar_clock_rule
ste_xbar,signoff,+23.2,0,+4.6,0,0,2084.7,15281,ste_xbar_clock_rule
ste_tile,route,-,-,-,0,0,-,-,ste_tile_clock_repeaters
ste_tile,signoff,+24.9,0,+1.4,0,0,1969.0,12141,ste_tile_clock_repeaters
ste_tile,grt,-12.7,-23.1,+10.8,0,-,-,-,ste_tile_slew_margin
ste_tile,route,-,-,-,0,1,-,-,ste_tile_slew_margin
bressay_ste,route,-,-,-,0,0,-,-,bressay_ste_closure
bressay_ste,signoff,+15.5,0,+7.9,0,0,2118.3,13917,bressay_ste_closure
ste_tile,grt,-,-,-,-,-,-,12330,ste_tile_long_nets
ste_tile,grt,+2.5,0,+8.4,0,-,-,-,signoff_closure
ste_tile,signoff,+26.1,0,+1.7,0,0,1967.5,12164,signoff_closure
ste_xbar,grt,+8.9,0,+8.2,0,-,-,-,signoff_closure
ste_xbar,signoff,+23.2,0,+4.6,0,0,2084.7,15281,signoff_closure
bressay_ste,grt,-11.4,-35.6,+24.0,0,-,-,-,signoff_closure
bressay_ste,signoff,+17.4,0,+5.8,0,0,2115.8,13901,signoff_closure
ste_tile,signoff,-9.6,-9.6,+6.0,0,0,-,-,ste_tile_hold_margins
bressay_ste,grt,-40.0,-159.9,+24.0,0,-,-,-,bressay_ste_long_wires
bressay_ste,signoff,+1.2,0,+7.5,0,-,-,-,bressay_ste_long_wires
ste_tile,cts,-,-,-,-,-,-,12604,signoff_closed_first_start
ste_tile,grt,+5.1,0,+8.6,0,-,-,-,signoff_closed
ste_tile,signoff,+21.3,0,+6.0,0,0,2003.8,12537,signoff_closed
ste_xbar,grt,+8.9,0,+8.2,0,-,-,-,signoff_closed
ste_xbar,signoff,+23.2,0,+4.6,0,0,2084.7,15281,signoff_closed
bressay_ste,grt,-46.2,-240.4,+24.0,0,-,-,-,signoff_closed
bressay_ste,signoff,+23.6,0,+7.7,0,0,2218.2,14646,signoff_closed
ste_tile_eco,grt,-68.0,-279.9,-30.2,-,-,-,-,eco_closed_tile
ste_tile_eco,grt,-109.5,-4521.4,-36.8,-,-,-,-,eco_owed_select
ste_tile_eco,grt,-136.7,-1963.1,+7.0,-,-,-,-,eco_owed_select
ste_tile_eco,grt,-128.9,-1698.8,+7.6,-,-,-,-,eco_owed_select
ste_tile_eco,grt,-126.9,-5000.7,+6.2,-,-,-,-,eco_owed_select
ste_tile_eco,grt,-268.6,-29144.9,-8.1,-,-,-,-,eco_owed_select
ste_tile_eco,grt,-126.0,-1838.8,+7.6,-,-,-,-,eco_owed_select
ste_tile_eco,signoff,-37.7,-189.3,-12.3,0,0,2108.4,13612,eco_owed_select
bressay_ste_eco,signoff,-17.6,-38.3,+7.7,0,0,2218.2,14646,eco_owed_select
ste_tile_eco,route,-310.1,-22806.3,-13.0,0,0,-,-,eco_route_repair
ste_tile_eco,route,-263.9,-36844.8,-1.3,0,0,-,-,eco_route_repair
ste_tile_eco,route,-557.1,-34730.7,+4.2,0,0,-,-,eco_route_repair
ste_tile_eco,grt,-132.1,-1916.4,+7.0,-,-,-,-,eco_route_repair
ste_tile_eco,route,-348.2,-29629.0,+5.4,0,0,-,-,eco_route_repair
ste_tile_eco,route,-829.9,-45938.1,+6.1,0,0,-,-,eco_kept_nets
ste_tile_eco,eco,-161.2,-532.3,+9.4,-,-,-,-,eco_kept_nets
ste_tile_eco,route,-83.9,-324.8,+8.3,0,0,-,-,eco_kept_nets
ste_tile_eco,grt,-117.5,-1764.2,+4.4,-,-,-,-,eco_kept_nets
ste_tile_eco,route,-649.7,-27656.7,+4.6,0,0,-,-,eco_kept_nets
ste_tile_eco,final,-74.4,-351.9,+1.4,0,0,2119.8,13724,eco_kept_nets
ste_tile_eco,final,-208.2,-3748.0,+2.7,0,0,-,-,eco_kept_nets
ste_tile,signoff,+21.3,0,+6.0,0,0,2003.8,12537,release_1_0
ste_xbar,signoff,+23.2,0,+4.6,0,0,2084.7,15281,release_1_0
bressay_ste,signoff,+23.7,0,+6.5,0,0,2219.6,14651,release_1_0
ste_tile_eco,signoff,-74.4,-351.9,+3.0,0,0,2119.8,13724,release_1_0
bressay_ste_eco,signoff,-38.0,-60.4,+6.5,0,0,2219.6,14651,release_1_0
ste_tile_eco,grt,-128.9,-4298.0,+7.0,-,-,-,-,eco_slide
ste_tile_eco,grt,-162.6,-8402.6,+7.0,-,-,-,-,eco_slide
ste_tile_eco,grt,-383.9,-37515.7,-0.9,-,-,-,-,eco_slide
ste_tile_eco,final,-163.3,-1191.9,+1.6,0,0,2122.2,13749,eco_slide
ste_tile_eco,signoff,-163.3,-1192.0,+1.8,0,0,2122.2,13749,eco_slide
ste_tile,signoff,+21.3,0,+6.0,0,0,2003.8,12537,commit_busy
ste_xbar,signoff,+23.2,0,+4.6,0,0,2084.7,15281,commit_busy
bressay_ste,grt,-36.3,-107.2,+24.1,0,-,-,-,commit_busy
bressay_ste,final,+22.3,0,+5.2,0,0,-,-,commit_busy
bressay_ste,signoff,+25.3,0,+10.1,0,0,2207.9,14458,commit_busy
bressay_ste,grt,-24.5,-99.9,+24.1,0,-,-,-,model_slew
bressay_ste,final,+25.4,0,+6.6,0,0,-,-,model_slew
bressay_ste,signoff,+25.4,0,+11.4,0,0,2210.6,14473,model_slew
ste_tile_eco,final,-163.3,-1191.9,+1.6,0,0,-,-,model_slew
ste_tile_eco,signoff,-163.3,-1192.0,+1.8,0,0,2122.2,13749,model_slew
bressay_ste_eco,final,+14.7,0,+6.6,0,0,-,-,model_slew
bressay_ste_eco,signoff,+17.9,0,+11.4,0,0,2210.6,14473,model_slew
