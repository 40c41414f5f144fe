..
   ==========================================================================
   flat_timing.rst  own flat timing of all levels
   ==========================================================================

=================
Flat timing
=================

1. Method
=========

``make own-flat_timing`` times the whole design flat in OpenSTA. Each
session reads the kit's Liberty of one corner with the SRAMs' typical
views, the final netlists of ste_tile, ste_xbar and bressay_ste, links
bressay_ste with the partitions as logic, and reads the top's SPEF and
one partition SPEF for each of u_tile0 to u_tile3 and u_xbar (read_spef
-path). The top's SDC of the mode is then read with the clock tree taken
as built, so that every clock is propagated and the port budgets count
from the flat mean arrival. Setup is judged at SS and hold at FF, in
func and shift mode, four sessions in all.

The check fails on a negative slack at any endpoint, and on any driver
whose net has a load but no parasitics in report_parasitic_annotation.
Unloaded nets without parasitics (unread SRAM outputs and address bits)
are counted apart. Each session also lists the ten worst paths that
cross a partition pin, with the instances they pass, and writes the three
worst in full to a .paths file beside its results.

2. Run on development data
==========================

No level had a routed database or a full sign-off run while the check was
written. It was run on netlists and placement-estimated SPEF written from
the partitions' 6_cts.odb and the top's 5_place.odb
(``TIMING_DATA=build/own/dev_cts``). The top has no clock tree there, so
its clock port drives 676 loads and the partitions' clock pins unbuffered,
and the slack below shows that state, not the design's.

.. table:: Flat slack on development data (ps)

   =========  ======  ========  ==========  =================
   Session    Judged  WNS       TNS         Failing endpoints
   =========  ======  ========  ==========  =================
   func SS    setup   -2,708.6  -1,872,583  7,826
   shift SS   setup   -963.3    -963        1
   func FF    hold    -2,197.5  -2,173,938  10,662
   shift FF   hold    -2,197.5  -2,669,937  11,555
   =========  ======  ========  ==========  =================

Every loaded net was annotated in every session, and 723 unloaded drivers
had no parasitics. The worst hold path across a boundary ran from tile 2's
read-back register to the update engine, whose clock comes straight from
the port::

   func_FF   worst hold across a boundary -925.3 ps, u_tile2>bressay_ste,
             u_tile2/rbus_data_o[15]$_DFF_P_/QN to u_engine.beat_data_q[15]$_DFF_P_/D

3. Planted fault
================

``tests/faults/flat_timing_spef_left_out.patch`` leaves the crossbar's
SPEF out of the session. On the same data the check then reported 15,954
loaded nets without parasitics in every session and failed at the top's
line::

   shift_FF  15954 loaded nets without parasitics
   flat_timing bressay_ste: FAIL setup -2693.7 ps (bressay_ste func_SS), ...

4. Not yet checked
==================

The run on the final netlists and extracted SPEF of all three levels is
still to be made. The closing notes put hold inside a block 4 to 6 ps worse
flat than alone on ASAP7, and that comparison with the partitions' own
sign-off slack can only be read from the final run.

5. Run on the final data
========================

``make own-checks`` ran the check on the final netlists and extracted SPEF
of the three levels as the whole sign-off runs wrote them (build/signoff:
ste_tile of runs/ste_tile_clock_leaves.rst, ste_xbar of
runs/ste_xbar_route.rst, section Run ste_xbar_lane_pins, and bressay_ste
of runs/bressay_ste_rebuild.rst, section Run bressay_ste_sram_vias). Every
loaded net had parasitics; 806 unloaded nets had none. A first run on the
top of section Run bressay_ste_final read setup -156.4 ps and hold
-8.6 ps; the figures below are the final top's.

.. table:: Flat slack on the final data (ps)

   =========  ======  ======  ========  =================
   Session    Judged  WNS     TNS       Failing endpoints
   =========  ======  ======  ========  =================
   func SS    setup   -135.1  -2,049.6  74
   shift SS   setup   +153.1  0         0
   func FF    hold    -6.5    -12.7     3
   shift FF   hold    -6.5    -12.7     3
   =========  ======  ======  ========  =================

By region, setup at SS in func mode is worst in the top (-135.1 ps), then
u_tile1 (-61.2), u_tile3 (-58.1), u_tile0 (-10.3), u_tile2 (+5.1) and
u_xbar (+7.6); hold at FF is worst in the top (-6.5) and in u_tile2
(-0.2, core_reset_n_q to u_tile2/tile_rst_n). The check fails.

A separate sta session over the same data (not committed) listed the
worst setup endpoints: ing_req_0[55] to the request gate's enable of
u_ing_station0 (-135.1 ps), and the same path of station 1 (-113.0 ps).
Their input delay counts from the register at the mean clock arrival of
the whole design, which is a tile register at 636.0 ps at SS, while the top's own registers sit near 459 ps (their mean in the
clock tree stage). The top's tree balances the top's registers to their
own mean, not to the partitions' registers as the architecture asks, so
every port budget of the top loses about 150 ps when timed flat. The
paths from scan_in into u_tile1 and u_tile3 in func mode (-61.2 and
-58.1 ps) count from the same reference. The sign-off run of the top,
which reads the partitions' Liberty views, met setup.

The planted fault was not run again on this data, which fails unpatched.

6. Run on the final data, top balanced to the partitions
========================================================

``make own-checks`` ran the check again on the three levels' whole sign-off runs of this session (build/signoff:
ste_tile of runs/ste_tile_clock_leaves.rst, Run ste_tile_clock_layers;
ste_xbar of runs/ste_xbar_route.rst, Run ste_xbar_eco_margin; bressay_ste
of runs/bressay_ste_rebuild.rst, Run bressay_ste_partition_balance). The partitions' clock
pins now hang on the trunk's end and the top's tree and the crossbar's pin
are delayed to the tiles' registers. Every loaded net had parasitics.

.. table:: Flat slack on the final data, top balanced to the partitions (ps)

   =========  ======  ======  ======  =================
   Session    Judged  WNS     TNS     Failing endpoints
   =========  ======  ======  ======  =================
   func SS    setup   -243.3  -376.6  2
   shift SS   setup   +149.7  0       0
   func FF    hold    +2.4    0       0
   shift FF   hold    +2.4    0       0
   =========  ======  ======  ======  =================

Hold is met at FF everywhere, across the crossbar to tile boundary too
(u_xbar +2.4 ps, the tiles +4.3 ps, the top +3.2 ps). Setup at SS in
func mode is met in the top (+8.7 ps), u_tile0 (+27.0), u_tile2 (+27.0)
and u_xbar (+95.9); the top's port paths that failed by 135.1 ps now
pass. Two endpoints fail, both scan paths timed at the functional period:
scan_in[7] to u_tile3/rsp_o[0] (SI) at -243.3 ps and scan_in[3] to
u_tile1/rsp_o[0] (SI) at -133.3 ps. On the first, the top's input buffer
drives 69 fF of wire to the tile, and the tile's hold buffer behind its
scan_in pin (HB4xp67) with the wire before it takes 767.7 ps; with the
tiles' registers no longer 150 to 200 ps later than the top's, the path
has lost that margin (it read -58.1 ps before). The top's sign-off run,
which times the tile's scan_in pins through the tile's Liberty view (setup
-180 ps at the pin), met setup, so the view does not carry this path's
flat delay. scan_en is 0 in func mode, so the SI pins are not selected;
in shift mode the same paths pass (+149.7 ps). The check fails; the
design and the check are unchanged.

The planted fault (tests/faults/flat_timing_spef_left_out.patch, brought
up to the current scripts/flat_design.tcl, whose read loop had moved into
a procedure) was run on this data in a separate worktree
(``make own-flat_timing TIMING_OUT=...``). It failed the lines that pass
unpatched::

   flat_timing ste_xbar: FAIL setup 294.3 ps (u_xbar func_SS), hold -1.7 ps (u_xbar func_FF)
   flat_timing bressay_ste: FAIL setup 16.3 ps (bressay_ste func_SS), hold -14.1 ps (bressay_ste func_FF), 16352 loaded nets unannotated
