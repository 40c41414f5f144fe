.. ==========================================================================
.. eco.rst  action-word merge ECO of the routed tile
.. ==========================================================================

Run eco_merge: ECO of the tile to global route
==============================================

The ECO's merge and repair steps (eco/eco.mk, flow/eco_merge.tcl,
flow/eco_repair.tcl) were run on the frozen tile of the run of record
(runs/signoff_closure.rst) at eight threads and judged at global route.
Detailed route was not started, because setup stayed far from met, so
the ECO has no routed database, views or layout sign-off yet.

The merge copies 1,799 cells of the ECO netlist, sweeps 1,040 cells of the
frozen one (one of them the removed flop match_command_way[0]) and adds
132 flops with 19 clock buffers. The repair adds 681 buffers, 6 of them
hold cells. About 2,630 cells are added in all. The channels beside the
slot registers are nearly full (70 um2 of free sites in bank 1's entry
channel and 84 um2 in bank 0's action channel), so the new cells spread
as listed below.

.. table:: New cells by region, Run eco_merge

   ==========================  =========
   Region                      New cells
   ==========================  =========
   Bank 1 action channel       428
   Bank 0 entry channel        306
   Bank 0 action channel       241
   Bank 1 entry channel        201
   Logic strip                 755
   ==========================  =========

The trials that led to the committed steps are listed below, each with
its worst setup slack at SS and hold slack at FF at global route.

.. table:: Trials of the merge and repair steps

   =====  ================================================  ==================
   Trial  Change                                            Setup / hold (ps)
   =====  ================================================  ==================
   1      New cells at the mean of their connections        -218.0 / -48.6
   2      Two repair rounds, frozen cells held              -372.6 / -16.8
   3      Frozen tile of the run of record                  -249.8 / +4.5
   4      Legalization in three passes                      -562.3 / -4.5
   5      Global placer, one repair round                   -170.9 / -13.4
   6      A new flop's own gates moved next to it, hold     -194.7 / +4.3
          repair keeping 40 ps of setup
   7, 8   Chains ordered to end beside scan_out's buffer    -320.9 / -11.9
   =====  ================================================  ==================

Trials 7 and 8 gave the same figures, so the steps repeat exactly. The
result moves by about 300 ps with small changes, because the new cells
sit far apart in what is left of the channels.

- The worst path runs from writeback_parity to match_command_keep[1]. It
  passes a frozen hold cell at writeback_parity's output and a chain of
  five buffers of the pending word's fan-out, about 560 ps in all, and
  four gates of the new compare drive 12 to 17 fF each.
- The first buffer under the match-command clock gate drives 13 branch
  buffers and 81.6 fF.
- The slot-data endpoints miss setup by up to 49.8 ps, which the threshold
  swaps after routing might recover.
- Faults found and mended on the way: the resizer had swapped frozen
  delay cells for buffers of the same width (hold -48.6 ps), the new flops
  moved the mean clock arrival from which the port budgets count (hold
  -16.8 ps at bus_data), and the global-route estimate gave routed nets no
  wire capacitance.

+test=rmw_merge fails on the frozen RTL (24 errors) and passes on the
patched RTL, run from the bench binaries of the ECO's configuration. The
ECO configuration's lock, design and bench checks pass, and its size,
coverage and mutants pass. The gate-level run of rmw_merge needs the ECO's
final netlist and was not run.
