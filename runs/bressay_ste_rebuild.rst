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
