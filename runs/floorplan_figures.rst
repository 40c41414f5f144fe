..
   ==========================================================================
   floorplan_figures.rst  floorplan targets on each level's layout
   ==========================================================================

==================
Floorplan figures
==================

``make own-floorplan`` reads each level's database (build/LEVEL/9_final.odb,
or the stage named by LAYOUT_STAGE) and holds it to the floorplan of the
specification (section 12). Each level gets one line, and the items behind
it go to build/own/floorplan/LEVEL.rpt. The items are listed below.

.. table:: Items of the floorplan check

   ==================  ==========================================================
   Item                Judged
   ==================  ==========================================================
   utilization         Reported only: cells and macros over the core, and cells
                       over the rows, which are the core less macros and halos
   start_utilization   Cells over the rows at 4_gpl within 3 points of the plan
                       (tile 52%, crossbar 50%), reported at the top
   outline_aspect      1.7:1 to 2.3:1 at the top, reported at the partitions
   channels            At most 12 um on every side where the plan sets a channel
   macro_orientation   Tile macros face their pins into a pair channel. Top:
                       tiles R0, MY, MX and R180 with pins toward the crossbar
                       and the die centre, crossbar R0, queue macros MY
   pin_sides           Every signal pin on the edge that the plan gives it
   pipeline_order      Pin groups of pipelines 0 to 3 from north to south on the
                       west and east edges (top and crossbar)
   pin_order           Tile pins in the order of the flow's pin plan from the
                       inner corner
   control_port        s_axi_*, ctl_clk and ctl_rst_n in the western fifth of
                       the south edge
   routing_layers      No signal wire, via or pin above M6 (partitions) or M7
                       (top), supply wires to M6 or M8, and the flow's layer
                       setting equal to the limit
   ==================  ==========================================================

Utilization grows after clock tree synthesis and repair, so the plan's
figure is judged on the globally placed database and the final figure is
only reported. A channel is judged where the plan sets one: beside each
tile macro and above it to the core edge, and at the top around every
tile, above and below the crossbar, and around the queue macros. The
other gaps face the top's west and east columns, the ends of the spine
band or a tile's logic strip, and are listed without a limit. "About 2:1"
is read as 1.7:1 to 2.3:1.

1. Results
==========

The final databases did not exist when the check was first run, so it read
the placed ones (``make own-floorplan LAYOUT_STAGE=5_place``). Before
detailed routing there are no wires, so routing_layers judged only the
pins, the supply wires and the flow's setting, and says so in its line.

.. code-block:: text

   floorplan ste_tile: PASS 63.7% over rows (54.2% at 4_gpl, plan 52%), aspect 1.89:1, widest channel 10.03 um, top wire none (5_place)
   floorplan ste_xbar: PASS 59.1% over rows (50.2% at 4_gpl, plan 50%), aspect 3.39:1, top wire none (5_place)
   floorplan bressay_ste: PASS 10.1% over rows (6.8% at 4_gpl), aspect 1.81:1, widest channel 6.07 um, top wire none (5_place)

The main figures are listed below.

.. table:: Floorplan figures, placed databases

   ===========================  ===========  ===========  ============
   Figure                       ste_tile     ste_xbar     bressay_ste
   ===========================  ===========  ===========  ============
   Outline (um)                 173.88 x     102.60 x     404.24 x
                                91.80        30.24        223.02
   Aspect                       1.89:1       3.39:1       1.81:1
   Cells over rows, 4_gpl       54.2%        50.2%        6.8%
   Cells over rows, 5_place     63.7%        59.1%        10.1%
   Cells and macros over core   82.8%        59.1%        78.4%
   Widest channel (um)          10.03        none         6.07
   Signal pins on their side    294 of 294   2008 of      1129 of 1129
                                                2008
   ===========================  ===========  ===========  ============

At the top the tiles are 6.07 um apart, and the crossbar is 4.06 um from
the north tiles and 4.04 um from the south ones. The queue macros are 2 um
from the west core edge and 6 um apart. The top's rows hold few cells, so
its utilization is low, as the specification expects (section 12.4).

The tile's final database (build/ste_tile/9_final.odb) passed every item.
Its 12,825 routed nets stay on M6 and below, and the cells fill 69.9% of
the rows, 17.9 points over the starting figure after clock tree synthesis,
repair and hold buffers:

.. code-block:: text

   floorplan ste_tile: PASS 69.9% over rows (54.2% at 4_gpl, plan 52%), aspect 1.89:1, widest channel 10.03 um, top wire M6 (9_final)

The final databases of the crossbar and the top were not built in time,
so their routing layers are not yet judged.

The wire decoder of routing_layers was tried on a copy of the placed
crossbar with one net routed by hand from M6 through a via to M7. It
failed as it must:

.. code-block:: text

   FAIL  routing_layers     1 routed nets, highest M7; signals to M6 (flow setting M6), supply to M6, 1 pins or nets above, first {_00100_ on M7}

2. Planted fault
================

tests/faults/floorplan_tile_pins_north.patch places the tile's pins on its
north edge, away from the spine. ``make ste_tile.floorplan`` and
``make own-floorplan LEVELS=ste_tile LAYOUT_STAGE=2_floorplan`` on a
patched copy with its own build folder gave:

.. code-block:: text

   floorplan ste_tile: FAIL pin_sides: 294 of 294 on the wrong side, first clk:north {idle_i[0]:north} ... | 54.2% over rows (54.2% at 4_gpl, plan 52%), ...

The same commands on the clean copy passed.

The geometry and pin-side rules are shared with check_floorplan.tcl
through scripts/layout_query.tcl. After that change ``make flow-ci`` was
run on a copy with its own build folder. Every item and message was
unchanged, and the planted tile orientation fault still failed with
macro_orientation.

3. Not checked
==============

Keep-outs, partition pins on the top's tracks and the scan chains are
left to check_floorplan.tcl, which CI runs on the placed tile. The channel
and orientation tables name the top's instances, so a new macro at the top
is reported as not in the plan by macro_orientation, but it gets no
channel limit until it is added to the table.

4. Partitions of the committed flow
===================================

``make own-floorplan LEVELS="ste_tile ste_xbar"`` on the final databases
of the rebuilt partitions passed. The top has no final database of the
committed flow and was not run.

.. code-block:: text

   floorplan ste_tile: PASS 71.2% over rows (54.2% at 4_gpl, plan 52%), aspect 1.89:1, widest channel 10.03 um, top wire M6 (9_final)
   floorplan ste_xbar: PASS 66.5% over rows (50.2% at 4_gpl, plan 50%), aspect 2.43:1, top wire M6 (9_final)

Run on the final data of all levels
===================================

.. code-block:: text

   floorplan ste_tile: PASS 71.2% over rows (54.2% at 4_gpl, plan 52%), aspect 1.89:1, widest channel 10.03 um, top wire M6 (9_final)
   floorplan ste_xbar: PASS 66.5% over rows (50.2% at 4_gpl, plan 50%), aspect 2.43:1, top wire M6 (9_final)
   floorplan bressay_ste: PASS 10.6% over rows (6.2% at 4_gpl), aspect 1.77:1, widest channel 6.02 um, top wire M7 (9_final)

``make own-checks`` on the final databases of the committed flow (the top
of runs/bressay_ste_rebuild.rst, sections Run bressay_ste_final and Run
bressay_ste_sram_vias, the same figures on both).

Run on the final data, top balanced to the partitions
======================================================

``make own-checks`` on the final databases of the three levels' whole sign-off runs of this session (build/signoff:
ste_tile of runs/ste_tile_clock_leaves.rst, Run ste_tile_clock_layers;
ste_xbar of runs/ste_xbar_route.rst, Run ste_xbar_eco_margin; bressay_ste
of runs/bressay_ste_rebuild.rst, Run bressay_ste_partition_balance).

.. code-block:: text

   floorplan ste_tile: PASS 70.9% over rows (54.2% at 4_gpl, plan 52%), aspect 1.89:1, widest channel 10.03 um, top wire M6 (9_final)
   floorplan ste_xbar: PASS 66.5% over rows (50.2% at 4_gpl, plan 50%), aspect 2.43:1, top wire M6 (9_final)
   floorplan bressay_ste: PASS 10.6% over rows (6.2% at 4_gpl), aspect 1.77:1, widest channel 6.02 um, top wire M7 (9_final)
