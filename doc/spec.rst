..
   ==========================================================================
   spec.rst  bressay-ste implementation specification
   ==========================================================================

========================================
bressay-ste implementation specification
========================================

1. Design
=========

bressay-ste is a time-division exact-match table engine for one shared
match stage of a switch die. It serves four ingress and four egress
pipelines from eight single-port banks at 1.0 GHz in ASAP7. In slot s,
pipeline p reads bank (p + s) mod 8, which holds its table s, so two
pipelines never read one bank in one cycle. One cycle in 16 carries no
lookups and is kept for table writes. The ports, registers and ordering
rules are given in the interface description, and this document gives the
implementation.

2. Levels
=========

The design has three levels, listed below.

.. table:: Levels

   ============  ===========  ===========================  =================
   Level         Module       Instances                    Contents
   ============  ===========  ===========================  =================
   top           bressay_ste  1                            Port stations,
                                                           update engine,
                                                           AXI slave, reset
                                                           synchronizers
   partition     ste_xbar     u_xbar                       Slot count, 8x8
                                                           request and
                                                           response rotators
   partition     ste_tile     u_tile0 to u_tile3           Banks 2t and 2t+1
   ============  ===========  ===========================  =================

3. Pipeline
===========

A request is captured by the port station on clk edge n. The table below
gives the register or macro capture that each stage ends with.

.. table:: Lookup pipeline

   =====  =========  ===============  ==========================================
   Cycle  Edge       Place            Work
   =====  =========  ===============  ==========================================
   1      n          top              Port station request register
   2      n + 1      ste_xbar         In-station register, slot count
   3      n + 2      ste_xbar         Request rotator output register per bank
   4      n + 3      ste_tile         Tile input register
   5      n + 4      entry macros     Hash to the address pins, macro capture
   6      n + 5      ste_tile         Entry words registered at the macros
   7      n + 6      action macros    ECC, compare, hit way, action macro enable
   8      n + 7      ste_tile         Action word registered at the macros
   9      n + 8      ste_tile         Half select, flags, response register
   10     n + 9      ste_xbar         Response station register per bank
   11     n + 10     ste_xbar         Response rotator output register per lane
   12     n + 11     top              Port station response register
   =====  =========  ===============  ==========================================

The response register loaded on edge n + 11 is sampled by the pipeline on
edge n + 12.

4. Partition interfaces
=======================

4.1 ste_xbar
------------

The ports of ste_xbar are listed below. Lane p carries pipeline p. Vectors
are packed with lane or bank 0 in the low bits.

.. table:: ste_xbar ports

   ===============  =====  =====  ===========================================
   Port             Dir    Width  Description
   ===============  =====  =====  ===========================================
   clk              in     1      Core clock
   rst_n            in     1      Registered synchronous reset, active low
   scan_en          in     1      Scan shift enable
   scan_in          in     2      Scan chain inputs
   scan_out         out    2      Scan chain outputs
   lane_req_i       in     448    Request of each lane, 56 bits, from the
                                  port station register (edge n)
   lane_idle_i      in     1      idle_slot registered with the requests
   bank_req_o       out    448    Request of each bank, 56 bits, with valid 0
                                  unless the request is looked up (edge n + 2)
   bank_idle_o      out    8      Idle flag to each bank (edge n + 2)
   bank_rsp_i       in     552    Response of each bank, 69 bits {valid, ecc,
                                  hit, action} (edge n + 8)
   lane_rsp_o       out    544    Response of each lane, 68 bits (edge n + 10)
   ===============  =====  =====  ===========================================

The slot count is kept on the in-station stage. A lane that is valid while
the slot is not known or in an idle cycle is not looked up. Its valid bit
to the bank is 0, and the crossbar answers it with the not-looked-up code
at the response rotator. The response rotator uses the slot of the request,
delayed by eight cycles.

4.2 ste_tile
------------

The ports of ste_tile are listed below. Local bank 0 of tile t is bank 2t.

.. table:: ste_tile ports

   ===============  =====  =====  ===========================================
   Port             Dir    Width  Description
   ===============  =====  =====  ===========================================
   clk              in     1      Core clock
   rst_n            in     1      Registered synchronous reset, active low
   scan_en          in     1      Scan shift enable
   scan_in          in     2      Scan chain inputs
   scan_out         out    2      Scan chain outputs
   req_i            in     112    Request of each local bank (edge n + 2)
   idle_i           in     2      Idle flag of each local bank (edge n + 2)
   rsp_o            out    138    Response of each local bank, 69 bits
                                  (edge n + 8)
   wbus_valid_i     in     1      Write bus beat for this tile
   wbus_header_i    in     1      The beat is a command header
   wbus_data_i      in     16     Write bus data
   rbus_valid_o     out    1      Read-back beat
   rbus_data_o      out    16     Read-back data
   ===============  =====  =====  ===========================================

4.3 Write bus
-------------

The update engine drives ``wbus_data``, ``wbus_header`` and one
``wbus_valid`` per tile from registers in the top. The tile registers them
at its boundary, one cycle later. Data beats come first, with bits 15:0 of
the word first: eight beats for an ENTRY_WRITE (the encoded 128-bit word)
and four for an ACTION_WRITE (the 64-bit action). Reads send no data beat.
The header beat comes last and holds the fields below.

.. table:: Header beat

   ========  =========  ===================================================
   Bits      Field      Description
   ========  =========  ===================================================
   15:13     opcode     As in the command word
   12        bank       Local bank, 0 or 1
   11:9      way        Way, as in the command word
   8         reserved   0
   7:0       bucket     Bucket
   ========  =========  ===================================================

The engine loads the header into its output register on edge t + 1 only
when the port station's idle register was loaded with 1 on edge t. The
command then belongs to that idle cycle. The tile registers the header on
edge t + 2 and holds the command from edge t + 3, and the idle flag of the
same cycle reaches the tile input register on edge t + 3. An entry command
captures at the entry macro on edge t + 4, and an action command at the
action macro on edge t + 6, both qualified by the idle flag of that stage.

The tile's command registers form four stages, named after the lookup
stage beside them: the command stage (edge t + 3), the hash stage (t + 4),
the entry stage (t + 5) and the match stage (t + 6). Edge t + 6 is also the
action stage of the idle cycle, on which its action command or write-back
captures at the action macro.

The tile uses the data beats of a command until edge t + 8, so the engine
sends no data beat and no header to that tile before edge t + 9.

An ACTION_WRITE reads the action word on edge t + 6 and registers the word,
merged with the new half, in a write-back register on edge t + 7. It writes
the word back at the action stage of the second later idle cycle that the
tile sees, which is edge t + 8 at the earliest. A tile holds at most two
owed write-backs, one for each of the last two idle cycles. The tile counts
idle cycles with the idle flag that it registers on edge t + 5 beside its
entry stage. Its write-back parity (writeback_parity) toggles on edge t + 6
of every idle cycle, and an ACTION_WRITE takes the write-back slot that the
parity names during its entry stage, between edges t + 5 and t + 6.

The engine holds a command that needs an action macro in the idle cycle in
which that macro owes a write-back, that is, when an ACTION_WRITE to the
macro was issued two idle cycles earlier. It takes a COMMIT in an idle
cycle t only when no write-back is owed in a later idle cycle, and loads
the inverted active_version on edge t + 8, after every earlier write has
reached its macro. The retire hold then counts RETIRE_CYCLES clk cycles.

4.4 Read-back bus
-----------------

An ENTRY_READ registers the entry word on edge t + 5, and the tile sends it
on ``rbus_data_o`` in eight beats on edges t + 6 to t + 13, bits 15:0
first, with ``rbus_valid_o`` high. An ACTION_READ registers the action word
on edge t + 7 and sends it on edges t + 8 to t + 15. Only one read is in
flight in the whole design at a time.

4.5 Resets
----------

Each reset pin goes through a two-stage synchronizer in its own domain and
one distribution register. The clk domain's distribution register drives
the ``rst_n`` pin of every partition, and each partition registers it once
more before use. A partition therefore leaves reset on the fourth clk edge
after the synchronizer's first stage sees ``rst_n`` high.

4.6 Port budgets
----------------

Every partition port has a register on one side, either inside the
partition or in the top or the other partition. A path across a port has
the 1,000 ps clk period less the 30 ps setup uncertainty, and the
partition's share, the wire in the top and the far side's share must fit
in it. An input delay is the time spent outside the partition, and an
output delay is the time left for the outside. Every delay counts from the
mean clock arrival, with a minimum of 0.

Between the crossbar and a tile the pins face each other across the 4 um
channel of the spine band, with the crossbar's bank pins at the same
positions as the tiles' spine pins. 100 ps is kept for that wire, and the
rest is shared equally, so bank_req_o and req_i each see 550 ps outside.
The port stations stand in the columns, up to about 130 um of wire from
the crossbar's ends, so the top takes 600 ps on the lane ports. The write
and read-back buses run up to about 250 um from the update engine in the
west column to the tiles' spine pins, so the top takes 700 ps there and
the tile registers them at its boundary. The exception is wbus_valid_i,
which enables the clock gate of those registers. The gate's clock arrives
about 150 ps ahead of the registers' after the tree is built, so the top
takes 550 ps on it. The registered reset is
distributed from one register in the top to all five partitions.

The budgets of ste_xbar in functional mode are listed below.

.. table:: ste_xbar port budgets

   ==========================  =====  ====================================  ==========
   Ports                       Dir    Register outside                      Delay (ps)
   ==========================  =====  ====================================  ==========
   lane_req_i, lane_idle_i     in     Port station and idle station         600
   lane_rsp_o                  out    Port station response register        600
   bank_req_o, bank_idle_o     out    Tile input register                   550
   bank_rsp_i                  in     Tile response register                550
   rst_n                       in     Top reset distribution register       600
   ==========================  =====  ====================================  ==========

The budgets of ste_tile in functional mode are listed below.

.. table:: ste_tile port budgets

   ==========================================  =====  ====================================  ==========
   Ports                                       Dir    Register outside                      Delay (ps)
   ==========================================  =====  ====================================  ==========
   req_i, idle_i                               in     Crossbar request rotator register     550
   rsp_o                                       out    Crossbar response station register    550
   wbus_valid_i                                in     Update engine write bus register      550
   wbus_header_i, wbus_data_i                  in     Update engine write bus register      700
   rbus_valid_o, rbus_data_o                   out    Update engine read-back register      700
   rst_n                                       in     Top reset distribution register       600
   ==========================================  =====  ====================================  ==========

The scan ports of both partitions are budgeted as listed below. In shift
mode the top's scan ports have 2,000 ps outside, and the top's own wiring
to a partition takes another 1,000 ps. In functional mode scan_en is held
at 0 by case analysis. The flow leaves it free so that shift paths get
hold repair, and times its setup over ten periods, as in shift mode.

.. table:: Partition scan port budgets

   ==========================  =====  ==================  ===================
   Ports                       Dir    func (ps)           shift (ps)
   ==========================  =====  ==================  ===================
   scan_en                     in     0                   3,000
   scan_in                     in     400                 3,000
   scan_out                    out    400                 3,000
   ==========================  =====  ==================  ===================

4.7 Slew at the boundaries
--------------------------

Every level limits data slew to 150 ps at SS in its constraints, except
the tile, which keeps the library's 320 ps. The tile's logic sits in a
7.2 um strip below its eight SRAMs and in four 10 um channels between
them. A limit of 150 ps there doubled the placement's repair buffers
(3,722 against 1,733) and the clock tree stage's legalization then failed
on 54 cells. The tile's own nets do not reach the other levels, and its
input pins are held as described below.

A partition's timing models are written with its input slew fixed, since
their constraint arcs have no slew index. Every model's setup arcs are
written at 100 ps on every data input, and every model carries a
max_transition of 100 ps on each of those pins, so the top's electrical
check holds every net that drives a partition to that slew. Hold arcs are
written with ideal input edges at every corner, which give the shortest
paths behind each pin and so the largest hold requirement. A BUFx2 at SS
takes 44.8 ps at a 20 ps input edge and about 66 ps at 100 ps, so hold
arcs written at 100 ps would read a hold requirement up to 21 ps too small
behind a pin that the top drives with a short edge. Before the limit, nets
at the top reached up to 1.1 ns at the tiles' scan_in and write-bus pins,
which no check saw.

Flat timing is the reference for the boundary. The timing model writer
leaves out the constraints' derates, and the top derates a model's delay
arcs but not its setup and hold arcs. Each input's setup and hold arcs
therefore take the difference that the 5% derates and the SRAMs' 10% make
to the worst path from that pin, computed in the model's own session. The
writer's clock-to-output arcs take the latest arrival. Each is followed by
a copy that takes the earliest arrival of each edge, under a condition on
the clock pin that is always true, so that the top reads the latest
arrival for setup and the earliest for hold at every corner. At every pin
of both partitions, scan pins included, the models may read setup and hold
at most 30 ps better than flat timing at SS and at FF, and the own check of
the boundary holds them to that.

Scan paths are timed at the functional period in functional mode, with no
exception. The flow needs them timed there, because it repairs their hold
at that period, and a false path from scan_in would need a proof of its
own. With the top's nets held to 100 ps at the partitions' pins these
paths meet setup, and in shift mode every chain is timed at 100 MHz, setup
and hold.

5. Clocks and resets
====================

5.1 Clocks
----------

The block has the two clocks listed below.

.. table:: Clocks

   =========  ==========  ========  =============================================
   Clock      Port        Period    Registers
   =========  ==========  ========  =============================================
   clk        clk         1.000 ns  Lookup pipeline, slot count, tiles, crossbar,
                                    update engine
   ctl_clk    ctl_clk     2.000 ns  AXI4-Lite slave and its registers
   =========  ==========  ========  =============================================

ctl_clk is made from clk by a divide-by-2 outside the block, and its rising
edges are aligned with every other rising edge of clk. The constraints
declare it as a clock generated from clk with a division of 2 on the
ctl_clk port, so every path between the two clocks is timed as a
synchronous path and no crossing needs a synchronizer. Chip integration
keeps the skew between the two clock ports within 50 ps in either
direction. That skew is added to the setup and hold uncertainty of every
path between the clocks, which gives 80 ps for setup and 58 ps for hold
against 30 ps and 8 ps within one clock.

A ctl_clk register is sampled by two clk edges. Every event that passes
from ctl_clk to clk is therefore carried by a request and acknowledge
handshake, or by logic that knows the ctl_clk phase, because a one-cycle
pulse would be taken twice.

The clk port is on the south edge, and the top's tree starts with a trunk
of four BUFx12 buffers up to the spine band, where the five partition
clock pins lie. The partitions' clock pins are kept out of the tree
builder's tree and hang on one buffer at the trunk's end. It feeds one
buffer for the pins north of the crossbar's middle and one for those south
of it, with a repeater every 25 um on the way, and each partition's clock
pin has a buffer of its own. From the trunk's end the tree builder's tree
feeds the top's registers in the band and the columns, without the
builder's insertion-delay balancing, which brought the top's gated
registers to 1.1 ns after the port. Its branch nets over 60 ps of slew at
SS are split in halves behind buffers, and a register balance delays the
early leaf nets of each clock to its mean.

The top is then balanced to the partitions' registers from their timing
views. A partition's registers arrive at its clock pin's arrival plus the
midpoint of the view's earliest and latest clock-tree paths at SS. The
tiles are first brought to within 11 ps of the latest tile by buffers at
their own clock pins. The tiles then set the target, their registers'
arrival plus 8 ps: buffers go into the root of the top's tree until the
top's registers' mean at SS is within 11 ps of the target, or into the
partitions' branch where the top is the later, and the balance stops when
it would turn back. The 8 ps is there because, flat, the mean of all
registers sat 7.2 ps after the tiles' figure from their views, and the
top's earliest register 50.1 ps before that mean against the bar of
50 ps. The crossbar's clock pin then gets buffers until its registers
reach the target. The ctl_clk port is on the south edge beside the control port,
and its tree serves only the west column. A chain of buffers at its root
delays it to clk's mean arrival at SS, because the two clocks are timed
as one.

Each partition builds its own tree from a root next to its clock pin. The
SRAM clock pins hang behind their clock gates on the register tree and get
no tree of their own, and the clock gates are sinks of the first levels of
the tree. The first buffer of a gate's tree stands next to its gate. Leaf
clusters hold at most 12 sinks within 20 um. In the tile, whose clock pin
is at a corner 133 and 190 um from the first level, a clock load more than
50 um from its driver, or 10 um from a clock gate, gets a repeater on the
way, and the port registers are balanced to within 20 ps of the mean at
SS: a clock gate whose port registers are more than 25 ps late is fed one
buffer further up the tree, and registers more than 20 ps early get a
delay buffer. The crossbar's clock nets carry no non-default rule, because
its gates' root nets leave two small knots near its middle.

The partitions' insertion delays, which their timing views carry to the
top, and the spread of their port registers are listed below; the figures
are the registers' mean clock arrival and the port-register skew of each
partition's own whole sign-off run (runs/signoff_closure.rst, Run
signoff_closed) and the midpoint that the top's balance reads from the SS
view. Flat, with the top's offsets, the tiles' response registers reach
58.1 ps after the mean of clk (Run release_1_0; 58.0 ps in Run
signoff_closed), over the 50 ps bar; this is an open item
(section 15.3).

.. table:: Partition insertion delays and port-register spread

   ==========  =========  =========  =========  ==================  =====================
   Partition   SS (ps)    TT (ps)    FF (ps)    View midpoint, SS   Port registers, SS
   ==========  =========  =========  =========  ==================  =====================
   ste_tile    429.2      320.1      257.7      387.4               within 41.1 ps of mean
   ste_xbar    221.4      162.1      128.6      209.5               within 25.4 ps of mean
   ==========  =========  =========  =========  ==================  =====================

5.2 Reset synchronizers
-----------------------

Both resets are asynchronous at the pins. Each pin goes through a
two-stage synchronizer (ste_reset_sync) in its own clock and one
distribution register. Assertion and release both pass the two stages,
and every logic register uses a synchronous reset, because no ASAP7 scan
flop has an asynchronous reset. The reset paths are listed below.

.. table:: Reset distribution

   ==========  =========  ============================================  =====================
   Reset       Clock      Distribution register drives                  Registered again in
   ==========  =========  ============================================  =====================
   rst_n       clk        Top clk logic, rst_n pins of u_xbar and of    Each partition, once
                          u_tile0 to u_tile3, active_version rule
   ctl_rst_n   ctl_clk    AXI slave and registers, active_version rule  None
   ==========  =========  ============================================  =====================

The clk domain reads the ctl_clk distribution register directly for the
active_version rule of section 9.7. That path is timed as a synchronous
path.

5.3 Minimum reset lengths
-------------------------

A reset must last until it has reached every register and has then cleared
the longest pipeline or handshake behind it. The terms are listed below.

.. table:: Minimum reset lengths

   ====================================  ==========  ==============
   Term                                  rst_n       ctl_rst_n
                                         (clk)       (ctl_clk)
   ====================================  ==========  ==============
   Synchronizer stages                   2           2
   Distribution register                 1           1
   Partition input register              1           0
   Lookup pipeline                       12          0
   AXI channel registers                 0           1
   Transfer between the clocks           0           4
   Minimum length                        16          8
   ====================================  ==========  ==============

The transfer between the clocks is the command handshake. STATUS reads
the clk domain's registers directly. A request sampled on the fifth clk edge after the release of rst_n
finds every stage out of reset (section 4.5).

6. Modes
========

The block is timed and tested in the two modes listed below.

.. table:: Modes

   =======  =========  ==========  ============================================
   Mode     clk        ctl_clk     scan_en
   =======  =========  ==========  ============================================
   func     1.000 ns   2.000 ns    0 by case analysis
   shift    10.0 ns    10.0 ns     Free, timed at its 2.0 ns budget
   =======  =========  ==========  ============================================

Shift mode covers full-scan shift and capture at 100 MHz. In shift mode
scan_en is left free and timed at its budget, because OpenSTA passes no
clock edge through an ICG whose test enable is held at 1, and a constant
scan_en would leave every gated register untimed. The flow's own
constraints leave scan_en free in every mode, so shift paths get hold
repair during placement and routing.

The top's port budgets are the specification's and are listed below. Each
delay counts from the mean clock arrival at the port registers, with a
BUFx2_ASAP7_75t_R driver on every input and a 4 fF load on every output.

.. table:: Top port budgets

   =======================================  =====  ========  ===========  ============
   Ports                                    Mode   Clock     Input delay  Output delay
   =======================================  =====  ========  ===========  ============
   ing_req_*, egr_req_*, idle_slot          func   clk       400 ps
   ing_rsp_*, egr_rsp_*, active_version     func   clk                    450 ps
   s_axi_*                                  func   ctl_clk   900 ps       1,000 ps
   scan_en, scan_in, scan_out               shift  both      2,000 ps     2,000 ps
   =======================================  =====  ========  ===========  ============

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and the fast corner, with extracted parasitics and 5% on-chip variation.

7. Memories
===========

The design contains 34 single-port SRAM macros without write mask, listed
below. Only the two wrappers name kit macros.

.. table:: SRAM macros

   ==============  =====  ================  ===============  =============
   Use             Count  Wrapper           Kit macro        Size (um)
   ==============  =====  ================  ===============  =============
   Entry words     16     ste_sram_256x128  fakeram_256x128  16.72 x 84.0
   Action words    16     ste_sram_256x128  fakeram_256x128  16.72 x 84.0
   Queue data      1      ste_sram_256x128  fakeram_256x128  16.72 x 84.0
   Queue command   1      ste_sram_256x32   fakeram7_256x32  8.36 x 42.0
   ==============  =====  ================  ===============  =============

Each bank has WAYS/2 entry macros and WAYS/2 action macros, two of each at
WAYS = 4. Both kit macros have every signal pin on the left edge on M4 and
their supply pins as M4 stripes. The kit gives only a typical timing view,
so a 10% derate is applied to the macros, and every timing figure that
rests on them is an estimate. The kit's behavioural model ORs a write into
the stored word, so the project's own simulations use a model that replaces
the word.

8. Table format
===============

8.1 Entry and action words
--------------------------

An entry is the (64,57) SEC-DED codeword of the interface description
(section 4.3). Bucket k is word k of every macro of its bank. The layout of
one bank is given below for WAYS = 4.

.. table:: Words of bucket k in one bank

   ================  =====  ====================  ====================
   Macro             Word   Bits 127:64           Bits 63:0
   ================  =====  ====================  ====================
   Entry macro 0     k      Entry of way 1        Entry of way 0
   Entry macro 1     k      Entry of way 3        Entry of way 2
   Action macro 0    k      Action of way 1       Action of way 0
   Action macro 1    k      Action of way 3       Action of way 2
   ================  =====  ====================  ====================

A lookup reads every entry macro of its bank. A hit in way w enables only
action macro w/2, and the response takes the half of the action word that
holds way w.

8.2 Queue words
---------------

The two queue macros are addressed by the queue slot. Their contents are
given below.

.. table:: Queue words

   ========  =====  ===============  ==========================================
   Macro     Width  Command          Contents
   ========  =====  ===============  ==========================================
   Command   32     Every command    The command word as pushed
   Data      128    ENTRY_WRITE      The encoded entry word with the error
                                     mask applied
   Data      128    ACTION_WRITE     The action in bits 63:0
   Data      128    Reads, COMMIT    Not written
   ========  =====  ===============  ==========================================

9. Update engine
================

9.1 Push
--------

A write to CMD is checked by the AXI slave against the rules of the
interface description (section 6.3). A malformed push, or one that meets
CORE_RESET at 1, is refused at once. Otherwise the slave raises a push
request that holds the command word steady until the clk domain raises its
acknowledge, and the acknowledge falls again after the request does. Only
the clk domain sees the queue drain and the read-back state, so it decides
on a full queue and on a read push while a read is outstanding, and
returns its verdict with the acknowledge. A refused push answers SLVERR,
sets CMD_ERROR and changes nothing else, so ERR_ARM stays armed for the
next accepted ENTRY_WRITE.

When the clk domain accepts an ENTRY_WRITE, it encodes both 57-bit entries
into codewords, XORs the 128-bit word with ERR_MASK3 to ERR_MASK0 when
ERR_ARM is 1, and writes both queue macros at the write pointer. The slave
clears ERR_ARM when it sees the acceptance. Because the word is encoded and
masked at the push, the mask lands on the ENTRY_WRITE pushed after arming,
however many commands are queued ahead of it.

9.2 Queue
---------

The queue is a ring of 256 words in the two queue macros, with an 8-bit
write pointer, an 8-bit read pointer and a 9-bit count that STATUS shows as
QUEUE_COUNT. The macros are single port, so a push write and a head read
never share a cycle. The head is read ahead of the idle cycle in which it
issues. A head read owns the macros for its cycle, and a push that meets
it is written one cycle later.

9.3 Issue
---------

The engine sends the data beats of the head command on the write bus in
lookup cycles (section 4.3). An ENTRY_WRITE has eight beats, an
ACTION_WRITE four, and reads and COMMIT none. The write bus is shared by
the four tiles and carries the beats of one command at a time. No data beat
and no header goes to a tile before edge t + 9 of that tile's previous
command. A command to the tile of the previous command can therefore take
the next idle cycle only when it comes at least 8 cycles later, or 12
cycles for an ACTION_WRITE, whose four data beats go ahead of its header.

When the port station's idle register is loaded with 1 on edge t, the
engine loads the header on edge t + 1 unless the command is held. The
command then belongs to idle cycle t. With one idle cycle in 16, the beats
of the next command fit in the frame, even when it goes to the same tile,
so every idle cycle can carry a command. A command is held in an idle
cycle in the cases listed below. Lookups never wait for a command.

.. table:: Reasons to hold a command

   ==============  ==============================================  ====================================
   Command         Held in an idle cycle when                      Reason
   ==============  ==============================================  ====================================
   Any             Its data beats are not all sent                 The tile needs the whole word
   Any but COMMIT  Its tile's previous header left the engine      The tile uses a command and its
                   less than 8 cycles before                       beats until edge t + 8
   Any             A retire hold is running                        Old-version packets may be in flight
   Action command  Its macro owes a write-back in this idle cycle  Write-backs go first
   COMMIT          A write-back is owed in a later idle cycle      COMMIT waits for every earlier write
   ENTRY_READ,     The previous read's eighth beat has not been    One read on the read-back buses at
   ACTION_READ     collected                                       a time
   ==============  ==============================================  ====================================

A read that was queued before a reset of ctl_rst_n alone therefore runs to
its end before a later read issues, and its beats are collected and
discarded (section 9.6).

9.4 Write-back priority
-----------------------

An ACTION_WRITE is a read-modify-write in the tile. The action word is read
in the idle cycle of the command and written back, with the new half, at
the action stage of the second later idle cycle. The engine records the
action macro of the commands issued in the last two idle cycles. It holds
any action command to a macro that took an ACTION_WRITE two idle cycles
earlier, because that macro owes its write-back in this idle cycle. One
action macro therefore takes at most two ACTION_WRITEs in four idle cycles.

The frozen design does not merge a pending write-back into a read. An
action command issued in the idle cycle right after an ACTION_WRITE to the
same word reads the word before the write-back. A second ACTION_WRITE then
writes the stale half back, and the first write is lost. The software rule
of the interface description (section 8.1), another command between two
ACTION_WRITEs to one word, avoids this loss. It does not cover reads, so an
ACTION_READ right after an ACTION_WRITE may return the word with or
without the new half, and nothing is lost. The post-sign-off ECO adds a
merge beside the action macros so that both read the merged word (section
18).

9.5 COMMIT and retire
---------------------

COMMIT issues in an idle cycle t only when no write-back is owed in a later
idle cycle. The engine loads the inverted active_version on edge t + 8. By
then every earlier entry command has captured at its macro (edge t + 3 at
the latest) and every earlier write-back too (edge t + 6 at the latest), so
a request stamped with the new version sees every earlier write.

The retire counter is loaded with RETIRE_CYCLES on edge t + 8 and counts
down once per clk cycle. No command issues until it reaches 0. The counter
is loaded at the start of a hold, so a write to RETIRE_CYCLES during a hold
changes only later holds. COMMIT_BUSY is 1 from the push of a COMMIT to the
end of its hold.

9.6 Read-back
-------------

ENTRY_READ and ACTION_READ return the word on the tile's read-back bus in
eight beats (section 4.4). The engine collects the beats into a 128-bit
register, which the slave reads as READ_DATA0 to READ_DATA3 once the last
beat is in, and READ_VALID is set from then. The read-back state starts when the slave accepts a read
push and ends when READ_DATA3 is read while READ_VALID is 1, or at either
reset. A read push is refused while the state is active, and the engine
holds a read at the head of its queue while the collector is busy, so only
one read is in flight and a result is never overwritten while software
reads it. A reset of ctl_rst_n alone ends the state while a read may still
be queued, so two reads can then be queued, and they issue one after the
other.

9.7 Resets
----------

A reset of rst_n alone clears the lookup pipeline's valid bits, the slot
state, the queue pointers and count, the tiles' write buffers and owed
write-backs, and the read-back collection. The retire counter is held at
RETIRE_CYCLES while the clk domain's distribution register is asserted, so
the first table command is held for a full RETIRE_CYCLES, counted from the
third clk edge after rst_n rises. RETIRE_CYCLES is a
ctl_clk register and keeps its value.

active_version is reset only at a clk edge where both distribution
registers are asserted, as at power-up. A reset of either domain alone
never changes it. Both resets asserted together for at least 8 ctl_clk
cycles give such an edge.

The slave samples the clk domain's distribution register on every ctl_clk
edge and sets CORE_RESET while it is asserted. ctl_rst_n clears CORE_RESET
and takes priority over the set. A write of 1 clears it only while the
sampled register is deasserted. If ctl_rst_n rises at least 6 clk cycles
before rst_n, CORE_RESET is 1 until software clears it. If rst_n rises first
or with ctl_rst_n, it is 0. In between it can be either.

A reset of the clk domain drops the acknowledge, and the slave abandons a
raised push request with SLVERR as soon as it sees CORE_RESET. A push
answered SLVERR is not carried out. One answered OKAY, because the slave saw
its acknowledge before the reset, entered the queue and, unless it has
issued, is dropped with it. A reset of
ctl_rst_n alone abandons the slave's transfer without a response, lowers
the push request, returns the registers to their reset values and ends the
read-back state. A push that the clk domain has already accepted stays in
the queue, and the queue keeps issuing. Because the request and the
acknowledge are levels, a reset of one domain alone never creates a push.

10. Clock gating and idle power
===============================

Every pipeline stage is gated per lane or per bank by a ste_clock_gate
(ICGx1_ASAP7_75t_R) near the root of its partition's tree. The enable of a
stage is the registered valid of the stage before it, and at a rotator
output it is that valid rotated by the same slot. In the tiles' write path
and on the macros' clock branches the enable also includes the bank's
command strobe. Every enable is forced on during reset so that synchronous
resets act, and the test enable of every gate is scan_en. Valid bits stay
on the free clock.

The port station ANDs its response with the ungated registered valid, so
an invalid slot reads all zeros without clocking the response register.
The rotators' select copy loads only in cycles where some lane is valid,
which keeps the rotator muxes still in idle cycles. A macro is enabled only
by a lookup or a command, and a lookup enables only the action macro that
holds its hit way.

With clocks running and no valid request, only the slot count, the valid
bits, the update engine, the AXI slave and the clock trees up to the gates
toggle. The specification limits standard-cell power in that state to 15%
of the figure under sustained load. Both figures are taken on the final
netlist, the sustained figure from the activity of the testbench's workload
run and the idle figure from a stretch with clocks running and no valid
request. Neither has been measured yet.

Gates near the root make gated and free branches differ in insertion
delay, which works against hold between the crossbar and the tiles. Each
partition's tree is built to a stated insertion delay, the top is balanced
to the partitions' registers, and hold is checked in flat timing at both
corners.

11. Sizes and margins
=====================

11.1 Cell counts
----------------

The requirements estimate the cells of each unit. The table below adds
them up at about 0.11 um2 per ASAP7 cell. The first synthesis replaces
these estimates.

.. table:: Cell estimates

   ===========  =========  ==========  =======  =============
   Unit         Instances  Cells each  Cells    Area (um2)
   ===========  =========  ==========  =======  =============
   ste_tile     4          20,000      80,000   8,800
   ste_xbar     1          18,000      18,000   1,980
   top, own     1          10,000      10,000   1,100
   Total                               108,000  11,880
   ===========  =========  ==========  =======  =============

11.2 Ways per bucket
--------------------

WAYS sets the table size and the macro count. Each bank has WAYS/2 entry
and WAYS/2 action macros, so the design has 8 x WAYS + 2 macros with the
two queue macros. The accepted values are compared below, with the tile
width from section 12.2.

.. table:: WAYS choices

   ====  ================  ======  =========  ===============  ==============
   WAYS  Entries per bank  Macros  Per tile   Tile width (um)  Die (um)
   ====  ================  ======  =========  ===============  ==============
   2     512               18      4          91               about 258 x 232
   4     1,024             34      8          182              about 440 x 232
   6     1,536             50      12         273              about 621 x 232
   ====  ================  ======  =========  ===============  ==============

WAYS = 4 is delivered, because it alone gives the outline of about 2:1
that the specification asks for. WAYS = 6 would also add two ways to the
compare in cycle 7, the tightest stage.

11.3 Latency budget
-------------------

The response leaves exactly 12 cycles after its request. Nine of the
cycles in section 3 are fixed by the port stations, the crossbar stations
and the two macro reads. The three free cycles are listed below.

.. table:: Free cycles

   =====  ================================================================
   Cycle  Work
   =====  ================================================================
   4      Wire from the crossbar's output registers to the tile input
          register, up to about 200 um (estimated from the floorplan)
   5      CRC-8 hash and the wire to the entry macros' address pins
   7      SEC-DED correction of every way, compare, lowest hit way and
          the action macro enable
   =====  ================================================================

Cycle 7 is the tightest, because the correction, the compare of every way
and the choice of the lowest hit way all end at the action macro's enable.

11.4 Spine buses
----------------

About 2,000 bus bits converge on the spine. The crossbar's ports are
counted below.

.. table:: Crossbar port bits

   ============  =====  ===============================
   Port          Bits   Edge
   ============  =====  ===============================
   lane_req_i    448    West (lanes 0 to 3), east (4 to 7)
   lane_idle_i   1      West
   lane_rsp_o    544    West (lanes 0 to 3), east (4 to 7)
   bank_req_o    448    North (banks 0 to 3), south (4 to 7)
   bank_idle_o   8      North, south
   bank_rsp_i    552    North, south
   Total         2,001
   ============  =====  ===============================

Each end of the crossbar carries 496 request and response pins in 30 um,
where M4 and M6 give about 1,090 tracks. The top cannot route a wide bus
past the crossbar, because above the partitions it has only the vertical
M7. The write bus (16 data bits, a header bit and four valid bits) and the
four read-back buses (17 bits each) therefore take 89 nets through the
4 um channels above and below the crossbar, which hold about 250
horizontal tracks on M2, M4 and M6.

11.5 Timing margins
-------------------

The margins that every level is timed with are listed below.

.. table:: Timing margins

   ==========================================  ======================
   Margin                                      Value
   ==========================================  ======================
   Setup uncertainty within one clock          30 ps
   Hold uncertainty within one clock           8 ps
   Port skew between clk and ctl_clk           50 ps, added to both
   On-chip variation, early and late           5%
   Derate on the SRAMs (typical view only)     10%
   SLVT cells, every level                     at most 25%
   ==========================================  ======================

The flow repairs to tighter figures than these, because each stage times
on estimated or global-route parasitics that differ from the extracted
ones. The margins that each stage keeps are listed below.

.. table:: Repair margins of the flow

   ===========  ===============  ===============  ==========================
   Stage        Setup            Hold at FF       Slew and capacitance
   ===========  ===============  ===============  ==========================
   place        10 ps            none             10%, 32 loads a driver
                                                  in the tile, nets over
                                                  80 um split at the top
   cts          10 ps            12 ps            10%
   grt          5 ps             10 ps tile, 8    25% top, 10% tile and
                                 ps crossbar, 24  crossbar, nets over
                                 ps top           80 um split at the top
   eco          25 ps, by        cells with less  drivers of nets over
                threshold swap   than 25 ps       their limit, by
                                 (tile) or 10 ps  threshold swap
                                 left unswapped
   ===========  ===============  ===============  ==========================

The ECO stage works on the extracted parasitics and reads them before the
constraints, with one corner loaded as sign-off does, so its figures agree
with sign-off's. Its 25 ps keeps every level's setup at sign-off above
the difference between the partitions' timing models and flat timing
(section 4.7). The hold margins at global route are those that left hold
met after routing: the top missed hold by 6.3 ps with 8 ps and by 5.2 ps
with 14 ps, and the tile kept only 1.7 ps with 8 ps. In the tile the flow
also raises the hold uncertainty by 15 ps, to 23 ps, at the clock pins of
the registers that its data inputs reach and at the SRAMs' clock pins.
Sign-off picks the budgets' reference register with one corner loaded,
and the write bus's registers behind their clock gate sit 44 ps after it,
so those paths missed hold by 5.2 ps at SS in sign-off after meeting it
with 8 ps at global route. The threshold swaps took four cells in a row
on one path to an action SRAM's address to LVT and its hold at FF from
+18.4 ps to -1.0 ps, so the tile keeps every cell with less than 25 ps of
hold slack out of the swaps. Sign-off and the timing models keep the
constraints' uncertainty.

The top's routed nets came out slower than their global-route estimate,
up to 164.5 ps against 150 ps after repair with 10% of margin, so it
repairs slew with 25%. With that, two repeaters 87 and 153 um from their
drivers still read 153.3 and 150.9 ps at SS once routed, so the top's
repair also splits every net longer than 80 um. The tile's routed nets
came out slower too, up to 348.5 ps against 320 ps on one net, but with
25% of margin its repair crowded its middle channel and its router
stalled, so it keeps 10%. That net ran 143 um from an input buffer
(BUFx2) at the south edge to a register of the far bank, and 137 pins of
the tile ended between 300 and 320 ps. The tile's input buffers on nets
longer than 100 um (79 of 136) are therefore BUFx6f, which read 286.1 ps
on that net's routed wires. A repair that split every net over 100 um,
with 10 ps of hold margin, added 111 buffers at placement and failed
legalization at global route, since the tile's free sites are 83% used.

The flow's sessions with both corners loaded read the routed parasitics
into the slow corner alone, so the routed slew at FF is seen only in
sign-off. There the tile's scan-enable nets, each a BUFx24 driving 60 to
100 flops over M2 and M3, read up to 338.9 ps against 320 ps, while SS
read under 319 ps (runs/signoff_closure.rst, Run signoff_closure). The
tile's repair at placement therefore gives a driver at most 32 loads, and
the run of record met the library's slew at every corner (319.6, 252.6
and 243.9 ps at SS, TT and FF; Run signoff_closed).

The margins that sign-off found are listed below: the partitions' in Run
commit_busy, the top's and flat timing in Run model_slew, which laid the
top out again on the partitions' new FF models. The
tile keeps the least hold margin, on paths to its action SRAMs, whose view
is typical only. Flat timing judges setup and hold at both corners.

.. table:: Margins left at sign-off (runs/commit_busy.rst, runs/model_slew.rst)

   ===========  ===========  ===========  ===========
   Level        Setup at SS  Hold at FF   Hold at SS
   ===========  ===========  ===========  ===========
   ste_tile     +21.3 ps     +6.0 ps      +20.5 ps
   ste_xbar     +23.2 ps     +4.6 ps      +32.1 ps
   bressay_ste  +25.4 ps     +11.4 ps     +31.0 ps
   Flat         +7.3 ps      +4.6 ps      +31.0 ps
   ===========  ===========  ===========  ===========

12. Floorplan
=============

12.1 Die
--------

The die is about 440 x 232 um (1.90:1). The crossbar is an east-west spine
with two tiles to the north and two mirrored tiles to the south. Ingress
pins are on the west edge and egress pins on the east edge, each in
pipeline order from north to south, and the control port is on the south
edge near the west corner. The regions are listed below.

.. table:: Regions

   ==============  ===============  ============================================
   Region          Size (um)        Contents
   ==============  ===============  ============================================
   Tile (x4)       181.8 x 96.1     Eight macros along the outer edge, logic
                                    strip along the spine edge
   Spine band      368 x 32         ste_xbar in the middle, repeaters at both
                                    ends
   ste_xbar        132 x 30         Stations and rotators
   West column     50 x 232         Ingress pins and stations to the north,
                                    update engine, queue macros and AXI slave
                                    to the south
   East column     14 x 232         Egress pins and stations
   Channels        4                Between tiles, columns and the band
   ==============  ===============  ============================================

The die width is 50 + 4 + 181.8 + 4 + 181.8 + 4 + 14 = 439.6 um, and its
height is 96.1 + 4 + 32 + 4 + 96.1 = 232.2 um. Tiles are placed R0
(u_tile0, north-west), MY (u_tile1, north-east), MX (u_tile2, south-west)
and R180 (u_tile3, south-east), so each tile's crossbar and write-bus pins
face the spine near the die centre. Channels are at most 12 um, the
specification's limit.

The figures above are the plan's, from the estimate of 0.11 um2 per cell.
The first synthesis gave far fewer cells (section 11.1), and the flow
sizes every outline from the synthesized area at the same utilization
targets. The outlines of the placed design (run bressay_ste_place) are
listed below.

.. table:: Outlines after the first synthesis

   ===========  ==================  ==============================================
   Level        Outline (um)        Basis
   ===========  ==================  ==============================================
   ste_tile     173.88 x 91.80      8,458 cells at 52%, 10.03 um pin channels,
                                    2 um halos, 336 rows
   ste_xbar     102.60 x 30.24      9,690 cells at 50%
   bressay_ste  404.24 x 223.02     West column 36 um with both queue macros,
                                    east column 14.4 um, 6.07 um between tiles,
                                    spine channels of about 4 um
   ===========  ==================  ==============================================

The outline stays about 1.8:1. The final die outline is given at RTL
freeze.

12.2 Tile
---------

The eight macros of a tile stand in one row along its outer edge as four
facing pairs. Within a pair the macros' pin edges face each other across a
pin channel of 12 um, and neighbouring pairs abut back to back. A logic
strip runs along the spine edge. The derivation is given below.

.. table:: Tile derivation

   ==========================================  =================================
   Quantity                                    Value
   ==========================================  =================================
   Width, 4 x (16.72 + 12 + 16.72)             181.76 um
   Standard cells, 20,000 x 0.11 um2           2,200 um2
   Placeable area at 52%                       4,231 um2
   Halo on each macro's pin and strip edge     2.5 um
   Channels, 4 x (12 - 2 x 2.5) x 84           2,352 um2
   Strip, needed 4,231 - 2,352                 1,879 um2
   Strip height, (1,879 + 334) / 181.76        12.2 um
   Height, 84 + 12.2 rounded to 356 rows       96.12 um
   Utilization at the estimate                 52.1%
   ==========================================  =================================

The 334 um2 in the strip height are the halos along the strip edges of the
eight macros (8 x 16.72 x 2.5). Rows are 0.27 um, and their count is even
so that the mirrored copies keep their supply rails in place. The channels
also take the hold buffers at the macro inputs. Utilization is
standard-cell area over the core less macros and halos.

12.3 Crossbar and spine band
----------------------------

ste_xbar is about 30 um tall, which gives each of its west and east edges
room for 496 pins (section 11.4). At 50% utilization its 1,980 um2 of cells
need 3,960 um2, so it is about 132 um long. The spine band is 32 um tall,
with the crossbar in its middle and the top's repeaters at both ends.

12.4 Columns
------------

The west column was planned at about 50 um wide, with the two queue
macros (16.72 and 8.36 um wide) facing each other across a 12 um pin
channel. The flow stacks them instead against the west edge above the
control pins, both mirrored so that their pins face east towards the
update engine and the AXI slave, which makes the column 36 um wide. The ingress stations and pins are in its northern part. The east
column is about 14 um wide and holds only the egress stations, about 500
registers and their pin buffers. The top's own 1,100 um2 of cells leave the
columns and the band ends sparse, and the room goes to repeaters on the
long routes between the columns and the tiles.

13. Power grid and IR drop
==========================

The grid of each level is listed below.

.. table:: Power grid

   ==================  =========  ===========  ======================  =========
   Level               Routing    Straps       Supply pins or feed     IR drop
   ==================  =========  ===========  ======================  =========
   ste_tile, ste_xbar  M1 to M6   M5 and M6    Pins on M6              1%
   bressay_ste         M1 to M7   M7 and M8    M8 points, fixed pitch  2%
   ==================  =========  ===========  ======================  =========

The top's M5 straps are offset so that one pair runs up the gap between
the south tiles and one between the north tiles, where the clock trunk's
buffers stand. The specification allows a static drop of 3% on each rail. A partition's
drop adds to the top's, so the budget is shared as 2% for the top and 1%
for each partition. The M5 straps cross the macros' M4 supply stripes. The
drop analysis takes 2.0 mW for each 256x128 macro and 1.0 mW for the
256x32, which is 16 mW for the eight macros of a tile and 3 mW for the two
queue macros. Standard-cell power comes from the workload run's activity.

14. Scan
========

Every flop is a mux-D scan flop (SDFHx1_ASAP7_75t_R). That cell has only an
inverted output, so a chain can invert between flops. Every chain stays in
one clock domain, and no chain ends on a synchronizer's first stage. The
chains are listed below.

.. table:: Scan chains

   =============  ===========  =========  ====================================
   Top chain      Level        Clock      Partition ports
   =============  ===========  =========  ====================================
   2t and 2t + 1  u_tile<t>    clk        scan_in[1:0], scan_out[1:0]
   8 and 9        u_xbar       clk        scan_in[1:0], scan_out[1:0]
   10             top          clk
   11             top          ctl_clk
   =============  ===========  =========  ====================================

The scan ports are declared in the RTL of every level with scan_out tied to
0, and the flow swaps the flops and stitches the chains by location. The
clock gates' test enable is scan_en, so every gated register shifts.

15. Verification and sign-off
=============================

15.1 Reference and models
-------------------------

A Python reference model of the interface description comes before the
RTL. Its tests cover every rule, and its vectors of buckets and codewords
are read by the testbench to check its own hash and encoder. Two Murphi
models check the commit and retire protocol and the action
read-modify-write pipeline. ``make model`` runs them outside CI with rumur.
Their coverage, omissions and counterexamples are recorded in the
model-checking notes. Both models pass with no error, and each of five
variants with one rule removed gives its counterexample.

15.2 Testbench
--------------

One self-checking testbench tests the whole design at the top's ports,
from the interface description, and checks a lookup only against buckets
that it has written since reset. Its runs are listed below.

.. table:: Testbench runs

   ====================  ======================================================
   Run                   Checks
   ====================  ======================================================
   +test=workload        Sustained traffic in every lane and bank, every
                         response and its latency, the figures
                         lookups_per_kcycle and latency_cycles, activity for
                         power
   +test=updates         Adds, deletes and changes with COMMIT and retire
                         under traffic, the ordering outcomes; with
                         +case=queue the register map, malformed commands
                         and the full queue
   +test=ecc             Single and double errors planted with ERR_MASK, flags,
                         correction, raw read-back
   +test=resets          Each reset alone (+case=core, +case=control) and
                         both together (+case=both, from a random state) at
                         the minimum length, in traffic, first access after
                         each reset; +case=sweep asserts a reset in each
                         cycle of a push
   +test=review          Cases of the first design review (+case=slots,
                         +case=actions)
   +test=second_review   Cases of the second design review
   +test=rmw_merge       An action command right after an ACTION_WRITE to the
                         same word. It fails on the frozen design, is kept out
                         of the sign-off runs and stands as an open item until
                         the ECO
   ====================  ======================================================

The workload run must give at least 7,500 lookups per 1,000 cycles and a
latency of 12 cycles.

15.3 Sign-off
-------------

Each level is signed off by the installed ``signoff`` command with its own
configuration, the partitions first and then the top. The project's own
scripts cover the checks listed below.

.. table:: Own checks

   ============================  ===============================================
   Check                         Pass condition
   ============================  ===============================================
   Scan shift simulation         Every chain shifts a pattern through intact
   Four-state reset simulation   No control output unknown after reset (Icarus)
   Flat timing                   All levels together with extracted parasitics
                                 meet setup and hold at both corners
   Floorplan and scan targets    Utilization, halos, pin sides, macro
                                 orientation, chains and routing layers as
                                 planned
   SLVT share                    At most 25% of the cells of every level
   Idle power                    At most 15% of the sustained figure
   Clock-pin slew                Within the SDC's limit (75 ps) at every
                                 clock-tree pin, at every corner and mode, flat
   Port-register skew            Registers on partition and top port paths
                                 within the bar of the sign-off's clock check,
                                 flat across the levels
   IR drop across levels         The top's drop at each partition plus the
                                 partition's own at most 3% per rail
   ============================  ===============================================

CI runs the reference model's tests, the lock, design, testbench,
mutant and coverage checks of every level, the flow through global
placement of ste_tile with the floorplan and scan check, and the early
sign-off of every level. ``make signoff`` rebuilds every level to GDS with
its hand-off views, runs the command on every level and then the own
checks. Every miss stands in the open-item list with its figure until a
run gives SIGNOFF PASS at every level. The results of the runs made so
far are in the README and in runs/.

16. Layout flow
===============

Every level is built by the same scripts in flow/, one stage each, driven
by make. A stage saves its database and is run again only when the content
of its inputs changes. The stages are listed below.

.. table:: Flow stages

   =========  ================  =============================================
   Stage      Database          Work
   =========  ================  =============================================
   synth      synth.v           Yosys with read_slang, clock gates kept as
                                ICGx1 cells, partitions as black boxes
   floorplan  2_floorplan.odb   Outline, macros, rows, taps, pins
   pdn        3_pdn.odb         Power grid (section 13)
   gpl        4_gpl.odb         Global placement, scan flops swapped in and
                                chains stitched by location
   place      5_place.odb       Port buffers, electrical and setup repair,
                                legal placement
   cts        6_cts.odb         Clock tree (section 5.1), setup and hold
                                repair with the built tree
   grt        7_grt.odb         Global route, two rounds of electrical,
                                setup and hold repair
   route      8_route.odb       Detailed route, filler and decap cells
   eco        8_eco.swaps       Extraction and the cells held for hold at
                                FF, then threshold swaps at SS
   final      9_final.odb       Swaps applied, GDS, netlist, SPEF, DEF
   abstract   views/            LEF, and Liberty at SS, TT and FF, each
                                written in a session of its own
   =========  ================  =============================================

Signal nets route on M2 to M6 in the partitions and M2 to M7 at the top.
Clock nets route on M2 to M6 in the crossbar, M4 to M6 in the tile and M5
to M7 at the top. The crossbar's clock nets carry no non-default rule
(section 5.1). Global routing derates M2 to M4 by 10% and leaves M5 and up at
their full capacity. The crossbar's cells are padded by one site on each
side, because its rotators' pins were too dense for the detailed router.

The ECO stage mends the last setup and slew misses on the routed database
with extracted parasitics. A first session loads FF alone, extracts the
parasitics with the kit's via resistances and lists the cells whose output
keeps less than 10 ps of hold slack. A second loads SS alone, as sign-off
does, and swaps the other cells on paths within 25 ps of their setup limit
to LVT, and those already LVT to SLVT when no LVT swap is left, and the
drivers of nets over their slew limit to LVT, or to SLVT where LVT is not
enough. Every routed stage reads its parasitics before its constraints,
because the port budgets count from the register nearest the mean clock
arrival, which is chosen as the constraints are read. The threshold flavours of a cell share its layout, so no
wire moves. Extraction drops the router's patches from the database, so the
ECO stage writes only its list of swaps, and the final stage applies it to
the routed database and saves that before it extracts. The GDS is streamed
out by KLayout from the final DEF with the kit's cell layouts and the
partitions' GDS. The database's own wire segments are added as rectangles,
because KLayout shortens a DEF path that ends in a very short segment.

17. RTL freeze and die outline
==============================

The RTL is frozen. The first routed runs of every level called for one
RTL change: the crossbar's detailed router failed where its nets cross the
centre line (runs/ste_xbar_route.rst), and ste_rotator was rewritten from a
shared three-stage barrel shifter to one 8:1 select per output, with the
same function and ports. The crossbar was also made taller, first 120 rows
and then 128 rows (86.616 x 35.640 um), the most that keeps its 50%
starting utilization with its bank pins inside its outline. The other
misses of those runs were mended in the flow, the constraints or the
floorplan, or stand as open items. One later change to the update engine
makes COMMIT_BUSY fall on the edge on which the retire hold ends, as
section 9.5 states, and it was laid out with a new run of the top. Other
later changes to the frozen design are made as ECOs on its database.

The die outline that the utilization targets give is listed below. It is
the outline that the committed floorplan gives the top with the 128-row
crossbar, from the top's floorplan stage run on the crossbar's abstract of
its global route.

.. table:: Die outline of bressay_ste

   ==============  ==============
   Quantity        Value
   ==============  ==============
   Width           404.190 um
   Height          228.420 um
   Area            92,325.1 um2
   Aspect ratio    1.77 : 1
   ==============  ==============

18. Action word merge ECO
=========================

The action macros have no write mask, so an ACTION_WRITE reads its action
word in the idle cycle of the command and writes the word back, with the
new half, in the second later idle cycle (section 9.4). The post-sign-off
ECO lets a command read of an action word take the half of a write-back
that is still owed to that word. It changes the logic of ste_tile only, on
the routed tile, and keeps the tile's outline, pins and macro placement.
The update engine, the crossbar and the top are unchanged.

18.1 Fault in the frozen design
-------------------------------

The fault is traced below from the RTL for two ACTION_WRITEs to action
word m of one bucket, W0 with action p for way 2m and W1 with action q for
way 2m + 1. They issue in idle cycles t and t + 16, at one idle cycle in
16. Before them the word holds a in bits 63:0 and b in bits 127:64,
written (a, b). Edges count as in section 4.3, from the edge on which the
port station's idle register is loaded for the idle cycle of W0.

.. table:: Two ACTION_WRITEs to one word in consecutive idle cycles

   ======  ============================================  =========================================
   Edge    Frozen design                                 ECO
   ======  ============================================  =========================================
   t + 6   The macro reads (a, b) for W0. Write-back     As frozen
           slot s takes the address and is owed
   t + 7   Slot s holds (p, b)                           As frozen
   t + 22  The macro reads (a, b) for W1                 As frozen. match_command_owed[0], loaded
                                                         on this edge, marks the low half as owed
                                                         by slot s
   t + 23  Slot s' holds (a, q)                          Slot s' holds (p, q), with p taken from
                                                         slot s
   t + 32  The engine holds any action command to        As frozen
           the macro
   t + 38  Slot s is written and the word becomes        As frozen
           (p, b)
   t + 48  The engine holds any action command to        As frozen
           the macro
   t + 54  Slot s' is written and the word becomes       The word becomes (p, q)
           (a, q), so p is lost
   ======  ============================================  =========================================

An ACTION_READ in idle cycle t + 16 in place of W1 returns (a, b) on the
frozen design and (p, b) on the ECO. A second command can issue in the
idle cycle right after the first only when that idle cycle is far enough
away. The engine sends the tile no beat and no header before edge t + 9,
and an ACTION_WRITE sends its four data beats ahead of its header. It
therefore needs the next idle cycle at least 12 cycles later, and an
ACTION_READ at least 8 (section 9.3). With idle cycles closer together the
second command misses the next idle cycle, is held in the one after by the
write-back rule of section 9.4, and reads the written word on both designs
(model-checking notes, decision 5).

18.2 Merge rule
---------------

A command read of an action word takes the half written by a write-back
that is still owed to the same word, and the other half from the macro.
Where the owed write-back and a new ACTION_WRITE write the same half, the
new action is kept. The reads of an action word are listed below.

.. table:: Reads of an action word

   ======================  ======  ===================================================
   Read                    Merged  Result
   ======================  ======  ===================================================
   ACTION_WRITE, read of   Yes     The write-back register holds the new half, and
   the word                        the owed half or the macro's half for the other
   ACTION_READ             Yes     The read-back word holds the owed half and the
                                   macro's other half
   Lookup                  No      The half of the hit way as stored in the macro
   ======================  ======  ===================================================

Lookups are not merged, because a merge could not change a response.
ACTION_WRITE is used only on ways that are live in neither version
(interface description, section 6.5), so no lookup hits a way whose
write-back is owed, and the half that a lookup takes is the same in the
macro and in the owed word. A lookup merge would also cost more than the
command merge. The lookup's bucket and hit macro would be compared with
the owed slot during the ECC and compare cycle, which has 27.0 ps of slack
at SS at its worst endpoint, so the compare would have to be registered
per macro beside match_macro. A 2:1 level on 128 bits would follow the
fold of the action macros in each bank, and the owed word would be wired
from the tile's slots to both banks. By estimate that is about 150 cells
and two registers per bank, with a change of the ports of ste_bank and
switching in every lookup cycle. The added level, estimated at about
60 ps, would fit in the 359.1 ps of slack from the action macros to the
bank's action word register (section 18.6), so timing is not the reason.

18.3 Owed write-backs
---------------------

The tile holds its owed write-backs in two slots (g_slot and g_slot_data).
The slot of an ACTION_WRITE is the value of writeback_parity in the entry
stage of its idle cycle, and the parity toggles on edge t + 6 of every
idle cycle (section 4.3). The engine issues at most one command per idle
cycle, and an ACTION_WRITE writes back in the second later idle cycle.
Only the commands of the last two idle cycles can therefore owe a
write-back, and a tile owes at most two. Both can belong to one bank, so a
bank also owes at most two. A command read can meet only one of them on
its word. The write-back of the second earlier idle cycle goes to its
macro in the read's idle cycle, and the engine holds any action command to
that macro in that cycle. The merge therefore compares a command only with
the other slot, named by the inverse of the parity in the command's entry
stage, which the previous idle cycle filled. An older write-back in that
slot, from the third earlier idle cycle, was written and cleared on edge
t' + 6 of the previous idle cycle t', which is at or before edge t + 5.

The fields of a slot are listed below. The ECO adds the half.

.. table:: Fields of a write-back slot

   ==================  =====  =========  =======================================
   Field               Width  Loaded on  Kept until
   ==================  =====  =========  =======================================
   writeback_valid[s]  1      t + 6      Cleared by the write on edge u + 6
   Bank                1      t + 6      The next ACTION_WRITE into the slot
   Bucket              8      t + 6      The next ACTION_WRITE into the slot
   Macro, one-hot      2      t + 6      The next ACTION_WRITE into the slot
   Half (ECO)          1      t + 6      The next ACTION_WRITE into the slot
   Word                128    t + 7      The next ACTION_WRITE into the slot
   ==================  =====  =========  =======================================

Here u is the second idle cycle after t. A write-back is owed from edge
t + 6 to edge u + 6, which is 32 cycles at one idle cycle in 16 and 2
cycles with idle cycles in a row. A long frame keeps it owed until the
frame ends. The owed word is registered on edge t + 7. The next command to
the same tile issues in an idle cycle at least 8 cycles later (section
9.3), so its match stage starts on edge t + 14 at the earliest and finds
the owed word in place. The slot is written again only in the match stage
of a later ACTION_WRITE that the slot takes, at least two commands later,
so the owed word is also in place for the read-back stage that follows.
The merge needs no bypass around the slot register at any frame length.

18.4 Interactions
-----------------

A reset of rst_n alone clears writeback_valid, the parity and the tile's
command valid bits as in the frozen design, and the ECO's owed-half
register (match_command_owed) is cleared with them. The compare requires
writeback_valid, so a write-back dropped by the reset is never merged, and
the first command after the release reads the macro alone, whatever
RETIRE_CYCLES holds. An ACTION_WRITE whose write-back is owed when the
reset starts is therefore lost on both designs, as are the commands still
queued. Section 7.2 of the interface description gives the outcome.

ctl_rst_n does not reach the tiles. A reset of it alone leaves owed
write-backs and merges as they are, and the queue keeps issuing. An
ACTION_READ pushed before it is still issued and merged, and its result is
discarded (interface description, section 6.3). The engine holds any
later read until the earlier read's eighth beat has been collected
(section 9.3), so two reads never share the read-back buses. The minimum
reset lengths of section 5.3 are unchanged, because the ECO adds no
pipeline stage.

COMMIT issues only in an idle cycle in which no write-back is owed in a
later idle cycle, and later commands wait for the retire hold. A merge
therefore does not span a COMMIT, and the write-back that carries a merged
word lands before active_version changes.

The two slots serve both banks of a tile, and the compare includes the
bank. A read in one bank does not take a half owed to the other. Both
banks together owe at most two write-backs, because the tile takes at most
one command per idle cycle. A tile compares commands only with the slots
it holds.

A command uses the action macros only at the action stage of an idle
cycle, where no bank has a lookup. The merge sits on the command path (the
slots, the match stage command registers and the read-back mux). Lookups
read the macros and answer as in the frozen design, cycle for cycle.
Around the write-backs of the trace in section 18.1, a lookup of word m on
the ECO reads (a, b), then (p, b), then (p, q). Neither way can hit while
its action is being written, so no response changes.

The engine's holds are kept. An action command is still held in an idle
cycle in which its macro owes a write-back, and one macro still takes at
most two ACTION_WRITEs in four idle cycles. Command throughput is
unchanged.

18.5 Spacing of commands on one action word
-------------------------------------------

The outcomes of every order of two and of three commands on one action
word, on the frozen design and on the ECO, are given in section 8.2 of the
interface description. The two designs differ only where an action
command issues in the idle cycle right after an ACTION_WRITE to the same
word, which is called an adjacent pair here. The ECO gives the outcome of
the commands carried out one at a time in queue order, whatever their
spacing. The frozen design gives the same outcome wherever the commands
form no adjacent pair.

Whether a pair is adjacent depends on the frame length, which software
cannot see. A directed test sets it with the idle cycles that it drives.
The earliest idle cycle of the next action command on the word is listed
below, with k for the idle cycle of the first command.

.. table:: Earliest idle cycle of the next action command on one word

   ==========================================  ==========================================
   Commands already issued on the word         Earliest idle cycle of the next
   ==========================================  ==========================================
   ACTION_WRITE in k                           k + 1, an adjacent pair, when that idle
                                               cycle is far enough away (section 18.1),
                                               else k + 3, because the engine holds the
                                               command in k + 2
   ACTION_READ in k                            k + 1, when that idle cycle is far enough
                                               away
   ACTION_WRITEs in k and k + 1                k + 4, held in k + 2 and k + 3
   ACTION_WRITE in k and ACTION_READ in k + 1  k + 3, held in k + 2
   ==========================================  ==========================================

A pair further apart than adjacent gives the same outcome whatever the
gap, and a gap after an ACTION_READ changes no outcome. Each order of
section 8.2 of the interface description therefore has at most two
spacings that matter, its closest and the one with its first pair apart.
They are listed below, with W0 p, W1 q and R as in section 8.2. Exchanging
W0 and W1 changes no spacing. An order marked Any gives the same outcome
at every spacing, because its adjacent pairs write or read only the half
that the earlier write also holds, or contain no ACTION_WRITE.

.. table:: Spacings of the orders on one action word

   ==================  ====================  =================================
   Order               Idle cycles           Adjacent pair
   ==================  ====================  =================================
   W0 p, W1 q          k, k+1                W0 p, W1 q
   W0 p, W1 q          k, k+3                None
   W0 p, W0 p'         Any
   W0 p, R             k, k+1                W0 p, R
   W0 p, R             k, k+3                None
   R, W0 p             Any
   R, R                Any
   W0 p, W1 q, R       k, k+1, k+4           W0 p, W1 q
   W0 p, W1 q, R       k, k+3, k+4           W1 q, R
   W0 p, W1 q, W0 p'   k, k+1, k+4           W0 p, W1 q
   W0 p, W1 q, W0 p'   k, k+3, k+4           W1 q, W0 p'
   W0 p, W1 q, W1 q'   k, k+1, k+4           W0 p, W1 q
   W0 p, W1 q, W1 q'   k, k+3, k+4           W1 q, W1 q'
   W0 p, W0 p', W1 q   k, k+1, k+4           W0 p, W0 p'
   W0 p, W0 p', W1 q   k, k+3, k+4           W0 p', W1 q
   W0 p, W0 p', R      k, k+1, k+4           W0 p, W0 p'
   W0 p, W0 p', R      k, k+3, k+4           W0 p', R
   W0 p, W0 p', W0 p"  Any
   W0 p, R, W1 q       k, k+1, k+3           W0 p, R
   W0 p, R, W0 p'      k, k+1, k+3           W0 p, R
   W0 p, R, R          k, k+1, k+3           W0 p, R
   R, W0 p, W1 q       k, k+1, k+2           W0 p, W1 q
   R, W0 p, W0 p'      Any
   R, W0 p, R          k, k+1, k+2           W0 p, R
   R, R, W0 p          Any
   R, R, R             Any
   ==================  ====================  =================================

A read push waits for the previous read's result, so two reads in one
order are issued as listed only where frames are long enough for software
to take that result.

18.6 RTL change
---------------

The ECO changes ste_tile only. ste_bank, the tile's ports, the update
engine and the clock gates are unchanged. The compare with the owed slot
runs in the entry stage, and its result, one bit per half, is registered
on edge t + 6 beside the match stage command registers. The owed word is
not copied. The match stage reads it from the other slot, which holds it
until a later ACTION_WRITE takes that slot (section 18.3). The owed half
is merged after the frozen logic: the frozen half mux (frozen_merged) is
kept as it is, and a 2:1 mux per bit after it takes the owed half where
the command does not write that half. The read-back shift register takes
the owed half the same way, after its frozen load mux. Both frozen muxes
are kept as nets (the Verilog keep attribute), so that synthesis of the
patched RTL keeps them as they are in the frozen netlist and the ECO adds
only the new muxes. The registers and signals that the ECO adds are
listed below.

.. table:: Additions to ste_tile

   ====================  ========  =====  =====================================================
   Name                  Kind      Width  Function
   ====================  ========  =====  =====================================================
   g_slot[s].half        Register  1      Half written by the slot's ACTION_WRITE
                                          (entry_command_way[0]), on the slot's gated clock at
                                          edge t + 6, without reset like the slot's address
   pending_valid,        Wire      13     The slot that the previous idle cycle filled, chosen
   pending_bank,                          by the inverse of writeback_parity in the entry
   pending_bucket,                        stage
   pending_macro,
   pending_half
   pending_match         Wire      1      The slot is owed and has the command's bank, macro
                                          and bucket
   owed_half             Wire      2      Half that the slot owes to the command's word
   match_command_owed    Register  2      owed_half, on the match command clock at edge t + 6,
                                          with reset like match_command_opcode
   owed_word             2:1 mux   128    The slot that match_command_slot does not name
   frozen_merged         Wire      128    The frozen half mux, kept
   owed_merge            Wire      2      match_command_owed for the half that the command
                                          does not write (match_command_way[0])
   merged                2:1 mux   128    Per half, owed_word where owed_merge is set, else
                                          frozen_merged
   frozen_readback_next  Wire      128    The frozen load mux of the read-back shift register,
                                          kept
   owed_read             Wire      2      match_command_owed where readback_action is set
   readback_next         2:1 mux   128    Per half, owed_word where owed_read is set, else
                                          frozen_readback_next
   ====================  ========  =====  =====================================================

An ACTION_READ loads the read-back shift register on edge t + 8, and the
match stage command registers change again on edge t + 14 at the earliest,
so match_command_owed and match_command_slot still name the read's owed
half and slot there. The ECO adds four flops, all scan flops on the
existing slot and match command clock gates, and it adds no clock gate.

The flow's synthesis script (flow/synth.tcl), run on the frozen and on the
patched RTL of ste_tile, gives the figures below. Synthesis maps the
patched RTL to more cells than the muxes alone need, because it
restructures unchanged logic as well. The merge takes only the cells that
the frozen netlist lacks (section 18.9).

.. table:: Cells of ste_tile

   ========================================  ===========  ===========  ==========
   Quantity                                  Frozen       ECO          Added
   ========================================  ===========  ===========  ==========
   Cells after synthesis                     8,458        9,438        980
   Flops after synthesis                     1,945        1,949        4
   Standard-cell area after synthesis (um2)  1,333.7      1,415.5      81.8
   ========================================  ===========  ===========  ==========

The muxes after the frozen logic cost one cell level on every path into
the slots and into the read-back shift register, the late ones included.
The frozen slacks at SS on the signed-off tile, with extracted parasitics
and the 10% macro derate, are listed below with that level. Figures
through a macro rest on its typical-only view and are estimates. The
level is estimated at about 60 ps, the delay of the AND-OR cells on the
same paths, and the ECO tile's own timing replaces these estimates
(section 18.9).

.. table:: Action read paths at SS

   ================================================  ==========  =========================================
   Path                                              Frozen      ECO (estimate)
   ================================================  ==========  =========================================
   Fold select from match_command_valid to           +40.6 ps    One level added, about -19 ps
   write-back register (worst endpoint)
   Half select to write-back register, from          +59.6 ps    One level added, about 0 ps
   match_command_way
   Action macro read data to write-back register     +288.5 ps   One level added, about +228 ps
   (macro access 239.8 ps, then 4 cell levels)
   Entry read select (entry_command_bank) to         +57.5 ps    One level added, about -2.5 ps
   read-back shift register (worst endpoint)
   Bank's action word register to read-back shift    +425.1 ps   One level added, about +365 ps
   register
   Entry stage registers and slots to                New         About six cell levels in a whole cycle
   match_command_owed
   match_command_slot and match_command_owed to      New         Three levels and a 128-load select
   the slots and the read-back shift register
   Action macro read data to the bank's action       +359.1 ps   Unchanged, because lookups are not
   word register (1 cell level)                                  merged
   Write-back register to action macro write data    +337.0 ps   Unchanged
   ================================================  ==========  =========================================

The fold select path therefore misses by estimate, and the ECO tile's
timing confirms it (section 18.9). A merge that enters the owed half at
the frozen mux's level instead, with a registered select per half that
takes the macro's word only where neither the command nor a slot writes
that half, keeps the fold select and macro paths at their frozen depth
and puts the added level on the arms that come from registers. Its
synthesis does not keep the frozen bank mux (merge_word), whose function
the frozen netlist has only inside larger cells, so the merge copies
1,393 cells and sweeps 434, and that trial read -268.6 ps at global route
(runs/eco.rst, Run eco_owed_select, trial 12).

18.7 Verification
-----------------

The ECO is verified on a copy of the tree with the patches of section 18.8
applied, at RTL and on the ECO netlist. +test=rmw_merge pushes W0 and W1
to one word in consecutive idle cycles and reads the word back. It fails
on the frozen design, which loses the first write, and must pass on the
ECO. The testbench patch also turns
counterexamples 6.4 and 6.5 of the model-checking notes into exact checks.
After 6.4 both halves must be kept, and 6.5 must return the new half,
where the frozen bench accepts either word. The patch drops the software
rule from its command generator. The directed cases are listed below.
+test=rmw_merge is in the frozen testbench, and the patch adds the others
as cases of it. A case of one order runs it in local bank 0 and then in
local bank 1 of one tile, on the same bucket and macro.

.. table:: Directed cases of the ECO

   ====================================  ==========================================================
   Run                                   Commands and expected outcome
   ====================================  ==========================================================
   +test=rmw_merge                       W0 p and W1 q in consecutive idle cycles, then R. Word
                                         (p, q)
   +test=rmw_merge +case=read and the    Each order in which the frozen design fails, at the
   other cases of section 8.5 of the     spacing of its counterexample. The outcome in queue
   model-checking notes                  order
   +test=rmw_merge +case=banks           W0 p to local bank 0 in idle cycle k, W0 r to local bank
                                         1 in k + 1, and R of bank 1 in k + 2, while bank 0's
                                         write-back lands. R returns (r, b') with b' the stored
                                         high half of bank 1, and bank 0's word is (p, b). Also an
                                         ACTION_READ and an ACTION_WRITE, each in the idle cycle
                                         after an ACTION_WRITE to the other bank, which must not
                                         merge
   +test=rmw_merge +case=reset           W0 p with its write-back kept owed by a long frame, rst_n
                                         alone for 16 cycles, CORE_RESET cleared, then W1 q and R.
                                         R returns (a, q) on both designs, and the word is (a, q)
   +test=rmw_merge +case=control_reset   W0 p, then R to the same word queued, ctl_rst_n alone for
                                         8 ctl_clk cycles, then an ACTION_READ to another tile,
                                         with two idle cycles in a row. The first R is merged and
                                         discarded, and READ_DATA holds only the second read's word
   +test=rmw_merge +case=orders          Every case above, and every other order of section 8.2 of
                                         the interface description at the spacings of section
                                         18.5, also with idle cycles in a row, in one run. The ECO
                                         column of section 8.2. This is the run that joins the
                                         sign-off runs
   ====================================  ==========================================================

The other runs of section 15.2, the mutants, coverage and equivalence must
pass on the ECO as on the frozen design.

The pipeline model (formal/action_rmw.m) and the reference model get the
merge as an option that is off for the frozen design. With the merge on
and both software rules off, the pipeline model must finish without error,
and the two variants without the merge keep giving counterexamples 6.4
and 6.5.

The checks are listed below.

.. table:: Verification of the ECO

   ===========================================  ==============================  ================
   Check                                        Frozen design                   ECO
   ===========================================  ==============================  ================
   +test=rmw_merge                              Fails, kept out of sign-off     Passes
   Counterexample 6.4, adjacent ACTION_WRITEs   First write lost                Both halves kept
   to the two halves
   Counterexample 6.5, ACTION_READ right after  Either word accepted            New half
   an ACTION_WRITE
   Directed cases of the table above            Not run                         As listed
   Pipeline model, merge on, rules off          Not run                         No error
   Other runs, mutants, coverage, equivalence   Pass                            Pass
   ===========================================  ==============================  ================

18.8 Build
----------

The frozen design's RTL, testbench and scripts stay as they are, and make
still rebuilds and signs off the frozen database. The ECO is kept in eco/
as patches of the ste_tile RTL (eco/rtl.patch) and of the testbench
(eco/tb.patch), and as scripts that add the new cells to the signed-off
ste_tile database with the unchanged cells locked, then route the nets
that changed (section 18.9). ``make eco-rtl`` (eco/eco.mk) copies rtl/ to
build/eco/rtl/ and tb/ to build/eco/tb/, applies the patches with their
exact context, and fails if one does not apply. It runs again only when
the content of an input changes.

The new flops are swapped to scan flops like the frozen ones and join the
tile's scan chains. The merge puts the four new flops on the chain whose
last flop lies nearest to them, chain 1, between its last flop and its
scan_out buffer, in an order that ends at the flop nearest the buffer.
The chains of 973 and 972 flops in the signed-off tile then hold 973 and
976 flops. The scan shift simulation traces both lengths and their parity
from the ECO netlist.

The ECO tile keeps the frozen outline, pins and macro placement. Its LEF
abstract is unchanged, and the top is assembled again with the ECO tile's
GDS, netlist and timing views. The ECO has separate sign-off
configurations for ste_tile and the top, with the same locked limits and a
[frozen] table that holds the outline, pins and macro placement to the
frozen database, and it signs off at every level, flat timing included.

18.9 ECO stages
---------------

The ECO tile is built by make in build/ste_tile_eco from the frozen tile's
final database (build/ste_tile/9_final.odb, with its threshold swaps
applied), which the merge step copies before it reads it. The stages and
the steps of the route stage are listed below. Each step saves its
database, and a step runs again only when the content of one of its inputs
changes, the frozen database and netlist included. The frozen flow's
scripts run unchanged where a stage is the same, with the ECO folder as
their level folder.

.. table:: ECO stages of ste_tile

   ========  =================  ================================================
   Stage     Database           Work
   ========  =================  ================================================
   synth     synth.v            flow/synth.tcl on the patched RTL
   merge     8_merge.odb        Netlists compared, cones copied, dead cells
                                swept, new cells placed, new flops clocked and
                                stitched, wires of the changed nets removed
                                (flow/eco_netlist.tcl, flow/eco_compare.tcl,
                                flow/eco_merge.tcl)
   repair    8_repair.odb       Global route of the nets without wires, repair
                                of the new logic on the frozen tile's
                                parasitics file, legalization
                                (flow/eco_repair.tcl)
   wire      8_wire.odb         Global and detailed route of the nets without
                                wires, every frozen wire kept
                                (flow/eco_route.tcl)
   route     8_route.odb        Extraction in a session of its own
                                (flow/eco_extract.tcl), then threshold swaps,
                                buffers beside drivers and the route of the
                                changed nets, filler cells (flow/eco_fix.tcl)
   eco       8_eco.swaps        flow/eco_hold.tcl and flow/eco.tcl
   final     9_final.odb        flow/final.tcl and flow/gds.py
   abstract  views/             flow/abstract.tcl at SS, TT and FF
   ========  =================  ================================================

No tool computes a functional patch, so the merge compares the frozen and
the ECO netlists endpoint by endpoint: the inputs of every flop, SRAM and
clock gate, by instance name, and the output ports. A register that
synthesis maps to another flop type (readback_shift[127:112], whose
frozen load mux became a sync reset) differs only in its type suffix and
keeps its frozen name. Each net gets a number from the cells, whatever
their drive, that combine registers and ports into it. Endpoints whose
numbers differ are proved equal or different by Yosys (equiv_simple,
then a SAT proof on the whole cones where the first leaves one open and
random patterns agree). Of the 1,345 endpoints whose cells differ, 384
change function: the data inputs of the 256 write-back slot flops and of
the 128 read-back shift flops. The four new flops are added under their
register names. Each changed or new endpoint's fan-in cone is copied from
the ECO netlist, except where the same cells, or logic proved equal,
already drive a net of the frozen netlist. The two kept frozen muxes are
found this way, so each slot and read-back bit takes only its new mux.
Frozen logic behind a hold cell is copied rather than reused, because
the hold cells after entry_command_target[0] added 267 ps to new paths,
except for a net that fed a register's data input, whose paths were
closed with those cells. Inverters are always copied, because the frozen
ones sit at the ends of the registers' fan-out trees, where the compare
read entry_command_macro[1] 340 ps after its flop. The merge copies 963
cells and sweeps none.

The new flops take the scan enable of the nearest frozen flop and join
the chains as section 18.8 states. Each joins a leaf net of its clock
gate's tree, the one whose buffer lies nearest the flop: the slot halves
their slots' gates, and match_command_owed the match command gate, so the
ECO adds no clock buffer. The clock tree keeps every cell, place and wire
of the frozen tile; only the leaf nets that take a new flop are routed
again. Where a new flop's clock pin is over 66 ps of slew at SS, the fix
stage swaps its leaf buffer to SLVT, which keeps the buffer's layout.

The last flop of chain 0, g_slot[0].bucket[7], drives the chain's
scan_out buffer beside it, and the merge gives it a new load, a gate of
the compare. That load is fed through a buffer of its own
(eco_scan_split_buffer_0), put beside the flop, so that the flop's net to
the scan_out buffer keeps its frozen length and load.

Each new cell is placed at the point that gives it the least wire on its
nets of at most ten pins, in each axis the median of the other pins'
spans, swept until the spots settle. Wider nets (the selects of a word)
are left out. A new mux that takes over a frozen register's data net
goes beside that net's driver instead. The global placer in incremental
mode diverged (GPL-0305) on these few hundred cells.

Frozen cells may move, within a bound, to make room for new ones. The
ECO's own legalizer (flow/eco_steps.tcl) puts a new cell into the rows
near its spot, and a frozen standard cell beside that spot slides along
its own row to make room: never to another row, and never more than 5 um
from its place in the frozen tile. Flops, latches, clock gates, every
cell with a pin on a clock net, the cells on a port's net, taps and
macros never move, so every clock net and every port net keeps its
wires, and a net of a moved cell changes its length by no more than the
slide at each of that cell's pins. The bound holds a moved cell beside
the cells that it sat with in the frozen tile, and every frozen path
through it near its frozen delay; it was chosen as such and not from a
measured limit. The nets of a cell that slid lose their wires and are
routed again with the new nets. The fix stage stops if any frozen cell of its database has left
its row or moved further than the bound (reports/eco_moved_final.txt
lists each moved cell with its displacement).

The channels beside the slots have 2 to 14% of their rows free, and
their rows are cut into short segments by the flops and clock cells that
never move, so a slide of 5 um finds room there for few cells. Putting
the muxes beside frozen drivers and the cells that drive a flop's data
pin into the rows first, with frozen cells sliding, took those 263 cells
to 3.7 um of their spots on average, but the remaining 705 then lay
further from theirs: setup at global route read -162.6 ps (TNS
-8,402.6 ps) against -128.9 ps (TNS -4,298.0 ps), and the first detailed
route did not end, with 1 violation left after 43 passes. Letting the
legalizer move frozen cells anywhere within 50 x 20 um moved 2,748 of
them, 397 by over 20 um, and took a hold buffer's slew to 388 ps on a
frozen path (-383.9 ps at global route); with cells of less than 100 ps
of setup slack kept in place it found no site within 40 x 20 um for 8
cells (runs/eco.rst, Run eco_slide). The merge therefore puts only the
scan_out splits into the rows with frozen cells sliding, and legalizes
the other new cells to the free sites nearest their spots with every
frozen cell locked.

The repair step global-routes the nets without wires, reads the frozen
tile's extracted parasitics (build/ste_tile/views/ste_tile.spef) for the
nets that keep their wires and estimates the rest from the global route.
It may buffer the nets without wires and size their cells. Routed nets
keep their cells, a frozen cell on a changed net may change only its
threshold, because it cannot move, and a frozen cell whose nets are all
routed is not touched. The nets into frozen input paths that lose hold
slack, because the new flops move the mean clock arrival that the port
budgets count from, are released to the hold repair, which keeps 40 ps of
setup slack. The resizer removes the wires of the nets around a cell that
it swaps or sizes, held nets included (116 frozen nets, the reset input's
among them, in Run eco_kept_nets), so every wire is detached from its net
during the repair and attached again to each net whose connections are
unchanged.

No ECO stage extracts a database that a later stage routes. The flow's
extraction (the kit's via resistances written into the technology, then
OpenRCX) on the frozen tile's routed database took the detailed router's
first pass on it from 70 to 295,564 violations at 30% of the pass, and a
route after it routes every net again (runs/eco.rst, Run
eco_route_repair). Parasitics of a routed ECO database are therefore
extracted in a session that saves no database, and read from file where
a later stage needs them.

The wire stage keeps every frozen wire and routes the nets without wires
around them. Kept, the frozen clock, reset and scan nets keep their
lengths: routed again from empty (Run eco_owed_select), the clock nets
reached 143.7 ps of slew at SS and 33 scan inputs missed hold at FF. The
new nets, routed around the frozen wires, came out 1.49 times their
global-route capacitance in all and up to 2.6 times for the longer ones,
because the channels beside the slots have 2 to 5% of their rows free and
the merge's cells lie far from what they drive (runs/eco.rst, Run
eco_kept_nets).

The route stage mends the routed tile on its extracted parasitics with
changes that need no free site far from a driver. Threshold swaps, as in
the ECO stage and with its hold guard, keep every cell's layout. Each net
over the slew limit, and on each failing path the net of most
capacitance above 8 fF, gets one buffer beside its driver, where the new
logic's drivers have room; the resizer's own buffers go along the wire,
over the macros, and were legalized up to 81.5 um away (Run
eco_kept_nets). Every cell of the routed tile keeps its place, the
buffers are legalized with all other cells locked, and only the changed
nets are routed again, with every other wire kept. Put into the rows
beside their drivers with routed cells sliding by up to 5 um, the
buffers still landed 11.6 um from their drivers on average and the
incremental global route of the changes did not end in 40 minutes (Run
eco_slide), so the stage does not slide cells. A cell that its swaps took
to a faster threshold goes back where it lies on a path with less than
3 ps of hold slack at FF, and the leaf buffer of a new flop whose clock
pin is over 66 ps of slew at SS goes to SLVT. Outline, pins, macros and
the power grid stay as they are, frozen cells keep their places but for
the slides above, and the [frozen] table of the ECO's sign-off
configuration holds them to the frozen database, with the cells that
slid excepted by name.

The ECO tile's figures at global route, from the merge and repair steps
on the frozen tile of Run release_1_0, are listed below (runs/eco.rst,
Run eco_slide, the stages run by make). Setup is taken at SS and hold
at FF, on the frozen tile's parasitics for the nets with wires and
global-route estimates for the rest.

.. table:: ECO tile at global route

   ==========================================  ============================================
   Quantity                                    Value
   ==========================================  ============================================
   Cells copied and swept by the merge         963 and 0
   New flops and their clock buffers           4 and 0
   Buffers of the scan_out split               1
   Frozen cells moved                          4, by at most 0.216 um along their row
   Setup, worst endpoint                       -128.9 ps
   Setup, total                                -4,298.0 ps
   Hold, worst endpoint                        +7.0 ps
   ==========================================  ============================================

The worst paths are the fold select paths of section 18.6, which reach
the new mux through the frozen half mux, and the mux sits far from its
frozen driver where the channel has no free site.

After the route with the frozen wires kept, the fix stage, the threshold
swaps and the final stage, the flow's own reports read -163.3 ps of setup
at SS (TNS -1,191.9 ps) and +1.6 ps of hold at FF (runs/eco.rst, Run
eco_slide). In the tile's sign-off every hold item passes, and the tile
fails on 21 setup endpoints at SS (worst -163.3 ps, the fold select path
of bit 8, whose new mux and buffer the legalizer put 40 um from the
frozen driver), on 58 pins over the slew limit at SS, and on one new
flop's clock pin, g_slot[1].half's, at 80.1 ps at TT against 60 ps. In
Run eco_kept_nets, with every new cell legalized the same way but the
new flops on the leaf of the nearest frozen flop and no scan_out split,
the same stages read -74.4 ps on 12 endpoints, 27 slew pins and 61.4 ps
at g_slot[0].half: the route and the legalizer's choices move the misses
by tens of picoseconds between runs whose inputs differ slightly. The
ECO tile is therefore not signed off, and its misses stand in
signoff/pending.

Routed again from empty, as up to Run eco_owed_select, the tile read
-37.7 ps of setup, missed hold at FF by 12.3 ps on 33 scan inputs, had 61
pins over the slew limit and a clock leaf at 143.7 ps at SS, and every
net was routed again. A repair of the routed tile by the resizer, on its
extraction from a session of its own, inserted its buffers along the
long nets, over the macros, and the route of its changes read -829.9 ps
(Run eco_kept_nets). The frozen channels beside the slots, with 2 to 14%
of their rows free, are what the new logic's timing is limited by.

The top's ECO database is the frozen top's routed database with its
threshold swaps, taken through the final stage again in
build/bressay_ste_eco with the ECO tile's views (make bressay_ste_eco.final).
The tile's abstract and pins are unchanged, and its Liberty and GDS are
the ECO's. Its sign-off keeps every frozen cell, connection and wire, and
with the ECO tile of Run eco_kept_nets misses output setup by 44.4 ps at
scan_out[2] from the ECO tile's scan_out[0] in the functional mode
(17.6 ps with the tile of Run eco_owed_select), which the frozen tiles
meet; every other check of the top passes but levels, which follows the
tile (runs/eco.rst, Run eco_kept_nets). In the release run, with the same
ECO tile on that run's frozen top, the miss is 38.0 ps on 2 ports
(runs/release_1_0.rst, Run release_1_0). The ECO tile's Liberty view gives
799 ps from clk to scan_out[0] at SS against 676 ps for the frozen tile:
the last flop of chain 0, g_slot[0].bucket[7], now also drives the merge's
gate ``eco_12332_`` 41 um away, and the fix stage's buffer on that net stands
beside that gate for want of a free site near the flop, so the scan_out
buffer beside the flop is reached over the wire there and back. The
tile's own scan_out budget is met by 172.1 ps, so only the top sees the
miss.

The tile's functional budget for scan_out (section 4.6, the tile's
sign-off configuration and constraints) leaves 400 ps outside the tile,
counted from the tile's mean clock arrival, and so lets the tile take up
to 600 ps. The top's route of that pin does not fit in 400 ps: from
u_tile1/scan_out[0] to the port scan_out[2] it runs over 16 repeaters and
took 544.3 ps at SS, and the top's own budget for the port adds 50 ps
(Run release_1_0, the top's sign-off with ECO tiles). The frozen tile
used about 123 ps less of its budget than the ECO tile, which was enough
for the top; the ECO tile stayed inside the budget by 172.1 ps and still
made the top miss by 38.0 ps. A partition that passes its own budget can
therefore make the top fail on that pin. The merge now feeds the new load
of the chain's last flop through a buffer of its own beside the flop
(eco_scan_split_buffer_0), so that the flop's net to its scan_out buffer
keeps its frozen length; the budget itself is derived from the top's
route in the frozen design's next release. With that buffer the ECO
tile's Liberty view gives 614.6 ps from clk to scan_out[0] at SS, and
666.7 ps to scan_out[1], whose chain ends on the new flop g_slot[1].half
(638.7 ps frozen; runs/eco.rst, Run eco_slide). On the frozen top of Run
model_slew, the top with four ECO tiles meets output setup at every port,
scan_out[3] from u_tile1/scan_out[1] by 17.9 ps
(runs/model_slew.rst).

The testbench allows twelve runs in one configuration. The ECO's
configurations run +test=rmw_merge +case=orders, which holds every other
case of section 18.7, in place of +test=updates +case=queue. That run tests
the update engine's queue and register map, which the ECO does not
change, and the frozen configurations keep it.
