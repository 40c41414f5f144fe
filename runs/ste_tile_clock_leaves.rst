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
