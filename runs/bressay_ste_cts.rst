.. ==========================================================================
.. bressay_ste_cts.rst  clock tree of the top
.. ==========================================================================

Run bressay_ste_cts: clock tree of the top
==========================================

The top's clock tree was built three ways on the same placement, with the
routed tile's views and the crossbar's views from its global route. The
figures are at SS for setup and FF for hold, with placement parasitics.

The first tree came from the tree builder alone, as in the partitions. It
balanced the top's registers to the partitions' insertion delays from their
timing views (272 ps rise for the tile) and treated the clock gates as
macro sinks with their own subtrees. The top's gated registers ended 1.1 ns
after the port. The root buffer found no row near the clk port, which sits
between the south tiles where the floorplan kept no rows, and the legalizer
moved it 180 um east. ctl_clk, which serves only the west column, arrived
at 104 to 232 ps, so every path between the two clocks missed hold.

.. code-block:: text

     1   31.7  252.9  131.4  131.4 ^ clk (in)
     2   66.4   55.5   74.1  205.5 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     9   31.6   60.5  260.2  465.7 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)

Without the insertion-delay balancing the clk registers came at 365 to
634 ps, still behind the misplaced root and its 250 ps port slew.

The third tree follows the plan. The floorplan keeps a row of sites in the
gap between the tiles and the power grid runs an M5 pair up it. Four BUFx12
buffers form a trunk from the port to the spine band, next to all five
partition clock pins. The tree builder starts from the trunk's end without
insertion-delay balancing, with every gated net named, and a chain of
eleven buffers at the ctl_clk root brings that clock to clk's mean arrival
at SS (within 5.4 ps).

.. table:: Top clock tree by attempt

   ==============================  =============  ============  ============
   Figure                          Tree builder   No insertion  Trunk and
                                   alone          delays (1)    ctl_clk chain
   ==============================  =============  ============  ============
   clk register latency (ps)       560 to 1,151   365 to 634    186 to 373
   clk port slew (ps)              253            253           18
   Setup WNS at SS (ps)            -890.7         -714.0        -163.3
   Hold WNS at FF (ps)             -484.9         -410.7        -28.0
   Hold TNS at FF (ps)             -84,265        -110,839      -72
   ==============================  =============  ============  ============

(1) Before hold repair. The other two columns are after it.

The remaining setup misses of the third tree were the tiles' scan_out
chains to the top's scan_out ports, which in functional mode carry no data
and now keep 50 ps outside instead of 200 ps. The first two attempts were
made on scripts outside the flow and are not kept. These runs were made
before the crossbar's final views existed, so their figures are estimates.
