.. ==========================================================================
.. signoff_closure.rst  closure runs of make signoff from an empty build
.. ==========================================================================

Run signoff_closed: make signoff on the closure fixes
=====================================================

The closure fixes (runs/ste_tile_closure.rst, Run
ste_tile_hold_margins; runs/bressay_ste_closure.rst, Run
bressay_ste_long_wires; runs/flat_timing.rst, Run boundary_views) were run
as a whole from a clean clone of commit 08efd33 with an empty build folder
and the lock folder beside the clone, by
``make -j3 signoff SIGNOFF_FLAGS=--record``. The run started at 21:25 UTC
and took 140 minutes. Every level is SIGNOFF PASS, and every own check
passes but port-register skew. Make ended with status 2 for that check.

Two earlier starts of the same run were stopped. On commit 2c9e796, which
also gave the 145 pins with the raised hold figure the constraints' setup
uncertainty, the tile's tree stage failed legalization:

.. code-block:: text

   [INFO RSZ-0032] Inserted 17 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 5 instances:
   [INFO DPL-0035]  g_slot\[0\].bucket\[5\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Commit 58075cf kept the tile trial's timing up to routing and gave the
threshold-swap and final stages the constraints alone. Its start was
stopped at the tile's global route, because a check of its swap stage on
the trial's routed tile still left -9.6 ps: the hold list, read with the
raised hold figure, held every cell of that SRAM path. Commit 08efd33
reads the hold list with the constraints alone and allows 20 swap rounds.

Verdicts
--------

Sign-off printed the lines below.

.. code-block:: text

   SIGNOFF PASS ste_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ste_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bressay_ste: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of each level's sign-off are listed below.

.. table:: Sign-off figures, Run signoff_closed

   ===========================  ==============  ==============  ==============
   Figure                       ste_tile        ste_xbar        bressay_ste
   ===========================  ==============  ==============  ==============
   Verdict                      PASS            PASS            PASS
   Setup at SS                  +21.3 ps        +23.2 ps        +23.6 ps
   Hold at FF                   +6.0 ps         +4.6 ps         +7.7 ps
   Hold at SS                   +20.5 ps        +32.1 ps        +33.6 ps
   Mean insertion at SS         429.2 ps        221.4 ps        649.4 ps
   Clock slew at TT             36.6 ps         29.8 ps         46.5 ps
   Worst data slew at SS        319.6 ps        149.8 ps        84.2 ps of 100
   Worst data slew at FF        243.9 ps        88.7 ps         55.9 ps of 100
   Static drop (VDD, VSS)       0.98%, 0.86%    0.49%, 0.49%    1.72%, 1.74%
   Router violations            0               0               0
   Placed cells                 12,537          15,281          14,646
   Power at TT                  40.6 mW         10.6 mW         190.7 mW
   ===========================  ==============  ==============  ==============

The worst data slew is given as sign-off reports it, the pin with the
least slack against its own limit, which at the top is a tile input held
to 100 ps by the tile's model. The tile's scan-enable tree, at most 32
loads a driver, meets the library's 320 ps at every corner. The top's
repair split every net over 80 um, and no pin is over its limit.

Own checks
----------

The own checks printed the lines below.

.. code-block:: text

   ir_levels ste_tile: PASS VDD 0.983%, VSS 0.861% of a 1% share
   ir_levels ste_xbar: PASS VDD 0.488%, VSS 0.486% of a 1% share
   ir_levels bressay_ste: PASS VDD 1.720%, VSS 1.742% of a 2% share; with the partitions VDD 2.703% at u_tile2, VSS 2.603% at u_tile1 of 3%; bound with the top's worst drop 2.703%
   slvt_share ste_tile: PASS 0.22% SLVT, at most 25% (27 of 12537 cells, RVT 10177, LVT 2333, 9_final)
   slvt_share ste_xbar: PASS 0.15% SLVT, at most 25% (23 of 15281 cells, RVT 13652, LVT 1606, 9_final)
   slvt_share bressay_ste: PASS 0.16% SLVT, at most 25% (23 of 14646 cells, RVT 9696, LVT 4927, 9_final); with 4 x ste_tile and 1 x ste_xbar 0.19% (154 of 80075 cells)
   floorplan ste_tile: PASS 72.7% over rows (54.2% at 4_gpl, plan 52%), aspect 1.89:1, widest channel 10.03 um, top wire M6 (9_final)
   floorplan ste_xbar: PASS 70.1% over rows (50.2% at 4_gpl, plan 50%), aspect 2.43:1, top wire M6 (9_final)
   floorplan bressay_ste: PASS 12.5% over rows (6.2% at 4_gpl), aspect 1.77:1, widest channel 6.02 um, top wire M7 (9_final)
   idle_power bressay_ste: PASS ratio 7.68% (4.696 mW idle, 61.145 mW sustained)
   scan_shift_simulation ste_tile: PASS 2 chains, 1945 flops shifted (build/ste_tile/views/ste_tile.v)
   scan_shift_simulation ste_xbar: PASS 2 chains, 2090 flops shifted (build/ste_xbar/views/ste_xbar.v)
   reset_four_state_simulation bressay_ste: PASS rtl both pass, rtl core pass, rtl control pass, netlist both pass, netlist core pass, netlist control pass (build/bressay_ste/views/bressay_ste.v, build/ste_tile/views/ste_tile.v, build/ste_xbar/views/ste_xbar.v)
   flat_timing ste_tile: PASS setup 25.4 ps (u_tile0 func_SS), hold 6.0 ps (u_tile0 func_FF)
   flat_timing ste_xbar: PASS setup 34.4 ps (u_xbar func_SS), hold 4.6 ps (u_xbar func_FF)
   flat_timing bressay_ste: PASS setup 3.9 ps (bressay_ste func_SS), hold 7.7 ps (bressay_ste func_FF), 0 loaded nets unannotated
   clock_pin_slew ste_tile: PASS worst 66.0 ps of 75.0 at func_SS, u_tile0/clk_leaf_1672501/A, 0 pins over in the worst session
   clock_pin_slew ste_xbar: PASS worst 45.8 ps of 75.0 at func_SS, u_xbar/clkbuf_3_0__f_g_station[3].station_clk/A, 0 pins over in the worst session
   clock_pin_slew bressay_ste: PASS worst 67.6 ps of 75.0 at func_SS, lane_request[173]$_DFF_P_/CLK, 0 pins over in the worst session
   port_register_skew ste_tile: FAIL largest offset 58.0 ps against 50.0 (func_SS u_tile3 clk), 22 over the bar in all sessions
   port_register_skew ste_xbar: FAIL largest offset 58.0 ps against 50.0 (func_SS u_xbar clk), 23 over the bar in all sessions
   port_register_skew bressay_ste: FAIL largest offset 51.7 ps against 50.0 (func_SS ports clk), 2 over the bar in all sessions
   scan_shift_simulation bressay_ste: PASS 12 chains, 11757 flops shifted (build/bressay_ste/views/bressay_ste.v)
   boundary_slack ste_tile: PASS view slack above flat by at most +23.2 ps at u_tile1/scan_out[1] (func hold), 0 pin checks over 30 ps, 0 slacks not read, 0 loaded nets unannotated in the worst session
   boundary_slack ste_xbar: PASS view slack above flat by at most +22.8 ps at u_xbar/scan_out[0] (func hold), 0 pin checks over 30 ps, 0 slacks not read, 0 loaded nets unannotated in the worst session
   boundary_slack bressay_ste: PASS 0 loaded nets unannotated in the worst session

Run times
---------

The stages ended at the times below (start at 21:25 UTC). The tile's
route ran beside the crossbar's sign-off and another run of four threads.

.. table:: Stage times, Run signoff_closed

   ==============================  ==========
   Step                            Ended
   ==============================  ==========
   ste_xbar views                  21:47
   ste_tile detailed route         22:26
   ste_tile views                  22:28
   ste_xbar sign-off               22:17
   bressay_ste global route        22:41
   bressay_ste detailed route      22:57
   ste_tile sign-off               22:47
   bressay_ste sign-off            23:36
   Own checks                      23:45
   ==============================  ==========

Against the run before
----------------------

The figures of this run are listed beside those of the run before
(Run signoff_closure, below) and of the first full pass.

.. table:: Run signoff_closed against the runs before

   ==============================  ================  ==================  ==================
   Figure                          First full pass   signoff_closure     signoff_closed
   ==============================  ================  ==================  ==================
   Verdicts, tile/xbar/top         PASS/OPEN/OPEN    OPEN/PASS/FAIL      PASS/PASS/PASS
   Setup at SS, tile/xbar/top      +10.4/+8.8/+13.9  +26.1/+23.2/+17.4   +21.3/+23.2/+23.6
   Hold at FF, tile/xbar/top       +2.3/+2.4/+3.2    +1.7/+4.6/+5.8      +6.0/+4.6/+7.7
   Flat timing, setup              -243.3 ps         +5.7 ps             +3.9 ps
   Flat timing, hold               not recorded      +1.7 ps             +4.6 ps
   Clock-pin slew at SS, worst     131.4 ps          69.4 ps             67.6 ps
   Port-register offset, worst     63.1 ps           50.1 ps             58.0 ps
   Models against flat, worst      not measured      +102.6 ps           +23.2 ps
   Tile slew, worst                under 320 ps      338.9 ps at FF      319.6 ps at SS
   Top data slew at SS, worst      308.9 ps          153.3 ps            under 150 ps
   Placed cells, all levels        73,852            77,838              80,075
   ==============================  ================  ==================  ==================

Port-register skew
------------------

The own check of port-register skew fails on 22 tile registers and 2 top
registers. Flat at SS, the response registers (rsp_o) of u_tile2 and
u_tile3 sit up to 58.0 ps after the mean arrival of clk, and two top
registers on the crossbar's egress boundary (u_egr_station1.request_valid_q
and u_egr_station0.valid_delay_q[11]) 51.7 ps before it, against 50 ps.

.. code-block:: text

     func_SS   u_tile0 clk       580 registers, offsets   -47.3 to   34.8 ps, spread   82.1, bar  50.0, 0 over, 33 over 30 ps
     func_SS   u_tile2 clk       580 registers, offsets   -47.3 to   57.8 ps, spread  105.1, bar  50.0, 11 over, 53 over 30 ps
     func_SS   ports   clk      1024 registers, offsets   -51.7 to   23.4 ps, spread   75.1, bar  50.0, 2 over, 255 over 30 ps

Two causes add up. The tile's response registers sit behind their clock
gate about 35 ps after the tile's own mean, although the tree stage fed
that gate from one buffer further up (FLW-0073, -4.1 to 36.8 ps). At the
top, u_tile2 and u_tile3 are clocked 22 ps after u_tile0 and u_tile1,
one delay buffer, which the balance left within its half-buffer step at
placement and routing widened. The top's earliest registers moved from
50.1 to 51.7 ps before the mean, although the top was aimed 8 ps later,
because the later tiles moved the mean too. This is the third attempt on
this class that missed (a balance of the tile's port registers in its
own tree, the top balanced to the tiles' views, the top aimed 8 ps after
them), and it stays in signoff/pending with this figure.

Run signoff_closure: make signoff from an empty build
=====================================================

The closure flow was run once as a whole, from a clean clone of commit
6672f4c in a folder of its own with an empty build folder, by
``make -j3 signoff SIGNOFF_FLAGS=--record``. Make built the tile and the
crossbar side by side, signed each off while the top was built on their
views, signed off the top, and ran every own check. The run took
113 minutes and make ended with status 2, because the tile's and the top's
sign-off and two own checks did not pass. The clone had no lock folder
beside it, so sign-off's lock check read N/A in this run. It passes in CI,
where the lock is present.

An earlier start of the same run, on commit 9c46705, stopped at the tile's
global route after 10 minutes (Run ste_tile_long_nets in
runs/ste_tile_closure.rst). That commit split every tile net over 100 um
and raised the tile's hold margin. 6672f4c replaced both with BUFx6f input
buffers on the tile's long input nets.

Verdicts
--------

Sign-off printed the lines below.

.. code-block:: text

   SIGNOFF PASS ste_xbar: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ste_tile (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF FAIL bressay_ste (not signed off): 26 passed; failed: electrical; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The figures of each level's sign-off are listed below.

.. table:: Sign-off figures, Run signoff_closure

   ===========================  ==============  ==============  ==============
   Figure                       ste_tile        ste_xbar        bressay_ste
   ===========================  ==============  ==============  ==============
   Verdict                      OPEN            PASS            FAIL
   Setup at SS                  +26.1 ps        +23.2 ps        +17.4 ps
   Hold at FF                   +1.7 ps         +4.6 ps         +5.8 ps
   Mean insertion at SS         424.5 ps        221.4 ps        698.9 ps
   Port skew at SS              21.5 ps         25.4 ps         23.5 ps
   Clock slew at TT             31.8 ps         29.8 ps         47.7 ps
   Worst data slew at SS        318.7 ps        149.8 ps        153.3 ps
   Worst data slew at FF        338.9 ps        under 150 ps    140.5 ps
   Static drop (VDD, VSS)       0.99%, 0.86%    0.49%, 0.49%    1.72%, 1.74%
   Router violations            0               0               0
   Placed cells                 12,164          15,281          13,901
   Power at TT                  40.6 mW         10.6 mW         190.4 mW
   ===========================  ==============  ==============  ==============

The tile's slew at SS passes. The pin over the limit before,
input_key[13] of bank 1, is now driven by a BUFx6f and no longer appears
among the worst pins. Its electrical check is open on the fast and typical
corners instead:

.. code-block:: text

   slew/func/TT   4 pins over; worst load_slew1985/A 0.3206 ns (at most 0.32)
   slew/func/FF   33 pins over; worst load_slew1985/A 0.3389 ns (at most 0.32)

Every pin over the limit lies on three nets of the scan-enable tree, and
each net is a BUFx24 driving 60 to 100 flops' SE pins over resistive
M2 and M3 wire (net1988 has 4.7 kohm of segments and 10.9 fF of wire
behind 64 to 80 fF of pins). The driver's own slew is 25 ps, and the rest
comes from the wire. No flow stage saw this. The sessions that load both
corners read the extracted parasitics once, and they then reach the slow
corner alone. An sta session that read the same parasitics into each corner
by name (not committed) gave the same 33 pins as sign-off at FF, while
the same session with one read saw none. The flow's slew repair after
routing works by threshold swaps in a session with the slow corner alone,
and a threshold swap cannot mend a wire.

The top fails on two pins over its 150 ps data-slew limit at SS, 153.3 ps
at wire1427/A and 150.9 ps at wire2800/A, the repeaters of two long nets.
The last top had 149.9 ps. Its levels check is open because the tile's
run is OPEN.

Own checks
----------

The own checks printed the lines below.

.. code-block:: text

   scan_shift_simulation ste_tile: PASS 2 chains, 1945 flops shifted
   scan_shift_simulation ste_xbar: PASS 2 chains, 2090 flops shifted
   scan_shift_simulation bressay_ste: PASS 12 chains, 11757 flops shifted
   reset_four_state_simulation bressay_ste: PASS rtl both pass, rtl core pass, rtl control pass, netlist both pass, netlist core pass, netlist control pass
   flat_timing ste_tile: PASS setup 17.9 ps (u_tile3 func_SS), hold 1.7 ps (u_tile0 func_FF)
   flat_timing ste_xbar: PASS setup 34.4 ps (u_xbar func_SS), hold 4.6 ps (u_xbar func_FF)
   flat_timing bressay_ste: PASS setup 5.7 ps (bressay_ste func_SS), hold 5.8 ps (bressay_ste func_FF), 0 loaded nets unannotated
   clock_pin_slew ste_tile: PASS worst 49.1 ps of 75.0 at func_SS, u_tile0/clk_repeat_482220/A
   clock_pin_slew ste_xbar: PASS worst 45.8 ps of 75.0 at func_SS
   clock_pin_slew bressay_ste: PASS worst 69.4 ps of 75.0 at func_SS, lane_request[173]$_DFF_P_/CLK
   port_register_skew ste_tile: PASS largest offset 44.0 ps against 50.0 (func_SS u_tile0 clk)
   port_register_skew ste_xbar: FAIL largest offset 50.1 ps against 50.0 (func_SS u_xbar clk), 1 over the bar
   port_register_skew bressay_ste: FAIL largest offset 50.1 ps against 50.0 (func_SS ports clk), 1 over the bar
   boundary_slack ste_tile: FAIL view slack above flat by at most +102.6 ps at u_tile2/scan_en (shift setup), 20 pin checks over 30 ps
   boundary_slack ste_xbar: FAIL view slack above flat by at most +61.6 ps at u_xbar/scan_en (shift setup), 3 pin checks over 30 ps
   boundary_slack bressay_ste: PASS 0 loaded nets unannotated in the worst session
   floorplan ste_tile: PASS 71.4% over rows (54.2% at 4_gpl, plan 52%), aspect 1.89:1, widest channel 10.03 um, top wire M6
   floorplan ste_xbar: PASS 70.1% over rows (50.2% at 4_gpl, plan 50%), aspect 2.43:1, top wire M6
   floorplan bressay_ste: PASS 12.0% over rows (6.2% at 4_gpl), aspect 1.77:1, widest channel 6.02 um, top wire M7
   slvt_share bressay_ste: PASS 0.04% SLVT, at most 25%; with 4 x ste_tile and 1 x ste_xbar 0.06% (45 of 77838 cells)
   idle_power bressay_ste: PASS ratio 7.87% (4.768 mW idle, 60.549 mW sustained)
   ir_levels bressay_ste: PASS VDD 1.719%, VSS 1.741% of a 2% share; with the partitions VDD 2.712% at u_tile2, VSS 2.603% at u_tile1 of 3%

The top's clock-pin slew passes. The command queue SRAM's leaf buffer is
a BUFx12 and its pin is no longer among the worst. The register over the
port-register bar is u_egr_station1.request_valid_q, a top register on the
crossbar's egress boundary, which sits 50.1 ps before the flat mean of clk
at SS. The same register is counted under u_xbar and under the top's
ports, so both lines name it. The boundary check fails on the scan pins
alone, as before: scan_en up to 102.6 ps in shift mode, scan_in up to
36.9 ps and scan_out's hold up to 31.1 ps. Every functional pin stays
within 30 ps.

Run times
---------

The stages ran at the times below (start of the run at 14:47 UTC).

.. table:: Stage times, Run signoff_closure

   ===========  ==============================  =============================
   Level        Flow                            Sign-off
   ===========  ==============================  =============================
   ste_xbar     20 minutes, route 16 minutes    about 12 minutes
   ste_tile     40 minutes, route 31 minutes    about 12 minutes
   bressay_ste  32 minutes after the tile,      about 16 minutes
                route 15 minutes
   own checks                                   about 25 minutes
   ===========  ==============================  =============================

Against the first full pass
---------------------------

The table below sets this run against the first full pass, the sign-off
runs that preceded closure, and against the stage-by-stage closure
builds.

.. table:: Before and after, Run signoff_closure

   ==============================  ================  ==================  ================
   Figure                          First full pass   Closure builds      This run
   ==============================  ================  ==================  ================
   ste_tile verdict                PASS              OPEN (slew at SS)   OPEN (slew at FF)
   ste_xbar verdict                OPEN (1 marker)   PASS                PASS
   bressay_ste verdict             OPEN (levels)     OPEN (levels)       FAIL (slew at SS)
   Setup at SS, tile/xbar/top      +10.4/+8.8/+13.9  +24.9/+23.2/+15.5   +26.1/+23.2/+17.4
   Hold at FF, tile/xbar/top       +2.3/+2.4/+3.2    +1.4/+4.6/+7.9      +1.7/+4.6/+5.8
   Flat timing, setup              -243.3 ps         +5.8 ps             +5.7 ps
   Clock-pin slew at SS, worst     131.4 ps          84.3 ps             69.4 ps
   Port-register offset, worst     63.1 ps           46.9 ps             50.1 ps
   Tile slew, worst                under 320 ps      348.5 ps at SS      338.9 ps at FF
   Top data slew at SS, worst      308.9 ps          149.9 ps            153.3 ps
   Placed cells, all levels        73,852            77,762              77,838
   ==============================  ================  ==================  ================

Trial of a slew repair on the routed tile
-----------------------------------------

A slew repair for the final stage was tried on a copy of this run's tile
(its 8_route.odb and threshold swaps), in a scratch clone at eight
threads; the script is not committed. It read the extracted parasitics
into each corner by name, which showed the same 33 pins as sign-off at FF,
and repair_design with 5% of margin inserted 24 buffers in 24 nets. The
other cells were locked while the new ones were legalized, and the 20
changed nets lost their wires.

- Routed incrementally, the router stopped twice at its third pass on a
  flop whose net the repair had not touched:
  ``[ERROR DRT-1231] Pin g_slot_data\[0\].data\[18\]$_DFF_P_/D does not
  have access point``. Removing that net's wires did not help.
- With every signal net routed again on the kept guides, the router ended
  clean (6,313 violations at the first pass, 0 at the last), and the
  filler step needed the SLVT fillers, which the flow's list leaves out.
  Sign-off of that tile (lock, slack, routing, drc, lvs, clocks, IR and
  the rest pass) kept electrical OPEN: other nets of the same scan-enable
  tree now crossed the limit at every corner, rbus_data_o[3]'s SE pin at
  336.7 ps at SS and 354.5 ps at FF, 83 pins at FF in all. Setup read
  +18.5 ps and hold +0.3 ps.

A reroute moves the scan-enable tree's slew by tens of picoseconds, so
buffering the nets that are over the limit after one route does not hold
after the next. The tree itself is marginal: 26 BUFx24 nets with 51 to 101
SE pins each, routed on M2 and M3.

Open after this run
-------------------

- ste_tile:electrical, the scan-enable nets at TT and FF. A tile-only
  trial with a fan-out limit of 32 at placement met slew at every corner
  but missed hold by 5.2 ps on three paths (runs/ste_tile_closure.rst,
  Run ste_tile_enable_fanout). It is not committed.
- bressay_ste:electrical, two repeater inputs at 153.3 and 150.9 ps at SS.
  A repair on the routed top with the parasitics read into each corner
  would serve, since only two nets are involved, but it was not run.
- bressay_ste:levels, with the tile.
- port_register_skew, one top register 0.1 ps over the bar.
- boundary_slack, the scan pins.

The layout pictures of the three levels in runs/ are those of this run.
