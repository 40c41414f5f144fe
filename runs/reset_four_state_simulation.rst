..
   ==========================================================================
   reset_four_state_simulation.rst  four-state reset simulation of the top
   ==========================================================================

==============================
Four-state reset simulation
==============================

``make own-reset_four_state_simulation`` simulates bressay_ste in Icarus
Verilog from a state in which every register and every SRAM word is
unknown, and fails if a control or response output is unknown after reset
or differs from the value that the interface description gives it. It runs
on the RTL and on the final gate netlists of the top and both partitions,
linked. A missing final netlist fails the check. ``SIM_STAGE=5_place``
writes the netlists from the placed databases instead.

1. Sources
==========

Icarus parses the RTL directly, so no Yosys netlist stands in for it. The
RTL still hides some unknowns, because an ``if`` on an unknown condition
takes its else branch, and the gate netlist with the kit's cell models is
run for that reason too. Its logic propagates an unknown through every
gate, which is pessimistic but never hides one. The kit's clock gate model
serves both. The SRAM macros use a four-state model of the kit's behaviour:
the array and the read port start unknown, a read returns the stored word,
a cycle without chip enable leaves the read port unknown, and an unknown
enable or address spoils the read port and every word that a write could
reach. Unlike the kit's model, a write replaces the word instead of ORing
into it.

2. Counted outputs
==================

The outputs counted are those that a pipeline or the AXI master acts on
without a qualifier. Each is sampled in the middle of every clk cycle from
the release of the reset to the end of the run.

.. table:: Counted outputs

   ===================================  =============================================
   Output                               Required after reset
   ===================================  =============================================
   s_axi_awready, wready, arready       known
   s_axi_bvalid, rvalid                 known, 0 with no transfer open
   s_axi_bresp, rresp                   known
   s_axi_rdata                          known while rvalid is 1
   ing_rsp_0..3, egr_rsp_0..3           known, all zero or the not-looked-up code
   active_version                       known, 0 after both resets, kept by one alone
   ===================================  =============================================

``s_axi_rdata`` with rvalid at 0 and ``scan_out`` in functional mode are not
defined by the interface description and are not counted. While the
control domain is in reset, from its third ctl_clk edge, none of the AXI
ready or valid outputs may be 1.

3. Runs
=======

Every run starts with both resets held low together for their minimum
lengths (16 clk cycles and 8 ctl_clk cycles) with both clocks running. The
responses of lookups in mid-traffic read tables that were never written,
so they are unknown until a reset clears the pipeline. After a reset the
testbench therefore sends only requests before the first idle cycle, which
must answer with the not-looked-up code (ecc 3'b111, hit 0, action 0).
``s_axi_bready`` and ``s_axi_rready`` are 0 outside transfers, so no
response register is cleared by a ready handshake.

.. table:: Runs

   ========  ===============================================================
   Run       Sequence and checks
   ========  ===============================================================
   both      Both resets from the unknown state. Requests from the fifth
             edge, an AXI read of ID from the first ctl_clk edge (address
             taken within 8 cycles), STATUS read, active_version 0.
   core      Both resets, COMMIT, then lookups and an idle cycle every 16
             cycles, then rst_n alone in mid-traffic while a STATUS read
             is open. The read completes, requests from the fifth edge get
             the not-looked-up code, CORE_RESET reads 1 and active_version
             keeps 1.
   control   Both resets, COMMIT, then lookups, then ctl_rst_n alone with a
             write address open. RETIRE_CYCLES reads its reset value 1024
             from the first ctl_clk edge, active_version keeps 1.
   ========  ===============================================================

4. Results
==========

The results on the placed netlists are given below.

.. table:: Results on the RTL and the placed netlists (5_place.odb)

   ========  ===========  =================  ==========
   Run       RTL          Placed netlists    Run time
   ========  ===========  =================  ==========
   both      pass         pass               6 s
   core      pass         pass               11 s
   control   pass         pass               13 s
   ========  ===========  =================  ==========

The same six runs pass with the routed hand-off netlist of the tile, the
crossbar of 7_grt.odb and the placed top linked together.

.. code-block:: text

   28.6 ns: read ID = 53540104, response 00, address taken at ctl_clk edge 3
   1180.6 ns: read STATUS CORE_RESET = 00000045, response 00, address taken at ctl_clk edge 1
   reset_four_state_simulation bressay_ste: PASS rtl both pass, rtl core pass, rtl control pass,
   netlist both pass, netlist core pass, netlist control pass

5. Planted faults
=================

Removing the reset of the AXI slave's held write address flag
(``reset_four_state_simulation_axi_reset``) fails every RTL run with
``violation: AXI ready is aw x w 1 ar 1`` at 25 ns. Removing the reset of
``bvalid_q`` fails as well, once bready is held low outside transfers.
Removing the reset of a port station's valid delay line does not fail,
and rightly so: the line is fed from a register that is reset, so the
16-cycle reset flushes it before the release.

6. Not covered
==============

Lookups of written tables are not made, because writing them is the
testbench's job and would lengthen the run. The gate-level runs have no
delays, and the resets are applied at their minimum lengths only.

7. Run on the final netlists
============================

``make own-checks`` ran the simulation on the RTL and on the final
netlists of the three levels of the committed flow (the top of
runs/bressay_ste_rebuild.rst, sections Run bressay_ste_final and Run
bressay_ste_sram_vias, with the tile and crossbar they were built on).
Every run passed on both.

.. code-block:: text

   reset_four_state_simulation bressay_ste: PASS rtl both pass, rtl core pass, rtl control pass,
     netlist both pass, netlist core pass, netlist control pass

Run on the final data, top balanced to the partitions
======================================================

``make own-checks`` on the final netlists of the three levels' whole sign-off runs of this session (build/signoff:
ste_tile of runs/ste_tile_clock_leaves.rst, Run ste_tile_clock_layers;
ste_xbar of runs/ste_xbar_route.rst, Run ste_xbar_eco_margin; bressay_ste
of runs/bressay_ste_rebuild.rst, Run bressay_ste_partition_balance).

.. code-block:: text

   reset_four_state_simulation bressay_ste: PASS rtl both pass, rtl core pass, rtl control pass, netlist both pass,
     netlist core pass, netlist control pass (build/bressay_ste/views/bressay_ste.v, build/ste_tile/views/ste_tile.v,
     build/ste_xbar/views/ste_xbar.v)
