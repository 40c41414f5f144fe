# bressay-ste

bressay-ste is the exact-match table engine of one shared match stage of a
switch die, implemented in ASAP7 at 1.0 GHz. It serves four ingress and four
egress pipelines from eight single-port banks by time division: in slot s,
pipeline p reads bank (p + s) mod 8, one cycle in 16 is kept for table
writes, and every response leaves exactly 12 clk cycles after its request.
Each bank holds 256 buckets of four SEC-DED protected entries. Tables are
written through an AXI4-Lite port on a staging queue, with a version commit
and delayed retire so that no packet sees one pipeline's new entry beside
another's old one. The design has two hardened partitions, `ste_tile` (four
copies, two banks each) and `ste_xbar` (the slot rotators), under the top
`bressay_ste`.

![bressay_ste routed with its partitions on the committed flow](runs/bressay_ste_final.png)

**The frozen design is that of Run model_slew** (runs/model_slew.rst),
made after release 1.0 (commit f0d9e40, runs/release_1_0.rst) for one RTL
change and a correction of the timing models. COMMIT_BUSY now falls on the
edge on which the retire hold ends, with ENGINE_BUSY, as the interface
description states (Run commit_busy, runs/commit_busy.rst). Every model
now serves hold at its own corner, with hold arcs at ideal input edges and
clock-to-output arcs that give the earliest arrival for hold, and every
model's setup arcs are written at 100 ps of input slew; the flat and
boundary checks judge setup and hold at both corners. The partitions were
rebuilt from an empty build folder in Run commit_busy, with the same
stages and figures as in release 1.0, and the top was laid out again on
their new models in Run model_slew. The RTL is frozen, after that change
and one earlier change to the crossbar's rotators that its routing called
for (doc/spec.rst, section 17).

- ste_tile is **SIGNOFF PASS**.
- ste_xbar is **SIGNOFF PASS**.
- bressay_ste is **SIGNOFF PASS**, its levels check included.
- The ECO tile, ste_tile_eco, is **SIGNOFF OPEN**, and the top with four
  ECO tiles, bressay_ste_eco, built on the frozen top of Run model_slew, is
  **SIGNOFF OPEN**: the ECO is **not signed off**.

Of the own checks on the frozen design, scan shift through every chain,
the four-state reset, flat timing (setup and hold at SS and FF), clock-pin
slew, the timing models against flat timing, floorplan, SLVT share, idle
power and IR across levels are run by `make own-checks`, and all pass
but one. Port-register skew **fails**: flat at SS, the response
registers of u_tile2 and u_tile3 sit up to 56.7 ps after the mean clock
arrival, against 50 ps; the top's own port registers lie within 44.5 ps.
Three attempts have missed this class, and it stands in signoff/pending
with its figure and cause. The frozen design is therefore **not signed
off** as a whole, although every level is SIGNOFF PASS. The results of
each own check in Run model_slew are listed in runs/model_slew.rst.

The post-sign-off ECO merges a pending action write-back into a read of the
same word (doc/spec.rst, section 18; doc/design_review.rst). Its RTL and
testbench patches are in eco/, and +test=rmw_merge fails on the frozen RTL
and passes on the patched RTL. The ECO's stages take the frozen tile's
final database through a merge of four flops and 963 cells, a repair on
the frozen tile's parasitics, a route that keeps every frozen wire, a fix
stage of threshold swaps and buffers beside drivers with a route of only
its changes, and the final views (runs/eco.rst). Frozen standard cells
may slide along their rows by up to 5 um to make room (doc/spec.rst,
section 18.9); letting frozen cells move further, or sliding them for
every new cell, made timing worse, so only the buffer that now feeds the
new load of chain 0's last flop is put in that way, and 4 frozen cells
slid by at most 0.216 um. In Run eco_slide, and again with the same
figures in Run model_slew, the ECO tile's every hold item, its bench with +test=rmw_merge, gate-level runs, mutants,
coverage, equivalence, DRC and LVS pass, but setup at SS misses by
163.3 ps on 21 endpoints of the fold select paths, 58 pins exceed the
320 ps slew limit at SS, the new flop g_slot[1].half's clock pin reads
80.1 ps at TT against 60 ps, and the static drop on VDD reads 1.014%
against the tile's 1% share. The new logic lies where the frozen
tile has free sites, up to 40 um from the frozen drivers of the slots'
muxes, and the channels beside the slots, with 2 to 14% of their rows
free, are what limits it. The top with four ECO tiles, built in Run
model_slew on the frozen top of that run, meets setup, hold and every
other check but its levels check, which fails with the tile. The ECO is
therefore **not signed off**, and its misses stand in signoff/pending
with their figures and causes.

## Targets and results

The table gives each target of the specification against the figure of
the run that its last column names: Run model_slew for the frozen design
and the ECO (runs/model_slew.rst), with the partitions' figures of Run
commit_busy (runs/commit_busy.rst), and Run release_1_0 (commit f0d9e40)
where named. Sign-off figures use extracted parasitics. The SRAMs have only a
typical view, derated by 10%, so every timing figure through a macro is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | ste_tile PASS, ste_xbar PASS (Run commit_busy; their netlists, databases and GDS are unchanged in Run model_slew); bressay_ste PASS (Run model_slew); in Run release_1_0 each passed `signoff run --release` | runs/model_slew.rst, runs/commit_busy.rst |
| ECO sign-off | SIGNOFF PASS at every level, the ECO included | ste_tile_eco OPEN (setup -163.3 ps on 21 endpoints, slew on 58 pins at SS, one clock pin 80.1 ps at TT, static drop 1.014% of its 1%; hold met); bressay_ste_eco OPEN (setup at SS +25.4 ps, output setup +17.9 ps at scan_out[3], hold at FF +11.4 ps; levels fails with the tile); not signed off | runs/model_slew.rst (Run model_slew) |
| Clock at SS | 1.0 GHz, setup met | ste_tile +21.3 ps; ste_xbar +23.2 ps; bressay_ste +25.4 ps; flat +7.3 ps | runs/model_slew.rst, runs/signoff.csv |
| Hold at FF | met, with at least the margins of the first pass (+2.3 to +3.2 ps) | ste_tile +6.0 ps; ste_xbar +4.6 ps; bressay_ste +11.4 ps; flat +4.6 ps | runs/model_slew.rst |
| Flat timing | met across all levels, setup and hold at SS and FF | met at every level in func and shift mode: setup at SS +7.3 ps (top), +20.1 ps (tile), +34.4 ps (crossbar); hold at FF +4.6 ps (crossbar), +6.0 ps (tile), +11.4 ps (top); hold at SS +31.0 ps (top), +34.2 ps (tile), +35.5 ps (crossbar); setup at FF +232.2 ps (top); on the ECO's data -163.3 ps of setup at SS in the tile (fails), +2.2 ps at the top, hold met at every level | runs/model_slew.rst |
| Clock-pin slew | 60 ps at TT (sign-off), 75 ps at every corner (SDC) | sign-off at TT: ste_tile 36.6 ps, ste_xbar 29.8 ps, bressay_ste 47.8 ps; own check at SS: 66.0, 45.8 and 69.4 ps; ECO tile 80.1 ps at TT in Run eco_slide and Run model_slew (fails) | runs/model_slew.rst |
| Data slew | 150 ps at SS at the top and crossbar, 100 ps at the partitions' inputs, the library's 320 ps in the tile | no pin over its limit at any level or corner; ste_tile 319.6 ps at SS, 243.9 ps at FF; ste_xbar 149.8 ps; ECO tile 58 pins over at SS in Run eco_slide and Run model_slew (fails) | runs/release_1_0.rst |
| Timing models against flat | within 30 ps at every pin | every pin within 30 ps: setup at SS +29.6 ps (tile), +28.1 ps (crossbar); hold at SS +23.1 and +22.6 ps; setup at FF +13.9 and +13.5 ps; hold at FF +21.5 and +21.0 ps | runs/model_slew.rst |
| Port-register skew | 50 ps on clk, 100 ps on ctl_clk | sign-off's clocks check passes at every level; flat: u_tile2 and u_tile3 response registers 56.7 ps late (fails), the top's port registers within 44.5 ps | runs/model_slew.rst |
| Testbench | every run passes at every level | every run on RTL and every gate-level run passes at every level (the top in Run model_slew, the partitions in Run commit_busy), the ECO tile's with +test=rmw_merge (Run model_slew) | runs/model_slew.rst |
| Coverage | 90% of lines and branches | 100% and 100% at every level | runs/coverage.rst |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 30 and 19 (Run model_slew), tile 27 and 20, crossbar 28 and 14 (Run commit_busy) | runs/model_slew.rst |
| Latency | 12 cycles, fixed | 12 | runs/bench.rst |
| Throughput | 7.5 lookups per cycle sustained | 7,500 per 1,000 cycles | runs/bench.rst |
| Placed cells | about 108,000 | 79,902 (4 x 12,537 tile, 15,281 crossbar, 14,473 top), fillers and taps left out; the ECO tile 13,749 (Run model_slew, as in Run eco_slide) | runs/model_slew.rst |
| SRAM macros | 34 | 34 (WAYS = 4) | runs/sizing.rst |
| Utilization | tile 52%, crossbar 50% at the start | tile 54.2%, crossbar 50.2% at global placement | runs/release_1_0.rst |
| Channels | at most 12 um | tile pin channels 10.03 um | runs/release_1_0.rst |
| Routing layers | partitions M6, top M7 | every level, the ECO's included: 0 router violations, drc passes | runs/release_1_0.rst |
| SLVT share | at most 25% of cells | 0.22% tile, 0.15% crossbar, 0.68% top, 0.29% in all; the ECO tile 9.62%, and 6.38% in all with the ECO tiles | runs/model_slew.rst |
| Static drop | 3% per rail in all | ste_tile VDD 0.98%, VSS 0.86% of its 1%; ste_xbar 0.49% of its 1%; bressay_ste VDD 1.72%, VSS 1.74% of its 2%; all levels 2.70%; with the ECO tiles 2.74%; the ECO tile VDD 1.014% of its 1% (fails) | runs/model_slew.rst |
| Idle power | at most 15% of sustained | 7.69% (4.690 of 60.985 mW of standard cells); with the ECO tiles 7.82% (4.863 of 62.210 mW) | runs/model_slew.rst |
| ECO's own targets | die area unchanged, at most 3,000 cells added, frozen cells moved only along their rows by at most 5 um | die 15,962 um2 unchanged, 1,212 cells added, 4 frozen cells slid by at most 0.216 um (goals pass; the same in Run eco_slide) | runs/model_slew.rst, runs/eco.rst |
| Die outline | about 2:1 | 404.190 x 228.420 um, 1.77:1 | doc/spec.rst, section 17 |

## Using the repository

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Python 3 with pytest, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, and, for `make model` only, the
Debian package rumur.

The test command is `make check`, which CI runs through `.ci/run`. It runs
the reference model's tests, `signoff run --only lock,design,bench`, the
mutants and the coverage check at every level, the flow of `ste_tile`
through global placement with its floorplan and scan check, and
`signoff run --early` on every level. Its last line gives the count of
passed and failed steps.

| Command | Result |
|---|---|
| `make check` | the checks above |
| `make model` | the Murphi models of the commit and read-modify-write protocols |
| `make ste_tile.place` | synthesis, floorplan, power grid and placement of one level (also `ste_xbar`, `bressay_ste`; stages `cts`, `grt`, `route`, `eco`, `final`) |
| `make ste_tile.abstract` | GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF of one routed level |
| `make handoff` | every level to GDS, the ECO's tile and top included, with each deliverable's views and constraints copied to build/handoff and listed with sizes and SHA-256 in build/handoff/manifest.txt (doc/integration.rst, section 9) |
| `make handoff-frozen` | the frozen design's part of `make handoff` alone |
| `make -j3 signoff` | `make handoff-frozen`, with the partitions built side by side and each signed off while the top is built, then the top's `signoff run` and the own checks; the ECO tile is built and signed off beside them once the frozen tile is routed; then the ECO's hand-off, the sign-off of the top with four ECO tiles, and the own checks on the ECO's data (`SIGNOFF_FLAGS=--record` records the figures) |
| `make own-checks` | the own checks alone (scan shift, four-state reset, flat timing, clock-pin slew, port-register skew, timing models against flat timing, floorplan, SLVT share, idle power, IR drop across levels), on the sign-off runs' data |
| `make ste_tile.image` | layout picture of the routed level |
| `make eco-rtl` | the ECO's patched copies of the RTL and testbench in build/eco |
| `make ste_tile_eco.repair` | the ECO's merge and repair steps on the frozen tile's routed database (doc/spec.rst, section 18.9) |
| `make signoff-ste_tile_eco` | the ECO tile's views, then its `signoff run`, with the exit status in build/signoff/ste_tile_eco.status |
| `make signoff-bressay_ste_eco` | the top with four ECO tiles to GDS, then the `signoff run` of the ECO tile, the crossbar and that top |
| `make own-checks-eco` | the own checks on the ECO tile and the top with four ECO tiles, beside the frozen crossbar, with results in build/own_eco and verdicts under names such as `flat_timing_eco` |

`make signoff` runs for hours. Its partitions come first, because the top is
placed on their views.

Build results go to `build/`, which can be a link to a cache folder.

| Folder | Contents |
|---|---|
| doc/ | specification, interface description, design review, model checking, integration notes |
| rtl/ | hand-written RTL, one module per file |
| tb/ | the self-checking top-level testbench and its open items |
| model/ | Python reference model and its tests |
| formal/ | Murphi models |
| constraints/ | SDC of every level in func and shift mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by flow/flow.mk |
| scripts/ | own sign-off checks, floorplan and scan check, CI check runner |
| signoff/ | sign-off configurations, the specification's limits and open items |
| runs/ | run table, run records and layout pictures |
| eco/ | the post-sign-off ECO's RTL and testbench patches |
| tests/ | test inputs (tests/cases), planted faults (tests/faults), benches of the own checks (tests/sim, tests/power) |
