.. ==========================================================================
.. ste_tile_route.rst  first routing of the tile
.. ==========================================================================

Run ste_tile_route: first routing of the tile
=============================================

The tile was taken from its clock tree to GDS in four attempts. Each
failure below stopped a run or its sign-off, and each fix went into the
next run.

Global route
------------

With every routing layer derated by 25%, as the kit's platform does, global
routing of the tile did not converge: after 100 extra passes it still
iterated. A probe with a 10% derate and five passes left 110 overflowing
cells on M2 (65) and M6 (39), all in two bands 5 um tall where nets cross
the macros between the pin channels at 70 to 100 um. The horizontal layers
over the macros are M6 only. With M2 to M4 derated by 10% and M5 and M6
left at full capacity, the overflow was 0 after five passes.

.. code-block:: text

   M2              149109         49626           33.28%             2 /  0 / 65
   M6              334704        127161           37.99%             1 /  0 / 39
   Total          1092556        333949           30.57%             4 /  1 / 110

Extracted parasitics
--------------------

Detailed routing converged to 0 violations. The first extraction then gave
-81.0 ps of setup slack at SS (TNS -3,199 ps on 149 endpoints), against
-11.4 ps at global route. The total net capacitance was within 3% of the
global-route estimate, but the critical nets of the action-merge path ran
through the congested channels and came out 35 to 45% above it (25.0 fF
against 17.2 fF on action_read[85]). Sizing with a reroute of the changed
nets restarted the router on every net (219,450 violations in its first
pass) and was stopped. Swapping RVT cells on the failing paths to LVT needs
no reroute, because the flavours share their layout. Four rounds of swaps
(421 cells) took the tile to +2.4 ps in 39 s, with hold unchanged at
+0.9 ps at FF.

Sign-off of the first GDS
-------------------------

The first whole sign-off found three faults of the flow.

1. lvs gds/wires: one M2 wire of the database was missing from the GDS.
   KLayout joins a DEF path that ends in a 3 nm segment with zero extension
   and drops the extension of the segment before it. The stream-out now
   adds the database's own wire segments as rectangles.
2. routing: 6,555 Min_Area violations on M2 and 1,000s of corner-spacing
   violations, after the router had reported 0. extract_parasitics drops
   the router's patches from the database, and the ECO and final stages
   saved the database after extracting. The ECO stage now writes only its
   list of swaps, and the final stage applies it and saves before it
   extracts. The routing check then passed.
3. electrical: 163 pins over the 320 ps slew limit at SS. The ECO stage
   now also swaps the drivers of those nets, to LVT and then to SLVT, which
   left 11 and then none.

.. table:: ste_tile figures by run

   ======================  ==========  ==========  ==========  ==========
   Figure                  Global      First       Threshold   Patches
                           route       extraction  swaps       kept
   ======================  ==========  ==========  ==========  ==========
   Setup WNS at SS (ps)    -11.4       -81.0       +2.4        +2.4
   Setup TNS at SS (ps)    -56.6       -3,199      0           0
   Hold WNS at FF (ps)     +8.2        +0.9        +0.9        +2.9
   Router violations       -           0           0           0
   Sign-off routing        -           -           fail        pass
   Slew misses at SS       -           163         11          0
   ======================  ==========  ==========  ==========  ==========

The last column is the sign-off run of the routed tile (build/signoff/
ste_tile). It passed every check except the clock-pin slew at TT: 85.2 ps
against 60 ps on 82 of 1,945 clock pins. The leaf nets of 20 sinks within
40 um ran up to 97 um in the pin channels. The flow now builds leaf
clusters of 12 sinks within 20 um, and that run is recorded in the run
table.
