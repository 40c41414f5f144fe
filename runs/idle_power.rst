..
   ==========================================================================
   idle_power.rst  idle against sustained standard-cell power
   ==========================================================================

=============================
Idle against sustained power
=============================

The specification limits idle standard-cell power, with clocks running,
to 15% of the power under sustained load. ``make own-idle_power``
(``scripts/idle_power.sh``) measures both on the flat design: the top's
netlist with the netlists of the four tiles and the crossbar linked in,
simulated at gate level in Verilator with zero delay, and read into
OpenSTA at TT with every level's parasitics. Standard-cell power is the
design's total less the 34 SRAM macros.

Sustained load is the testbench's ``+test=workload`` run, unchanged, inside
``tests/power/bressay_ste_workload_power.sv``, which dumps the activity of
the design. Its window is the testbench's measured window of 2,048 cycles
at 7.5 lookups per cycle. Idle is ``tests/power/bressay_ste_idle_power.sv``,
which releases both resets, strobes ``idle_slot`` in one cycle of 16 and
sends no valid request and no AXI transfer. Its window is the same 2,048
cycles, taken after 1,024 cycles of warm-up. The cells are the kit's TT
Liberty functions, written out by Yosys. The clock gate and the two SRAMs
are modelled in ``tests/power/ste_power_cells.sv``, and the SRAMs read,
write and hold their read data while disabled. The workload run must end
in ``BENCH PASS`` on the netlists for its activity to count.

Each dump is cut to its window by ``scripts/idle_power.py`` and read with
``read_vcd``. Each level's final netlist and TT parasitics are taken from
its sign-off run. ``SOURCE=db`` lets a level without one fall back to its
latest flow database, with parasitics estimated from placement, and the
check then fails whatever the ratio. The check fails above 15%, when fewer than 95% of the pins
have activity from the dump, when a driver of a loaded net has no
parasitics, or when the windows differ in length.

Runs
====

The runs so far are listed below. Figures are in mW at TT.

.. table:: Standard-cell power, idle against sustained

   ======================================  =========  ========  =======  ======
   Netlists and parasitics                 Sustained  Idle      Ratio    Pins
   ======================================  =========  ========  =======  ======
   placed, no parasitics                   28.06      0.82      2.9%     100%
   tile and crossbar after the tree,       51.19      2.95      5.8%     100%
   top placed, estimated parasitics
   tile from its first sign-off run,       52.49      2.99      5.7%     100%
   crossbar routed globally and top
   placed, estimated parasitics
   tile from its sign-off run after the    52.53      2.99      5.7%     100%
   cell swap, the rest as above
   ======================================  =========  ========  =======  ======

The last two runs read the tile's final netlist and its extracted TT
parasitics (``build/signoff/ste_tile.first``, then ``build/signoff/ste_tile``), each tile copy with
``read_spef -path``, and every driver of a loaded net had parasitics. The
crossbar came from ``7_grt.odb`` and the top from ``5_place.odb``, each
with parasitics estimated from placement, so the top's clock tree was
not yet in the figures. No run on the final netlists and parasitics of
all three levels has been made, so the check has not passed yet.

The placed netlists have ideal clocks, so the clock nets had no driving
cell and almost no clock power was counted. Once the partitions had their
trees, the idle figure rose to 2.95 mW, of which each tile takes 0.52 mW
and the crossbar 0.50 mW. In a tile, 0.2 mW goes to the chain of about 30
BUFx12 cells that sets the tile's insertion delay, 0.2 mW to the tree
above the lane gates and 0.05 mW to the ungated registers. The top's own
cells took 0.35 mW at idle and 8.0 mW under load, with the top still
placed on ideal clocks.

.. code-block:: text

                              workload       idle
   internal_mw                 27.6507     2.0541
   switching_mw                23.5153     0.8567
   leakage_mw                   0.0275     0.0349
   cells_total_mw              51.1935     2.9458
   macro_mw                    90.5530     9.7626
   annotated_pct              100.0000   100.0000
   ratio_pct                      5.75

The two queue macros draw 5.6 mW at idle, about 58% of the macros' idle
power, because their clock runs in every cycle. Macro power is outside
this limit.

Simulation time
===============

Flat gate-level simulation is fast enough. Verilator takes about nine
minutes to build the two simulations of 70,000 cells side by side, with
two compile jobs each. The workload run of 8,001 cycles then takes 2.5 s,
and the idle run 0.7 s. The workload's window holds 29.8 million value
changes (170 MB), and each OpenSTA session takes about a minute.

Planted fault
=============

``tests/faults/idle_power_traffic.patch`` makes the idle bench send a
valid request on every lane in every lookup cycle. On the placed netlists
the check failed with the line below, and the clean copy gave 2.9%.

.. code-block:: text

   idle_power bressay_ste: FAIL idle standard-cell power is 69.2% of sustained, above 15%

Limits of the method
====================

Zero-delay simulation counts no glitches, so both figures are low by the
glitch power of the datapath, the sustained one more than the idle one.
The SRAMs have a typical view only, which does not change the standard
cells' figures. OpenSTA reports the generated ``ctl_clk`` as having no
period while the dump is read, which only affects that warning, since
every clock pin takes its activity from the dump.

Run on the final data of all levels
===================================

``make own-idle_power`` on the final netlists and parasitics of the three
whole sign-off runs (build/signoff; the top of runs/bressay_ste_rebuild.rst,
section Run bressay_ste_final, and again on that of section Run
bressay_ste_sram_vias, which read 6.88%: 3.978 mW idle, 57.859 mW
sustained). Its first run stopped: OpenSTA's dump
reader ended with "Error: stoll" on the window of the workload dump,
whose header now holds the bench's own event and real variables (tick,
tick_time). The check failed as it should ("cannot run"). The window
writer (scripts/idle_power.py) now leaves event and real variables out of
the window, and the second run passed.

.. code-block:: text

                              workload       idle
   internal_mw                 30.7284     2.6730
   switching_mw                27.1147     1.2610
   leakage_mw                   0.0348     0.0438
   cells_total_mw              57.8779     3.9778
   macro_mw                    90.5530     9.7626
   instances                74298.0000 74298.0000
   annotated_pct              100.0000   100.0000
   ratio_pct                      6.87
   idle_power bressay_ste: PASS ratio 6.87% (3.978 mW idle, 57.878 mW sustained)

Run on the final data, top balanced to the partitions
======================================================

``make own-checks`` on the three levels' whole sign-off runs of this session (build/signoff:
ste_tile of runs/ste_tile_clock_leaves.rst, Run ste_tile_clock_layers;
ste_xbar of runs/ste_xbar_route.rst, Run ste_xbar_eco_margin; bressay_ste
of runs/bressay_ste_rebuild.rst, Run bressay_ste_partition_balance).

.. code-block:: text

                              workload       idle
   internal_mw                 30.9721     2.8998
   switching_mw                27.1903     1.3557
   leakage_mw                   0.0356     0.0449
   cells_total_mw              58.1980     4.3003
   macro_mw                    90.5530     9.7626
   instances                73886.0000 73886.0000
   annotated_pct              100.0000   100.0000
   ratio_pct                      7.39
   idle_power bressay_ste: PASS ratio 7.39% (4.300 mW idle, 58.198 mW sustained)

The idle figure rose from 3.978 mW to 4.300 mW with the top's balance
buffers (410 on clk, 37 on ctl_clk) and chains, which toggle at idle.
