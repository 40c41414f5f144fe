..
   ==========================================================================
   ir_levels.rst  static IR drop across the levels
   ==========================================================================

==========================
IR drop across the levels
==========================

The specification allows a static drop of 3% on each rail. A partition's
drop adds to the drop of the top at the partition's supply pins, so the
budget is shared as 2% for the top and 1% for each partition. Sign-off
judges each level alone against its share. ``make own-ir_levels`` adds
the levels up for each partition copy and rail:

   top's drop at the copy's supply node + partition's own worst drop <= 3%

and lists each level against its share beside it.

1. Method
=========

Each level's own worst drop per rail is the item drop/VDD or drop/VSS of
the ir check in build/signoff/LEVEL/report.json. The top's drop at a
partition copy is read from build/signoff/bressay_ste/ir/VDD.voltage.csv
and VSS.voltage.csv, the node voltages that analyze_power_grid wrote for
every instance terminal. The partition copies (u_tile0 to u_tile3 and
u_xbar) are found in the top's final netlist, layout/final.v. The supply
is the nom_voltage of the typical Liberty (0.7 V), the corner of the ir
check, and the percentages and millivolts in each report must imply the
same supply within 2%. A missing report, check, item, file or node fails
the level. The figures are written to build/own/ir_levels/report.txt.

The solver gives one node for each supply terminal of a partition copy,
joined to all of the copy's pin shapes on M6. Its voltage is therefore a
mean over the pins, not the worst pin, and a drop that differs much across
one tile's pins is understated. The top's line therefore also gives a
bound, the top's worst drop anywhere plus the partition's own, which is
reported but not judged. Each level's own worst drop is taken with ideal
supplies at its pins, as sign-off computes it.

2. Results
==========

The tile's whole sign-off run (build/signoff/ste_tile, on 9_final.odb and
the workload's activity, 40.1 mW) finished in time. The runs of the
crossbar and the top did not, so those levels and the sum fail for want of
their reports:

.. code-block:: text

   ste_tile     VDD  own            0.753 %    5.270 mV at delaybuf_4_clk
   ste_tile     VSS  own            0.935 %    6.550 mV at delaybuf_4_clk
   ir_levels ste_tile: PASS VDD 0.753%, VSS 0.935% of a 1% share
   ir_levels ste_xbar: FAIL no build/signoff/ste_xbar/report.json
   ir_levels bressay_ste: FAIL no build/signoff/bressay_ste/report.json

The tile's VSS drop uses 94% of its share, so the top can spend at most
2.065% at the worst tile's ground pins.

The script was tested on the hand-made case in tests/cases/ir_levels,
which has the three levels' reports, the top's two voltage files and a
netlist with the five partition copies
(``make own-ir_levels IR_RUNS=tests/cases/ir_levels``):

.. code-block:: text

   bressay_ste  VDD  u_tile3        1.500 %  + ste_tile 0.620 % = 2.120 %
   bressay_ste  VSS  u_tile3        1.400 %  + ste_tile 0.590 % = 1.990 %
   ir_levels bressay_ste: PASS VDD 1.500%, VSS 1.400% of a 2% share; with the partitions VDD 2.120% at u_tile3, VSS 1.990% at u_tile3 of 3%; bound with the top's worst drop 2.120%

3. Planted fault
================

tests/faults/ir_levels_tile_drop.patch raises the tile's own VDD drop in
the hand-made case to 2.5%. The tile then fails its share and every tile
copy fails the sum:

.. code-block:: text

   ir_levels ste_tile: FAIL VDD 2.500% over its 1% share; VDD 2.500%, VSS 0.590% of a 1% share
   ir_levels bressay_ste: FAIL 4 partition supplies over the 3% budget (u_tile0 VDD, u_tile1 VDD, u_tile2 VDD, u_tile3 VDD); ...

While every level keeps its share the sum cannot exceed 3%, so the sum
tells apart a share that is missed from a rail that is really over the
specification's limit.

Run on the final data of all levels
===================================

``make own-checks`` read the three whole sign-off runs of the committed
flow (build/signoff; the top of runs/bressay_ste_rebuild.rst, section Run
bressay_ste_sram_vias, which differs from the first run of section Run
bressay_ste_final by 0.001 point of VDD drop).

.. code-block:: text

   ir_levels ste_tile: PASS VDD 0.798%, VSS 0.877% of a 1% share
   ir_levels ste_xbar: PASS VDD 0.448%, VSS 0.532% of a 1% share
   ir_levels bressay_ste: PASS VDD 1.714%, VSS 1.731% of a 2% share; with the partitions
     VDD 2.511% at u_tile2, VSS 2.608% at u_tile1 of 3%; bound with the top's worst drop 2.608%

The top's grid with doubled M8 straps brought its own drop from 2.11% to
1.71% (runs/bressay_ste_signoff.rst for the first figure).

Run on the final data, top balanced to the partitions
======================================================

``make own-checks`` read the three levels' whole sign-off runs of this session (build/signoff:
ste_tile of runs/ste_tile_clock_leaves.rst, Run ste_tile_clock_layers;
ste_xbar of runs/ste_xbar_route.rst, Run ste_xbar_eco_margin; bressay_ste
of runs/bressay_ste_rebuild.rst, Run bressay_ste_partition_balance).

.. code-block:: text

   ir_levels ste_tile: PASS VDD 0.966%, VSS 0.851% of a 1% share
   ir_levels ste_xbar: PASS VDD 0.448%, VSS 0.532% of a 1% share
   ir_levels bressay_ste: PASS VDD 1.709%, VSS 1.731% of a 2% share; with the partitions
     VDD 2.675% at u_tile2, VSS 2.582% at u_tile1 of 3%; bound with the top's worst drop 2.675%
