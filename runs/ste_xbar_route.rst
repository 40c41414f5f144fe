.. ==========================================================================
.. ste_xbar_route.rst  routing of the crossbar
.. ==========================================================================

Run ste_xbar_route: routing of the crossbar
===========================================

The crossbar did not route clean. Its global route had no overflow, but
M2, M4 and M6, the layers that run east and west, were 71 to 80% used, and
M5 only 14%. The detailed router then stalled.

.. code-block:: text

   M2               85599         65038           75.98%             0 /  0 /  0
   M4               92419         73839           79.90%             0 /  0 /  0
   M5               87778         14409           16.42%             0 /  0 /  0
   M6               64261         45463           70.75%             0 /  0 /  0

The first run, on four threads, left 21,934 violations after its first
pass, 12,144 after the second and about 11,700 in the middle of the third,
after 75 minutes. It was stopped.

The crossbar is 30.24 um tall, which the spine band fixes, and its bank
pins must stay in line with the tiles' spine pins, which fixes its width
near 100 um. Its utilization is the specification's starting 50%. Two
changes were tried within those bounds.

1. M2 to M4 derated by 20% at global route, to push wires up. Global
   routing did not converge in 150 extra passes and was stopped. The derate
   is back at 10%.
2. Every cell padded by one site on each side at global and detailed
   placement, to give the router room at the rotator cells' pins. The
   global route converged with no overflow, and the router left 24,486
   violations after its first pass, 13,376 after its second and 13,704
   after its third.

The router now stops after four passes on the crossbar, and its remaining
violations stand as an open item with the figure of the sign-off run. The
crossbar's timing figures use the parasitics extracted from this routing,
with its violations in it, and its GDS is not clean. A wider or taller crossbar, or fewer cells in its rotators, is the
next step; none of them was tried in this run.

.. table:: ste_xbar detailed routing by run

   ==========================  ===========  ===========  ===========  ===========
   Run                         Pass 1       Pass 2       Pass 3       Pass 4
   ==========================  ===========  ===========  ===========  ===========
   First, 4 threads            21,934       12,144       stopped      -
   Padded, 8 threads           24,486       13,376       13,704       10,175
   ==========================  ===========  ===========  ===========  ===========
