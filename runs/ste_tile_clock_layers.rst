.. ==========================================================================
.. ste_tile_clock_layers.rst  tile clock nets routed from M4 up
.. ==========================================================================

Run ste_tile_clock_layers: tile clock nets routed from M4 up
============================================================

The tile's whole sign-off run failed clock-pin slew at TT: 95.7 ps against
60 ps on 71 of 1,945 pins, worst at rsp_o[26]. That pin's leaf net
(clknet_3_5__leaf_g_bank[0].u_bank.response_clk, a BUFx12 with 14 sinks)
spans 43 x 14 um of the spine edge, read from build/ste_tile/9_final.odb.
Its wire routed from M2 up, and the kit's M2 and M3 have about twice the
resistance per micron of M4 and M5. The tile was rebuilt from synthesis to
its views with its clock nets routed on M4 to M6 (set_routing_layers
-clock), the rest unchanged, and judged by `signoff run --only
clocks,slack,routing`.

.. table:: ste_tile with clock nets from M2 and from M4

   =====================  ===================  ===================
   Figure                 Clocks from M2       Clocks from M4
   =====================  ===================  ===================
   Clock-pin slew at TT   95.7 ps, 71 pins     93.9 ps, 61 pins
   Setup at SS            +0.9 ps              +1.9 ps
   Hold at FF             +0.3 ps              -4.1 ps
   Routing check          pass                 pass
   =====================  ===================  ===================

The wire's resistance is not what sets the slew: the long leaf nets' load
does. The change was taken back. Leaf nets of gated branches that span the
spine edge need to be split by location, which was not done in this run.
