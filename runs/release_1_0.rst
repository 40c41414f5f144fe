.. ==========================================================================
.. release_1_0.rst  the release run of release 1.0
.. ==========================================================================

Run release_1_0: make signoff of the release
============================================

The release run was made from a clean clone of commit f0d9e40 in a
folder of its own, with an empty build folder, by
``make -j3 signoff SIGNOFF_FLAGS=--record``. It started at 17:41 UTC and
took 214 minutes (1,728 minutes of user and system time). It built the frozen
design's three levels to GDS, signed each off, ran every own check, built
the hand-off, built the ECO tile on the frozen tile's routed database,
signed off the ECO tile and the top with four ECO tiles, and ran every
own check on the ECO's data. Make ended with status 2, because the ECO's
sign-off and three own checks did not pass.

The lock folder was placed beside the clone after the crossbar's
sign-off had run, so that run read the lock check as N/A; every later
sign-off of the run, and the release runs below, passed it.

Release 1.0 is commit f0d9e40, the commit that the run built. Its
records (this file, the figures that the run wrote to runs/signoff.csv,
the layout pictures, the pending rows brought to the run and the
documents) land in later commits, which change no file of the RTL,
constraints, flow, ECO patches or own checks. The ``signoff run
--release`` runs and the second sign-off of the ECO configurations below
were made on the run's build with those records' runs/signoff.csv and
signoff/pending.

Verdicts
--------

Sign-off printed the lines below in the make run.

.. code-block:: text

   SIGNOFF PASS ste_xbar: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ste_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bressay_ste: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL ste_tile_eco (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL bressay_ste_eco (not signed off): 28 passed; failed: record; open: slack, levels; not applicable: antenna, rebuilt, faults

The two ECO configurations failed their record check only because the
run recorded them: each had a pending row for its missing record, and
with the row written nothing failed under it ("nothing fails under the
pending row ste_tile_eco:record: remove the row"). Those two rows are
removed in the records' commit. Sign-off run again on the same build with
that commit's signoff/pending printed the lines below.

.. code-block:: text

   SIGNOFF OPEN ste_tile_eco (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN bressay_ste_eco (not signed off): 29 passed; open: slack, levels; not applicable: antenna, rebuilt, faults

The items left open in the ECO configurations are these, shortened from
the runs' reports:

.. code-block:: text

   OPEN  slack        ste_tile_eco    setup/func/SS: -0.074436 ns, match_command_way[0]$_DFF_P_/QN to g_slot_data[0].data[8]$_DFF_P_/D; 12 of 5031 endpoints miss, by 0.3519 ns in all
   OPEN  electrical   ste_tile_eco    slew/func/SS: 27 pins over; worst eco_fix_buf_463792/A 0.4693 ns (at most 0.32); 8 pins at TT and at FF
   OPEN  clocks       ste_tile_eco    slew/func/TT: 61.362 ps (at most 60), g_slot[0].half$_DFF_P_/CLK; 1 of 1949 pins over
   OPEN  slack        bressay_ste_eco output_setup/func/SS: -0.03797 ns, u_tile1/scan_out[0] to scan_out[2]; 2 of 596 endpoints miss
   OPEN  levels       bressay_ste_eco ste_tile: build/signoff/ste_tile_eco/report.json says OPEN

``signoff run --release`` on the three configurations that pass printed
the lines below. Each compared its figures with runs/signoff.csv, and
the tile's also ran its five planted faults, each caught.

.. code-block:: text

   SIGNOFF PASS ste_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ste_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bressay_ste: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO configurations were not run with --release, since they do not
pass.

Sign-off figures
----------------

.. table:: Sign-off figures, Run release_1_0

   ===========================  ==============  ==============  ==============  ===============  ===============
   Figure                       ste_tile        ste_xbar        bressay_ste     ste_tile_eco     bressay_ste_eco
   ===========================  ==============  ==============  ==============  ===============  ===============
   Verdict (pending as landed)  PASS            PASS            PASS            OPEN             OPEN
   Setup at SS                  +21.3 ps        +23.2 ps        +23.7 ps        -74.4 ps         -38.0 ps
   Hold at FF                   +6.0 ps         +4.6 ps         +6.5 ps         +3.0 ps          +6.5 ps
   Mean insertion at SS         429.2 ps        221.4 ps        649.2 ps        435.0 ps         649.2 ps
   Clock slew at TT             36.6 ps         29.8 ps         47.9 ps         61.4 ps          47.9 ps
   Static drop (VDD, VSS)       0.98%, 0.86%    0.49%, 0.49%    1.72%, 1.74%    1.00%, 0.88%     1.73%, 1.75%
   Router violations            0               0               0               0                0
   Placed cells                 12,537          15,281          14,651          13,724           14,651
   Power at TT                  40.6 mW         10.6 mW         190.8 mW        40.8 mW          191.4 mW
   ===========================  ==============  ==============  ==============  ===============  ===============

The static drops of the ECO columns are those of the own check of IR on
the ECO's data. The ECO tile's placed cells include the 1,187 cells that
the ECO adds.

Own checks
----------

The own checks printed the lines below, first on the frozen design and
then, under names ending in _eco, on the ECO's data (the ECO tile and the
top with four ECO tiles beside the frozen crossbar).

.. code-block:: text

   slvt_share ste_tile: PASS 0.22% SLVT, at most 25% (27 of 12537 cells, RVT 10177, LVT 2333, 9_final)
   slvt_share ste_xbar: PASS 0.15% SLVT, at most 25% (23 of 15281 cells, RVT 13652, LVT 1606, 9_final)
   slvt_share bressay_ste: PASS 0.25% SLVT, at most 25% (37 of 14651 cells, RVT 9669, LVT 4945, 9_final); with 4 x ste_tile and 1 x ste_xbar 0.21% (168 of 80080 cells)
   ir_levels ste_tile: PASS VDD 0.983%, VSS 0.861% of a 1% share
   ir_levels ste_xbar: PASS VDD 0.488%, VSS 0.486% of a 1% share
   ir_levels bressay_ste: PASS VDD 1.720%, VSS 1.742% of a 2% share; with the partitions VDD 2.703% at u_tile2, VSS 2.603% at u_tile1 of 3%; bound with the top's worst drop 2.703%
   floorplan ste_tile: PASS 72.7% over rows (54.2% at 4_gpl, plan 52%), aspect 1.89:1, widest channel 10.03 um, top wire M6 (9_final)
   floorplan ste_xbar: PASS 70.1% over rows (50.2% at 4_gpl, plan 50%), aspect 2.43:1, top wire M6 (9_final)
   floorplan bressay_ste: PASS 12.5% over rows (6.2% at 4_gpl), aspect 1.77:1, widest channel 6.02 um, top wire M7 (9_final)
   idle_power bressay_ste: PASS ratio 7.68% (4.698 mW idle, 61.146 mW sustained)
   scan_shift_simulation ste_tile: PASS 2 chains, 1945 flops shifted (build/ste_tile/views/ste_tile.v)
   scan_shift_simulation ste_xbar: PASS 2 chains, 2090 flops shifted (build/ste_xbar/views/ste_xbar.v)
   scan_shift_simulation bressay_ste: PASS 12 chains, 11757 flops shifted (build/bressay_ste/views/bressay_ste.v)
   reset_four_state_simulation bressay_ste: PASS rtl both pass, rtl core pass, rtl control pass, netlist both pass, netlist core pass, netlist control pass (build/bressay_ste/views/bressay_ste.v, build/ste_tile/views/ste_tile.v, build/ste_xbar/views/ste_xbar.v)
   flat_timing ste_tile: PASS setup 25.4 ps (u_tile0 func_SS), hold 6.0 ps (u_tile0 func_FF)
   flat_timing ste_xbar: PASS setup 34.4 ps (u_xbar func_SS), hold 4.6 ps (u_xbar func_FF)
   flat_timing bressay_ste: PASS setup 8.4 ps (bressay_ste func_SS), hold 6.5 ps (bressay_ste func_FF), 0 loaded nets unannotated
   clock_pin_slew ste_tile: PASS worst 66.0 ps of 75.0 at func_SS, u_tile0/clk_leaf_1672501/A, 0 pins over in the worst session
   clock_pin_slew ste_xbar: PASS worst 45.8 ps of 75.0 at func_SS, u_xbar/clkbuf_3_0__f_g_station[3].station_clk/A, 0 pins over in the worst session
   clock_pin_slew bressay_ste: PASS worst 69.0 ps of 75.0 at func_SS, lane_request[394]$_DFF_P_/CLK, 0 pins over in the worst session
   port_register_skew ste_tile: FAIL largest offset 58.1 ps against 50.0 (func_SS u_tile3 clk), 22 over the bar in all sessions
   port_register_skew ste_xbar: FAIL largest offset 58.1 ps against 50.0 (func_SS u_xbar clk), 23 over the bar in all sessions
   port_register_skew bressay_ste: FAIL largest offset 51.4 ps against 50.0 (func_SS ports clk), 2 over the bar in all sessions
   boundary_slack ste_tile: PASS view slack above flat by at most +23.8 ps at u_tile0/scan_out[1] (func hold), 0 pin checks over 30 ps, 0 slacks not read, 0 loaded nets unannotated in the worst session
   boundary_slack ste_xbar: PASS view slack above flat by at most +23.3 ps at u_xbar/scan_out[1] (func hold), 0 pin checks over 30 ps, 0 slacks not read, 0 loaded nets unannotated in the worst session
   boundary_slack bressay_ste: PASS 0 loaded nets unannotated in the worst session

   ir_levels_eco ste_tile: PASS VDD 0.999%, VSS 0.881% of a 1% share
   ir_levels_eco ste_xbar: PASS VDD 0.488%, VSS 0.486% of a 1% share
   ir_levels_eco bressay_ste: PASS VDD 1.727%, VSS 1.749% of a 2% share; with the partitions VDD 2.726% at u_tile2, VSS 2.630% at u_tile1 of 3%; bound with the top's worst drop 2.726%
   slvt_share_eco ste_tile: PASS 4.43% SLVT, at most 25% (608 of 13724 cells, RVT 10305, LVT 2811, 9_final)
   slvt_share_eco ste_xbar: PASS 0.15% SLVT, at most 25% (23 of 15281 cells, RVT 13652, LVT 1606, 9_final)
   slvt_share_eco bressay_ste: PASS 0.25% SLVT, at most 25% (37 of 14651 cells, RVT 9669, LVT 4945, 9_final); with 4 x ste_tile and 1 x ste_xbar 2.94% (2492 of 84828 cells)
   floorplan_eco ste_tile: PASS 76.7% over rows (54.2% at 4_gpl, plan 52%), aspect 1.89:1, widest channel 10.03 um, top wire M6 (9_final)
   floorplan_eco ste_xbar: PASS 70.1% over rows (50.2% at 4_gpl, plan 50%), aspect 2.43:1, top wire M6 (9_final)
   floorplan_eco bressay_ste: PASS 12.5% over rows (6.2% at 4_gpl), aspect 1.77:1, widest channel 6.02 um, top wire M7 (9_final)
   idle_power_eco bressay_ste: PASS ratio 7.74% (4.817 mW idle, 62.192 mW sustained)
   scan_shift_simulation_eco ste_tile: PASS 2 chains, 1949 flops shifted (build/ste_tile_eco/views/ste_tile.v)
   scan_shift_simulation_eco ste_xbar: PASS 2 chains, 2090 flops shifted (build/ste_xbar/views/ste_xbar.v)
   scan_shift_simulation_eco bressay_ste: PASS 12 chains, 11773 flops shifted (build/bressay_ste_eco/views/bressay_ste.v)
   reset_four_state_simulation_eco bressay_ste: PASS rtl both pass, rtl core pass, rtl control pass, netlist both pass, netlist core pass, netlist control pass (build/bressay_ste_eco/views/bressay_ste.v, build/ste_tile_eco/views/ste_tile.v, build/ste_xbar/views/ste_xbar.v)
   flat_timing_eco ste_tile: FAIL setup -74.4 ps (u_tile0 func_SS), hold 4.5 ps (u_tile3 func_FF)
   flat_timing_eco ste_xbar: PASS setup 34.4 ps (u_xbar func_SS), hold 4.6 ps (u_xbar func_FF)
   flat_timing_eco bressay_ste: FAIL setup -8.0 ps (bressay_ste func_SS), hold 6.5 ps (bressay_ste func_FF), 0 loaded nets unannotated
   clock_pin_slew_eco ste_tile: PASS worst 70.7 ps of 75.0 at func_SS, u_tile0/clk_leaf_1672501/A, 0 pins over in the worst session
   clock_pin_slew_eco ste_xbar: PASS worst 45.8 ps of 75.0 at func_SS, u_xbar/clkbuf_3_0__f_g_station[3].station_clk/A, 0 pins over in the worst session
   clock_pin_slew_eco bressay_ste: PASS worst 69.0 ps of 75.0 at func_SS, lane_request[394]$_DFF_P_/CLK, 0 pins over in the worst session
   port_register_skew_eco ste_tile: FAIL largest offset 59.7 ps against 50.0 (func_SS u_tile3 clk), 30 over the bar in all sessions
   port_register_skew_eco ste_xbar: FAIL largest offset 59.7 ps against 50.0 (func_SS u_xbar clk), 24 over the bar in all sessions
   port_register_skew_eco bressay_ste: FAIL largest offset 55.3 ps against 50.0 (func_SS ports clk), 3 over the bar in all sessions
   boundary_slack_eco ste_tile: PASS view slack above flat by at most +24.8 ps at u_tile1/scan_out[1] (func hold), 0 pin checks over 30 ps, 0 slacks not read, 0 loaded nets unannotated in the worst session
   boundary_slack_eco ste_xbar: PASS view slack above flat by at most +24.4 ps at u_xbar/scan_out[1] (func hold), 0 pin checks over 30 ps, 0 slacks not read, 0 loaded nets unannotated in the worst session
   boundary_slack_eco bressay_ste: PASS 0 loaded nets unannotated in the worst session

On the frozen design every own check passes but port-register skew. On
the ECO's data, flat timing fails on the ECO's setup misses (hold is met)
and port-register skew fails as on the frozen design; the others pass.

Run times
---------

The stages ended at the times below (start at 17:41 UTC), read from the
times of the files that each stage wrote. The crossbar and the tile were
built side by side, the top beside the tile's sign-off and the ECO tile.

.. table:: Stage times, Run release_1_0

   ==============================  ==========
   Step                            Ended
   ==============================  ==========
   ste_xbar views                  18:06
   ste_xbar sign-off               18:21
   ste_tile detailed route         18:50
   ste_tile views                  18:52
   ste_tile_eco merge              18:53
   ste_tile_eco repair             18:56
   ste_tile sign-off               19:06
   bressay_ste detailed route      19:28
   ste_tile_eco first route        19:31
   bressay_ste views               19:34
   bressay_ste sign-off            20:01
   ste_tile_eco fix stage          20:03
   ste_tile_eco views              20:05
   ste_tile_eco sign-off           20:18
   Own checks, frozen design       20:25
   bressay_ste_eco final           20:26
   Hand-off (manifest)             20:27
   bressay_ste_eco sign-off        20:53
   Own checks on the ECO's data    21:15
   ==============================  ==========

Against Run signoff_closed
--------------------------

The frozen design is that of Run signoff_closed (runs/signoff_closure.rst,
commit 08efd33). The tile and the crossbar came out with the same figures,
the top with 5 more cells and the small changes below; the ECO figures are
set beside those of Run eco_kept_nets (runs/eco.rst).

.. table:: Run release_1_0 against the runs before

   ==============================  ================  ==================  ==================
   Figure                          First full pass   signoff_closed      release_1_0
   ==============================  ================  ==================  ==================
   Verdicts, tile/xbar/top         PASS/OPEN/OPEN    PASS/PASS/PASS      PASS/PASS/PASS
   Setup at SS, tile/xbar/top      +10.4/+8.8/+13.9  +21.3/+23.2/+23.6   +21.3/+23.2/+23.7
   Hold at FF, tile/xbar/top       +2.3/+2.4/+3.2    +6.0/+4.6/+7.7      +6.0/+4.6/+6.5
   Flat timing, setup              -243.3 ps         +3.9 ps             +8.4 ps
   Flat timing, hold               not recorded      +4.6 ps             +4.6 ps
   Clock-pin slew at SS, worst     131.4 ps          67.6 ps             69.0 ps
   Port-register offset, worst     63.1 ps           58.0 ps             58.1 ps
   Placed cells, all levels        73,852            80,075              80,080
   ==============================  ================  ==================  ==================

.. table:: ECO figures of Run release_1_0 against Run eco_kept_nets

   ==================================  ===================  ===================
   Figure                              eco_kept_nets        release_1_0
   ==================================  ===================  ===================
   ECO tile setup at SS                -74.4 ps, 12 ends    -74.4 ps, 12 ends
   ECO tile slew pins over at SS       27                   27
   ECO tile clock-pin slew at TT       61.4 ps              61.4 ps
   Top with ECO tiles, output setup    -44.4 ps             -38.0 ps, 2 ports
   Flat timing on the ECO's data       -74.4 / -13.9 ps     -74.4 / -8.0 ps
   Port-register offset on the ECO     59.6 ps              59.7 ps
   ==================================  ===================  ===================

The ECO tile's figures repeat those of Run eco_kept_nets. The top with
ECO tiles differs because it is the release run's frozen top.

What is open
------------

- Port-register skew on the frozen design (signoff/pending,
  port_register_skew): 58.1 ps in u_tile2 and u_tile3 and 51.4 ps at two
  top registers against 50 ps; three attempts missed
  (runs/signoff_closure.rst).
- The ECO tile (ste_tile_eco:slack, :electrical, :clocks): setup at SS
  -74.4 ps on 12 fold select endpoints, 27 pins over 320 ps of slew at SS,
  one new flop's clock pin at 61.4 ps at TT; the new logic lies where the
  frozen tile has free sites, and the channels beside the slots have 2 to
  14% of their rows free (runs/eco.rst).
- The top with four ECO tiles (bressay_ste_eco:slack, :levels): output
  setup -38.0 ps at scan_out[2] from the ECO tile's scan_out[0], whose
  last chain flop now drives a merge gate 41 um away through a buffer
  that stands beside that gate; and the levels check, while the ECO tile
  is not signed off.
- Flat timing and port-register skew on the ECO's data follow from these.
