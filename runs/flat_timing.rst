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

7. Run on the closure data, and the partitions' boundary
=========================================================

``make own-checks`` ran the check on the whole sign-off runs of this
session (runs/ste_tile_closure.rst, Run ste_tile_clock_repeaters;
runs/ste_xbar_route.rst, Run ste_xbar_clock_rule;
runs/bressay_ste_closure.rst). The top's nets to the partitions' pins are
now held to 100 ps at SS by the models' limits, and the models are written
at that input slew. Every loaded net had parasitics.

.. table:: Flat slack on the closure data (ps)

   =========  ======  ======  ======  =================
   Session    Judged  WNS     TNS     Failing endpoints
   =========  ======  ======  ======  =================
   func SS    setup   +5.8    0       0
   shift SS   setup   +42.9   0       0
   func FF    hold    +2.9    0       0
   shift FF   hold    +2.9    0       0
   =========  ======  ======  ======  =================

The check passes. Setup at SS in func mode is worst in the top (+5.8 ps)
and u_tile3 (+6.9 ps), where scan_in[6] reaches the first register of a
chain, against -243.3 ps on that kind of path before; the tiles are at
+25.1 ps otherwise and the crossbar at +34.4 ps. Hold at FF is +2.9 ps in
the tiles (+1.4 ps in the tile's own run), +4.6 ps in the crossbar (+4.6
ps alone) and +7.9 ps in the top. The planted fault was not run again on
this data.

The boundary check (scripts/boundary_slack.tcl, ``make
own-boundary_slack``) times every partition pin twice: with the top on the
partitions' timing models, as sign-off times the top, and flat. The tables
below are its output on this data (build/own/boundary_slack/table.rst),
copied unchanged. The check fails at the specification's bound of 30 ps
(section 4.7) on the scan pins alone, 12 pin checks of the tiles and 1 of
the crossbar: scan_en in shift mode reads up to 98.3 ps better in the model
(with more than 4 ns left) and scan_in up to 40.1 ps better in func mode.
Every functional pin is within 20.9 ps for setup and 29.4 ps for hold.
Before the models were written at 100 ps of input slew, the same check on
the last sign-off data gave up to 353.2 ps (u_tile3/scan_in[1]) and 5,967
pin checks over 25 ps. It was seen to fail on a bad input (one tile's
parasitics left out, tests/faults/boundary_slack_spef_left_out.patch)
with 13,063 loaded nets unannotated.

Slack at each partition pin, with the top timed on the partitions' Liberty
views (view) and with every level's netlist and parasitics (flat), and the
difference view minus flat, so that a positive difference is a view more
optimistic than flat. Setup is read at SS and hold at FF. Each table lists
the ten pins with the least flat slack.

.. table:: u_tile0, func mode, setup at SS (ps)

   ===========  ======  ======  ==========
   Pin          View    Flat    Difference
   ===========  ======  ======  ==========
   scan_in[0]   +139.1  +106.9  +32.2
   scan_in[1]   +225.6  +197.0  +28.6
   rsp_o[137]   +220.7  +229.7  -9.0
   scan_out[0]  +243.9  +265.0  -21.1
   rsp_o[68]    +297.3  +305.1  -7.8
   req_i[107]   +323.9  +318.8  +5.1
   req_i[79]    +326.7  +321.5  +5.2
   req_i[96]    +340.3  +336.5  +3.8
   rsp_o[48]    +331.3  +339.9  -8.6
   scan_out[1]  +320.9  +341.9  -21.0
   ===========  ======  ======  ==========

.. table:: u_tile0, func mode, hold at FF (ps)

   ===============  ======  ======  ==========
   Pin              View    Flat    Difference
   ===============  ======  ======  ==========
   rsp_o[83]        +103.7  +86.9   +16.8
   rsp_o[86]        +107.8  +90.7   +17.1
   rsp_o[97]        +109.3  +92.4   +16.9
   rsp_o[90]        +109.5  +94.0   +15.5
   rsp_o[103]       +113.5  +97.1   +16.4
   wbus_data_i[11]  +108.4  +97.2   +11.2
   rsp_o[95]        +114.8  +97.4   +17.4
   rsp_o[107]       +114.8  +98.6   +16.2
   rsp_o[110]       +115.1  +99.7   +15.4
   rsp_o[78]        +118.2  +101.2  +17.0
   ===============  ======  ======  ==========

.. table:: u_tile0, shift mode, setup at SS (ps)

   ===========  =======  =======  ==========
   Pin          View     Flat     Difference
   ===========  =======  =======  ==========
   scan_en      +4105.7  +4008.5  +97.2
   scan_in[0]   +7339.1  +7306.9  +32.2
   scan_out[0]  +7293.9  +7315.0  -21.1
   scan_out[1]  +7370.9  +7391.9  -21.0
   scan_in[1]   +7425.6  +7397.0  +28.6
   rsp_o[137]   +9220.7  +9229.7  -9.0
   rsp_o[68]    +9297.3  +9305.1  -7.8
   req_i[107]   +9323.9  +9318.8  +5.1
   req_i[79]    +9326.7  +9321.5  +5.2
   req_i[96]    +9340.3  +9336.5  +3.8
   ===========  =======  =======  ==========

.. table:: u_tile0, shift mode, hold at FF (ps)

   ===============  ======  ======  ==========
   Pin              View    Flat    Difference
   ===============  ======  ======  ==========
   rsp_o[83]        +103.7  +86.9   +16.8
   rsp_o[86]        +107.8  +90.7   +17.1
   rsp_o[97]        +109.3  +92.4   +16.9
   rsp_o[90]        +109.5  +94.0   +15.5
   rsp_o[103]       +113.5  +97.1   +16.4
   wbus_data_i[11]  +108.4  +97.2   +11.2
   rsp_o[95]        +114.8  +97.4   +17.4
   rsp_o[107]       +114.8  +98.6   +16.2
   rsp_o[110]       +115.1  +99.7   +15.4
   rsp_o[78]        +118.2  +101.2  +17.0
   ===============  ======  ======  ==========

.. table:: u_tile1, func mode, setup at SS (ps)

   ===============  ======  ======  ==========
   Pin              View    Flat    Difference
   ===============  ======  ======  ==========
   scan_in[0]       +73.1   +40.2   +32.9
   scan_in[1]       +67.9   +43.8   +24.1
   scan_out[0]      +39.9   +61.0   -21.1
   scan_out[1]      +61.8   +83.1   -21.3
   rbus_data_o[3]   +228.8  +225.0  +3.8
   rsp_o[137]       +218.7  +227.3  -8.6
   rbus_data_o[11]  +241.2  +237.3  +3.9
   rbus_data_o[13]  +250.2  +246.6  +3.6
   rbus_data_o[8]   +261.7  +258.0  +3.7
   rbus_data_o[4]   +277.3  +273.6  +3.7
   ===============  ======  ======  ==========

.. table:: u_tile1, func mode, hold at FF (ps)

   ==========  ======  ======  ==========
   Pin         View    Flat    Difference
   ==========  ======  ======  ==========
   rsp_o[80]   +100.8  +85.9   +14.9
   rsp_o[99]   +105.3  +88.8   +16.5
   rsp_o[95]   +108.3  +91.5   +16.8
   rsp_o[81]   +109.8  +93.5   +16.3
   rsp_o[100]  +109.1  +94.1   +15.0
   rsp_o[90]   +110.0  +94.6   +15.4
   rsp_o[107]  +112.1  +96.3   +15.8
   rsp_o[31]   +115.8  +99.9   +15.9
   rsp_o[77]   +117.8  +101.2  +16.6
   rsp_o[126]  +120.3  +104.5  +15.8
   ==========  ======  ======  ==========

.. table:: u_tile1, shift mode, setup at SS (ps)

   ===============  =======  =======  ==========
   Pin              View     Flat     Difference
   ===============  =======  =======  ==========
   scan_en          +3631.1  +3533.1  +98.0
   scan_out[0]      +7089.9  +7111.0  -21.1
   scan_out[1]      +7111.8  +7133.1  -21.3
   scan_in[0]       +7273.1  +7240.2  +32.9
   scan_in[1]       +7267.9  +7243.8  +24.1
   rbus_data_o[3]   +9228.8  +9225.0  +3.8
   rsp_o[137]       +9218.7  +9227.3  -8.6
   rbus_data_o[11]  +9241.2  +9237.3  +3.9
   rbus_data_o[13]  +9250.2  +9246.6  +3.6
   rbus_data_o[8]   +9261.7  +9258.0  +3.7
   ===============  =======  =======  ==========

.. table:: u_tile1, shift mode, hold at FF (ps)

   ==========  ======  ======  ==========
   Pin         View    Flat    Difference
   ==========  ======  ======  ==========
   rsp_o[80]   +100.8  +85.9   +14.9
   rsp_o[99]   +105.3  +88.8   +16.5
   rsp_o[95]   +108.3  +91.5   +16.8
   rsp_o[81]   +109.8  +93.5   +16.3
   rsp_o[100]  +109.1  +94.1   +15.0
   rsp_o[90]   +110.0  +94.6   +15.4
   rsp_o[107]  +112.1  +96.3   +15.8
   rsp_o[31]   +115.8  +99.9   +15.9
   rsp_o[77]   +117.8  +101.2  +16.6
   rsp_o[126]  +120.3  +104.5  +15.8
   ==========  ======  ======  ==========

.. table:: u_tile2, func mode, setup at SS (ps)

   ===========  ======  ======  ==========
   Pin          View    Flat    Difference
   ===========  ======  ======  ==========
   scan_in[0]   +119.8  +90.5   +29.3
   scan_in[1]   +186.6  +161.4  +25.2
   rsp_o[137]   +169.0  +175.8  -6.8
   scan_out[0]  +223.0  +244.1  -21.1
   rsp_o[68]    +238.1  +244.4  -6.3
   rsp_o[13]    +316.5  +323.2  -6.7
   rsp_o[105]   +320.8  +323.9  -3.1
   rsp_o[39]    +318.6  +325.6  -7.0
   rsp_o[33]    +326.6  +329.5  -2.9
   rsp_o[48]    +323.0  +332.0  -9.0
   ===========  ======  ======  ==========

.. table:: u_tile2, func mode, hold at FF (ps)

   ===============  ======  =====  ==========
   Pin              View    Flat   Difference
   ===============  ======  =====  ==========
   wbus_data_i[15]  +67.1   +57.5  +9.6
   wbus_data_i[9]   +68.8   +58.7  +10.1
   wbus_data_i[11]  +69.8   +59.4  +10.4
   wbus_data_i[14]  +75.5   +67.1  +8.4
   wbus_data_i[12]  +83.0   +73.2  +9.8
   wbus_data_i[10]  +83.9   +73.9  +10.0
   wbus_data_i[2]   +84.4   +75.2  +9.2
   wbus_data_i[1]   +86.4   +75.4  +11.0
   req_i[2]         +102.0  +77.5  +24.5
   wbus_data_i[6]   +87.7   +78.3  +9.4
   ===============  ======  =====  ==========

.. table:: u_tile2, shift mode, setup at SS (ps)

   ===========  =======  =======  ==========
   Pin          View     Flat     Difference
   ===========  =======  =======  ==========
   scan_en      +4186.4  +4088.1  +98.3
   scan_in[0]   +7319.8  +7290.5  +29.3
   scan_out[0]  +7273.0  +7294.1  -21.1
   scan_in[1]   +7386.6  +7361.4  +25.2
   scan_out[1]  +7377.5  +7398.5  -21.0
   rsp_o[137]   +9169.0  +9175.8  -6.8
   rsp_o[68]    +9238.1  +9244.4  -6.3
   rsp_o[13]    +9316.5  +9323.2  -6.7
   rsp_o[105]   +9320.8  +9323.9  -3.1
   rsp_o[39]    +9318.6  +9325.6  -7.0
   ===========  =======  =======  ==========

.. table:: u_tile2, shift mode, hold at FF (ps)

   ===============  ======  =====  ==========
   Pin              View    Flat   Difference
   ===============  ======  =====  ==========
   wbus_data_i[15]  +67.1   +57.5  +9.6
   wbus_data_i[9]   +68.8   +58.7  +10.1
   wbus_data_i[11]  +69.8   +59.4  +10.4
   wbus_data_i[14]  +75.5   +67.1  +8.4
   wbus_data_i[12]  +83.0   +73.2  +9.8
   wbus_data_i[10]  +83.9   +73.9  +10.0
   wbus_data_i[2]   +84.4   +75.2  +9.2
   wbus_data_i[1]   +86.4   +75.4  +11.0
   req_i[2]         +102.0  +77.5  +24.5
   wbus_data_i[6]   +87.7   +78.3  +9.4
   ===============  ======  =====  ==========

.. table:: u_tile3, func mode, setup at SS (ps)

   ===============  ======  ======  ==========
   Pin              View    Flat    Difference
   ===============  ======  ======  ==========
   scan_in[0]       +47.0   +6.9    +40.1
   scan_in[1]       +111.8  +79.6   +32.2
   scan_out[0]      +90.0   +110.6  -20.6
   scan_out[1]      +137.6  +158.1  -20.5
   rsp_o[137]       +175.4  +182.1  -6.7
   rsp_o[68]        +251.8  +258.3  -6.5
   rbus_data_o[3]   +278.5  +274.5  +4.0
   rbus_data_o[11]  +295.8  +291.8  +4.0
   rbus_data_o[6]   +299.9  +295.6  +4.3
   rbus_valid_o     +301.0  +297.1  +3.9
   ===============  ======  ======  ==========

.. table:: u_tile3, func mode, hold at FF (ps)

   ===============  ======  ======  ==========
   Pin              View    Flat    Difference
   ===============  ======  ======  ==========
   rsp_o[97]        +121.5  +105.3  +16.2
   req_i[2]         +133.4  +110.2  +23.2
   req_i[91]        +134.2  +110.7  +23.5
   req_i[4]         +136.6  +112.1  +24.5
   req_i[54]        +139.3  +114.0  +25.3
   req_i[89]        +136.9  +114.6  +22.3
   wbus_data_i[14]  +122.6  +114.6  +8.0
   rsp_o[100]       +129.7  +115.2  +14.5
   wbus_data_i[15]  +119.4  +115.2  +4.2
   req_i[26]        +140.0  +116.3  +23.7
   ===============  ======  ======  ==========

.. table:: u_tile3, shift mode, setup at SS (ps)

   ===============  =======  =======  ==========
   Pin              View     Flat     Difference
   ===============  =======  =======  ==========
   scan_en          +4066.9  +3970.9  +96.0
   scan_out[0]      +7140.0  +7160.6  -20.6
   scan_in[0]       +7247.0  +7206.9  +40.1
   scan_out[1]      +7187.6  +7208.1  -20.5
   scan_in[1]       +7311.8  +7279.6  +32.2
   rsp_o[137]       +9175.4  +9182.1  -6.7
   rsp_o[68]        +9251.8  +9258.3  -6.5
   rbus_data_o[3]   +9278.5  +9274.5  +4.0
   rbus_data_o[11]  +9295.8  +9291.8  +4.0
   rbus_data_o[6]   +9299.9  +9295.6  +4.3
   ===============  =======  =======  ==========

.. table:: u_tile3, shift mode, hold at FF (ps)

   ===============  ======  ======  ==========
   Pin              View    Flat    Difference
   ===============  ======  ======  ==========
   rsp_o[97]        +121.5  +105.3  +16.2
   req_i[2]         +133.4  +110.2  +23.2
   req_i[91]        +134.2  +110.7  +23.5
   req_i[4]         +136.6  +112.1  +24.5
   req_i[54]        +139.3  +114.0  +25.3
   req_i[89]        +136.9  +114.6  +22.3
   wbus_data_i[14]  +122.6  +114.6  +8.0
   rsp_o[100]       +129.7  +115.2  +14.5
   wbus_data_i[15]  +119.4  +115.2  +4.2
   req_i[26]        +140.0  +116.3  +23.7
   ===============  ======  ======  ==========

.. table:: u_xbar, func mode, setup at SS (ps)

   ===============  ======  ======  ==========
   Pin              View    Flat    Difference
   ===============  ======  ======  ==========
   scan_in[1]       +179.1  +162.3  +16.8
   bank_rsp_i[413]  +169.0  +175.8  -6.8
   bank_rsp_i[551]  +175.4  +182.1  -6.7
   bank_rsp_i[275]  +218.7  +227.3  -8.6
   bank_rsp_i[137]  +220.7  +229.7  -9.0
   scan_in[0]       +244.4  +229.7  +14.7
   bank_rsp_i[344]  +238.1  +244.4  -6.3
   bank_rsp_i[482]  +251.8  +258.3  -6.5
   bank_rsp_i[206]  +265.0  +274.2  -9.2
   bank_req_o[218]  +287.7  +285.1  +2.6
   ===============  ======  ======  ==========

.. table:: u_xbar, func mode, hold at FF (ps)

   ===============  =====  =====  ==========
   Pin              View   Flat   Difference
   ===============  =====  =====  ==========
   lane_req_i[40]   +34.6  +30.3  +4.3
   lane_rsp_o[344]  +38.9  +30.8  +8.1
   lane_rsp_o[418]  +38.8  +31.1  +7.7
   lane_req_i[336]  +41.0  +31.8  +9.2
   lane_rsp_o[444]  +40.2  +32.5  +7.7
   lane_rsp_o[433]  +40.4  +32.7  +7.7
   lane_rsp_o[532]  +39.9  +33.2  +6.7
   lane_rsp_o[496]  +40.1  +33.5  +6.6
   lane_rsp_o[358]  +40.0  +33.5  +6.5
   lane_req_i[16]   +38.2  +33.6  +4.6
   ===============  =====  =====  ==========

.. table:: u_xbar, shift mode, setup at SS (ps)

   ===============  =======  =======  ==========
   Pin              View     Flat     Difference
   ===============  =======  =======  ==========
   scan_en          +5005.3  +4946.9  +58.4
   scan_out[1]      +7315.4  +7336.2  -20.8
   scan_in[1]       +7379.1  +7362.3  +16.8
   scan_out[0]      +7390.4  +7411.3  -20.9
   scan_in[0]       +7444.4  +7429.7  +14.7
   bank_rsp_i[413]  +9169.0  +9175.8  -6.8
   bank_rsp_i[551]  +9175.4  +9182.1  -6.7
   bank_rsp_i[275]  +9218.7  +9227.3  -8.6
   bank_rsp_i[137]  +9220.7  +9229.7  -9.0
   bank_rsp_i[344]  +9238.1  +9244.4  -6.3
   ===============  =======  =======  ==========

.. table:: u_xbar, shift mode, hold at FF (ps)

   ===============  =====  =====  ==========
   Pin              View   Flat   Difference
   ===============  =====  =====  ==========
   lane_req_i[40]   +34.6  +30.3  +4.3
   lane_rsp_o[344]  +38.9  +30.8  +8.1
   lane_rsp_o[418]  +38.8  +31.1  +7.7
   lane_req_i[336]  +41.0  +31.8  +9.2
   lane_rsp_o[444]  +40.2  +32.5  +7.7
   lane_rsp_o[433]  +40.4  +32.7  +7.7
   lane_rsp_o[532]  +39.9  +33.2  +6.7
   lane_rsp_o[496]  +40.1  +33.5  +6.6
   lane_rsp_o[358]  +40.0  +33.5  +6.5
   lane_req_i[16]   +38.2  +33.6  +4.6
   ===============  =====  =====  ==========

The largest difference of each partition, over both modes and checks, is
listed below.

.. table:: Largest difference per partition (ps)

   =========  =======  =====  =====  =======  =======  ==========
   Partition  Pin      Mode   Check  View     Flat     Difference
   =========  =======  =====  =====  =======  =======  ==========
   u_tile0    scan_en  shift  setup  +4105.7  +4008.5  +97.2
   u_tile1    scan_en  shift  setup  +3631.1  +3533.1  +98.0
   u_tile2    scan_en  shift  setup  +4186.4  +4088.1  +98.3
   u_tile3    scan_en  shift  setup  +4066.9  +3970.9  +96.0
   u_xbar     scan_en  shift  setup  +5005.3  +4946.9  +58.4
   =========  =======  =====  =====  =======  =======  ==========

8. Run boundary_views: models with their inner derate
======================================================

The models of the run of record missed the boundary bound on the scan
pins alone (runs/signoff_closure.rst). A session of the model writer with
the derates set and unset showed that write_timing_model gives the same
arcs either way (scan_en's setup arc at SS read 1,575.6 ps both times),
and the top derates the models' delay arcs but not their setup and hold
arcs. The abstract stage (flow/abstract.tcl) now shifts each input's setup
and hold arcs by the difference that the derates make to the worst path
from the pin, and gives the FF model's output arcs the earliest arrival of
each edge (FLW-0080). The models of the run of record's tile and crossbar
were written again from their final databases with this stage, and
``make own-boundary_slack`` ran with TIMING_VIEWS pointing at them and the
run of record's sign-off data otherwise.

.. code-block:: text

   boundary_slack ste_tile: PASS view slack above flat by at most +21.8 ps at u_tile1/scan_out[1] (func hold), 0 pin checks over 30 ps, 0 slacks not read, 0 loaded nets unannotated in the worst session
   boundary_slack ste_xbar: PASS view slack above flat by at most +21.5 ps at u_xbar/scan_out[0] (func hold), 0 pin checks over 30 ps, 0 slacks not read, 0 loaded nets unannotated in the worst session
   boundary_slack bressay_ste: PASS 0 loaded nets unannotated in the worst session

.. table:: Largest view-minus-flat difference by pin kind, Run boundary_views (ps)

   ===========================  ================  ===============
   Pin and check                Run of record     boundary_views
   ===========================  ================  ===============
   scan_en, shift setup         +102.6            +1.8
   scan_in, setup               +36.9             +7.2
   scan_out, hold at FF         +31.1             +21.8
   Functional pins, setup       +21.8             +4.2
   Functional pins, hold        +27.3             +1.7
   Most pessimistic pin         -23.7             -34.2
   ===========================  ================  ===============

The models now read some pins up to 34.2 ps worse than flat
(u_tile3/scan_in[1] hold in func mode), which costs the top margin but
not correctness. The top of this run was not routed on these models; the
run of record that follows builds every level with them.
