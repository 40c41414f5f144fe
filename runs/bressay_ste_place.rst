..
   ==========================================================================
   bressay_ste_place.rst  top placement on the partitions' timing models
   ==========================================================================

=========================
bressay_ste placement
=========================

The top was placed on the abstracts and timing models of the placed
partitions, with ``make bressay_ste.place``. The first run missed setup
by 277 ps, every failing path ending at a partition's scan_en pin.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_tile3 (rising edge-triggered flip-flop clocked by clk)
     350.2   data arrival time
    -896.8   library setup time
    -277.0   slack (VIOLATED)

With a functional scan_en budget of 0, each partition's scan enable tree
had taken up to 900 ps of the period, which its timing model passed on
as setup time, and the top's own tree had nothing left. scan_en is
static in functional mode, so the flow now times its setup over ten
periods, as in shift mode, and its hold as before. The first version of
that exception counted the hold edge in the launch clock, which put the
hold check on ctl_clk registers 9 ns late (-8,855 ps). Both multipliers
now count in the capture clock.

The final run of all three levels is listed below.

.. table:: Final placement of every level

   ===========  ==========  ==========  ==========  ==========  ======
   Level        Setup (ps)  TNS (ps)    Hold (ps)   Area (um2)  Cells
   ===========  ==========  ==========  ==========  ==========  ======
   ste_tile     +10.0       0           -8.7        1,746.7     10,478
   ste_xbar     +11.1       0           +2.4        1,754.6     12,168
   bressay_ste  +5.0        0           -45.0       1,547.3     9,767
   ===========  ==========  ==========  ==========  ==========  ======

The top's worst setup path runs from the core reset distribution register
to the AXI slave's bvalid register on ctl_clk. The worst hold paths end at
the queue macros' inputs, which need about 50 ps of hold at every corner.
The crossbar's worst path starts at a request rotator select register,
whose load repair split into a chain of 17 buffers (720 ps). The tile's
worst path runs from its command valid register to the slot data
registers. For this run bank 0's macros moved to the two eastern pairs,
beside bank 0's spine pins, which took the tile from +12.2 to +10.0 ps
and 8 um2 less area.

Clocks are ideal, the SRAMs have a typical view only, parasitics come
from placement, and the top sees the partitions through their models, so
every figure is an estimate. Hold was not repaired at any level, and no
global route was run.
