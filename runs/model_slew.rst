.. ==========================================================================
.. model_slew.rst  every timing model's setup arcs at 100 ps, the ECO again
.. ==========================================================================

Run model_slew: setup arcs at 100 ps in every model, the ECO built again
========================================================================

The run started from the build folder of Run commit_busy
(runs/commit_busy.rst) on commit db526c1, whose only change to the flow
is in flow/abstract.tcl: the FF models' setup arcs are written at 100 ps
of input slew, as the SS and TT models' are, and their hold arcs are
still moved to ideal input edges. In Run commit_busy the tile's FF model
read setup at FF up to 39.6 ps better than flat timing at scan_in and
scan_en, which the top drives with slower edges than ideal ones.

By make, on content hashes:

- ste_tile and ste_xbar kept every stage up to their final databases, and
  only their abstract stages ran again. Their SS and TT models came out
  with the same shifts as before, and their FF models changed.
- bressay_ste kept its synthesis and was laid out again from its
  floorplan, since its partitions' views changed, at 12 threads, then its
  abstract, its sign-off with ``SIGNOFF_FLAGS=--record`` and
  ``make -k own-checks``.
- The ECO tile's stages ran from their first route on (its merge and
  repair had run on the same frozen tile in Run commit_busy) at 6
  threads, beside the top.

ste_tile and ste_xbar were not signed off again: their sign-off
configurations read their netlists, databases and GDS, none of which
changed, and their verdicts are those of Run commit_busy.

Before the top was laid out again, the boundary check's two view sessions
at FF were run on the former top with the new partition models, in a
scratch folder, and held every pin within 30 ps; that probe is not a
result of record.

Verdicts
--------

The frozen top:

.. code-block:: text

   SIGNOFF PASS bressay_ste: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flow figures of the top
-----------------------

.. table:: The top in Run model_slew and Run commit_busy

   ==============================  ==============  ==============
   Figure                          commit_busy     model_slew
   ==============================  ==============  ==============
   Setup at SS, global route       -36.3 ps        -24.5 ps
   Setup at SS, sign-off           +25.3 ps        +25.4 ps
   Hold at FF, sign-off            +10.1 ps        +11.4 ps
   Hold at SS, sign-off            +31.3 ps        +31.0 ps
   Clock slew at TT                48.4 ps         47.8 ps
   Static drop (VDD, VSS)          1.72%, 1.74%    1.72%, 1.74%
   Placed cells                    14,458          14,473
   Cell area                       2,207.9 um2     2,210.6 um2
   Power at TT                     190.6 mW        190.6 mW
   Router violations               0               0
   ==============================  ==============  ==============

Timing models
-------------

The abstract stage printed these lines (FLW-0080) for the FF models. The
SS and TT models' lines equal those of Run commit_busy.

.. code-block:: text

   ste_tile_ff.lib: 544 tables shifted, setup arcs by up to 29.1 ps, hold arcs by up to 51.0 ps, 157 earliest-arrival arcs.
   ste_xbar_ff.lib: 4020 tables shifted, setup arcs by up to 34.2 ps, hold arcs by up to 44.0 ps, 1002 earliest-arrival arcs.
   bressay_ste_ff.lib: 2100 tables shifted, setup arcs by up to 71.2 ps, hold arcs by up to 58.1 ps, 596 earliest-arrival arcs.

The FF models' hold arcs now move from 100 ps to ideal edges, as the SS
and TT models' do, and so by more than the derates alone (19.5 and
12.5 ps before).

Own checks on the frozen design
-------------------------------

.. code-block:: text

   flat_timing ste_tile: PASS setup SS 20.1 ps (u_tile3 func_SS), setup FF 327.2 ps (u_tile3 func_FF), hold SS 34.2 ps (u_tile0 func_SS), hold FF 6.0 ps (u_tile0 func_FF)
   flat_timing ste_xbar: PASS setup SS 34.4 ps (u_xbar func_SS), setup FF 435.5 ps (u_xbar func_FF), hold SS 35.5 ps (u_xbar func_SS), hold FF 4.6 ps (u_xbar func_FF)
   flat_timing bressay_ste: PASS setup SS 7.3 ps (bressay_ste func_SS), setup FF 232.2 ps (bressay_ste func_FF), hold SS 31.0 ps (bressay_ste func_SS), hold FF 11.4 ps (bressay_ste func_FF), 0 loaded nets unannotated
   clock_pin_slew ste_tile: PASS worst 66.0 ps of 75.0 at func_SS, u_tile0/clk_leaf_1672501/A, 0 pins over in the worst session
   clock_pin_slew ste_xbar: PASS worst 45.8 ps of 75.0 at func_SS, u_xbar/clkbuf_3_0__f_g_station[3].station_clk/A, 0 pins over in the worst session
   clock_pin_slew bressay_ste: PASS worst 69.4 ps of 75.0 at func_SS, lane_request[178]$_DFF_P_/CLK, 0 pins over in the worst session
   port_register_skew ste_tile: FAIL largest offset 56.7 ps against 50.0 (func_SS u_tile2 clk), 22 over the bar in all sessions
   port_register_skew ste_xbar: FAIL largest offset 56.7 ps against 50.0 (func_SS u_xbar clk), 22 over the bar in all sessions
   port_register_skew bressay_ste: PASS largest offset 44.5 ps against 50.0 (func_SS ports clk), 0 over the bar in all sessions
   boundary_slack ste_tile: PASS view slack above flat by at most +29.6 ps at u_tile2/rbus_data_o[2] (shift setup SS), 0 pin checks over 30 ps, 0 slacks not read, 0 loaded nets unannotated in the worst session
   boundary_slack ste_xbar: PASS view slack above flat by at most +28.1 ps at u_xbar/lane_rsp_o[103] (shift setup SS), 0 pin checks over 30 ps, 0 slacks not read, 0 loaded nets unannotated in the worst session
   boundary_slack bressay_ste: PASS 0 loaded nets unannotated in the worst session
   ir_levels ste_tile: PASS VDD 0.983%, VSS 0.861% of a 1% share
   ir_levels ste_xbar: PASS VDD 0.488%, VSS 0.486% of a 1% share
   ir_levels bressay_ste: PASS VDD 1.720%, VSS 1.742% of a 2% share; with the partitions VDD 2.703% at u_tile2, VSS 2.603% at u_tile1 of 3%; bound with the top's worst drop 2.703%
   slvt_share ste_tile: PASS 0.22% SLVT, at most 25% (27 of 12537 cells, RVT 10177, LVT 2333, 9_final)
   slvt_share ste_xbar: PASS 0.15% SLVT, at most 25% (23 of 15281 cells, RVT 13652, LVT 1606, 9_final)
   slvt_share bressay_ste: PASS 0.68% SLVT, at most 25% (98 of 14473 cells, RVT 9530, LVT 4845, 9_final); with 4 x ste_tile and 1 x ste_xbar 0.29% (229 of 79902 cells)
   floorplan ste_tile: PASS 72.7% over rows (54.2% at 4_gpl, plan 52%), aspect 1.89:1, widest channel 10.03 um, top wire M6 (9_final)
   floorplan ste_xbar: PASS 70.1% over rows (50.2% at 4_gpl, plan 50%), aspect 2.43:1, top wire M6 (9_final)
   floorplan bressay_ste: PASS 12.5% over rows (6.2% at 4_gpl), aspect 1.77:1, widest channel 6.02 um, top wire M7 (9_final)
   idle_power bressay_ste: PASS ratio 7.69% (4.690 mW idle, 60.985 mW sustained)
   scan_shift_simulation ste_tile: PASS 2 chains, 1945 flops shifted (build/ste_tile/views/ste_tile.v)
   scan_shift_simulation ste_xbar: PASS 2 chains, 2090 flops shifted (build/ste_xbar/views/ste_xbar.v)
   scan_shift_simulation bressay_ste: PASS 12 chains, 11757 flops shifted (build/bressay_ste/views/bressay_ste.v)
   reset_four_state_simulation bressay_ste: PASS rtl both pass, rtl core pass, rtl control pass, netlist both pass, netlist core pass, netlist control pass (build/bressay_ste/views/bressay_ste.v, build/ste_tile/views/ste_tile.v, build/ste_xbar/views/ste_xbar.v)

ir_levels ran while the top's sign-off report of this run existed. The
timing models now hold every partition pin within 30 ps of flat timing.
The largest differences, view slack minus flat slack, are listed below.

.. table:: Timing models against flat timing, Run model_slew (ps)

   ==========  ===========  ==========  ===========  ==========
   Partition   Setup at SS  Hold at SS  Setup at FF  Hold at FF
   ==========  ===========  ==========  ===========  ==========
   ste_tile    +29.6        +23.1       +13.9        +21.5
   ste_xbar    +28.1        +22.6       +13.5        +21.0
   ==========  ===========  ==========  ===========  ==========

Flat setup at SS at the top fell from +17.4 ps to +7.3 ps on the new
layout, and still meets. Port-register skew still fails at the partitions'
response registers (56.7 ps, against 56.3 ps in Run commit_busy); the top's
own ports pass (44.5 ps).

ECO tile
--------

The ECO tile's stages, from the first route on, gave the same figures at
every step as in Run eco_slide (runs/eco.rst), on the same frozen tile:
-163.3 ps of setup at SS (TNS -1,191.9 ps) and +1.8 ps of hold after the
ECO stage, 13,749 cells. Its abstract stage then wrote its three models
with the new flow/abstract.tcl:

.. code-block:: text

   ste_tile_ss.lib: 544 tables shifted, setup arcs by up to 52.2 ps, hold arcs by up to 67.9 ps, 157 earliest-arrival arcs.
   ste_tile_tt.lib: 544 tables shifted, setup arcs by up to 38.0 ps, hold arcs by up to 59.2 ps, 157 earliest-arrival arcs.
   ste_tile_ff.lib: 544 tables shifted, setup arcs by up to 29.6 ps, hold arcs by up to 51.6 ps, 157 earliest-arrival arcs.

Its sign-off ran with ``SIGNOFF_FLAGS=--record``, which wrote its figures
to runs/signoff.csv. That run failed its record check on the pending row
ste_tile_eco:record alone, which stated that runs/signoff.csv held older
figures of the ECO tile and which the run's own --record had made
obsolete. The ECO's two record rows were removed from signoff/pending, and
the configuration was run again, without --record, into
build/signoff/ste_tile_eco.rerun:

.. code-block:: text

   SIGNOFF FAIL ste_tile_eco (not signed off): 25 passed; failed: record; open: ir, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN ste_tile_eco (not signed off): 26 passed; open: ir, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults

The open items are those of Run eco_slide, with the same figures:

.. code-block:: text

   setup/func/SS: -0.16334 ns (at least 0), match_command_way[0]$_DFF_P_/QN to g_slot_data[0].data[8]$_DFF_P_/D; 21 of 5031 endpoints miss, by 1.192 ns in all
   slew/func/SS: 58 pins over; worst eco_11961_/B 0.6019 ns (at most 0.32), eco_11645_/A 0.6018 ns (at most 0.32)
   slew/func/TT (clock pins): 80.109 ps (at most 60), g_slot[1].half$_DFF_P_/CLK; 1 of 1949 pins over
   drop/VDD: 1.014 % (at most 1), 7.1 mV at delaybuf_10_clk (106.218, 90.99)
   cells_added: 1212 (at most 3000); die_area_um2: 15962, unchanged

Top with four ECO tiles
-----------------------

The ECO top's final stage ran on the frozen top's routed database of this
run with the ECO tile's views (final stage: setup +14.7 ps, hold +6.6 ps),
and its abstract stage wrote its three models. Its first sign-off run
started while the ECO tile's sign-off was still running, found no report
of that run, and stopped its power and IR checks with an error; it was
stopped, and the configuration was run again with ``--record`` into
build/signoff/bressay_ste_eco.rerun once the tile's report existed:

.. code-block:: text

   SIGNOFF OPEN bressay_ste_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Setup at SS is +25.4 ps between registers and +17.9 ps at the output
scan_out[3] from u_tile1/scan_out[1], which missed by 0.8 ps in Run
eco_slide on the former top; hold is +11.4 ps at FF and +31.0 ps at SS.
Power at TT is 191.4 mW, and the static drop 1.75%. Mutants: 29 of 30,
and 18 of 20 in control logic. The levels check read the ECO tile's first
run, whose verdict is FAIL on the record row alone, and fails under the
pending row bressay_ste_eco:levels, as it would with the tile's OPEN.

Own checks on the ECO's data
----------------------------

``make -k -j3 own-checks-eco`` ran on the ECO tile's and the ECO top's
first sign-off runs, whose netlists and parasitics are those of the runs
above. ir_levels_eco was run again on the second run of the ECO top, since
the first had no IR figures.

.. code-block:: text

   flat_timing_eco ste_tile: FAIL setup SS -163.3 ps (u_tile0 func_SS), setup FF 225.9 ps (u_tile0 func_FF), hold SS 37.0 ps (u_tile0 func_SS), hold FF 1.8 ps (u_tile0 func_FF)
   flat_timing_eco ste_xbar: PASS setup SS 34.4 ps (u_xbar func_SS), setup FF 431.8 ps (u_xbar func_FF), hold SS 35.5 ps (u_xbar func_SS), hold FF 4.6 ps (u_xbar func_FF)
   flat_timing_eco bressay_ste: PASS setup SS 2.2 ps (bressay_ste func_SS), setup FF 228.5 ps (bressay_ste func_FF), hold SS 31.0 ps (bressay_ste func_SS), hold FF 11.4 ps (bressay_ste func_FF), 0 loaded nets unannotated
   clock_pin_slew_eco ste_tile: FAIL worst 84.1 ps of 75.0 at func_SS, u_tile0/g_slot[1].half$_DFF_P_/CLK, 4 pins over in the worst session
   clock_pin_slew_eco ste_xbar: PASS worst 45.8 ps of 75.0 at func_SS, u_xbar/clkbuf_3_0__f_g_station[3].station_clk/A, 0 pins over in the worst session
   clock_pin_slew_eco bressay_ste: PASS worst 69.4 ps of 75.0 at func_SS, lane_request[178]$_DFF_P_/CLK, 0 pins over in the worst session
   port_register_skew_eco ste_tile: FAIL largest offset 60.6 ps against 50.0 (func_SS u_tile2 clk), 24 over the bar in all sessions
   port_register_skew_eco ste_xbar: FAIL largest offset 60.6 ps against 50.0 (func_SS u_xbar clk), 22 over the bar in all sessions
   port_register_skew_eco bressay_ste: PASS largest offset 49.5 ps against 50.0 (func_SS ports clk), 0 over the bar in all sessions
   boundary_slack_eco ste_tile: PASS view slack above flat by at most +29.3 ps at u_tile2/rbus_data_o[2] (shift setup SS), 0 pin checks over 30 ps, 0 slacks not read, 0 loaded nets unannotated in the worst session
   boundary_slack_eco ste_xbar: PASS view slack above flat by at most +28.1 ps at u_xbar/lane_rsp_o[103] (shift setup SS), 0 pin checks over 30 ps, 0 slacks not read, 0 loaded nets unannotated in the worst session
   boundary_slack_eco bressay_ste: PASS 0 loaded nets unannotated in the worst session
   ir_levels_eco ste_tile: FAIL VDD 1.014% over its 1% share; VDD 1.014%, VSS 0.878% of a 1% share
   ir_levels_eco ste_xbar: PASS VDD 0.488%, VSS 0.486% of a 1% share
   ir_levels_eco bressay_ste: PASS VDD 1.728%, VSS 1.750% of a 2% share; with the partitions VDD 2.742% at u_tile2, VSS 2.628% at u_tile1 of 3%; bound with the top's worst drop 2.742%
   slvt_share_eco ste_tile: PASS 9.62% SLVT, at most 25% (1322 of 13749 cells, RVT 9893, LVT 2534, 9_final)
   slvt_share_eco ste_xbar: PASS 0.15% SLVT, at most 25% (23 of 15281 cells, RVT 13652, LVT 1606, 9_final)
   slvt_share_eco bressay_ste: PASS 0.68% SLVT, at most 25% (98 of 14473 cells, RVT 9530, LVT 4845, 9_final); with 4 x ste_tile and 1 x ste_xbar 6.38% (5409 of 84750 cells)
   floorplan_eco ste_tile: PASS 76.8% over rows (54.2% at 4_gpl, plan 52%), aspect 1.89:1, widest channel 10.03 um, top wire M6 (9_final)
   floorplan_eco ste_xbar: PASS 70.1% over rows (50.2% at 4_gpl, plan 50%), aspect 2.43:1, top wire M6 (9_final)
   floorplan_eco bressay_ste: PASS 12.5% over rows (6.2% at 4_gpl), aspect 1.77:1, widest channel 6.02 um, top wire M7 (9_final)
   idle_power_eco bressay_ste: PASS ratio 7.82% (4.863 mW idle, 62.210 mW sustained)
   scan_shift_simulation_eco ste_tile: PASS 2 chains, 1949 flops shifted (build/ste_tile_eco/views/ste_tile.v)
   scan_shift_simulation_eco ste_xbar: PASS 2 chains, 2090 flops shifted (build/ste_xbar/views/ste_xbar.v)
   scan_shift_simulation_eco bressay_ste: PASS 12 chains, 11773 flops shifted (build/bressay_ste_eco/views/bressay_ste.v)
   reset_four_state_simulation_eco bressay_ste: PASS rtl both pass, rtl core pass, rtl control pass, netlist both pass, netlist core pass, netlist control pass (build/bressay_ste_eco/views/bressay_ste.v, build/ste_tile_eco/views/ste_tile.v, build/ste_xbar/views/ste_xbar.v)

On the ECO's data, flat timing misses setup at SS only inside the ECO
tiles (-163.3 ps, ste_tile_eco:slack), and the top meets it by 2.2 ps;
hold is met at every level. The new flop g_slot[1].half's clock pin reads
84.1 ps at SS against the SDC's 75 ps, the cause of ste_tile_eco:clocks.
Port-register skew misses as on the frozen design (60.6 ps at the tiles'
response registers). The timing models of the ECO tile hold every pin
within 30 ps of flat timing. Each miss stands in signoff/pending.

``make handoff`` then copied the views of both parts to build/handoff
(46 files in build/handoff/manifest.txt, 27 of them the frozen design's).

Not run
-------

``signoff run --release`` was not run. ste_tile and ste_xbar were not
signed off again, since none of the files that their configurations read
changed (their verdicts are those of runs/commit_busy.rst).
