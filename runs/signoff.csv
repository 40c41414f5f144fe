name,figure,value
bressay_ste,cell_area_um2,1787.25
bressay_ste,core_area_um2,89717.9
bressay_ste,die_area_um2,90154.5
bressay_ste,hold_slack_ns,-0.006297
bressay_ste,period_ns,1
bressay_ste,setup_slack_ns,-0.031396
bressay_ste,synth_cells,5119
bressay_ste,wire_length_um,304520
ste_tile,cell_area_um2,1943.25
ste_tile,core_area_um2,15774.4
ste_tile,die_area_um2,15962.2
ste_tile,hold_slack_ns,0.000332
ste_tile,period_ns,1
ste_tile,setup_slack_ns,0.000928
ste_tile,synth_cells,8450
ste_tile,wire_length_um,198766
