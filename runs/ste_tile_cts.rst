.. ==========================================================================
.. ste_tile_cts.rst  first clock trees of the partitions
.. ==========================================================================

Run ste_tile_cts: first clock trees of the partitions
=====================================================

The first clock tree of ste_tile (flow/cts.tcl, LVT buffers, sink clusters
of 20) missed setup by 115 ps at SS on one endpoint, the clock gate of the
write-bus registers. The crossbar met setup (+7.1 ps). Both met hold at FF
with placement parasitics.

.. code-block:: text

   Startpoint: wbus_valid_i (input port clocked by clk)
   Endpoint: u_bus_gate.u_icg (rising clock gating-check end-point clocked by clk)
        2   29.2  235.7  127.9  127.9 ^ clk (in)
                            700.0 1170.7 ^ input external delay
                           -115.4   slack (VIOLATED)

Two causes were found in the path.

1. The tree builder put the root buffers at the centre of the sinks, so
   the clock port's driver (BUFx2, from the constraints) charged the whole
   trunk: 29 fF, 236 ps of slew and 128 ps of delay before the first
   buffer. The roots are now moved next to the clock port after the tree
   is built. The port's slew fell to 25 ps.
2. wbus_valid_i enables the clock gate of the write-bus registers. The
   gate's clock arrives one subtree (about 150 ps) ahead of the registers'
   mean, from which the 700 ps input budget counts, so the tile kept no
   time for the gate's setup. The budget of wbus_valid_i is now 550 ps
   (specification section 4.6), and the header and data bits keep 700 ps.

The tree builder treats the clock gates as macro sinks and balances the
few ungated registers to the gated subtrees with a chain of delay
buffers. The subtrees' mean arrivals at SS lay between 432 and 536 ps
before the root was moved.

.. table:: ste_tile after the clock tree, placement parasitics

   ==============================  ============  ============
   Figure                          First tree    Root moved,
                                                 550 ps budget
   ==============================  ============  ============
   Setup WNS at SS (ps)            -115.4        +2.9
   Setup TNS at SS (ps)            -115.4        0
   Hold WNS at FF (ps)             +11.2         +11.7
   clk port slew at SS (ps)        235.7         25.2
   ==============================  ============  ============

The crossbar gave +8.8 ps of setup and +11.0 ps of hold with the moved
root. Hold and the clock-pin slew were not judged on extracted parasitics
in this run.
