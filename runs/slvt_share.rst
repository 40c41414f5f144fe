..
   ==========================================================================
   slvt_share.rst  SLVT share of every level
   ==========================================================================

================
SLVT cell share
================

The specification allows SLVT for at most 25% of the cells at every
level. ``make own-slvt_share`` counts the standard cells of each level's
database (build/LEVEL/9_final.odb, or the stage named by LAYOUT_STAGE) by
the threshold suffix of their master (_R, _L, _SL). Macros, partitions,
taps, fill and decap are left out. The top is judged alone and again with
every partition copy counted, four tiles and one crossbar, from the
counts that the partitions' runs leave in build/own/slvt_share.

1. Results
==========

The final databases did not exist when the check was first run, so it
read the placed ones (``make own-slvt_share LAYOUT_STAGE=5_place``).

.. code-block:: text

   slvt_share ste_tile: PASS 0.00% SLVT, at most 25% (0 of 10478 cells, RVT 9649, LVT 829, 5_place)
   slvt_share ste_xbar: PASS 0.00% SLVT, at most 25% (0 of 12168 cells, RVT 12043, LVT 125, 5_place)
   slvt_share bressay_ste: PASS 0.00% SLVT, at most 25% (0 of 9767 cells, RVT 7477, LVT 2290, 5_place); with 4 x ste_tile and 1 x ste_xbar 0.00% (0 of 63847 cells)

The counts per level are listed below.

.. table:: Cells by threshold voltage, placed databases

   ============================  ========  ======  ======  ======  =======
   Level                         Cells     RVT     LVT     SLVT    Share
   ============================  ========  ======  ======  ======  =======
   ste_tile                      10,478    9,649   829     0       0.00%
   ste_xbar                      12,168    12,043  125     0       0.00%
   bressay_ste alone             9,767     7,477   2,290   0       0.00%
   bressay_ste with partitions   63,847                    0       0.00%
   ============================  ========  ======  ======  ======  =======

The tile's final database (build/ste_tile/9_final.odb) was checked as soon
as the flow wrote it, and again after the flow's ECO stage began to swap
threshold voltages on failing setup paths and slew drivers. Clock tree
synthesis and repair added 1,321 cells, and the ECO stage left 471 fewer
RVT cells, 465 more LVT and 6 SLVT:

.. code-block:: text

   slvt_share ste_tile: PASS 0.00% SLVT, at most 25% (0 of 11799 cells, RVT 10420, LVT 1379, 9_final)
   slvt_share ste_tile: PASS 0.05% SLVT, at most 25% (6 of 11799 cells, RVT 9949, LVT 1844, 9_final)

The final databases of the crossbar and the top were not built in time,
so their figures and the top's share with its partitions rest on the
placed databases.

Placement and repair keep every SLVT cell out with set_dont_use, so
SLVT cells on a final database come from the ECO stage's swaps.

2. Planted fault
================

tests/faults/slvt_share_synthesis.patch lets synthesis map the logic to
the SLVT library. After ``make ste_xbar.place`` on a patched copy with
its own build folder, the check failed as it must:

.. code-block:: text

   slvt_share ste_xbar: FAIL 62.52% SLVT, at most 25% (7544 of 12067 cells, RVT 4460, LVT 63, 5_place)

The same commands on the clean copy passed with 0.00%.

3. Partitions of the committed flow
===================================

``make own-slvt_share LEVELS="ste_tile ste_xbar"`` on the final databases
of the rebuilt partitions passed. The top has no final database of the
committed flow and was not run.

.. code-block:: text

   slvt_share ste_tile: PASS 0.02% SLVT, at most 25% (2 of 12146 cells, RVT 9956, LVT 2188, 9_final)
   slvt_share ste_xbar: PASS 0.01% SLVT, at most 25% (2 of 14026 cells, RVT 13167, LVT 857, 9_final)

Run on the final data of all levels
===================================

.. code-block:: text

   slvt_share ste_tile: PASS 0.02% SLVT, at most 25% (2 of 12146 cells, RVT 9956, LVT 2188, 9_final)
   slvt_share ste_xbar: PASS 0.02% SLVT, at most 25% (3 of 14037 cells, RVT 13179, LVT 855, 9_final)
   slvt_share bressay_ste: PASS 0.00% SLVT, at most 25% (0 of 11642 cells, RVT 8980, LVT 2662, 9_final);
     with 4 x ste_tile and 1 x ste_xbar 0.01% (11 of 74263 cells)

``make own-checks`` on the final databases of the committed flow (the
crossbar of runs/ste_xbar_route.rst, section Run ste_xbar_lane_pins, and
the top of runs/bressay_ste_rebuild.rst, section Run bressay_ste_sram_vias;
on the top of section Run bressay_ste_final it read 0.01%, 1 of 11,643).

Run on the final data, top balanced to the partitions
======================================================

``make own-checks`` on the final databases of the three levels' whole sign-off runs of this session (build/signoff:
ste_tile of runs/ste_tile_clock_leaves.rst, Run ste_tile_clock_layers;
ste_xbar of runs/ste_xbar_route.rst, Run ste_xbar_eco_margin; bressay_ste
of runs/bressay_ste_rebuild.rst, Run bressay_ste_partition_balance).

.. code-block:: text

   slvt_share ste_tile: PASS 0.05% SLVT, at most 25% (6 of 12058 cells, RVT 9879, LVT 2173, 9_final)
   slvt_share ste_xbar: PASS 0.02% SLVT, at most 25% (3 of 14037 cells, RVT 12775, LVT 1259, 9_final)
   slvt_share bressay_ste: PASS 0.00% SLVT, at most 25% (0 of 11583 cells, RVT 8693, LVT 2890, 9_final);
     with 4 x ste_tile and 1 x ste_xbar 0.04% (27 of 73852 cells)
