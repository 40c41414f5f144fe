.. ==========================================================================
.. bressay_ste_rebuild.rst  top rebuilt on the 128-row crossbar
.. ==========================================================================

Run bressay_ste_rebuild: top on the 128-row crossbar
====================================================

The top was rebuilt with the committed flow on the final views of the
rebuilt tile and of the 128-row crossbar. The run was stopped in global
route, so the top has no routed database from this flow, and every top
figure of runs/bressay_ste_signoff.rst and runs/signoff.csv still comes
from the first pass (108-row crossbar, no register balance).

Floorplan and clock tree
------------------------

.. code-block:: text

   [INFO FLW-0021] Die 404.190 x 228.420 um, cells 1004.5 um2.
   [INFO FLW-0023] Tile gap 6.024 um, crossbar at 169.584 96.384, channels 4.056 and 4.044 um.
   [INFO FLW-0056] 30 leaf buffers added on clock nets longer than 25 um.
   [INFO FLW-0057] Round 0: mean clk arrival 448.8 ps at SS, 52 buffers added.
   [INFO FLW-0057] Round 14: mean clk arrival 491.9 ps at SS, 0 buffers added.
   [INFO FLW-0054] clk arrives 275.5 ps after ctl_clk; 13 buffers added to ctl_clk.
   [INFO FLW-0055] clk arrives -16.7 ps after ctl_clk.

The register balance (runs/bressay_ste_register_balance.rst) added 385
buffers in 14 rounds and converged. After the clock tree stage's repair,
with placement parasitics, setup was +12.1 ps at SS and hold +12.0 ps at
FF. Its hold repair inserted 447 buffers.

Global route
------------

Global route had no overflow (M2 22.6%, M7 0.9%, 324,819 um of wire).
With global-route parasitics the first repair round ended at -69.6 ps of
setup (scan_out[2]) and found 1,005 endpoints within its 14 ps hold margin,
the worst at -152.6 ps at FF on u_tile0/wbus_header_i. The hold repair was still running after more than
an hour and was stopped.

The cause lies in the clock to the tiles. One BUFx8,
clkbuf_leaf_18_clk_trunk_net_3, drives the clk pins of u_tile0 and u_tile1,
each about 4 um from it at the tiles' spine corners. A separate OpenROAD
session on 6_cts.odb (not committed) timed that stage at FF:

.. table:: Stage delay of clkbuf_leaf_18_clk_trunk_net_3 at FF

   ==========================  ============  =========  ====================
   Parasitics                  Stage delay   Load       u_tile0/clk arrival
   ==========================  ============  =========  ====================
   Placement estimate          66.7 ps       7.3 fF     262.5 ps
   Global route                200.9 ps      7.5 fF     453.8 ps
   ==========================  ============  =========  ====================

The report lists output pins only, so that stage's delay also holds the
wire that feeds the BUFx8. Its input net, net4117, is driven by wire4117, a
BUFx24 that a long-wire repair put in the tree at (149.9, 112.9), and
runs 116 x 45 um to 12 leaf buffers of the top's tree, one of which feeds
both tiles. Its delay with global-route parasitics was not broken out.
A likely cause is wire on layers below M5, whose resistance the tree and
the placement estimate (M5 for clock nets) do not assume; its guides were
not listed. A second session over the same global route found the leaf net
itself short (guides on M4 and M5 over about 4 um, 1.6 fF of wire), which
leaves net4117 as the long wire. The tiles' clock then comes 191 ps later
at FF than the top's registers expect, which the hold repair cannot
absorb.

Splitting long branch nets of the top's tree, as the leaf buffers already
do for register nets, or keeping the top's clock nets on M5 and above in
global route, was the next step. The first pass's global-route stage had
ended with hold at +8.0 ps.

Run bressay_ste_clock_layers: top clock nets on M5 to M7
========================================================

Two OpenROAD sessions (not committed) loaded 6_cts.odb, set the clock
nets' routing layers, ran global route and timed the design with
global-route parasitics before any repair. The signal layers stayed M2 to
M7.

.. table:: Top at global route by clock-net layers, before repair

   ==============  ====================  ==========  ==========  ===========
   Clock layers    u_tile0/clk at FF     Setup SS    Hold FF     Setup TNS
   ==============  ====================  ==========  ==========  ===========
   M2 to M7        453.8 ps              -69.6 ps    -152.6 ps   -
   M4 to M7        324.8 ps              -88.0 ps    -77.4 ps    -5,063 ps
   M5 to M7        280.7 ps              -63.8 ps    -46.3 ps    -2,980 ps
   ==============  ====================  ==========  ==========  ===========

The M2 to M7 row is the stopped rebuild's, after its first setup repair.
With M5 to M7 the tiles' clock comes 18 ps later than the placement
estimate (262.5 ps), and net4117's stage (wire4117 to
clkbuf_leaf_18_clk_trunk_net_3) takes 93.2 ps at FF. The worst hold is at
u_tile0/wbus_data_i[0] and the worst setup at scan_out[2], out of
u_tile1's scan chain. The flow now routes the top's clock nets on M5 to M7
(flow/late.tcl); the partitions keep M2 to M6.

The global-route stage of the committed flow then repaired 219 setup and
216 hold endpoints in its first round (215 hold buffers, against over an
hour unfinished before) and ended at setup +5.4 ps at SS and hold +14.0 ps
at FF, with 13 hold buffers in its second round.

Run bressay_ste_clock_layers_route: routing and a partial sign-off
==================================================================

The same top, with its clock nets on M5 to M7, went on through detailed
routing, the ECO swaps, the final stage and its views. It still holds the
crossbar of runs/ste_xbar_route.rst (128 rows, lane pins on every M6
track).

.. table:: bressay_ste by stage, from its logs and figure reports

   ==========  ==========  ==========  ==========================
   Stage       Setup SS    Hold FF     Note
   ==========  ==========  ==========  ==========================
   cts         +12.1 ps    +12.0 ps    447 hold buffers
   grt         +5.4 ps     +14.0 ps    228 hold buffers
   eco         +1.2 ps     -12.5 ps    176 cells to LVT
   final       +1.2 ps     -12.5 ps    scan_in[0] to u_tile0
   ==========  ==========  ==========  ==========================

The detailed router fell from 5,570 violations to about 200 by its fifth
pass and then stalled; after 64 passes and 71 minutes 121 were left
(route_drc.rpt). Every one lies at the crossbar's west edge (x = 169.4 to
169.6 um) or east edge (x = 256.3 um): 44 shorts, 52 metal spacing and
25 end-of-line or cut-spacing markers, most of them between lane_response
wires and the top's VDD M6 straps, which end on the crossbar's lane pins.

A sign-off run of the timing and layout groups only (signoff run
--only timing,layout, its own --out; no sign-off, SIGNOFF FAIL for the
pending rows below) then read:

.. table:: Partial sign-off of the routed top

   ==========================  ============================================
   Check                       Result
   ==========================  ============================================
   slack, setup                met at every corner and mode; +3.4 ps at SS
                               (command_data to the data SRAM's wd_in)
   slack, hold                 -5.2 ps at SS (scan_in[0] to u_tile0), 1 of
                               5,526 endpoints; -2.9 ps at FF (read_data[2]
                               to s_axi_rdata[2]), 2 endpoints
   clocks, port skew clk       108.6 ps at SS against 50 ps: one register,
                               active_version, 108 ps early; the other
                               1,002 within the limit
   clocks, port skew ctl_clk   113.8 ps at SS against 100 ps, 19 of 88
   clocks, clock-pin slew      71.6 ps at TT against 60 ps on 3 pins of the
                               net that also clocks the data SRAM
   electrical                  pass (worst slew 316.6 ps against 320 ps at
                               input523)
   ir                          pass: VDD 1.71%, VSS 1.73% against 2%
   routing                     fail: the crossbar-edge violations above
   macros, power, grid         pass
   ==========================  ============================================

The register balance thus brought the clk port registers from 454 of
1,003 over the limit (124 ps, first pass) to one. That register,
active_version, shares its leaf net with the data SRAM's clock pin, and
the balance left nets that clock an SRAM alone. ctl_clk had no balance.

Run bressay_ste_balance_registers: register balance per register, both clocks
=============================================================================

The register balance of the clock tree stage now moves only the early
registers of a leaf net behind a new buffer where the net also clocks an
SRAM or where its latest register would end more than 35 ps after the
mean, and it balances ctl_clk's registers to their own mean as well. A
trial of the clock tree stage on the same 5_place.odb (a separate output
folder) converged in 14 rounds on clk (406 buffers, mean 448.8 to 493.7 ps
at SS) and 7 rounds on ctl_clk (38 buffers, mean 216.4 to 231.6 ps),
after which ctl_clk's root chain took 12 buffers and left clk 7.8 ps
before ctl_clk. The stage ended at setup +7.6 ps at SS and hold -0.0 ps
at FF with placement parasitics; the global-route stage repairs hold,
now with a margin of 24 ps for the top.

The power grid stage of the top keeps its M5 and M6 straps 1 um from the
crossbar's west and east edges (a macro grid of its own with that halo),
and checks the partitions' pins against the top's straps as well as the
top's ports. Run on the top's power grid of the run above, that check
fails with 60 crossbar lane pins; with the halo it passes.

Run bressay_ste_final: the top on the crossbar with moved lane pins
===================================================================

The top was built from its floorplan with the committed flow on the
crossbar of runs/ste_xbar_route.rst (lane pins off the straps' tracks),
the tile of runs/ste_tile_clock_leaves.rst, the halo of its straps at the
crossbar's lane edges, the register balance of both clocks, clock nets on
M5 to M7 and a hold margin of 24 ps at global route.

.. table:: bressay_ste by stage, from its logs and figure reports

   ==========  ==========  ==========  ====================================
   Stage       Setup SS    Hold FF     Note
   ==========  ==========  ==========  ====================================
   cts         +9.5 ps     +9.8 ps     balance: clk 11 rounds, 350
                                       buffers, mean 418.0 to 459.2 ps;
                                       ctl_clk 9 rounds, 37 buffers,
                                       mean 207.7 to 220.4 ps;
                                       112 hold buffers
   grt         +4.3 ps     +24.0 ps    1,003 hold buffers in two rounds;
                                       no overflow
   route       -           -           0 violations after 7 passes,
                                       13 minutes 55 seconds
   eco         -5.1 ps     -11.5 ps    304 cells to LVT, 6 slew drivers
   final       -5.1 ps     -11.5 ps    flow's own timing, both corners
                                       in one session
   ==========  ==========  ==========  ====================================

The detailed router fell from 4,439 violations to 0 in 7 passes, against
121 left after 64 passes in the run above, so the halo removed the
crossbar-edge conflicts. A sign-off run of the timing and layout groups
(--only timing,layout, its own --out) then read:

.. table:: Partial sign-off of the top on the new crossbar

   ==========================  ============================================
   Check                       Result
   ==========================  ============================================
   slack, setup                met in both modes at every corner; +1.3 ps
                               at SS (command_data to the data SRAM)
   slack, hold                 -6.1 ps at FF, 1 of 5,526 endpoints
                               (u_engine.wbus_data_o[0] to
                               u_tile2/wbus_data_i[0]); +16.7 ps at SS
   clocks                      pass: port skew clk 33.3 ps at SS (limit
                               50), ctl_clk 15.4 ps (limit 100); clock-pin
                               slew 51.4 ps at TT (limit 60)
   electrical                  pass (worst slew 318.8 ps against 320 ps)
   routing                     pass
   ir                          pass: VDD 1.71%, VSS 1.72% against 2%
   macros, power, grid         pass
   ==========================  ============================================

The whole sign-off run of this top (signoff run signoff/bressay_ste.toml
-j 8 --record, about 30 minutes, beside the own checks' sessions; the
machine's memory in use read under 9 GB whenever it was read, drc
included) ended SIGNOFF FAIL: 26 checks passed, slack and levels
open, drc failed.

.. table:: Whole sign-off run of the top

   ==========  ======  =====================================================
   Check       Result  Figure
   ==========  ======  =====================================================
   drc         fail    755 markers of V6.S.1-2-3 (V6 spacing, 45 nm) in the
                       189 of 943 windows that the deck ran on, all over the
                       data SRAM (x 2 to 19 um, y 10 to 97 um)
   lvs         pass    the partitions traced to their pins
   slack       open    hold -6.1 ps at FF on 1 endpoint (pending row)
   levels      open    ste_tile and ste_xbar whole runs are OPEN
   others      pass    lock, design, bench, coverage, mutants, gatesim,
                       size, equiv, rtl, structure, crossings, placement,
                       macros, grid, routing, power, ir, corners,
                       parasitics, clocks, electrical, sdc, constrained,
                       exceptions, goals
   ==========  ======  =====================================================

The SRAMs' macro grid in flow/pdn.tcl joins their M4 pins to the M7
straps with add_pdn_connect and no -cut_pitch, while the core grid's M6 to
M7 vias use a cut pitch of 0.078 um for this rule. Giving the SRAM grid's
connection a cut pitch changes the top's power grid and every later
stage; the next section does so. The crossbar's whole run, repeated after its
stale pending rows were removed, ended SIGNOFF OPEN (24 passed; routing
and slack open).

Run bressay_ste_sram_vias: a cut pitch for the SRAM grid's vias
===============================================================

The SRAM macro grid's add_pdn_connect from M4 to M7 now takes
-cut_pitch {0.078 0.078}, as the core grid's M6 to M7 vias do. The top was
built again from its power grid stage; the clock tree stage gave the same
figures as above (setup +9.5 ps, hold +9.8 ps), the router reached 0
violations in 5 passes (4,380, 639, 428, 6, 0), and the flow's final
figures were setup -0.7 ps and hold -10.0 ps in its own two-corner
session. Its whole sign-off run (-j 12 --record, about 22 minutes)
ended SIGNOFF FAIL: 26 checks passed, slack and levels open, drc failed.

.. table:: Whole sign-off run of the top, SRAM grid with a cut pitch

   ==========  ======  =====================================================
   Check       Result  Figure
   ==========  ======  =====================================================
   drc         fail    63 markers of M5.W.3 (M5 horizontal width an even
                       multiple of its minimum width), at x = 18.47 um over
                       the data SRAM, in the 189 of 943 windows that the
                       deck ran on; V6.S.1-2-3 no longer appears
   slack       open    setup +2.1 ps at SS; hold -6.6 ps at FF on 2 of
                       5,526 endpoints (u_engine.wbus_data_o[8] to
                       u_tile2/wbus_data_i[8]), +16.1 ps at SS
   clocks      pass    port skew clk 31.0 ps, ctl_clk 15.3 ps at SS;
                       clock-pin slew 53.5 ps at TT
   ir          pass    VDD 1.71%, VSS 1.73%
   electrical  pass    worst slew 317.6 ps against 320 ps at SS
   levels      open    ste_tile and ste_xbar whole runs are OPEN
   others      pass    as in the run above, lvs and routing included
   ==========  ======  =====================================================

The cut pitch spread the V6 cuts, but the via stacks' M5 landing shapes
now come out at widths that M5.W.3 forbids. The stack's M5 enclosure is
the next thing to set (a via rule or a wider pitch on that layer); it
needs the power grid and every later stage again and was not run. These
are the top's figures in runs/signoff.csv and the README.

Run bressay_ste_partition_balance: SRAM grid on M5, top balanced to the partitions
===================================================================================

The top was built again from its floorplan on the new partition views
(ste_tile of runs/ste_tile_clock_leaves.rst, Run ste_tile_clock_layers;
ste_xbar of runs/ste_xbar_route.rst, Run ste_xbar_eco_margin), with
``make bressay_ste.final`` (12 threads), after trials of the clock tree
stage in a separate build folder.

- flow/pdn.tcl: the SRAM macro grid joins the SRAMs' M4 pins to the core
  grid's M5 straps, which now run over the SRAMs as they do in the
  partitions, instead of stacking vias from M4 to the M7 straps. Those
  stacks were clipped at the data SRAM's pin ends to M5 landing shapes
  0.336 um wide (the 63 M5.W.3 markers). check_power_grid and the
  pin-strap check (FLW-0062) pass.
- flow/cts.tcl: the partitions' clock pins are disconnected while the tree
  builder runs and then hang on one buffer at the trunk's end (left on
  the trunk's net, a first trial found them taken into the builder's
  tree). The top's tree then gets buffers at its root until its
  registers' mean at SS is within 11 ps of the tiles' registers, which
  arrive at the tile's clock pin plus the midpoint of its view's
  clock-tree paths (368.3 ps), and the crossbar's pin gets buffers until
  its registers reach the tiles'. Clock nets over 60 ps of slew at SS are
  split in halves behind buffers before the register balance.

In the clock tree stage's session, 5 nets were split with 16 buffers, the
register balance added 410 buffers on clk and 37 on ctl_clk, 5 buffers
went into the root of the top's tree and 8 into the crossbar's pin, and
ctl_clk's chain has 18 buffers. The stage's placement estimate put the
tiles' registers at 619.6 to 624.2 ps at SS (clock pins at 251 to 256
ps), the crossbar's at 631.7 ps (pin at 428.7 ps) and the top's mean at
632.2 ps; before this run the tiles' pins were at 267 to 321 ps and the
top's mean at 432 ps on the routed database. The router reached 0
violations in 5 passes (4,132, 589, 391, 2, 0) in 13 minutes.

.. table:: Whole sign-off run of the top, run bressay_ste_partition_balance

   ==========  ======  =====================================================
   Check       Result  Figure
   ==========  ======  =====================================================
   drc         pass    0 judged markers in the 189 of 943 windows that the
                       deck ran on (M5.W.3 and V6.S.1-2-3 gone)
   slack       pass    setup +13.9 ps at SS (ing_req_0[55] to the request
                       gate of ingress station 0), hold +3.2 ps at FF
   clocks      pass    mean insertion of clk 592.5 ps at SS, 442.0 ps at
                       TT, 355.9 ps at FF; port skew clk 17.9 ps, ctl_clk
                       15.1 ps at SS; clock-pin slew 44.7 ps at TT
   ir          pass    VDD 1.71%, VSS 1.73%
   electrical  pass    worst slew 308.9 ps against 320 ps at SS
   power       pass    188.6 mW at TT on the workload, the partitions' own
                       runs' figures included
   levels      open    ste_tile PASS, ste_xbar OPEN
   others      pass    28 passed in all
   ==========  ======  =====================================================

The first whole run of this layout (-j 8, started while the partitions'
runs were still going) failed on the stale pending rows bressay_ste:slack
and bressay_ste:drc, which had nothing left under them, on levels, which
found no finished run of the partitions, and on record, whose power
(16.72 mW) then lacked the partitions' figures. With the rows removed and
both partitions' runs finished, the second run (-j 12 --record) ended
SIGNOFF OPEN with levels open alone. These are the top's figures in
runs/signoff.csv and the README.
