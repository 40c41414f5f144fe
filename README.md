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

The design is **not signed off**. The RTL is frozen, after one change to the
crossbar's rotators that its routing called for (doc/spec.rst, section 17).
Every level has been built to GDS with the committed flow and signed off
whole in both modes. ste_tile is **SIGNOFF PASS**. ste_xbar is OPEN on one
cut-spacing marker on a clock root net, left by its router; its slack is
met. bressay_ste is OPEN only because the crossbar's run is OPEN: its drc,
slack, clocks, IR and every other check pass (runs/bressay_ste_rebuild.rst,
Run bressay_ste_partition_balance). The top now feeds the partitions'
clock pins from its trunk's end and balances its own registers and the
crossbar's to the tiles' registers from their timing views. Of the own
checks of the whole design, flat timing still fails on two scan paths
timed at the functional period (hold and every other path met), clock-pin
slew fails on the tile's nets from its root to the first level against
the SDC's 75 ps at SS, and port-register skew fails by 13 ps on a few
early tile registers (runs/flat_timing.rst, runs/clock_pin_slew.rst,
runs/port_register_skew.rst). The misses that remain stand in
signoff/pending with their figures, and the main ones are in the table
below.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that produced it. Sign-off figures use extracted
parasitics. The SRAMs have only a typical view, derated by 10%, so every
timing figure through a macro is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS | 1.0 GHz, setup met | ste_tile +10.4 ps; ste_xbar +8.8 ps; bressay_ste +13.9 ps; flat: met everywhere but two scan paths at the functional period, -243.3 ps | build/signoff/LEVEL, runs/signoff.csv, runs/flat_timing.rst |
| Hold at FF | met | ste_tile +2.3 ps; ste_xbar +2.4 ps; bressay_ste +3.2 ps; flat +2.4 ps, the crossbar to tile boundary included | build/signoff/LEVEL, runs/signoff.csv, runs/flat_timing.rst |
| Flat timing | met across all levels | fails: setup -243.3 ps at SS in func mode on 2 scan paths (scan_in to a tile SI); hold met (+2.4 ps); shift mode met | runs/flat_timing.rst |
| Clock-pin slew | 60 ps at TT (sign-off), 75 ps at every corner (SDC) | sign-off at TT: ste_tile 33.8 ps, ste_xbar 28.8 ps, bressay_ste 44.7 ps; own check at SS: ste_tile 131.4 ps (40 pins over, root to first level), ste_xbar 41.5 ps, bressay_ste 85.9 ps (1 pin over) | build/signoff/LEVEL, runs/clock_pin_slew.rst |
| Port-register skew | 50 ps on clk, 100 ps on ctl_clk | sign-off: ste_tile 45.1 ps, ste_xbar 24.8 ps, bressay_ste 17.9 ps (clk) and 15.1 ps (ctl_clk) at SS; flat: -63.1 to +49.0 ps, over on two early registers of tiles 0 and 1 | build/signoff/LEVEL, runs/port_register_skew.rst |
| Testbench | every run passes at every level | 12 of 12 runs, on RTL and gate netlists | build/signoff/LEVEL |
| Coverage | 90% of lines and branches | 100% and 100% at every level | runs/coverage.rst |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 30 and 19, tile 27 and 20, crossbar 28 and 14 | runs/bench.rst |
| Latency | 12 cycles, fixed | 12 | runs/bench.rst |
| Throughput | 7.5 lookups per cycle sustained | 7,500 per 1,000 cycles | runs/bench.rst |
| Placed cells | about 108,000 | 73,852 in the sign-off runs (4 x 12,058 tile, 14,037 crossbar, 11,583 top), fillers and taps left out | build/signoff/LEVEL |
| SRAM macros | 34 | 34 (WAYS = 4) | runs/sizing.rst |
| Utilization | tile 52%, crossbar 50% at the start | tile 54.2%, crossbar 50.2% at global placement | runs/floorplan_figures.rst |
| Channels | at most 12 um | tile pin channels 10.03 um | runs/floorplan_figures.rst |
| Routing layers | partitions M6, top M7 | ste_tile M6 clean; ste_xbar M6 with one V3 cut-spacing marker on a clock root net; bressay_ste M7 clean, drc clean in the windows drawn | build/signoff/LEVEL, runs/ste_xbar_route.rst |
| SLVT share | at most 25% of cells | 0.05% tile, 0.02% crossbar, 0.00% top, 0.04% in all | runs/slvt_share.rst |
| Static drop | 3% per rail in all | ste_tile VDD 0.97%, VSS 0.85% of its 1%; ste_xbar VDD 0.45%, VSS 0.53% of its 1%; bressay_ste VDD 1.71%, VSS 1.73% of its 2%; all levels 2.68% | build/signoff/LEVEL, runs/ir_levels.rst |
| Idle power | at most 15% of sustained | 7.39% (4.300 of 58.198 mW of standard cells, final data of all levels) | runs/idle_power.rst |
| Die outline | about 2:1 | 404.190 x 228.420 um, 1.77:1 (committed floorplan, 128-row crossbar) | doc/spec.rst, section 17 |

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
| `make handoff` | every level to GDS with its hand-off views in build/LEVEL/views, SDC included |
| `make signoff` | `make handoff`, then `signoff run` on every level and the own checks |
| `make own-checks` | the own checks alone (scan shift, four-state reset, flat timing, clock-pin slew, port-register skew, floorplan, SLVT share, idle power, IR drop across levels), on the sign-off runs' data |
| `make ste_tile.image` | layout picture of the routed level |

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
| tests/ | test inputs (tests/cases), planted faults (tests/faults), benches of the own checks (tests/sim, tests/power) |
