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
global route, is the next step. Neither was tried. The first pass's
global-route stage had ended with hold at +8.0 ps.
