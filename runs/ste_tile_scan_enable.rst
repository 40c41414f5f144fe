..
   ==========================================================================
   ste_tile_scan_enable.rst  tile placement against the flow's scan_en budget
   ==========================================================================

===================================
ste_tile placement, scan_en budget
===================================

After the scan flops could be sized, ste_tile still missed setup by 40 ps
at SS. Most failing endpoints were scan enable pins, reached from the
scan_en port through the repair buffers.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_bank[1].u_bank.input_key[33]$_DFF_P_
   -39.2   slack (VIOLATED)

The flow leaves scan_en free so that shift paths get hold repair, and the
functional constraints then gave it a 400 ps input delay at the 1 ns
period. scan_en is static in functional mode and changes only at the
10 ns shift period, so that setup check asked for nothing that the design
needs, and a tree over 1,945 flops could not meet it.

scan_en now has a functional input delay of 0, so its tree may take the
whole period. The cycle 7 path met at +11.5 ps in the same run, and the
pass that may use SLVT was not needed.

.. table:: Before and after

   ===========================  ==========  ==========
   Figure                       Before      After
   ===========================  ==========  ==========
   Setup worst slack, SS (ps)   -39.8       +11.5
   Setup TNS, SS (ps)           -2,916.5    0
   Hold worst slack, FF (ps)    -8.7        -8.7
   Cell area (um2)              1,752.6     1,743.1
   Cells                        10,542      10,492
   SLVT share                   0%          0%
   ===========================  ==========  ==========

Clocks are ideal, the SRAMs' view is typical only, and parasitics come
from placement, so these figures are estimates. Hold is left for the
stage after the clock tree.
