..
   ==========================================================================
   scan_shift_simulation.rst  shift simulation through every scan chain
   ==========================================================================

==========================
Scan shift simulation
==========================

``make own-scan_shift_simulation`` shifts a pattern through every scan
chain of every level's gate netlist in Icarus Verilog. It reads the
hand-off netlist ``build/LEVEL/views/LEVEL.v``, or else the netlist of a
whole sign-off run. A level without either fails. ``SIM_STAGE=5_place``
writes the netlist from a layout database instead, which was used before
the layout was finished.

1. Method
=========

A trace of the netlist follows each chain from its ``scan_in`` port through
buffers and inverters to the SI pin of the next scan flop, then from its QN,
until it reaches ``scan_out`` of the same index. Every SDFH flop has QN only,
so the chain inverts once per flop, and the trace adds the inverters that it
passes. At the top the trace enters a partition at its ``scan_in`` pin and
continues at the matching ``scan_out`` pin with the partition's own traced
length and parity. A fork, a cut, a loop, a wrong end or a flop that is on no
chain fails the trace.

The testbench holds ``scan_en`` at 1, runs ``clk`` and ``ctl_clk`` together
at the 10 ns shift period, holds both resets released and every other input
at 0. It drives each chain with its own pseudo-random pattern of alternating
runs of 1 to 12 equal bits, for the longest chain's length plus 256 cycles.
The scan_out sample before edge t must equal the bit applied before edge
t - length, inverted when the parity is 1, and must never be unknown once
the chain has filled. Every flop starts unknown, so the first known bit at
``scan_out`` gives the length that the simulation measures on its own, and it
must equal the traced length. A cut, a short or an extra flop is therefore
found even where the trace would have missed it.

The cell models are the kit's RVT models, copied under the LVT and SLVT
names. Their timing checks are dropped, and flop and latch outputs get a
10 ps delay, so that a zero-delay clock tree of any depth cannot race the
data of the next flop. The SRAM macros are stubs with unknown read data,
because none of their pins is on a chain.

2. Results
==========

The partitions run side by side, then the top with both partitions'
netlists linked, so that chains 0 to 9 run through the partition netlists.
The results of the placed databases are given below.

.. table:: Placed netlists (5_place.odb), every chain passes

   ===========  ======  ======  ====================================  =========
   Level        Chains  Flops   Lengths (parity)                      Run time
   ===========  ======  ======  ====================================  =========
   ste_tile     2       1,945   973 (1), 972 (0)                      10 s
   ste_xbar     2       2,090   1,045 (1), 1,045 (1)                  10 s
   bressay_ste  12      11,757  tile chains, crossbar chains,         2.5 min
                                1,518 (0), 369 (1)
   ===========  ======  ======  ====================================  =========

The clock-tree databases of the partitions (6_cts.odb), with their buffer
and inverter trees, and the globally routed ones (7_grt.odb), with the hold
buffers on the shift paths, passed in the same way. The routed hand-off
netlist of the tile passes too, alone and linked into the placed top with
the crossbar of 7_grt.odb.

.. table:: Routed and mixed netlists, every chain passes

   ===========  =====================================  ======  ======  =========
   Level        Netlist                                Chains  Flops   Run time
   ===========  =====================================  ======  ======  =========
   ste_tile     build/ste_tile/views/ste_tile.v        2       1,945   12 s
   ste_xbar     7_grt.odb                              2       2,090   10 s
   bressay_ste  5_place.odb with the two above         12      11,757  2.5 min
   ===========  =====================================  ======  ======  =========

.. code-block:: text

   chain 10: traced 1518 flops, parity 0, first known bit at shift 1518, 256 bits checked, 0 wrong, 0 unknown
   scan_shift_simulation bressay_ste: PASS 12 chains, 11757 flops shifted (build/bressay_ste/5_place.odb)

Most of the top's run time is spent in the tiles, whose functional inputs
toggle with the data shifted through the top and the crossbar. The top
alone, with the partitions replaced by wires, takes 5 s.

3. Planted faults
=================

Each fault was run on a copy of the project with the patch applied and
failed as below.

.. table:: Planted faults

   =============================  ================================================  ==========================================================
   Patch                          Fault                                             Result
   =============================  ================================================  ==========================================================
   scan_shift_simulation\_        SE of one tile flop tied low in the netlist       trace passes, simulation fails chain 0 of the tile (256
   scan_enable                    copy, which the trace does not read               unknown) and chains 0, 2, 4, 6 at the top
   scan_shift_simulation\_        SI of one tile flop tied low after the trace,     first known bit at shift 746 instead of 973, 116 wrong
   cut_chain                      in the simulated copy only
   =============================  ================================================  ==========================================================

The same cut made before the trace fails the trace itself with
``chain 0 is cut after entry_words[22]$_DFF_P_ (227 flops traced)``.

4. Not covered
==============

Capture cycles and the timing of the shift paths are not simulated. Shift
timing is judged by the sign-off's timing check in shift mode. The netlists
are simulated without delays.

5. Partitions of the committed flow
===================================

``scripts/scan_sim_run.sh ste_tile ste_xbar`` on the final netlists of the
rebuilt tile and 128-row crossbar passed. The top was not run, since its
rebuild stopped in global route (runs/bressay_ste_rebuild.rst).

.. code-block:: text

   scan_shift_simulation ste_tile: PASS 2 chains, 1945 flops shifted (build/ste_tile/views/ste_tile.v)
   scan_shift_simulation ste_xbar: PASS 2 chains, 2090 flops shifted (build/ste_xbar/views/ste_xbar.v)

Run on the final data of all levels
===================================

``make own-checks`` ran the check on the final netlists of the three
levels, the top with its rebuilt partitions (runs/bressay_ste_rebuild.rst,
sections Run bressay_ste_final and Run bressay_ste_sram_vias, the same
result on both). Every chain shifted its pattern through
with no wrong or unknown bit.

.. code-block:: text

   scan_shift_simulation ste_tile: PASS 2 chains, 1945 flops shifted (build/ste_tile/views/ste_tile.v)
   scan_shift_simulation ste_xbar: PASS 2 chains, 2090 flops shifted (build/ste_xbar/views/ste_xbar.v)
   scan_shift_simulation bressay_ste: PASS 12 chains, 11757 flops shifted (build/bressay_ste/views/bressay_ste.v)

The top's chains 0 to 7 run through the four tiles (972 or 973 flops),
8 and 9 through the crossbar (1,045 each), 10 through the top's clk
registers (1,518) and 11 through its ctl_clk registers (369).

Run on the final data, top balanced to the partitions
======================================================

``make own-checks`` on the final netlists of the three levels' whole sign-off runs of this session (build/signoff:
ste_tile of runs/ste_tile_clock_leaves.rst, Run ste_tile_clock_layers;
ste_xbar of runs/ste_xbar_route.rst, Run ste_xbar_eco_margin; bressay_ste
of runs/bressay_ste_rebuild.rst, Run bressay_ste_partition_balance): the same chains and
flop counts as above, every pattern shifted through.

.. code-block:: text

   scan_shift_simulation ste_tile: PASS 2 chains, 1945 flops shifted (build/ste_tile/views/ste_tile.v)
   scan_shift_simulation ste_xbar: PASS 2 chains, 2090 flops shifted (build/ste_xbar/views/ste_xbar.v)
   scan_shift_simulation bressay_ste: PASS 12 chains, 11757 flops shifted (build/bressay_ste/views/bressay_ste.v)
