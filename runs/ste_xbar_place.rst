..
   ==========================================================================
   ste_xbar_place.rst  first placement of the crossbar
   ==========================================================================

=========================
ste_xbar first placement
=========================

ste_xbar was synthesized to 9,697 cells and 1,389 um2, about half of the
specification's estimate, and its outline came out at 102.6 x 30.24 um
for 50% utilization. ``make ste_xbar.place`` met setup at SS from the
first run. The worst path was the flow's scan_en tree at its 400 ps
functional budget, which later dropped to 0 as in the tile.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: lane_rsp_o[302]$_SDFF_PP0_
   9.4   slack (MET)

Once scan_en had left the critical list, the request rotator became the
worst path. Each of its select registers drives the multiplexers of a
whole bank output, and repair builds that load as a chain of buffers
that takes most of the period.

.. table:: First and final run

   ===========================  ==========  ==========
   Figure                       First       Final
   ===========================  ==========  ==========
   Setup worst slack, SS (ps)   +9.4        +11.1
   Setup TNS, SS (ps)           0           0
   Hold worst slack, FF (ps)    +12.8       +2.4
   Cell area (um2)              1,870.4     1,754.6
   Cells                        12,850      12,168
   ===========================  ==========  ==========

Clocks are ideal and parasitics come from placement, so these figures
are estimates. No global route was run.
