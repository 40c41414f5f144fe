..
   ==========================================================================
   ste_tile_scan_sizing.rst  tile placement with scan flops held at x1
   ==========================================================================

==================================
ste_tile placement, scan flop size
==================================

The first placement of ste_tile ran the flow through ``make ste_tile.place``
with every flop swapped to SDFHx1 and the SDF cells on the flow's don't-use
list. Setup at SS missed by 327 ps on the ECC and compare path of cycle 7,
from the registered entry words to the action macro enable.

.. code-block:: text

   entry_words[401]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   slew 160.6  delay 141.8
   ...
   g_bank[0].u_bank.g_action_macro[1].u_sram.u_macro/ce_in      1247.1
   -327.1   slack (VIOLATED)

The entry word registers drive the syndrome trees of both ways and the
key compare, 5 to 10 fF each, and an x1 scan flop gave 140 to 190 ps of
clock-to-output with slews up to 275 ps. Repair could not size them,
because the don't-use list barred every SDF cell, which was meant only
to keep repair from adding scan flops of the wrong edge.

The list now bars only SDFL, so repair may size SDFH up to x4, and global
placement is timing driven. The remaining miss came from the flow's own
scan_en budget and is recorded in the scan enable run.

.. table:: Before and after

   ===========================  ==========  ==========
   Figure                       Before      After
   ===========================  ==========  ==========
   Setup worst slack, SS (ps)   -327.1      -39.8
   Setup TNS, SS (ps)           -5,147.5    -2,916.5
   Hold worst slack, FF (ps)    -8.5        -8.7
   Cell area (um2)              1,804.4     1,752.6
   Cells                        11,388      10,542
   ===========================  ==========  ==========

Clocks are ideal and parasitics come from placement, so these figures
are estimates. Hold was not repaired, and no global route was run.
