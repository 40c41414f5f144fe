.. ==========================================================================
.. ste_tile_clock_leaves.rst  buffers at the far ends of clock leaf nets
.. ==========================================================================

Run ste_tile_clock_leaves: clock leaf buffers
=============================================

The tile's clock pins reached 95.7 ps of slew at TT against the
specification's 60 ps, on 71 of 1,945 pins, in the sign-off run of the
first pass. Routing the clock nets from M4 up had not helped
(runs/ste_tile_clock_layers.rst). A listing of the clock nets of the first
pass's 6_cts.odb (an OpenROAD script, not committed) showed the cause. The
tree builder had left many leaf buffers of gated branches far from their
registers. The worst net, clknet_4_11__leaf_g_bank[0].u_bank.action_word_clk,
drove 16 registers that lie within 6 x 13 um from a BUFx12 placed well
outside that box, and its pins read 105.6 ps in the placement estimate.
Other leaf nets spanned 40 x 50 um.

The clock tree stage now adds a buffer for the registers of any clock net
whose registers and driver together span more than 25 um (half perimeter).
The registers are split in halves along the longer side until each group
spans 25 um or less, and each group gets a BUFx4 at its centre. The step
runs on every level, before timing repair.

.. table:: Clock-pin slew of the tile at TT

   =============================  ==========  ============  =================
   Tree                           Worst       Pins over     Source
   =============================  ==========  ============  =================
   First pass                     95.7 ps     71 of 1,945   sign-off run
   First pass, placement          105.6 ps    113 of 1,953  estimate, 6_cts
   Leaf buffers, placement        30.5 ps     0 of 1,953    estimate, 6_cts
   Leaf buffers, routed           34.3 ps     0 of 1,945    sign-off run
   =============================  ==========  ============  =================

The flow added 178 buffers in the tile and 126 in the crossbar (FLW-0056 in
the clock tree stage's log). The tile's skew at port registers stayed within
the specification's 50 ps but with little room: 49.0 ps at SS, 35.7 ps at
TT and 28.0 ps at FF, against 48.7, 32.9 and 24.3 ps before.

The sign-off run of the rebuilt tile (build/signoff/ste_tile) passes clocks
and fails slack on one input path. wbus_header_i to bus_header misses hold
by 6.9 ps at SS and 6.4 ps at FF, and rbus_data_o[0] misses its output
budget at SS by 0.4 ps. The hold repair at global route reported RSZ-0064
(unable to repair all hold checks within margin) and left that path.

Run ste_tile_hold_margin: the input paths of the write bus (stopped)
====================================================================

The flow times that path at +4.2 ps of hold at FF (an OpenROAD session
on 9_final.odb with the final SPEF, not committed), 10.6 ps better than the
sign-off run: the launching register's clock and the capturing one's
differ by about 5 ps each between the two tools. The global-route stage
was run again from 6_cts.odb with a hold margin of 16 ps in place of 8
(a separate build folder). Its repair again stopped with RSZ-0064, and
left eight endpoints under the margin, all bus_data and bus_header
registers behind the wbus input buffers, at +2.0 to +3.7 ps. Their setup
slack at SS is about 50 ps, which leaves no room for the kit's delay cells
at SS; a BUFx2 would fit. Two sessions that inserted a buffer at those
data pins by script (insert_buffer -load_pins) stopped in OpenROAD, with a
segmentation fault and a floating-point exception, after the first
insertion. The run was stopped before detailed routing, the margin is
back at 8 ps, and the tile keeps the database of the run above.

Run ste_tile_clock_layers: clock nets on M4 to M6, a second hold pass
=====================================================================

Four changes, all rebuilt from 5_place.odb with the committed flow
(``make ste_tile.abstract``, 8 threads):

- flow/late.tcl routes the tile's clock nets on M4 to M6 instead of M2 to
  M6. The nets from the root buffer to the first level had reached
  120.9 ps of slew at SS in the flat clock-pin slew check
  (runs/clock_pin_slew.rst).
- flow/cts.tcl moves the first buffer of each clock gate's tree next to
  its gate (5 moved in the tile); the command gate's output had reached
  108.9 ps at SS.
- flow/grt.tcl runs a second hold repair, with buffers only, where the
  first one, with the kit's delay cells, leaves an endpoint failing. On
  a trial from the old tree it took the write-bus inputs from -9.1 ps to
  +7.2 ps at FF (margin 8 ps).
- flow/eco.tcl swaps to LVT the cells on paths within 25 ps of their
  setup limit at SS, where the cell's output keeps 10 ps of hold slack
  (runs/ste_xbar_route.rst, Run ste_xbar_eco_margin).

The router reached 0 violations in 10 passes (6,057, 1,797, 1,281, 217,
90, 13, 13, 1, 1, 0) in 31 minutes, peak 8.8 GB. The ECO stage swapped
556 cells to LVT for setup, 35 slew drivers to LVT and 6 to SLVT.

.. table:: Whole sign-off run of the tile, run ste_tile_clock_layers

   ==========  ======  =====================================================
   Check       Result  Figure
   ==========  ======  =====================================================
   slack       pass    setup +10.4 ps at SS (rbus_valid_o), hold +2.3 ps
                       at FF (wbus_data_i[5] to bus_data[5])
   clocks      pass    mean insertion 366.7 ps at SS, 279.2 ps at TT,
                       228.6 ps at FF; port skew 45.1 ps at SS (bar 50);
                       clock-pin slew 33.8 ps at TT (was 53.5)
   ir          pass    VDD 0.97%, VSS 0.85%
   electrical  pass    worst slew 319.8 ps against 320 ps at SS
   routing     pass    0 router markers
   drc         pass    0 judged markers
   others      pass    every other check; 28 passed in all
   ==========  ======  =====================================================

The first whole run of this layout ended SIGNOFF FAIL only because the
pending row ste_tile:slack had nothing left under it. With the row
removed, the second whole run (-j 3 --record) ended SIGNOFF PASS (28
passed). These are the tile's figures in runs/signoff.csv, the README and
the partitions' views that the top reads.
