.. ==========================================================================
.. commit_busy.rst  the top laid out again for COMMIT_BUSY and hold models
.. ==========================================================================

Run commit_busy: the top laid out again, models that serve hold
================================================================

The run built the frozen design from an empty build folder on commit
ea603fa, with the abstract stage of commit 1d68c6b, and signed off its
three levels with ``SIGNOFF_FLAGS=--record``. It carries two changes
against release 1.0 (runs/release_1_0.rst, Run release_1_0):

- COMMIT_BUSY falls on the edge on which the retire hold ends. Before,
  a STATUS read on edge L + RETIRE_CYCLES + 1 could show COMMIT_BUSY 1
  with ENGINE_BUSY 0. The testbench's +test=updates reads STATUS back to
  back across the end of holds of 11 to 14 cycles, and failed on the old
  RTL (hold of 12: STATUS 00000060 read 13 edges after the flip, hold of
  14: STATUS 00000020 read 15 edges after it).
- The partitions' and the top's timing models serve hold at every corner.
  The SS and TT models' hold arcs were written at 100 ps of input slew,
  which reads a hold requirement up to 21 ps too small behind a pin that
  the top drives with a short edge, and their clock-to-output arcs gave
  the latest arrival for hold as well. Hold arcs are now written at ideal
  edges, and each clock-to-output arc has a copy with the earliest
  arrival. The flat and boundary checks now judge setup and hold at SS
  and at FF.

The partitions were built at 6 and 8 threads as in the release. Their
synthesized netlists and every stage's content hash came out as in the
release run, and their sign-off figures equal those in runs/signoff.csv.
The top was synthesized with the new RTL and laid out again at 12 threads
on the new models. The crossbar was signed off by itself first, and the
rest by ``make -j3 -o signoff-ste_xbar signoff SIGNOFF_FLAGS=--record``.
The top's abstract stage stopped there on its own check (FLW-130, 596
copies for 598 outputs), since s_axi_bresp[0] and s_axi_rresp[0] are
tied to 0 and have no arc. Commit 1d68c6b copies every clocked arc and
stops only where one has no earliest arrival, and the frozen part went on
by ``make signoff-frozen`` on the same build.

The ECO tile's stages started on the rebuilt frozen tile beside the run,
and had reached their first detailed route when the session ended. The
ECO tile and the top with four ECO tiles were not signed off again.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ste_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ste_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bressay_ste: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flow figures of the top
-----------------------

.. table:: The top in Run commit_busy and Run release_1_0

   ==============================  ==============  ==============
   Figure                          release_1_0     commit_busy
   ==============================  ==============  ==============
   Setup at SS, sign-off           +23.7 ps        +25.3 ps
   Hold at FF, sign-off            +6.5 ps         +10.1 ps
   Hold at SS, sign-off            +33.5 ps        +31.3 ps
   Clock slew at TT                47.9 ps         48.4 ps
   Static drop (VDD, VSS)          1.72%, 1.74%    1.72%, 1.74%
   Placed cells                    14,651          14,458
   Cell area                       2,219.6 um2     2,207.9 um2
   Power at TT                     190.8 mW        190.6 mW
   Router violations               0               0
   ==============================  ==============  ==============

Timing models
-------------

The abstract stage printed these lines (FLW-0080), one for each model.
The hold arcs of the SS models now move by up to 58.0 to 87.9 ps, against
the shift of the derates alone before.

.. code-block:: text

   ste_tile_ss.lib: 544 tables shifted, setup arcs by up to 51.0 ps, hold arcs by up to 67.6 ps, 157 earliest-arrival arcs.
   ste_tile_ff.lib: 544 tables shifted, setup arcs by up to 27.5 ps, hold arcs by up to 19.5 ps, 157 earliest-arrival arcs.
   ste_xbar_ss.lib: 4020 tables shifted, setup arcs by up to 59.8 ps, hold arcs by up to 58.0 ps, 1002 earliest-arrival arcs.
   ste_xbar_ff.lib: 4020 tables shifted, setup arcs by up to 32.6 ps, hold arcs by up to 12.5 ps, 1002 earliest-arrival arcs.
   bressay_ste_ss.lib: 2100 tables shifted, setup arcs by up to 121.4 ps, hold arcs by up to 87.9 ps, 596 earliest-arrival arcs.
   bressay_ste_ff.lib: 2100 tables shifted, setup arcs by up to 69.3 ps, hold arcs by up to 29.1 ps, 596 earliest-arrival arcs.

The hand-off now holds the top's LEF and its three Liberty views
(handoff: 27 files, listed in build/handoff/manifest.txt).

Own checks
----------

The own checks printed the lines below. ir_levels was run again once the
top's sign-off report existed, since its first run came before it.
The timing checks' summaries were printed from their session files.

.. code-block:: text

   flat_timing ste_tile: PASS setup SS 25.4 ps (u_tile0 func_SS), setup FF 347.1 ps (u_tile1 func_FF), hold SS 34.2 ps (u_tile0 func_SS), hold FF 6.0 ps (u_tile0 func_FF)
   flat_timing ste_xbar: PASS setup SS 34.4 ps (u_xbar func_SS), setup FF 430.9 ps (u_xbar func_FF), hold SS 35.5 ps (u_xbar func_SS), hold FF 4.6 ps (u_xbar func_FF)
   flat_timing bressay_ste: PASS setup SS 17.4 ps (bressay_ste func_SS), setup FF 231.4 ps (bressay_ste func_FF), hold SS 31.3 ps (bressay_ste func_SS), hold FF 10.1 ps (bressay_ste func_FF), 0 loaded nets unannotated
   clock_pin_slew ste_tile: PASS worst 66.0 ps of 75.0 at func_SS, u_tile0/clk_leaf_1672501/A, 0 pins over in the worst session
   clock_pin_slew ste_xbar: PASS worst 45.8 ps of 75.0 at func_SS, u_xbar/clkbuf_3_0__f_g_station[3].station_clk/A, 0 pins over in the worst session
   clock_pin_slew bressay_ste: PASS worst 70.7 ps of 75.0 at func_SS, lane_request[179]$_DFF_P_/CLK, 0 pins over in the worst session
   port_register_skew ste_tile: FAIL largest offset 56.3 ps against 50.0 (func_SS u_tile2 clk), 22 over the bar in all sessions
   port_register_skew ste_xbar: FAIL largest offset 56.3 ps against 50.0 (func_SS u_xbar clk), 22 over the bar in all sessions
   port_register_skew bressay_ste: PASS largest offset 44.4 ps against 50.0 (func_SS ports clk), 0 over the bar in all sessions
   boundary_slack ste_tile: FAIL view slack above flat by at most +39.6 ps at u_tile3/scan_en (shift setup FF), 6 pin checks over 30 ps, 0 slacks not read, 0 loaded nets unannotated in the worst session
   boundary_slack ste_xbar: PASS view slack above flat by at most +28.9 ps at u_xbar/scan_in[0] (func setup FF), 0 pin checks over 30 ps, 0 slacks not read, 0 loaded nets unannotated in the worst session
   boundary_slack bressay_ste: PASS 0 loaded nets unannotated in the worst session
   ir_levels ste_tile: PASS VDD 0.983%, VSS 0.861% of a 1% share
   ir_levels ste_xbar: PASS VDD 0.488%, VSS 0.486% of a 1% share
   ir_levels bressay_ste: PASS VDD 1.720%, VSS 1.742% of a 2% share; with the partitions VDD 2.703% at u_tile2, VSS 2.603% at u_tile1 of 3%; bound with the top's worst drop 2.703%
   slvt_share ste_tile: PASS 0.22% SLVT, at most 25% (27 of 12537 cells, RVT 10177, LVT 2333, 9_final)
   slvt_share ste_xbar: PASS 0.15% SLVT, at most 25% (23 of 15281 cells, RVT 13652, LVT 1606, 9_final)
   slvt_share bressay_ste: PASS 0.46% SLVT, at most 25% (67 of 14458 cells, RVT 9545, LVT 4846, 9_final); with 4 x ste_tile and 1 x ste_xbar 0.25% (198 of 79887 cells)
   floorplan ste_tile: PASS 72.7% over rows (54.2% at 4_gpl, plan 52%), aspect 1.89:1, widest channel 10.03 um, top wire M6 (9_final)
   floorplan ste_xbar: PASS 70.1% over rows (50.2% at 4_gpl, plan 50%), aspect 2.43:1, top wire M6 (9_final)
   floorplan bressay_ste: PASS 12.5% over rows (6.2% at 4_gpl), aspect 1.77:1, widest channel 6.02 um, top wire M7 (9_final)
   idle_power bressay_ste: PASS ratio 7.69% (4.689 mW idle, 60.971 mW sustained)
   scan_shift_simulation ste_tile: PASS 2 chains, 1945 flops shifted (build/ste_tile/views/ste_tile.v)
   scan_shift_simulation ste_xbar: PASS 2 chains, 2090 flops shifted (build/ste_xbar/views/ste_xbar.v)
   scan_shift_simulation bressay_ste: PASS 12 chains, 11757 flops shifted (build/bressay_ste/views/bressay_ste.v)
   reset_four_state_simulation bressay_ste: PASS rtl both pass, rtl core pass, rtl control pass, netlist both pass, netlist core pass, netlist control pass (build/bressay_ste/views/bressay_ste.v, build/ste_tile/views/ste_tile.v, build/ste_xbar/views/ste_xbar.v)

Flat hold at SS, judged for the first time, is met at every level with
more than 31 ps, and flat setup at SS rose from +8.4 ps to +17.4 ps on
the new top. Port-register skew at the top's own ports now passes (44.4
ps, against 51.4 ps in Run release_1_0); the partitions' response
registers still miss (56.3 ps), and the check fails as before.

The boundary check, which now compares both sides at both corners, holds
every hold arc within 21.5 ps of flat at SS and at FF, and every setup arc
at SS within 29.5 ps. It fails on six pin checks of setup at FF, newly
judged: the FF model's setup arcs are written at ideal input edges, and
the tiles' scan_in and scan_en pins, driven by the top with slow edges,
read up to 39.6 ps better through the model than flat (u_tile3/scan_en in
shift mode, flat slack +6,399.1 ps; u_tile3/scan_in[1], +395.5 ps). The
largest differences, view minus flat, are listed below.

.. table:: Timing models against flat timing, Run commit_busy (ps)

   ==========  ===========  ==========  ===========  ==========
   Partition   Setup at SS  Hold at SS  Setup at FF  Hold at FF
   ==========  ===========  ==========  ===========  ==========
   ste_tile    +29.5        +21.5       +39.6        +21.5
   ste_xbar    +28.0        +21.1       +28.9        +21.0
   ==========  ===========  ==========  ===========  ==========

Not run
-------

The ECO tile's stages and the ECO configurations' sign-off, the ECO's
hand-off and the own checks on the ECO's data did not run to their end,
and ``signoff run --release`` was not run. The ECO's figures in the README
stay those of Run eco_slide, made on the release's top with the former
models.
