..
   ==========================================================================
   sizing.rst  cell count at first synthesis and the WAYS choice
   ==========================================================================

=======================
Sizing and WAYS choice
=======================

The first synthesis of every level was made with ``flow/synth.tcl`` at
WAYS = 4. ste_tile was then synthesized again at WAYS = 2 and WAYS = 6 with
the same script on a copy of the RTL in which only the package constant
differed. Counts include the SRAM macros and the instantiated clock gates.

.. table:: ste_tile at first synthesis

   ======  ===============  ============  ==================
   WAYS    Synthesized      Macros        Bank macros, top
   ======  ===============  ============  ==================
   2       6,422            4             16 + 2 = 18
   4       8,458            8             32 + 2 = 34
   6       10,207           12            48 + 2 = 50
   ======  ===============  ============  ==================

At WAYS = 4 the levels placed as below (run ``bressay_ste_place``).

.. table:: Placed cells at WAYS = 4

   ===========  ======  ===========  =======
   Level        Cells   Instances    Total
   ===========  ======  ===========  =======
   ste_tile     10,526  4            42,104
   ste_xbar     12,168  1            12,168
   bressay_ste  9,767   1            9,767
   All                               64,039
   ===========  ======  ===========  =======

The specification's estimate is about 108,000 placed cells and 34 macros.
WAYS = 4 gives exactly 34 macros and 64,039 cells. WAYS = 6 adds about
1,750 synthesized cells per tile, which brings the total to about 73,000
cells at the cost of 50 macros, and the tile row of eight macros in the
floorplan no longer fits the outline. WAYS = 4 is therefore kept. The cell
count stays below the estimate because the match compares codewords by
distance instead of decoding every way, the crossbar rotators map to barrel
shifters, and the top's stations and engine are smaller than estimated.
No logic was added to reach a count.
