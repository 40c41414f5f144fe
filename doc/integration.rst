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
The block is a hardened top level of about 440 x 232 um that contains one
ste_xbar and four ste_tile partitions. Its supply is fed at M8 points, and
its 3% static-drop budget counts from them. The ports, registers and
ordering rules are given in the interface description, and the
implementation in the implementation specification.

2. Clocks
=========

The block takes the two clocks listed below.

.. table:: Clocks

   =========  =========  ===========  =============================================
   Port       func       shift        Source
   =========  =========  ===========  =============================================
   clk        1.0 GHz    100 MHz      Chip clock
   ctl_clk    500 MHz    100 MHz      clk divided by 2 outside the block, rising
                                      edges aligned with every other rising edge
                                      of clk
   =========  =========  ===========  =============================================

The skew between the clk and ctl_clk ports must stay within 50 ps in either
direction, at every corner. The block's constraints time every path
between the two clocks as a synchronous path and add this skew to its
setup and hold uncertainty, so a larger skew breaks timing inside the
block. In shift mode both ports run at 100 MHz with aligned edges. Both
clocks must run whenever a reset is asserted.

3. Resets
=========

Both resets are active low. They can be asserted at any time, without a
timing relation to the clocks, and are synchronized inside the block. Their
minimum lengths are listed below.

.. table:: Resets

   ==========  =======  ==================  =========================================
   Reset       Domain   Minimum length      First access after the release
   ==========  =======  ==================  =========================================
   rst_n       clk      16 clk cycles       Requests from the 5th clk edge
   ctl_rst_n   ctl_clk  8 ctl_clk cycles    AXI transfers from the 1st ctl_clk edge,
                                            accepted within 8 cycles
   ==========  =======  ==================  =========================================

At power-up both resets must be low together for at least 8 ctl_clk
cycles, because active_version is reset to 0 only when both domains are in
reset. A reset of one domain alone is allowed in operation. It never
changes active_version, and its other effects are given in the interface
description (section 7.2).

4. Lookup ports
===============

A request sampled on a clk edge is answered exactly 12 cycles later on the
same pipeline's response port. The port budgets are given in the
implementation specification (section 6). They assume a BUFx2_ASAP7_75t_R
driver on every input and a 4 fF load on every output, counted from the
mean clock arrival.

Every pipeline and the block must see idle_slot in the same cycle. An idle
cycle carries no lookups and one table command. In an idle cycle no
pipeline may present a valid request, because such a request is not looked
up. It answers hit = 0 with ecc = 3'b111 and sets IDLE_REQUEST. The first
lookup cycle after an idle cycle is slot 0, and each later lookup cycle
adds one modulo 8. In slot s, pipeline p reads bank (p + s) mod 8, so the
table compiler places table s of pipeline p in that bank, with each entry
in the bucket given by the hash of the interface description (section
4.2).

The block sustains 7.5 lookups per cycle with one idle cycle in 16. Table
updates need idle cycles, and the engine issues at most one command in
each. After rst_n the slot is unknown until the first idle cycle, and
requests until then answer the not-looked-up code, so the first idle cycle
should come soon after the release of rst_n.

5. Scan
=======

The scan ports are listed below.

.. table:: Scan ports

   ============  =====  =====  ===========================================
   Port          Dir    Width  Use
   ============  =====  =====  ===========================================
   scan_en       in     1      Shift enable, held at 0 in func mode
   scan_in       in     12     Chain inputs, held at 0 in func mode
   scan_out      out    12     Chain outputs, undefined in func mode
   ============  =====  =====  ===========================================

Chains 0 to 10 are clocked by clk and chain 11 by ctl_clk. Chains 2t and
2t + 1 run through tile t, chains 8 and 9 through the crossbar, and chains
10 and 11 through the top's own registers. Every flop is a mux-D scan flop
whose only output is inverted, so a chain can invert between flops, and the
chain order must be taken from the delivered netlist. In shift mode the
scan ports have a budget of 2.0 ns each way.

6. Software rules
=================

The SRAM contents are undefined at power-up. Every entry word that a
lookup can reach must be written before it is looked up, because a lookup
decodes every way of its bucket and an unwritten word can hit or raise ECC
flags. In practice software writes every entry word of every bank that
holds a table, and the action word of every way before that way is made
live.

After power-up, software clears CORE_RESET by writing 1 to it and reading
STATUS until the bit is 0. Writes of 1 have no effect while the clk domain
is still in reset. RETIRE_CYCLES must cover the longest time that a packet
stamped with the old version can still be looked up in any match stage.
The first command after every reset of the clk domain waits a full
RETIRE_CYCLES.

Table changes follow the versioning rules of the interface description
(section 6.5). In outline, software reads ACTIVE_VERSION, adds entries
with live set for the new version only, deletes by clearing the new
version's live bit, pushes COMMIT, waits until COMMIT_BUSY is 0, and then
normalizes the live bits. The action of a live entry is never rewritten.
A change of action adds the key in a free way with the new action and
deletes the old way under one COMMIT, so an atomic change needs one free
way in the bucket.

In the frozen design, an ACTION_WRITE or ACTION_READ must never follow an
ACTION_WRITE to the same action word directly. Software puts another
command between them, because otherwise the second command can read the
word before the first write-back and the first write is lost. The ECO
removes this rule.

Only one read can be outstanding. Software reads READ_DATA3 last, which
ends the read-back state and allows the next read push.

7. Hand-off views
=================

The views below are delivered for each level. The placement-stage LEF
abstract and Liberty models of the partitions are built by
``make ste_tile.abstract`` and ``make ste_xbar.abstract``, and serve the
top's own floorplan and placement only. The other views need routed
layouts, which have not been made yet.

.. table:: Hand-off views

   ==========================  ========  ========  ===========  ============================
   View                        ste_tile  ste_xbar  bressay_ste  Status
   ==========================  ========  ========  ===========  ============================
   GDS                         yes       yes       yes          Not yet produced
   LEF abstract                yes       yes       yes          Partitions, from placement
   Liberty, slow and fast      yes       yes       yes          Partitions, from placement
   Netlist                     yes       yes       yes          Synthesized netlists only
   SPEF, slow and fast         yes       yes       yes          Not yet produced
   SDC, func and shift         yes       yes       yes          constraints/, every level
   Port budgets                yes       yes                    Specification, section 4.6
   ECO database                yes                 yes          Not yet produced
   ==========================  ========  ========  ===========  ============================

Every timing figure of the SRAM macros rests on a typical-only view with a
10% derate, so the Liberty views of ste_tile and bressay_ste are
estimates in that respect.
