..
   ==========================================================================
   integration.rst  notes for chip integration
   ==========================================================================

=============================
bressay-ste integration notes
=============================

1. Design
=========

bressay-ste is one of the eight exact-match engines of the switch die, one
per shared match stage. It serves pipelines 0 to 3 (ingress) on its west
edge and pipelines 4 to 7 (egress) on its east edge, and its tables are
written through an AXI4-Lite port on the south edge near the west corner.
It is a hardened block of 404.190 x 228.420 um (implementation
specification, section 17), the top level bressay_ste with one ste_xbar
and four ste_tile partitions placed in it. The ports, registers and
ordering rules are given in the interface description, and the
implementation in the implementation specification.

The block is delivered twice, with the same outline, pins and timing
budgets. The frozen design is the one of the sign-off runs below. The ECO
variant replaces the four tiles by a tile that merges an owed action
write-back into a read of the same word (interface description, section
8.2).

Every level is SIGNOFF PASS in one make signoff from an empty build
folder (runs/release_1_0.rst, Run release_1_0, commit f0d9e40, release
1.0), and each passes ``signoff run --release``.
The design is not signed off as a whole, because the own check of
port-register skew fails, and that miss is listed in section 10. The
figures in this document are those of that run unless a table names
another record.

2. Clocks
=========

2.1 Clock ports
---------------

The block has the two clock ports listed below. Both enter on the south
edge (section 4.1).

.. table:: Clock ports

   =========  ===========  ============  ==================================
   Port       func period  shift period  Source
   =========  ===========  ============  ==================================
   clk        1.000 ns     10.0 ns       Chip clock
   ctl_clk    2.000 ns     10.0 ns       clk divided by 2 outside the block
   =========  ===========  ============  ==================================

ctl_clk must rise with a rising edge of clk and fall with the next one, so
its rising edges meet every other rising edge of clk. The constraints
declare it as a clock generated from the clk port, so every path between
the two clocks is timed as a synchronous path. Either phase of the divider
can be used. The block has no reference for the phase other than the two
clocks, whose resets are released at any time, so the two phases differ
only by one clk cycle in the timing of every clk domain event against
ctl_clk, and a shift of one clk period leaves the timing unchanged. The
testbench runs one of the two phases. In shift mode both ports run at
100 MHz with aligned edges.

Chip integration must keep the skew between the clk and ctl_clk ports
within 50 ps in either direction, at every corner. The constraints add
those 50 ps to the setup and hold uncertainty of every path between the
clocks (80 ps and 58 ps, against 30 ps and 8 ps within one clock), so a
larger skew breaks timing inside the block. Inside the block, ctl_clk's
tree is delayed to clk's mean arrival at SS. Both clock ports are timed as
driven by a BUFx2_ASAP7_75t_R, and both clocks must run whenever a reset is
asserted.

2.2 Insertion delay and port registers
--------------------------------------

Each level builds its own clock tree, and the top balances its registers
to the partitions' registers from their timing views. The table below
gives each level's mean clock arrival at its registers, from its own clock
pin, and how far the registers on its port paths lie from that mean at SS,
as each level's own sign-off measured them.

.. table:: Insertion delay and port-register spread, own runs

   ===========  =======  =====================  ===================  ===============================
   Level        Clock    Mean arrival (ps)      Port registers       Run
                         SS / TT / FF           from mean, SS (ps)
   ===========  =======  =====================  ===================  ===============================
   ste_tile     clk      429.2 / 320.1 / 257.7  within 41.1          Run release_1_0
   ste_xbar     clk      221.4 / 162.1 / 128.6  within 25.4          Run release_1_0
   bressay_ste  clk      649.2 / 484.7 / 391.0  within 22.7          Run release_1_0
   bressay_ste  ctl_clk  700.7 / 523.4 / 422.9  within 15.8          Run release_1_0
   ===========  =======  =====================  ===================  ===============================

Timed flat across all levels, the registers on partition and top port
paths lie within the offsets below of the flat mean of their clock. The
bar is 50 ps on clk and 100 ps on ctl_clk. The response registers of
u_tile2 and u_tile3 and two top registers on the crossbar's egress
boundary are over the bar (section 10).

.. table:: Port-register offsets from the flat mean, func mode at SS, Run release_1_0

   ============  =========  =======  =======  ========
   Boundary      Registers  Lowest   Highest  Bar (ps)
                            (ps)     (ps)
   ============  =========  =======  =======  ========
   u_tile0, 1    580 each   -47.1    +35.1    50
   u_tile2, 3    580 each   -47.1    +58.1    50
   u_xbar        4,004      -51.3    +58.1    50
   top ports     1,024      -51.4    +23.5    50
   ctl_clk       89         -15.8    +4.5     100
   ============  =========  =======  =======  ========

3. Resets
=========

Both resets are active low. They can be asserted and released at any
time, without a timing relation to the clocks, because each pin goes
through a two-stage synchronizer in its own clock inside the block. Their
minimum lengths, with both clocks running, are listed below.

.. table:: Resets

   ==========  =======  ==================  =========================================
   Reset       Domain   Minimum length      First access after the release
   ==========  =======  ==================  =========================================
   rst_n       clk      16 clk cycles       Requests and idle_slot from the 5th
                                            clk edge
   ctl_rst_n   ctl_clk  8 ctl_clk cycles    AXI transfers from the 1st ctl_clk edge,
                                            accepted within 8 cycles
   ==========  =======  ==================  =========================================

At power-up both resets must be low together for at least their minimum
lengths, because active_version is reset only when both domains are in
reset. A reset of one domain alone is allowed in operation. It never
changes active_version, and its other effects are given in the interface
description (section 7.2). The reset pins are timed only to the first
stage of their synchronizers, within one period of their own clock.

4. Ports
========

4.1 Pin map
-----------

The tables below are written by a script from the top's LEF abstract and
its functional constraints (``make pin-map``). Positions are the pin
centres along the edge, from the die's lower left corner.

.. include:: pin_map.rst

4.2 Port budgets
----------------

The budgets of the top's ports are listed below. Each delay counts from
the mean clock arrival at the block's registers, so the chip's registers on
these paths are taken to be clocked at that time. Every input is timed as
driven by a BUFx2_ASAP7_75t_R and every output with a 4 fF load. The top
holds its data nets, the port nets included, to 150 ps of slew at SS.

.. table:: Top port budgets

   ====================================  =====  ========  ==============  ===============
   Ports                                 Mode   Clock     Input delay     Output delay
                                                          max / min (ps)  max / min (ps)
   ====================================  =====  ========  ==============  ===============
   ing_req_*, egr_req_*, idle_slot       func   clk       400 / 0
   ing_rsp_*, egr_rsp_*, active_version  func   clk                       450 / 0
   s_axi_* inputs                        func   ctl_clk   900 / 0
   s_axi_* outputs                       func   ctl_clk                   1,000 / 0
   scan_en, scan_in                      shift  clk       2,000 / 0
   scan_out                              shift  clk                       2,000 / 0
   ====================================  =====  ========  ==============  ===============

The constraints take the budgets' reference from the procedure
at_mean_arrival, which they read from the sign-off installation
(/opt/signoff/sdc.tcl). A timing run of the chip that reads the delivered
constraints must provide that procedure.

4.3 Operation at the ports
--------------------------

A request sampled on a clk edge is answered exactly 12 cycles later on the
same pipeline's response port. Every pipeline and the block must see
idle_slot in the same cycle, and no pipeline may present a valid request
in an idle cycle. After rst_n the slot is unknown until the first idle
cycle, and requests until then answer the not-looked-up code, so the first
idle cycle should come on the 5th clk edge after the release of rst_n or
soon after.

Software sets RETIRE_CYCLES from the chip's pipelines. It must cover the
longest time for which a packet stamped with the old version can still be
looked up in any match stage. The other rules for software are given in
the interface description (sections 6 to 8).

5. Scan
=======

The block has full scan with mux-D flops in twelve chains. Chains 2t and
2t + 1 run through tile t, chains 8 and 9 through the crossbar and chains
10 and 11 through the top's own registers. Chains 0 to 10 are clocked by
clk and chain 11 by ctl_clk. The scan flop's only output is inverted, so a
chain can invert between flops, and the chain order must be taken from the
delivered netlist. In functional mode scan_en and every scan_in bit must be
held at 0, and scan_out is undefined. In the ECO variant's tiles, chain 1
is four flops longer than in the frozen tiles, 976 flops against 972
(implementation specification, section 18.8).

6. Power
========

6.1 Feed points
---------------

The top's supply straps on M8 run east to west over the whole die, 1.6 um
wide, with a VDD and a VSS strap in every 10.8 um. Every other pair is fed
at points every 43.2 um along its length, as from a bump array above, and
the pairs between are fed through M7. The static IR analysis of the top's
sign-off feeds the block at exactly these points, and its drop counts from
them, so chip integration must hold them at the nominal supply. The points
are listed below.

.. table:: M8 feed points

   ======  =======  ===============================  ===============================  ======
   Net     Fed      y of strap centre (um)           x of feed points (um)            Points
           straps
   ======  =======  ===============================  ===============================  ======
   VDD     11       6.54 + 21.6 k, k = 0 to 10       10.8 + 43.2 j, j = 0 to 9        110
   VSS     11       4.54 + 21.6 k, k = 0 to 10       32.4 + 43.2 j, j = 0 to 8        99
   ======  =======  ===============================  ===============================  ======

6.2 IR drop by level
--------------------

The specification allows a static drop of 3% on each rail. A partition's
drop adds to the top's drop at its supply pins, so the budget is shared as
2% for the top and 1% for each partition. The analysis takes 2.0 mW for
each 256x128 SRAM and 1.0 mW for the 256x32, and the standard cells'
power from the activity of the testbench's workload run. Each level's own
worst drop, against ideal supplies at its pins, is listed below with the
sum of the levels at the worst partition copy.

.. table:: Static IR drop

   ============  =====  ========  ========  ================================================
   Level         Share  VDD       VSS       Run
   ============  =====  ========  ========  ================================================
   ste_tile      1%     0.983%    0.861%    Run release_1_0
   ste_xbar      1%     0.488%    0.486%    Run release_1_0
   bressay_ste   2%     1.720%    1.742%    Run release_1_0
   all levels    3%     2.703%    2.603%    Run release_1_0, own check of IR
                        u_tile2   u_tile1   across the levels
   ============  =====  ========  ========  ================================================

7. Timing models
================

The Liberty views of ste_tile, ste_xbar and bressay_ste are written by
OpenSTA from the routed level with its extracted parasitics and its
functional constraints, one corner in each session, because a session with
both corners loaded gives the fast model the slow clock-to-output. Each
model serves setup and hold at its corner. The basis of its arcs is listed
below.

.. table:: Basis of the timing models

   ======  ==================  ==================  ====================================
   Corner  Setup arcs          Hold arcs           Slew limit on every data input
   ======  ==================  ==================  ====================================
   SS      100 ps input slew   Ideal input edges   100 ps (max_transition)
   TT      100 ps input slew   Ideal input edges   100 ps (max_transition)
   FF      100 ps input slew   Ideal input edges   100 ps (max_transition)
   ======  ==================  ==================  ====================================

Ideal edges give the shortest path behind each pin, and so the largest
hold requirement, whatever edge the top's wire delivers up to the limit.
The slew limit makes the top's electrical check hold every net that drives
a data input to the slew at which the setup arcs were written. The models
are written without input drivers. The timing model writer leaves out the
derates, so each input's setup and hold arcs are shifted by the difference
that the 5% derates make to the worst path behind the pin. Each
clock-to-output arc carries the latest arrival of each edge, and is
followed by a copy that carries the earliest, so that a timer takes the
first for setup and the second for hold. The copy has the condition
``clk + !clk``, which is always true and keeps a Liberty reader from
merging the two arcs. The kit's SRAMs have only a typical timing view, to
which a 10% derate is applied at every corner, so every figure of a path
through a macro, in the models and in this document, is an estimate.

The models were compared with flat timing at every partition pin, for
setup and hold at SS and at FF. The largest differences, view slack minus
flat slack, are listed below.

.. table:: Timing models against flat timing, Run model_slew (ps)

   ==========  ===========  ==========  ===========  ==========  =====
   Partition   Setup at SS  Hold at SS  Setup at FF  Hold at FF  Bound
   ==========  ===========  ==========  ===========  ==========  =====
   ste_tile    +29.6        +23.1       +13.9        +21.5       30
   ste_xbar    +28.1        +22.6       +13.5        +21.0       30
   ==========  ===========  ==========  ===========  ==========  =====

Every pin lies within the bound (runs/model_slew.rst).

8. Sign-off state
=================

The sign-off state of each level and of the flat design is listed below.

.. table:: Sign-off state

   ===========  ======  ===========  ==========  ===============================
   Level        Result  Setup at SS  Hold at FF  Run
                        (ps)         (ps)
   ===========  ======  ===========  ==========  ===============================
   ste_tile     PASS    +21.3        +6.0        Run commit_busy
   ste_xbar     PASS    +23.2        +4.6        Run commit_busy
   bressay_ste  PASS    +25.4        +11.4       Run model_slew
   flat         met     +7.3         +4.6        Run model_slew
   ===========  ======  ===========  ==========  ===============================

The ECO tile is routed and its views are built, but it is not signed
off: setup at SS misses by 163.3 ps on 21 endpoints, 58 pins exceed the
320 ps slew limit at SS, one new flop's clock pin reads 80.1 ps at TT
against 60 ps, and the static drop on VDD reads 1.014% against the
tile's 1% share; hold is met at every corner. The top with four ECO
tiles meets setup (+17.9 ps at SS, at scan_out[3]) and hold (+11.4 ps
at FF), and fails its levels check with the tile (runs/model_slew.rst,
Run model_slew; the tile's figures equal those of Run eco_slide in
runs/eco.rst). These misses are listed in section 10 and in
signoff/pending, and the ECO variant must not be taken for signed off.

9. Hand-off
===========

``make handoff`` builds every level of the frozen design and then the ECO
variant to GDS, and copies their views into one folder of build/handoff
for each deliverable. ``make handoff-frozen`` delivers the frozen design
alone. The folders are listed below.

.. table:: Hand-off folders

   ================  ===============================================  ==============
   Folder            Files                                            Target
   ================  ===============================================  ==============
   ste_tile          ste_tile.gds, .lef, _ss.lib, _tt.lib, _ff.lib,   handoff-frozen
                     .v, .spef, ste_tile.func.sdc, .shift.sdc
   ste_xbar          ste_xbar.gds, .lef, _ss.lib, _tt.lib, _ff.lib,   handoff-frozen
                     .v, .spef, ste_xbar.func.sdc, .shift.sdc
   bressay_ste       bressay_ste.gds, .lef, _ss.lib, _tt.lib,         handoff-frozen
                     _ff.lib, .v, .spef, bressay_ste.func.sdc,
                     .shift.sdc
   ste_tile_eco      The ECO tile's ste_tile.gds, .lef, _ss.lib,      handoff-eco
                     _tt.lib, _ff.lib, .v, .spef, with
                     ste_tile.func.sdc and .shift.sdc
   bressay_ste_eco   The top assembled with the ECO tile,             handoff-eco
                     bressay_ste.gds, .lef, _ss.lib, _tt.lib,
                     _ff.lib, .v, .spef, with bressay_ste.func.sdc
                     and .shift.sdc
   eco_database      The ECO tile's routed database, 9_final.odb      handoff-eco
   ================  ===============================================  ==============

The top's GDS holds the partitions' GDS merged into it. The kit's SRAMs
have no layout and stay empty cells. The netlists leave out tap, filler
and decap cells. Each SPEF is extracted once, with the kit's extraction
rules, and holds only its own level's nets, so the top's SPEF is read
together with a partition's SPEF on each partition instance. The
partitions' constraints hold their port budgets (implementation
specification, section 4.6).

A manifest (build/handoff/manifest.txt) lists every delivered file with
its size and SHA-256. It is written only when every listed file is
present and not empty, and otherwise the target fails and names each
missing file.

10. Open items
==============

The misses that stand at sign-off are listed below, with the figures of
the run that each names. None of them changes a port or a budget.

.. table:: Open items

   ===================  ======================================================
   Item                 Miss
   ===================  ======================================================
   Port registers       Flat at SS, the response registers of u_tile2 and
                        u_tile3 are up to 56.7 ps after the mean of clk,
                        against 50 ps. The top's own port registers lie
                        within 44.5 ps (runs/model_slew.rst, Run
                        model_slew).
                        Chip integration can rely on each level's own
                        spread in section 2.
   Action write loss    The frozen design loses the first of two
                        ACTION_WRITEs to the two halves of one action word
                        when they issue in consecutive idle cycles. Software
                        on the frozen design puts another command between
                        them (interface description, section 8.1). The ECO
                        variant removes the loss.
   ECO tile timing      The ECO tile misses setup at SS by 163.3 ps on 21
                        paths into the write-back slots, the 320 ps slew
                        limit on 58 pins at SS, the 60 ps clock-pin slew
                        at TT on one new flop (80.1 ps) and its 1% share
                        of static drop (1.014%); hold is met. With four
                        ECO tiles the top meets setup and hold and fails
                        its levels check with the tile
                        (runs/model_slew.rst, Run model_slew).
   ===================  ======================================================
