.. ==========================================================================
.. eco.rst  action-word merge ECO of the routed tile
.. ==========================================================================

The ECO chain of Run eco_kept_nets, the last below, was run again as
part of the release run (runs/release_1_0.rst, Run release_1_0), from an
empty build folder on commit f0d9e40. The ECO tile came out with the same
figures (setup at SS -74.4 ps on 12 endpoints, 27 slew pins at SS, one
clock pin at 61.4 ps at TT, 1,187 cells added, 0 moved) and is SIGNOFF
OPEN; the top with four ECO tiles, on that run's frozen top, misses
output setup by 38.0 ps at scan_out[2] and is SIGNOFF OPEN. The ECO
tile's layout picture (runs/ste_tile_eco_final.png) is that run's.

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

Run eco_closed_tile: the ECO on the frozen tile of the run of record
====================================================================

The run of record (runs/signoff_closure.rst, Run signoff_closed) rebuilt
the frozen tile with the closure fixes, so the ECO's merge and repair
steps were run again on its final database, in a scratch clone at eight
threads with ``make ste_tile_eco.repair``. The committed scripts copied
1,801 cells, swept 1,102 (one of them the removed flop), added 132 flops
with 17 clock buffers, and the repair inserted 438 buffers in 199 nets.
Global route ended at setup -68.0 ps at SS (TNS -279.9 ps) and hold
-30.2 ps at FF (TNS -142.5 ps). The worst setup path is again
writeback_parity to match_command_keep[1], and the worst hold path runs
from g_slot[0].bucket[7] to match_command_keep[0].

A reworked merge and repair was tried on both frozen tiles in scratch
clones and is not committed. It places each new cell at the median of the
registers and pins of its own cones, leaving the word-wide selects out,
copies writeback_parity once for each channel that holds its new loads
(3 copies) and match_command_keep[0] and [1] once for each channel (4
copies), hangs the new flops' tree from one trunk buffer (the match
command gate's first buffer then drives 3 loads and 6.7 fF instead of 13
and 81.6 fF), legalizes in six passes by criticality, and repairs in two
rounds with the merge's cells held. Its figures at global route are
listed below with the committed scripts'.

.. table:: ECO at global route by script and frozen tile (ps)

   ==========================  ======================  ======================
   Scripts                     Tile of Run             Tile of Run
                               signoff_closure         signoff_closed
   ==========================  ======================  ======================
   Committed                   -227.4 / -11.8          -68.0 / -30.2
   Reworked, best of 9 runs    -98.6 / -1.9            -164.8 / +0.5
   ==========================  ======================  ======================

Each entry is setup at SS and hold at FF. The committed scripts gave
-320.9 ps on the first tile in Run eco_merge. The -227.4 ps above comes
from four threads and the frozen flow's hold margins of the tile trial
(runs/ste_tile_closure.rst, Run ste_tile_hold_margins), which left the
SRAM clock pins without setup uncertainty. The figures move by 100 to 300 ps with changes that do
not touch the failing paths, because the new cells are legalized into
the few gaps left beside the slots (bank 1's entry channel has 60.7 um2
in gaps of 11 sites or more, and a scan flop is 25 sites wide), and the
repair's buffers are moved up to 64 um from their nets. In the reworked
runs the last misses come from frozen drivers that now carry new loads
and may not be resized (entry_command_way[0] and its inverter, about
20 fF each). On the first tile the reworked scripts ran with those same margins, so
their figures on SRAM paths there read up to 30 ps too well.

Three well-founded attempts now stand (incremental placement with each
flop's gates moved to it, placement by cone medians with register copies,
and both on the rebuilt frozen tile), and none meets setup at global
route. Detailed route, the views and the ECO's sign-off were not run, and
the except list of the ECO configuration's [frozen] table still names the
1,040 cells swept from the first frozen tile, against 1,102 on the
current one. The next step is a merge that builds the word-wide select
trees from buffers placed in known wide gaps and gives the keep compare
its own copies of entry_command_way and entry_command_target.

Run eco_owed_select: the merge after the frozen muxes
=====================================================

The keep word of the earlier ECO added 132 flops and about 1,800 cells
beside slot channels that have no free sites, and no trial of it met
setup at global route. The RTL patch was therefore changed (implementation
specification, section 18.6): the entry stage registers one owed-half bit
per half (match_command_owed), the match stage reads the owed word from
the other slot, and a 2:1 mux per bit after the frozen half mux and after
the frozen read-back load mux takes the owed half. Both frozen muxes are
kept as nets, so that the merge finds them in the frozen netlist. The ECO
configurations' lock, design and bench checks pass on the patched RTL,
with +test=rmw_merge +case=orders in the bench.

The trials below ran the merge and repair steps on the frozen tile of Run
signoff_closed in scratch clones at eight threads, and each entry is
setup at SS and hold at FF at global route.

.. table:: Trials of the match-stage merge at global route

   =====  ========================================================  =============================
   Trial  Change against the trial before                           Setup / hold (ps)
   =====  ========================================================  =============================
   1      New RTL on the committed scripts: 1,717 cells copied,     GPL-0305, no placement
          1,091 swept
   2      Frozen muxes kept as nets: 1,475 copied, 503 swept, the   -109.5 / -36.8
          16 read-back flops of a new flop type removed and added
   3      Frozen names kept across a flop type, frozen register     GPL-0305, no placement
          data nets reused behind hold cells: 955 copied, none
          swept
   4      Placement by the medians of short nets in place of the    -136.7 / +7.0, TNS -1,963.1
          global placer
   5      Muxes on frozen data nets placed beside their drivers,    -275.8 / -41.5
          eight clock buffers before match_command_owed
   6      No clock buffers, inverters copied rather than reused     -128.9 / +7.6, TNS -1,698.8
   7      Muxes beside drivers legalized first, the other new       -133.0 / +3.1, TNS -5,281.9
          cells held at their spots
   8      Trial 7 with cell sizing in the last setup repair         -133.0, TNS -5,371.5
   9      The other new cells parked over a macro during the        -126.9 / +6.2, TNS -5,000.7
          first legalization
   10     Those muxes at double drive and low threshold, and the    -213.0 / -12.8
          repair's legalization limited to its own cells
   11     Trial 6 with cell sizing in the last setup repair         -126.0 / +7.6, TNS -1,838.8
   12     Owed half entered at the frozen mux's level, frozen bank  -268.6 / -8.1, TNS -29,144.9
          mux kept: 1,393 copied, 434 swept
   =====  ========================================================  =============================

The global placer in incremental mode diverged on a few hundred new cells
(trials 1 and 3), so the merge places them itself. The delay chain of
trial 5 took 160 ps from the owed selects, which have less slack than
their depth suggested, and the compare into match_command_owed met its
timing once it read the entry registers at their outputs (trial 6): the
frozen inverter that it had reused sat behind four buffers of
entry_command_macro[1]'s fan-out, 340 ps after the flop. The worst paths
of trials 6 to 11 are the fold select paths of the specification's
section 18.6: match_command_opcode[2] reaches the new mux through the
frozen half mux (_10378_ and _10480_, AO21 at x1) at 1,321 ps, and the
mux sits up to 60 um from that driver because the channel beside the
slots has no free site, which adds 150 ps. Trial 12 removes the added
level from the fold select path, but the frozen netlist has no net for the
bank's word, so the fold logic itself is copied and placed anew. Trial
11's scripts are the committed ones.

Started on the routed tile, the detailed router counted 716,818
violations in its first pass, and 289,846 at 30% of that pass with the
guides of the routed nets cleared (the probes of Run eco_route_repair
later traced this to the repair step's extraction). Both runs were stopped. The route step now removes
every signal wire and routes the tile again from a new global route.

The route, threshold swap and final stages then ran on trial 11's
database with ``make ste_tile_eco.abstract``. The first full route (eight
threads) ended its detailed route at 0 violations after 25 passes and
stopped in filler placement (DPL-0050, no fillers for the SLVT implant),
because the repair's threshold swaps leave SLVT cells. With SLVT fillers
added, the route was run again at twelve threads (a command-line override
of ECO_THREADS) and repeated the first one pass for pass: 9,695
violations after the first pass, 1 from the 17th to the 24th, 0 at the
end, with no overflow in the new global route. The route took 65 minutes.

.. table:: ECO tile after each stage, Run eco_owed_select

   ==================  ==============  =============  ============
   Stage               Setup, SS (ps)  TNS (ps)       Hold, FF (ps)
   ==================  ==============  =============  ============
   Global route        -126.0          -1,838.8       +7.6
   Hold swaps          -               -              -11.8
   Swaps 0 to 17       -214.5          -              -
   Swaps 18 and 19     -37.7           -189.3         -
   Final               -37.7           -188.4         -13.4
   ==================  ==============  =============  ============

The new route lengthens the fold select paths, and the threshold swaps
(20 rounds, LVT first and 476 cells to SLVT in round 18) take the worst
of them from -214.5 to -37.7 ps (match_command_bank to g_slot_data[1].data[102]). The
hold misses at FF (-13.4 ps, action_captured[202] to
g_bank[1].u_bank.entry_key[25]) are on paths whose wires the new route
changed, which the hold swaps of the ECO stage, made only by threshold,
do not close. The route stage reports 1,075 added cells and no removed
one.

The ECO tile's sign-off (``signoff run signoff/ste_tile_eco.toml``) ran
on the final database, views and patched RTL of this run, in the scratch
clone, with the scripts of the committed merge stage. Its verdict and
failed items are:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 61 pins over; worst tile_rst_n$_DFF_P_/D 0.5249 ns (at most 0.32),
              g_slot[0].half$_DFF_P_/SI 0.4126 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed
         fail setup/func/SS: -0.037713 ns (at least 0), match_command_bank$_DFF_P_/QN to
              g_slot_data[1].data[102]$_DFF_P_/D; 9 of 5031 endpoints miss, by 0.1893 ns in all
         fail hold/func/FF: -0.012322 ns (at least 0), action_captured[202]$_DFF_P_/QN to
              g_bank[1].u_bank.entry_key[25]$_DFF_P_/SI; 33 of 5031 endpoints miss, by 0.1693 ns in all
   ERROR record       runs/signoff.csv has no row for ste_tile_eco
   SIGNOFF FAIL ste_tile_eco (not signed off): 26 passed; failed: slack, electrical, record;
         not applicable: lock, antenna, rebuilt, levels, faults

The bench with +test=rmw_merge +case=orders, the gate-level runs, the
mutants, coverage, equivalence of the final netlist with the patched
RTL's synthesis, the [frozen] table (outline, pins, pin order and the
place of every frozen cell), DRC, LVS and routing pass. The ECO adds
1,075 cells to the frozen tile and removes none; the synthesized patched
tile has 9,430 cells and the final tile 2,108.4 um2 of cell area. The
hold misses are scan inputs whose wires the new route changed, and the
slew misses are the reset input and the new flops' scan inputs, which
the repair before the route did not buffer. The "lock" check is not
applicable in a scratch clone without the locked limits beside it.

The top with four ECO tiles (``make bressay_ste_eco.final``) is the
frozen top's routed database with its threshold swaps, taken through the
final stage with the ECO tile's views, and its sign-off
(``signoff run signoff/bressay_ste_eco.toml``) started while the tile's
was still running:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail output_setup/func/SS: -0.017589 ns (at least 0), u_tile1/scan_out[0] to scan_out[2];
              3 of 596 endpoints miss, by 0.03833 ns in all
   ERROR power        macro.report: there is no file build/signoff/ste_tile_eco/report.json
   ERROR ir           macro.report: there is no file build/signoff/ste_tile_eco/report.json
   ERROR levels       macro.report: there is no file build/signoff/ste_tile_eco/report.json
   ERROR record       runs/signoff.csv has no row for bressay_ste_eco
   SIGNOFF FAIL bressay_ste_eco (not signed off): 25 passed; failed: power, ir, slack, levels, record;
         not applicable: lock, antenna, rebuilt, faults

The frozen table (every cell, connection, wire and pin of the frozen top),
equivalence, the bench, gate-level runs, mutants, coverage, DRC, LVS,
electrical checks and the ECO's goals (no cell added, removed or moved, no
net rerouted, the same outline) pass, with hold at +7.7 ps. The power, IR
and levels checks read the tile's report, which did not exist yet when
they ran, so they stopped. The setup miss is on three of the top's
scan_out ports, timed in the functional mode from the ECO tiles'
scan_out pins, which pass on the frozen tiles. Its cause in the ECO
tile's new route was not analysed.

Run again with ``--only power,ir,levels`` once the tile's report existed,
the top's power and IR checks pass and levels fails, because the ECO tile
is SIGNOFF FAIL:

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  levels       1 of 2 items passed
         fail ste_tile: build/signoff/ste_tile_eco/report.json says FAIL

The own checks ran on the ECO's data (``make own-checks-eco`` settings,
in the scratch clone, the IR check on the rerun's IR results). Their
verdict lines are:

.. code-block:: text

   scan_shift_simulation_eco ste_tile: PASS 2 chains, 1949 flops shifted
   scan_shift_simulation_eco bressay_ste: PASS 12 chains, 11773 flops shifted
   reset_four_state_simulation_eco bressay_ste: PASS rtl both pass, rtl core pass, rtl control pass,
       netlist both pass, netlist core pass, netlist control pass
   flat_timing_eco ste_tile: FAIL setup -37.7 ps (u_tile0 func_SS), hold -12.3 ps (u_tile0 func_FF)
   flat_timing_eco bressay_ste: FAIL setup -5.2 ps (bressay_ste func_SS), hold 7.7 ps (bressay_ste func_FF)
   clock_pin_slew_eco ste_tile: FAIL worst 143.7 ps of 75.0 at func_SS, u_tile0/clk_leaf_1642498/A,
       12 pins over in the worst session
   port_register_skew_eco ste_tile: FAIL largest offset 58.9 ps against 50.0 (func_SS u_tile3 clk)
   port_register_skew_eco ste_xbar: FAIL largest offset 61.1 ps against 50.0 (func_SS u_xbar clk)
   boundary_slack_eco ste_tile: PASS view slack above flat by at most +28.7 ps at u_tile1/scan_out[1]
   slvt_share_eco ste_tile: PASS 3.94% SLVT, at most 25% (536 of 13612 cells)
   slvt_share_eco bressay_ste: PASS ... with 4 x ste_tile and 1 x ste_xbar 2.60% (2190 of 84375 cells)
   floorplan_eco ste_tile: PASS 76.3% over rows (54.2% at 4_gpl, plan 52%), widest channel 10.03 um
   ir_levels_eco bressay_ste: PASS ... with the partitions VDD 2.708% at u_tile2, VSS 2.629% at u_tile1 of 3%
   idle_power_eco bressay_ste: PASS ratio 7.73% (4.826 mW idle, 62.429 mW sustained)

The crossbar's and the top's own lines not shown pass as on the frozen
design, but port-register skew, which fails on the frozen design too. The
new route of the tile's clock nets leaves a leaf net at 143.7 ps of slew
at SS, against the 75 ps of the SDC. The ECO therefore stays open on the
tile's timing, slew and clock slew, and on the flat timing that follows
from them. A repair of the routed ECO tile with buffering (not only
threshold swaps) and an incremental route of the nets it changes is the
next step, and release 1.0 waits for it.

Run eco_route_repair: repair of the routed ECO tile
===================================================

Run eco_owed_select left the ECO tile short on setup, hold, slew and
clock-pin slew, on nets that its new route lengthened. This run tried a
repair of the routed tile followed by a second detailed route, in scratch
folders at eight threads, from the repair step's database of Run
eco_owed_select. Its scripts were not committed, and the committed route
stage works as before.

The repair ran in the session of the route stage, once the detailed
router had routed the tile, on the parasitics extracted from that route:

- the seven clock nets whose sinks saw more than 60 ps of slew at SS
  lost their wires, to be routed again (up to 143.7 ps, at
  clk_leaf_1642498/A);
- repair_design buffered the nets over the slew and capacitance limits
  (209 slew misses, 174 buffers in 202 nets);
- repair_timing repaired setup by threshold swaps, sizing and buffering,
  and hold with the kit's delay cells at 10 ps of margin (the resizer
  reported 25 hold buffers, and the route stage's list of added cells
  holds 104 cells named as hold cells, a difference that was not traced);
- both scan outputs were held to the frozen tile's arrival, because the
  merge put a NOR gate 41 um from the last flop of chain 0, and the ECO
  tile's scan_out[0] came 111.4 ps later at SS than the frozen tile's
  (849.1 against 737.7 ps), which made the top miss scan_out[2];
- a cell of the routed tile kept its place: it could change its
  threshold, or its size where the larger outline, from the same origin,
  covered no other cell (52 cells), and every other resizing was undone.

The repair added 281 cells (the route stage's list of added cells, against
Run eco_owed_select's 1,075). They were legalized with every other cell
locked, three of them (two buffers and a hold cell) up to 63.6 um from
their spots, since no free site lay within 60 um; then the wires of
the 417 nets that the repair changed were removed, the incremental global
route gave them guides, and the detailed router ran again.

.. table:: ECO tile in Run eco_route_repair, the stages' own reports

   ===============================================  ==============  ============  =============
   Step                                             Setup, SS (ps)  TNS (ps)      Hold, FF (ps)
   ===============================================  ==============  ============  =============
   First detailed route (the route of Run           -310.1          -22,806.3     -13.0
   eco_owed_select, repeated pass for pass)
   Repair, on the first route's parasitics and      +7.9            0             +9.9
   placement estimates for the changed nets
   Second detailed route, 0 violations after        -263.9          -36,844.8     -1.3
   17 passes
   ===============================================  ==============  ============  =============

The figures are before the threshold swaps of the ECO stage, which took
Run eco_owed_select from -214.5 to -37.7 ps. Timed with the sign-off
constraints alone, the second route reads -290.2 ps: count_idle to the
action macros' addresses, through a hold cell that the repair added
(hold3919, 236.6 ps at SS into 11.1 fF) and two frozen hold cells, and -232.9 ps
on the fold select paths (match_command_bank to g_slot_data[0].data[123]),
which the repair had met on the first route's wires. After the second
route the clock pin clk_leaf_1642498/A stood at 127.6 ps and tile_rst_n's
D pin at 102.3 ps (524.9 ps before), but 120 pins were over the 320 ps
slew limit, the worst at 520.5 ps (``eco_15143_/A``).

The second detailed route did not keep the routing of the nets that the
repair had not touched. Run after the repair's extraction in the same
session, it assigned tracks to every guide again (73,237 vertical wires)
and its first pass stood at 6,462 violations at 30%, as a route from
scratch does, so the second route was a new route of every net, and its
detours fell elsewhere. The repair, timed on the first route's wires, was
therefore undone. The probes below point to the extraction before it.
Two other forms were tried:

- the repair in a new session on the saved database, with the detailed
  router run there: the first pass rose to 739,698 violations at 80%,
  and the router stopped on a broken net (checkConnectivity, req_i[103]);
- a first detailed route of three passes in place of 64: its repair
  inputs matched the full route's (-310.3 ps and -13.6 ps, the same seven
  clock nets), but the second route stood at 1,305 violations after 19
  passes and was stopped.

Probes of the detailed router's first pass (one pass, eight threads)
then looked for what makes it explode on the ECO's databases. The count
is the router's own at 30% of the pass, where the jump comes.

.. table:: First pass of the detailed router on probe databases

   ======================================================  =================
   Database and steps before the router                    Violations at 30%
   ======================================================  =================
   Frozen tile's routed database, unchanged                70 (206 at the
                                                           end of the pass,
                                                           4.5 minutes)
   Frozen tile's final database (threshold swaps)          70
   Frozen final database, filler cells removed             70
   The same with the ECO's 1,075 new cells placed,         88
   unconnected
   ECO merge step's database, global route of its 1,527    2,777
   nets without wires
   ECO merge step's database after the repair step's       295,693
   parasitics (global route, estimates, extraction)
   Frozen tile's routed database after the flow's          295,564
   extraction alone
   ECO repair step's database, saved after extraction,     288,937 (718,047
   global route of its nets without wires                  at the end, then
                                                           a stop on broken
                                                           nets)
   ======================================================  =================

The router reuses the wires of an unchanged database; the ECO's new
cells add 18 violations to its first pass at 30%, and its new nets about
2,700. What breaks it is the flow's
extraction (extract_flow_parasitics: the kit's via resistances written
into the technology, then OpenRCX), run in the same session or saved with
the database: on the frozen tile's own routed database it took the first
pass from 70 to 295,564 violations. The ECO's repair step extracts the
routed nets and saves its database after that, so every later detailed
route of the ECO started from such a database. Its route stage therefore
removed every wire, and the router routed every net anew.

A route of the ECO tile that keeps the frozen wires was then started from
the merge step's database: the repair step with every net's parasitics
estimated from the placement and no extraction (it removed the wires of
3 nets), then a global route of the 1,603 nets without wires and the
detailed router on the database as saved, without removing any wire.
The scripts of this trial are not committed. Its detailed router's
passes against the route from empty of Run eco_owed_select:

.. table:: Detailed route with the frozen wires kept, against the route from empty

   ======  ======================  ======================
   Pass    Frozen wires kept       Route from empty
   ======  ======================  ======================
   1       9,124 (4.8 minutes)     10,884 (5.0 minutes)
   3       1,475                   3,828
   5       65                      839
   7       35                      345
   9       0 (36 minutes in all)   104 (0 after 25 passes,
                                   65 minutes)
   ======  ======================  ======================

The first pass counts nearly as many violations as a route from empty,
and the later passes clear them faster. The route ended at 268,522 um of
wire (260,870 um from empty). Both routed databases were timed with the
sign-off constraints alone on their extracted parasitics, before any
threshold swap:

.. table:: Routed ECO tile with the frozen wires kept, against the route from empty

   ========================================  ==================  ==================
   Figure                                    Frozen wires kept   Route from empty
   ========================================  ==================  ==================
   Setup at SS, worst                        -557.1 ps           -310.1 ps
   Hold at FF, worst                         +5.6 ps             -13.0 ps
   Clock pin slew at SS, worst rising edge   71.0 ps             143.7 ps
   clk_leaf_1642498/A                        33.3 ps             143.7 ps
   tile_rst_n's D pin                        187.7 ps            550.4 ps
   Pins over 320 ps of slew at SS            about 480           about 360
   ========================================  ==================  ==================

With the frozen wires kept, the frozen clock nets, the reset net and the
scan inputs keep their frozen lengths: hold is met, and the worst clock
pin's rising edge is under the 75 ps of the constraints (falling edges
were not read). The new logic is not: the repair
step, on placement estimates alone, left its long nets unbuffered, and
they carry the setup miss and the slew misses (``eco_10450_/A1`` at
697.0 ps).

The repair step was then run with the frozen tile's extracted parasitics
read from its file (build/ste_tile/views/ste_tile.spef) for the nets that
keep their wires, and global-route estimates for the nets without wires,
so that no extraction runs on the database. At global route it ended at
-132.1 ps of setup at SS (TNS -1,916.4 ps) and +7.0 ps of hold at FF,
near trial 11's -126.0 ps and +7.6 ps, which extracted the database. Its
database, routed with the frozen wires kept (ten threads), reached 0
violations after 10 passes in 26.8 minutes and 266,870 um of wire, and
the route's own report reads -348.2 ps of setup at SS (TNS -29,629.0 ps,
match_command_slot to g_slot_data[0].data[63]) and +5.4 ps of hold at FF,
before any threshold swap. The frozen nets keep their wires, so the
216 ps lost since global route lie on the new logic's routed nets. The
threshold swaps of the ECO stage and a repair of the routed tile on
parasitics extracted in a session of its own, with a route of its changes
that keeps the other wires, were not run.

Run eco_kept_nets: the routed ECO tile mended where its drivers have room
=========================================================================

Run eco_route_repair ended with a route of the ECO tile that keeps every
frozen wire (its last trial: the repair step on the frozen tile's
parasitics read from file, 0 violations after 10 passes, -348.2 ps of
setup at SS and +5.4 ps of hold at FF before threshold swaps). This run
looked for what the new logic's nets need after that route, in scratch
folders on that trial's databases, and then ran the committed stages in a
scratch clone. Figures marked as the flow's are the stages' own reports,
with the flow's constraints (scan_en free, the tile's raised hold figure
at the input registers); the others are timed with the sign-off
constraints alone.

Threshold swaps alone
---------------------

The ECO stage's threshold swaps (flow/eco_hold.tcl and flow/eco.tcl, as
committed) on the kept-wire route took setup at SS from -349.1 to
-162.2 ps: 800 cells to LVT in seven rounds, which left the worst path
unchanged, then 519 to SLVT, and 127 slew drivers. Timed with the swaps
applied, 10 endpoints miss setup (TNS -532.3 ps): bit 63 of both slots
and of the read-back register (-161.2 to -135.7 ps), bit 28 of both slots
(-39.0 and -35.3 ps) and five more within 12.4 ps. Hold at FF is +9.4 ps,
and 142 pins stay over the 320 ps slew limit, most of them inputs of new
cells on two-pin nets between new cells.

Where the new logic lies
------------------------

The nets between new cells run up to 268 um (``eco_15144_`` drives the slot
mux of bit 63 from x = 108 um to x = 24 um). The free sites of the frozen
tile, once its fillers are removed, lie mostly away from the slots, as
the share of free row length in each 10 um column of the tile's rows
shows (the merge step's database, rows from y = 10 to 90 um):

.. table:: Free row length by column of the frozen tile, Run eco_kept_nets

   ===================================  =====================
   Column of rows (x, um)               Free share of the rows
   ===================================  =====================
   10 to 20 (left channel)              63 to 89%
   20 to 30                             18 to 71%
   60 to 70 (channel beside slot 0)     2 to 14%
   100 to 120 (channels beside slot 1)  1 to 30%
   140 to 160 (right channels)          0 to 55%
   ===================================  =====================

The merge places a new cell by the medians of its nets and the legalizer
then takes the nearest free site, which for cells meant for the middle
channels lies up to 60 um away.

The global route's estimate of the new nets, against the same nets
extracted after the kept-wire route, is low for the longer nets, which
must go round the frozen wires:

.. table:: New nets' capacitance, extracted after the route against the global-route estimate, Run eco_kept_nets

   ===============  ====  ============  ============  ======  ======  ======
   Estimate (fF)    Nets  Sum, est.     Sum, routed   Median  75%     90%
   ===============  ====  ============  ============  ======  ======  ======
   under 2          574   505.5 fF      548.0 fF      1.06    1.13    1.20
   2 to 5           378   1,266.3 fF    1,518.0 fF    1.17    1.28    1.38
   5 to 10          404   3,141.1 fF    5,010.8 fF    1.32    1.75    2.56
   10 to 20         388   5,263.5 fF    7,898.8 fF    1.31    1.87    2.42
   20 and over      29    771.3 fF      953.6 fF      1.15    1.32    1.61
   ===============  ====  ============  ============  ======  ======  ======

In all the 1,773 new nets came out at 1.49 times their estimate, and the
12,845 nets that kept their wires at 1.04 times the frozen tile's
parasitics file.

Trials on the kept-wire route
-----------------------------

.. table:: Trials after the kept-wire route, Run eco_kept_nets

   ======================================  ==========================================  ========================
   Trial                                   What it did                                 Result
   ======================================  ==========================================  ========================
   Resizer on the routed tile              Extracted in a session of its own, then     -829.9 ps setup, +6.1 ps
                                           repair_design (191 buffers in 240 nets),    hold, 204 slew pins
                                           setup repair (8 buffers) and hold repair    after the route
                                           (15 delay cells) on those parasitics, its
                                           own estimate +13.8 ps and +6.1 ps; routed
                                           cells held in place, new cells legalized
                                           up to 81.5 um away; 366 nets routed again
                                           with every other wire kept (7 passes,
                                           18.2 minutes)
   Sizing only                             The same repair by sizing and threshold,    -341.2 ps with every
                                           no buffers                                  cell held, -280.6 ps with
                                                                                       the new cells free to
                                                                                       grow; not routed
   Repair step on scaled wires             The repair step before the first route      -470.8 ps at the end of
                                           with the layers' resistance and             the repair, -576.0 ps
                                           capacitance times 1.75 (the 75th            after legalization (on
                                           percentile above): 572 buffers in 174 nets  the scaled wires); not
                                           against 93 in 29                            routed
   Pin nets kept, the rest routed anew     The clock nets, the nets on a scan input    stopped twice in the
                                           or a delay cell and the nets on the         third pass (DRT-1231,
                                           tile's pins keep their wires, the other     entry_words[467] SI),
                                           9,229 nets are routed again                 about 25 minutes in
   ======================================  ==========================================  ========================

In the first trial the route of the changes kept the wires of 13,898 of
the 14,431 nets whose connections did not change, and 176 of them changed
length by more than 0.5 um. Its worst path ran from
g_bank[1].u_bank.hash_valid through two of the new delay cells, which the
legalizer had put far from their loads, into a scan input (2,118.6 ps at
SS; the delay cells' nets were 145 um long). The resizer's buffers on
long nets go along the wire, over the macros, where there are no rows.

The router's error on a pin without an access point does not name the
pin, so the retry of the route stages now reads the router's own messages
for it (flow/eco_steps.tcl).

Buffers beside drivers
----------------------

The new logic's drivers lie where the merge found room, so a buffer beside
a driver has a free site near it. On the kept-wire route with the
threshold swaps applied, each of the 55 nets with a pin over the slew
limit got a BUFx4 beside its driver (insert_buffer at the driver's
place), and the buffers were legalized with every routed cell locked (up
to 47.3 um for a buffer beside a frozen driver in a full channel; no
routed cell moved). The flow's estimate went from -161.2 to -39.0 ps of
setup with no pin over the slew limit. The 110 changed nets were routed
with every other wire kept: 0 violations after 13 passes and 27.6
minutes. Timed with the sign-off constraints alone on the extraction of
that route:

.. table:: Kept-wire route with threshold swaps and 55 buffers beside drivers, Run eco_kept_nets

   ================================  ==============================================
   Figure                            Value
   ================================  ==============================================
   Setup at SS, worst                -83.9 ps (rst_n to tile_rst_n, whose net was
                                     buffered at the pin)
   Setup at SS, slot and read-back   -60.8 ps (bit 63), -31.4 ps (bit 28), 10
                                     endpoints, TNS -324.8 ps
   Hold at FF, worst                 +8.3 ps
   Pins over 320 ps of slew at SS    7 (tile_rst_n's D pin 595.6 ps, ``eco_15162_``
                                     382.9 ps, five under 337 ps)
   Flops' clock pins at SS, worst    54.1 ps
   ================================  ==============================================

Why the reset net and the fold select nets of bits 28 and 63 lost their
frozen wires was then traced through the repair step: the setup repair
left 116 routed nets without wires, held ones included, among them the
reset input's net (174 um frozen, 261 um routed again) and the frozen
nets of the bit 28 path (``_10518_`` to ``_10519_``, 118 um). The resizer removes
the wires of the nets around a cell that it swaps or sizes. A swap of a
cell's master by odb alone, and the global router, keep them. The repair
step now detaches every wire during the repair and attaches it again to
each net whose connections are unchanged.

The committed stages, run by make
---------------------------------

The ECO tile's stages were then run by make (``make ste_tile_eco.abstract``
and ``make signoff-ste_tile_eco``) in scratch clones whose frozen
partitions are the databases of Run signoff_closed, first at eight
threads without the repair step's wire detach, then at seven threads with
it. The second run's scripts are the committed ones but for the setup
loop of the fix stage, which undid a round that lowered the worst slack
with remove_buffers; that stopped the incremental global route in a
trial (GRT-0703), so a round that lowers the worst slack now ends the
loop instead. No round lowered it in this run.

.. table:: ECO tile stages by make, flow's own reports, Run eco_kept_nets

   =============================  ==============  ===========  =============  ====================================
   Stage                          Setup, SS (ps)  TNS (ps)     Hold, FF (ps)  Notes
   =============================  ==============  ===========  =============  ====================================
   Merge                          -3,355.3        -860,786.0   +5.1           before the repair buffers the new
                                                                              selects
   Repair (global route)          -117.5          -1,764.2     +4.4           12,983 wires detached, 12,974
                                                                              attached again, 9 dropped
   Wire (frozen wires kept)       -649.7          -27,656.7    +4.6           0 violations after 12 passes,
                                                                              33.2 minutes, 267,334 um
   Fix                            -               -            -              1,262 threshold swaps (723 LVT,
                                                                              539 SLVT), 116 buffers, legalized
                                                                              up to 50.0 um, no routed cell
                                                                              moved; 0 violations after 7 passes,
                                                                              27.4 minutes, 271,604 um
   Threshold swaps                -74.4           -351.9       +3.0           69 LVT, 15 SLVT
   Final                          -74.4           -351.9       +1.4
   =============================  ==============  ===========  =============  ====================================

Without the wire detach, the same stages ended at -208.2 ps of setup
(TNS -3,748.0 ps) and +2.7 ps of hold, and the tile's sign-off failed IR
as well (VDD 1.0033% against 1%), with 77 endpoints short of setup and 56
pins over the slew limit.

The tile's sign-off on the run with the wire detach
(``signoff run signoff/ste_tile_eco.toml`` in the scratch clone, where
the lock check is not applicable):

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 61.362 ps (at most 60), g_slot[0].half$_DFF_P_/CLK; 1 of 1949 pins over
   OPEN  slack        setup/func/SS: -0.074436 ns (at least 0), match_command_way[0]$_DFF_P_/QN to
         g_slot_data[0].data[8]$_DFF_P_/D; 12 of 5031 endpoints miss, by 0.3519 ns in all
   OPEN  electrical   slew/func/SS: 27 pins over; worst eco_fix_buf_463792/A 0.4693 ns (at most 0.32),
         eco_11961_/B 0.4233 ns; 8 pins over at TT and at FF
   PASS  ir           VDD 0.99943 % (at most 1), VSS 0.88071 %
   PASS  goals        die area 15,962 um2, 1,187 cells added, 0 cells moved
   SIGNOFF FAIL ste_tile_eco (not signed off): 25 passed; failed: clocks; open: slack, electrical,
         record; not applicable: lock, antenna, rebuilt, levels, faults

Every hold item passes, at every corner and in both modes, and so do the
bench, gate-level runs, mutants, coverage, equivalence, the frozen table,
DRC, LVS and routing; 2,905 nets were routed again, against every net in
Run eco_owed_select. The worst setup path is the fold select path of bit
8: its buffer, inserted at the place of the frozen AO21x1 ``_10579_``
in a full channel, was legalized beside the new mux it drives, so the
frozen cell still drives the long wire. The clock pin of the new flop
g_slot[0].half, which joined the nearest frozen flop's leaf net, reads
61.4 ps at TT against the specification's 60 ps, on the leaf net that the
first route laid again.

A fix stage that puts each buffer on a free site within 10 um of its
driver, and leaves a net unbuffered where there is none, was run on the
same wire database: 60 buffers placed, 62 nets left without one, and the
stage's estimate before its route read -90.5 ps. Its route ended at 0
violations. Timed with the sign-off constraints alone on its extraction,
before the ECO stage's threshold swaps, it read -108.1 ps of setup at SS
on 7 endpoints (TNS -302.4 ps) and 172 pins over the slew limit, against
-122.4 ps on 30 endpoints (TNS -4,559.9 ps) and 79 pins for the fix stage
of the make run timed the same way. It traded slew for setup and is not
kept.

The top with four ECO tiles
---------------------------

The top's ECO stage (``make bressay_ste_eco.final``, the frozen top's
routed database with the ECO tile's views of the make run above) and its
sign-off (``signoff run signoff/bressay_ste_eco.toml`` in the scratch
clone, the crossbar's sign-off report of Run signoff_closed beside it):

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail output_setup/func/SS: -0.044434 ns (at least 0), u_tile1/scan_out[0] to scan_out[2];
              2 of 596 endpoints miss, by 0.06521 ns in all
   OPEN  levels       1 of 2 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN bressay_ste_eco (not signed off): 27 passed; open: slack, levels, record;
         not applicable: lock, antenna, rebuilt, faults

Every other check passes: the frozen table (every cell, connection, wire
and pin of the frozen top), electrical, clocks, hold, equivalence, the
bench, gate-level runs, mutants, coverage, IR, DRC and LVS. The output
setup miss is the one of Run eco_owed_select (-17.6 ps there), on the
top's scan_out[2] in the functional mode from the ECO tile's scan_out[0].
The fix stage gave both scan outputs 300 ps more output delay, so that
its swaps and buffers would hold them to the frozen tile's arrival, and
the miss grew; why was not analysed.

Own checks on the ECO's data
----------------------------

``make own-checks-eco`` ran in the same scratch clone on the ECO tile and
the top of this run, beside the frozen crossbar. Its verdict lines:

.. code-block:: text

   scan_shift_simulation_eco ste_tile: PASS 2 chains, 1949 flops shifted
   scan_shift_simulation_eco bressay_ste: PASS 12 chains, 11773 flops shifted
   reset_four_state_simulation_eco bressay_ste: PASS rtl both pass, rtl core pass, rtl control pass,
       netlist both pass, netlist core pass, netlist control pass
   flat_timing_eco ste_tile: FAIL setup -74.4 ps (u_tile0 func_SS), hold 4.6 ps (u_tile0 func_FF)
   flat_timing_eco bressay_ste: FAIL setup -13.9 ps (bressay_ste func_SS), hold 7.7 ps (bressay_ste func_FF),
       0 loaded nets unannotated
   clock_pin_slew_eco ste_tile: PASS worst 70.7 ps of 75.0 at func_SS, u_tile0/clk_leaf_1672501/A,
       0 pins over in the worst session
   port_register_skew_eco ste_tile: FAIL largest offset 59.6 ps against 50.0 (func_SS u_tile3 clk),
       30 over the bar in all sessions
   port_register_skew_eco ste_xbar: FAIL largest offset 59.6 ps against 50.0 (func_SS u_xbar clk)
   port_register_skew_eco bressay_ste: FAIL largest offset 55.7 ps against 50.0 (func_SS ports clk)
   slvt_share_eco ste_tile: PASS 4.43% SLVT, at most 25% (608 of 13724 cells)
   slvt_share_eco bressay_ste: PASS ... with 4 x ste_tile and 1 x ste_xbar 2.92% (2478 of 84823 cells)
   floorplan_eco ste_tile: PASS 76.7% over rows (54.2% at 4_gpl, plan 52%), widest channel 10.03 um
   ir_levels_eco ste_tile: PASS VDD 0.999%, VSS 0.881% of a 1% share
   ir_levels_eco bressay_ste: PASS ... with the partitions VDD 2.726% at u_tile2, VSS 2.630% at u_tile1 of 3%
   idle_power_eco bressay_ste: PASS ratio 7.74% (4.814 mW idle, 62.191 mW sustained)

The crossbar's lines pass as on the frozen design but for port-register
skew. Clock-pin slew, which failed at 143.7 ps on the route from empty,
passes with the frozen clock wires kept. Flat timing fails on the tile's
setup misses and on the top's scan output, with hold met, and
port-register skew fails as on the frozen design. The boundary check of
the timing models had not ended when these lines were taken, and its
verdict is not recorded here.
