.. ==========================================================================
.. bressay_ste_closure.rst  top rebuilt on the closed partitions
.. ==========================================================================

Run bressay_ste_closure: top rebuilt on the closed partitions
=============================================================

Four faults of the top's last sign-off lay in the top's own scripts and
in the partitions' timing models. Each was traced before the top was
rebuilt.

1. Nets at the top that drive the partitions' pins reached up to 1.1 ns
   of slew at SS (u_tile3/scan_in[1], and 64 write-bus pins over 500 ps),
   which no check saw: the timing models carry no slew limit on their
   pins, and the top's constraints had none either. An sta session over
   the last sign-off data (not committed) counted 79 partition input pins
   over 200 ps. The models were also written with ideal input edges, so
   the slow model hid the delay that such a slew adds behind the pin.
2. Two tiles' clock pins hung on one leaf buffer (BUFx4) at 85.9 ps of slew
   at SS, and the two pairs of tiles differed by 26 ps.
3. The top's worst data slew, 308.9 ps at SS, was on _3797_/Y, an INVx1
   that drives the update engine's write-bus data bit 0
   (u_engine.wbus_data_o[0]) towards the tiles, a data net timed at the
   functional clock and held only to the library's 320 ps.
4. The top's port budgets, like the partitions', were read before the
   parasitics (runs/ste_xbar_route.rst, Run ste_xbar_clock_rule).

Changes, in the committed flow and constraints:

- Every level's constraints limit data slew to 150 ps at SS except the
  tile's (specification, section 4.7). The partitions' slow and typical
  models are written at 100 ps of input slew and limit each data input to
  100 ps, so the top's electrical check holds the nets that drive them.
- The partitions' clock pins hang on one buffer at the trunk's end, which
  feeds a buffer for the pins north of the crossbar's middle and one for
  those south of it, and each pin has a buffer of its own. The tiles are
  brought to within half a buffer of each other by buffers at their own
  pins.
- Outputs held constant by a tie cell (s_axi_bresp[0], s_axi_rresp[0])
  have their drivers moved to their ports: those nets reached 249 ps at
  the ports in a trial, and repair leaves constant nets alone.
- Routed stages read their parasitics before the constraints.

Trials on the partitions' earlier views
---------------------------------------

The top was built in a scratch folder on the tile and crossbar views of
the last sign-off, rewritten with the new input slew, to try the clock
and slew changes before the partitions were done (three threads, not
kept).

- With one buffer at each partition pin fed straight from the partitions'
  buffer, that buffer was legalized 20 um north of the pins' centre, which
  lies inside the crossbar, and the far pin buffers' inputs read 92 ps at
  SS at global route. The group buffers north and south of the crossbar
  followed, and then the south branch read 77 ps over 42 um, so the
  partitions' net gets a repeater every 25 um (FLW-0078, one buffer).
- The balance of the top against the tiles began 11.0 ps apart and then
  delayed the top and the partitions in turn for four rounds, 44 ps of
  insertion on both sides. It now stops when it would turn back.
- The full build on those views (``make bressay_ste.abstract``, twelve
  threads) routed with no violation and read setup +17.8 ps and hold
  +4.3 ps in a sign-off run of the timing groups alone (``--only
  slack,electrical,clocks,ir,routing``). Port skew was 22.8 ps at SS and
  clock-pin slew 48.5 ps at TT. Electrical failed on 12 pins over the new
  150 ps at SS, up to 164.5 ps (wire1787/A), after a repair with 10% of
  slew margin, so the top's global-route repair now keeps 25%, as the
  tile's does.

Run on the closed partitions
----------------------------

The top was then built on the tile of runs/ste_tile_closure.rst
(Run ste_tile_clock_repeaters) and the crossbar of runs/ste_xbar_route.rst
(Run ste_xbar_clock_rule), from global route on, since its placement and
tree on those same views were those of the trial (``make
bressay_ste.abstract``, twelve threads). The clock tree stage had put the
tiles' registers within 5.8 ps of each other (FLW-0075, one buffer at the
pins of tiles 0 and 1), the top's registers at 692.1 ps against the
tiles' 687.8 ps, and the crossbar's at 681.8 ps at SS, on the models'
clock-tree midpoints. The router ended with no violation after seven
passes (4,656, 852, 535, 12, 2, 2, 0) in 20 minutes. The ECO stage
swapped cells in ten rounds to +15.5 ps in its session.

The whole sign-off run (-j 8 --record) ended SIGNOFF OPEN, with levels
open alone because ste_tile's own run is OPEN (signoff/pending).

.. table:: Whole sign-off run of the top, run bressay_ste_closure

   ==========  ======  =====================================================
   Check       Result  Figure
   ==========  ======  =====================================================
   slack       pass    setup +15.5 ps at SS (command_data[7] to the data
                       SRAM's wd_in[63]), hold +7.9 ps at FF
   clocks      pass    port skew 22.0 ps on clk and 14.3 ps on ctl_clk at
                       SS; clock-pin slew 48.4 ps at TT
   electrical  pass    worst data slew 149.9 ps against 150 ps at SS, and
                       every partition input within its model's 100 ps
   ir          pass    VDD 1.72%, VSS 1.74% of the top's 2%
   drc         pass    0 judged markers
   routing     pass    0 router markers
   levels      open    ste_tile OPEN, ste_xbar PASS
   others      pass    28 passed in all
   ==========  ======  =====================================================

.. table:: The top before and after

   ==========================  ====================  ====================
   Figure                      Last sign-off         This run
   ==========================  ====================  ====================
   Setup at SS                 +13.9 ps              +15.5 ps
   Hold at FF                  +3.2 ps               +7.9 ps
   Worst data slew at SS       308.9 ps (320 limit)  149.9 ps (150 limit)
   Port skew clk / ctl_clk     17.9 / 15.1 ps        22.0 / 14.3 ps
   Clock-pin slew at TT        44.7 ps               48.4 ps
   Static drop VDD / VSS       1.71 / 1.73%          1.72 / 1.74%
   Power                       188.6 mW              190.3 mW
   Placed cells                11,583                13,917
   ==========================  ====================  ====================

Run bressay_ste_long_wires: nets over 80 um split, models with derates
======================================================================

The top of the run of record missed its 150 ps data-slew limit at SS on
two repeater inputs, wire1427/A at 153.3 ps and wire2800/A at 150.9 ps,
although the threshold-swap stage had taken both drivers to SLVT. A
session on that run's routed top showed the nets: a BUFx3 driving 87 um
of wire (24.7 fF) and a BUFx10 driving 153 um (38.2 fF), each to one
repeater. In a scratch clone, from that run's placed top (4_gpl.odb), at
four threads, the top's repair split every net over 80 um, at placement
and in each global-route round, and the top was balanced 8 ps after the
tiles' figure from their views. The partitions' views were those of the
run of record rewritten with their inner derates (runs/flat_timing.rst,
Run boundary_views).

- Placement inserted 5,280 repair buffers (5,257 before). The global-route
  rounds found 678, 167 and 41 long wires and inserted 1,040 buffers
  (318 before). Global route ended at setup -40.0 ps (-11.4 ps before), on
  scan_in[3] to u_tile1 in func mode, whose tile setup arc is now 31.6 ps
  larger with the derates folded in.
- The threshold-swap stage found no net over its slew limit and brought
  setup to +1.2 ps.
- Sign-off's parasitics, slack and electrical checks (``--only``) passed
  on this top: setup +1.2 ps at SS, hold +7.5 ps at FF, and no pin over
  its slew limit. The electrical check failed only to ask that the
  pending row of the top's slew be removed.

The top's setup margin is now set by the func-mode scan_in paths to the
tiles, which flat timing had already put at +5.8 ps. The run of record
(runs/signoff_closure.rst) builds the top with these settings.
