name,figure,value
bressay_ste,bench_cycles,8034
bressay_ste,bench_idle_end_ns,8011
bressay_ste,bench_idle_start_ns,6987
bressay_ste,bench_latency_cycles,12
bressay_ste,bench_lookups_per_kcycle,7500
bressay_ste,bench_traffic_end_ns,6957
bressay_ste,bench_traffic_start_ns,4909
bressay_ste,cell_area_um2,2210.61
bressay_ste,core_area_um2,91888.6
bressay_ste,die_area_um2,92325.1
bressay_ste,excepted_endpoints,8
bressay_ste,exceptions,9
bressay_ste,hold_slack_ns,0.011431
bressay_ste,max_delays_ns,3
bressay_ste,period_ns,1
bressay_ste,power_mw,190.585
bressay_ste,setup_slack_ns,0.025419
bressay_ste,synth_cells,5124
bressay_ste,timed_endpoints,14170
bressay_ste,wire_length_um,304881
bressay_ste_eco,bench_cycles,8034
bressay_ste_eco,bench_idle_end_ns,8011
bressay_ste_eco,bench_idle_start_ns,6987
bressay_ste_eco,bench_latency_cycles,12
bressay_ste_eco,bench_lookups_per_kcycle,7500
bressay_ste_eco,bench_traffic_end_ns,6957
bressay_ste_eco,bench_traffic_start_ns,4909
bressay_ste_eco,cell_area_um2,2210.61
bressay_ste_eco,core_area_um2,91888.6
bressay_ste_eco,die_area_um2,92325.1
bressay_ste_eco,excepted_endpoints,8
bressay_ste_eco,exceptions,9
bressay_ste_eco,hold_slack_ns,0.011431
bressay_ste_eco,max_delays_ns,3
bressay_ste_eco,period_ns,1
bressay_ste_eco,power_mw,191.383
bressay_ste_eco,setup_slack_ns,0.017882
bressay_ste_eco,synth_cells,5124
bressay_ste_eco,timed_endpoints,14170
bressay_ste_eco,wire_length_um,304881
ste_tile,bench_cycles,8034
ste_tile,bench_idle_end_ns,8011
ste_tile,bench_idle_start_ns,6987
ste_tile,bench_latency_cycles,12
ste_tile,bench_lookups_per_kcycle,7500
ste_tile,bench_traffic_end_ns,6957
ste_tile,bench_traffic_start_ns,4909
ste_tile,cell_area_um2,2003.82
ste_tile,core_area_um2,15774.4
ste_tile,die_area_um2,15962.2
ste_tile,excepted_endpoints,0
ste_tile,exceptions,1
ste_tile,hold_slack_ns,0.006012
ste_tile,period_ns,1
ste_tile,power_mw,40.639
ste_tile,setup_slack_ns,0.021323
ste_tile,synth_cells,8450
ste_tile,timed_endpoints,12334
ste_tile,wire_length_um,209543
ste_tile_eco,bench_cycles,8034
ste_tile_eco,bench_idle_end_ns,8011
ste_tile_eco,bench_idle_start_ns,6987
ste_tile_eco,bench_latency_cycles,12
ste_tile_eco,bench_lookups_per_kcycle,7500
ste_tile_eco,bench_traffic_end_ns,6957
ste_tile_eco,bench_traffic_start_ns,4909
ste_tile_eco,cell_area_um2,2122.21
ste_tile_eco,core_area_um2,15774.4
ste_tile_eco,die_area_um2,15962.2
ste_tile_eco,excepted_endpoints,0
ste_tile_eco,exceptions,1
ste_tile_eco,hold_slack_ns,0.001781
ste_tile_eco,period_ns,1
ste_tile_eco,power_mw,40.8384
ste_tile_eco,setup_slack_ns,-0.163338
ste_tile_eco,synth_cells,9430
ste_tile_eco,timed_endpoints,12354
ste_tile_eco,wire_length_um,274138
ste_xbar,bench_cycles,8034
ste_xbar,bench_idle_end_ns,8011
ste_xbar,bench_idle_start_ns,6987
ste_xbar,bench_latency_cycles,12
ste_xbar,bench_lookups_per_kcycle,7500
ste_xbar,bench_traffic_end_ns,6957
ste_xbar,bench_traffic_start_ns,4909
ste_xbar,cell_area_um2,2084.66
ste_xbar,core_area_um2,2993.45
ste_xbar,die_area_um2,3086.99
ste_xbar,excepted_endpoints,0
ste_xbar,exceptions,1
ste_xbar,hold_slack_ns,0.004636
ste_xbar,period_ns,1
ste_xbar,power_mw,10.5544
ste_xbar,setup_slack_ns,0.023223
ste_xbar,synth_cells,9719
ste_xbar,timed_endpoints,12550
ste_xbar,wire_length_um,144859
