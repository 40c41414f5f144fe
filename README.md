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

![bressay_ste placed on the partitions' abstracts](runs/bressay_ste_place.png)

The design is **not signed off**. It is placed at every level, and its
testbench, mutant, early sign-off and flow checks pass in CI. Clock trees,
routing, GDS and the whole sign-off runs have not been made yet, and every
item that they would fail stands in signoff/pending.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that produced it. Placement figures use ideal clocks and
placement parasitics, and rest on the typical-only SRAM views, so they are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS | 1.0 GHz, placed WNS no worse than -50 ps | ste_tile +12.2 ps, ste_xbar +11.1 ps, bressay_ste +5.0 ps | runs/bressay_ste_place.rst |
| Hold at FF | met | not repaired yet (ste_tile -8.6 ps, bressay_ste -45.0 ps) | runs/bressay_ste_place.rst |
| Testbench | every run passes at every level | 12 of 12 runs | runs/bench.rst |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 30 and 19, tile 27 and 20, crossbar 28 and 14 | runs/bench.rst |
| Latency | 12 cycles, fixed | 12 | runs/bench.rst |
| Throughput | 7.5 lookups per cycle sustained | 7,500 per 1,000 cycles | runs/bench.rst |
| Placed cells | about 108,000 | 64,039 (4 x 10,526 + 12,168 + 9,767) | runs/sizing.rst |
| SRAM macros | 34 | 34 (WAYS = 4) | runs/sizing.rst |
| Utilization | tile 52%, crossbar 50% | tile 54.2% | runs/bressay_ste_place.rst |
| Channels | at most 12 um | tile pin channels 10.03 um | runs/bressay_ste_place.rst |
| Routing layers | partitions M6, top M7 | set in the flow; not routed yet | |
| SLVT share | at most 25% of cells | 0% at every level | runs/runs.csv |
| Static IR drop | 3% per rail in all | not run | |
| Idle power | at most 15% of sustained | not run | |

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
| `make own-checks` | the own checks alone (scan shift, four-state reset, flat timing, clock-pin slew, port-register skew, floorplan, SLVT share, idle power, IR across levels) |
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
