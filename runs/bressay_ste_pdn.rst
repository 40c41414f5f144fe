..
   ==========================================================================
   bressay_ste_pdn.rst  top power grid over the hardened partitions
   ==========================================================================

=======================
bressay_ste power grid
=======================

The first top grid had rails on M1 and M2 stacked straight to M7 and M8
straps, and a macro grid over the partitions with its own M7 and M8
straps. ``make bressay_ste.pdn`` stopped in pdngen and then in the grid
check.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (211.8960, 0.5310) - (213.9480, 94.7790) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.
   [WARNING PSM-0039] Unconnected instance u_tile2/VDD at location (122.940um, 47.703um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Three faults lay behind it. The 2 um row slivers in the 6 um gaps between
the tiles had no strap above them. The partitions' abstracts carried the
ends of their M1 and M2 rails as supply pins, and an earlier version of
the abstract step dropped the whole supply pin with them. The M2 to M7
stacks did not land in the top's rows at all, and the partitions' own M7
straps were joined neither to their M6 pins nor to M8.

The gaps now keep no rows. The abstract keeps only the partitions' M6
supply shapes. The top's rows get M5 and M6 straps like a partition, and
the M7 straps of the core grid cross the partitions, where a macro grid
with no straps of its own joins them to the partitions' M6 pins.

.. table:: Before and after

   ======================================  ==========  ==========
   Figure                                  Before      After
   ======================================  ==========  ==========
   Unconnected shapes and instances        2,002       0
   Partitions joined to the grid           0 of 5      5 of 5
   ======================================  ==========  ==========

Via spacing between M6 and M7 rests on the cut pitch of 0.078 um from the
kit notes and was not checked by DRC. No IR drop was computed.
