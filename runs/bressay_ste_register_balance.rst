.. ==========================================================================
.. bressay_ste_register_balance.rst  top register clock balance
.. ==========================================================================

Run bressay_ste_register_balance: top register balance
======================================================

The top's first sign-off run failed skew at port registers: 124 ps at SS
against the specification's 50 ps, with 454 of 1,003 port registers over
(runs/bressay_ste_signoff.rst). The top's tree is built without
insertion-delay balancing, since the partitions are balanced by their place
in the floorplan. Its registers then arrived at SS from 0.32 ns (control
registers near the trunk, ingress station valid registers) to 0.52 ns
(egress station response registers at the east column).

The clock tree stage of the top now balances its own registers after the
tree is built. In each round, every leaf net whose earliest register is
more than 15 ps before the mean arrival of clk at SS, and whose latest
register stays within 35 ps after it, gives its registers one BUFx2 more,
at their centre. Nets that clock an SRAM or a partition are left alone.
The rounds stop when no net qualifies, or after 16. The ctl_clk delay chain
is sized after the balance.

Three trials on the first pass's 6_cts.odb (an OpenROAD script, not
committed) led to that rule. Delaying the leaf driver itself also delayed
registers below clock gates that hung on the same net, and the latest
registers grew later with the mean. Balancing only the port registers left
the egress response registers 69 ps after the mean, because the mean is
taken over all registers, and balancing every register up to 40 ps before
the mean still left them 59 ps after it. Delaying the SRAMs' nets with their registers
took hold at the queue SRAM's write data to -80 ps.

.. table:: Port-register offsets from the mean at SS, placement estimate

   ================================  ===============  ==========  ========
   Tree                              Offsets (ps)     Over 50 ps  Buffers
   ================================  ===============  ==========  ========
   First pass                        -123.0 to +74.7  502         0
   Port registers only, 40 ps        -38.0 to +69.1   424         37
   Every register, 40 ps             -39.4 to +59.3   235         94
   Every register, 15 ps             -14.6 to +28.4   0           664
   ================================  ===============  ==========  ========

At FF the last trial gave -14.3 to +26.5 ps. The mean arrival at SS rose
from 453 to 520 ps. Before timing repair, hold fell to -60.5 ps (result
and retire-count registers of the engine) and setup to -150 ps on paths
into ctl_clk registers, whose delay chain the trial did not resize.
