..
   ==========================================================================
   interface.rst  bressay-ste ports, registers and ordering rules
   ==========================================================================

=================================
bressay-ste interface description
=================================

1. Overview
===========

bressay-ste is an exact-match table engine that serves eight packet
pipelines from eight single-port banks. Pipelines 0 to 3 are ingress
pipelines and use the ``ing_`` ports, pipelines 4 to 7 are egress pipelines
and use the ``egr_`` ports. Every request sampled on a clk rising edge is
answered exactly 12 clk cycles later on the response port of the same
pipeline. Tables are written through an AXI4-Lite port on ``ctl_clk``.

This document gives everything that is seen at the ports and registers.
A testbench can be written from it alone.

2. Parameters
=============

The only sizing parameter is ``WAYS``, the number of entries per bucket. It
is a localparam of the package ``ste_pkg`` and can be 2, 4 or 6. The
delivered configuration uses 4. The values below follow from it.

.. table:: Derived sizes

   ===============================  ======================  ============
   Quantity                         Formula                 WAYS = 4
   ===============================  ======================  ============
   Banks                            8                       8
   Buckets per bank                 256                     256
   Entry words per bucket           WAYS/2                  2
   Entries per bank                 256 x WAYS              1024
   Action words per bucket          WAYS/2                  2
   SRAM macros                      8 x WAYS + 2            34
   ===============================  ======================  ============

3. Ports
========

3.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed in the table below.

.. table:: Clock, reset and scan ports

   ============  =====  =====  ==============================================
   Port          Dir    Width  Description
   ============  =====  =====  ==============================================
   clk           in     1      Core clock, 1.0 GHz
   ctl_clk       in     1      Control clock, 500 MHz, clk divided by 2
   rst_n         in     1      clk domain reset, active low
   ctl_rst_n     in     1      ctl_clk domain reset, active low
   scan_en       in     1      Scan shift enable, 0 in functional mode
   scan_in       in     12     Scan chain inputs
   scan_out      out    12     Scan chain outputs
   ============  =====  =====  ==============================================

``ctl_clk`` rises with every other rising edge of ``clk``. Chip integration
must keep the skew between the two clock ports within 50 ps in either
direction. The constraints add this skew to every path between the clocks.
In shift mode both clock ports run at 100 MHz with aligned edges. Both
resets are asynchronous at the pins and are synchronized inside the block. Both clocks must run while a reset is asserted. In functional mode
``scan_en`` and every ``scan_in`` bit must be held at 0. ``scan_out`` is
undefined in functional mode.

3.2 Lookup ports
----------------

The lookup ports are listed in the table below. All are timed on ``clk``.

.. table:: Lookup ports

   ==================  =====  =====  ========================================
   Port                Dir    Width  Description
   ==================  =====  =====  ========================================
   ing_req_0..3        in     56     Request of pipelines 0 to 3
   egr_req_0..3        in     56     Request of pipelines 4 to 7
   idle_slot           in     1      The current cycle carries no lookups
   ing_rsp_0..3        out    68     Response of pipelines 0 to 3
   egr_rsp_0..3        out    68     Response of pipelines 4 to 7
   active_version      out    1      Version that new packets are stamped with
   ==================  =====  =====  ========================================

A request is sampled on every clk rising edge. Its layout is given below.

.. table:: Request layout

   ========  =========  ===================================================
   Bits      Field      Description
   ========  =========  ===================================================
   55        valid      The pipeline requests a lookup in this cycle
   54        version    Table version of the packet
   53:48     tag        Table tag
   47:0      key        Lookup key
   ========  =========  ===================================================

A response is driven from a register through one AND gate with the
registered valid bit. The response of a request sampled on edge n is
sampled by the pipeline on edge n + 12. Its layout is given below.

.. table:: Response layout

   ========  =========  ===================================================
   Bits      Field      Description
   ========  =========  ===================================================
   67:65     ecc        ECC flags of the bucket read, see section 5.4
   64        hit        An entry matched
   63:0      action     Action of the matching entry, 0 on a miss
   ========  =========  ===================================================

The response slot of a request whose valid bit was 0 is all zeros.

3.3 Control port
----------------

The control port is an AXI4-Lite slave with a 12-bit byte address and
32-bit data, timed on ``ctl_clk``. It has no AxPROT signals.

.. table:: AXI4-Lite port

   =================  =====  =====  =========================================
   Port               Dir    Width  Description
   =================  =====  =====  =========================================
   s_axi_awaddr       in     12     Write address
   s_axi_awvalid      in     1      Write address valid
   s_axi_awready      out    1      Write address ready
   s_axi_wdata        in     32     Write data
   s_axi_wstrb        in     4      Write strobes
   s_axi_wvalid       in     1      Write data valid
   s_axi_wready       out    1      Write data ready
   s_axi_bresp        out    2      Write response
   s_axi_bvalid       out    1      Write response valid
   s_axi_bready       in     1      Write response ready
   s_axi_araddr       in     12     Read address
   s_axi_arvalid      in     1      Read address valid
   s_axi_arready      out    1      Read address ready
   s_axi_rdata        out    32     Read data
   s_axi_rresp        out    2      Read response
   s_axi_rvalid       out    1      Read data valid
   s_axi_rready       in     1      Read data ready
   =================  =====  =====  =========================================

The slave handles one write and one read at a time. The write address and
write data can arrive in either order or together. A response is 2'b00
(OKAY) or 2'b10 (SLVERR). A write with ``s_axi_wstrb`` other than 4'b1111,
a write to a read-only or unmapped address, and a read of an unmapped
address are answered with SLVERR and change nothing. Address bits 1:0 are
ignored. A read answered with SLVERR returns zero data.

4. Lookups
==========

4.1 Slots and banks
-------------------

A cycle with ``idle_slot`` at 1 is an idle cycle. It carries no lookups and
is used for table commands. Every other cycle is a lookup cycle and has a
slot number from 0 to 7. The first lookup cycle after an idle cycle is
slot 0, and each further lookup cycle adds one, modulo 8. In slot s,
pipeline p reads bank (p + s) mod 8. Software places table s of pipeline p
in that bank, so two pipelines never read one bank in one cycle.

After ``rst_n`` the slot is unknown until the first idle cycle.
``idle_slot`` is sampled from the 5th clk edge after ``rst_n`` rises, as the
requests are, and an idle cycle on an earlier edge may be ignored. Two idle
cycles in a row are allowed, and so is a frame of any length. The engine
sustains eight lookups per cycle, 7.5 per cycle at one idle cycle in 16.

4.2 Buckets
-----------

The bucket of a request is the CRC-8 of the 54-bit string {tag, key} with
the polynomial x^8 + x^2 + x + 1 and an initial value of 0, taken from bit
53 down to bit 0. In steps, with ``crc`` starting at 8'h00::

   for i = 53 downto 0:
       feedback = crc[7] xor data[i]
       crc = {crc[6:0], 1'b0} xor (feedback ? 8'h07 : 8'h00)

Every bank uses the same bucket function.

4.3 Entries
-----------

An entry holds 57 data bits, protected by a (64,57) SEC-DED code. The
codeword layout is given below.

.. table:: Entry codeword

   ========  =========  ===================================================
   Bits      Field      Description
   ========  =========  ===================================================
   63        parity     Even parity over bits 62:0
   62:57     check      Check bits c[5:0]
   56        valid      The way holds an entry
   55:54     live       live[1] and live[0], one bit per version
   53:48     tag        Table tag
   47:0      key        Key
   ========  =========  ===================================================

Data bit i (0 to 56) has the column h(i), the i-th value in increasing
order among the 6-bit numbers with at least two bits set (h(0) = 6'b000011,
h(1) = 6'b000101, ..., h(56) = 6'b111111). Check bit c[k] is the XOR of all
data bits i whose column has bit k set. Check bit c[k] itself has the
column 1 << k. An all-zero word is a valid codeword of an empty entry.

On a read, the syndrome s is the XOR of the stored check bits with the
check bits computed from the stored data bits, and p is the XOR of all 64
bits. The table below gives the outcome.

.. table:: Decoding

   ========  ==========  ====================================================
   p         s           Outcome
   ========  ==========  ====================================================
   0         0           No error
   1         any         Single error, corrected: in data bit i if s = h(i),
                         in a check bit if s has one bit set, in the parity
                         bit if s = 0
   0         not 0       Double error, not correctable
   ========  ==========  ====================================================

Bucket k of a bank has ``WAYS`` ways. Entry word m of bucket k holds way 2m
in bits 63:0 and way 2m + 1 in bits 127:64. Action word m of bucket k holds
the 64-bit action of way 2m in bits 63:0 and of way 2m + 1 in bits 127:64.
Actions carry no ECC.

4.4 Match and response
----------------------

A way matches a request when its decoded entry has no double error, valid
is 1, live[version] is 1, and the tag and key equal those of the request.
The response then has hit = 1 and the action of the lowest-numbered
matching way. With no matching way it has hit = 0 and action = 0.

The ecc field is computed over all ``WAYS`` ways of the bucket, whether
they match or not.

.. table:: ECC flags

   ========  ============  ===================================================
   Bits      Name          Meaning
   ========  ============  ===================================================
   66:65     severity      2'b00 no error, 2'b01 one or more single errors
                           corrected and none uncorrectable, 2'b10 one or
                           more ways with a double error (those ways never
                           match), 2'b11 only in the not-looked-up code
   67        multiple      Two or more ways matched
   ========  ============  ===================================================

4.5 Requests that are not looked up
-----------------------------------

A valid request is accepted but not looked up in two cases: the slot is not
known yet after ``rst_n``, and the request arrives in an idle cycle. It is
answered with hit = 0, action = 0 and ecc = 3'b111, a code that a lookup
never gives. A valid request in an idle cycle also sets the sticky status
bit IDLE_REQUEST.

5. Registers
============

5.1 Register map
----------------

All registers are 32 bits wide. Bits not listed read as 0 and ignore
writes.

.. table:: Register map

   =======  ===============  =====  ==========================================
   Offset   Name             Type   Description
   =======  ===============  =====  ==========================================
   0x000    ID               RO     Bits 31:16 16'h5354, 15:8 8'h01,
                                    7:0 WAYS
   0x004    STATUS           mixed  Status, see 5.2
   0x008    RETIRE_CYCLES    RW     Retire hold in clk cycles, bits 19:0
   0x00C    ERR_ARM          RW     Bit 0: apply ERR_MASK to the next
                                    ENTRY_WRITE pushed
   0x010    ERR_MASK0        RW     Mask over entry word bits 31:0
   0x014    ERR_MASK1        RW     Mask over entry word bits 63:32
   0x018    ERR_MASK2        RW     Mask over entry word bits 95:64
   0x01C    ERR_MASK3        RW     Mask over entry word bits 127:96
   0x020    CMD_DATA0        RW     Command data bits 31:0
   0x024    CMD_DATA1        RW     Command data bits 63:32
   0x028    CMD_DATA2        RW     Command data bits 95:64
   0x02C    CMD_DATA3        RW     Command data bits 127:96
   0x030    CMD              WO     Writing pushes a command, see 6.1
   0x040    READ_DATA0       RO     Read-back bits 31:0
   0x044    READ_DATA1       RO     Read-back bits 63:32
   0x048    READ_DATA2       RO     Read-back bits 95:64
   0x04C    READ_DATA3       RO     Read-back bits 127:96; a read ends the
                                    read-back state
   =======  ===============  =====  ==========================================

Reset values are 0, except RETIRE_CYCLES, which resets to 1024, and STATUS,
whose fields follow the state of the engine. A write to RETIRE_CYCLES takes
effect at the next hold that starts, and 0 gives no hold. CMD reads as 0 with OKAY.

5.2 STATUS
----------

The fields of STATUS are listed below. W1C bits are cleared by writing 1;
writing 0 has no effect.

.. table:: STATUS fields

   =======  ==============  =====  ===========================================
   Bits     Name            Type   Description
   =======  ==============  =====  ===========================================
   0        CORE_RESET      W1C    The clk domain has been reset, see 7.2
   1        CMD_ERROR       W1C    A push was refused
   2        IDLE_REQUEST    W1C    A valid request arrived in an idle cycle
   3        READ_VALID      RO     READ_DATA holds an unread result
   4        READ_PENDING    RO     A read command is queued or in flight
   5        COMMIT_BUSY     RO     A COMMIT is queued, waiting or in its
                                   retire hold
   6        ACTIVE_VERSION  RO     Value of the active_version port
   7        ENGINE_BUSY     RO     A command is queued or in flight, an action
                                   write-back is owed, or a retire hold runs
   24:16    QUEUE_COUNT     RO     Commands in the staging queue, 0 to 256
   =======  ==============  =====  ===========================================

STATUS fields that follow the clk domain are read from its registers
directly, with no added delay.

6. Table commands
=================

6.1 Command word
----------------

Software writes the command data to CMD_DATA0 to CMD_DATA3 and then the
command word to CMD. The write to CMD pushes the command into a 256-deep
staging queue, or refuses it with SLVERR. The command word is shown below.

.. table:: Command word

   ========  =========  ===================================================
   Bits      Field      Description
   ========  =========  ===================================================
   31:24     reserved   Must be 0
   23:16     bucket     Bucket 0 to 255
   15:9      reserved   Must be 0
   8:6       way        Way; for word commands the first way of the word
   5:3       bank       Bank 0 to 7
   2:0       opcode     See below
   ========  =========  ===================================================

The opcodes are listed in the table below.

.. table:: Opcodes

   ========  ============  ===================================================
   Opcode    Name          Operation
   ========  ============  ===================================================
   3'd1      ENTRY_WRITE   Write entry word way/2 of the bucket, both ways
   3'd2      ACTION_WRITE  Write the action of one way
   3'd3      ENTRY_READ    Read entry word way/2 of the bucket into READ_DATA
   3'd4      ACTION_READ   Read action word way/2 of the bucket into
                           READ_DATA
   3'd5      COMMIT        Invert active_version, then hold for retire
   ========  ============  ===================================================

A command is malformed when the opcode is not listed, a reserved bit is
set, way is ``WAYS`` or more, way is odd in ENTRY_WRITE, ENTRY_READ or
ACTION_READ, bank, way or bucket is not 0 in COMMIT, or bits 31:25 of
CMD_DATA1 or CMD_DATA3 are set in ENTRY_WRITE.

6.2 Command data
----------------

ENTRY_WRITE takes two entries of 57 bits. CMD_DATA0 holds key[31:0] of way
2m, CMD_DATA1 holds {valid, live[1:0], tag[5:0], key[47:32]} of way 2m in
bits 24:0, and CMD_DATA2 and CMD_DATA3 hold way 2m + 1 in the same way. The
engine encodes both entries when the command is pushed, and XORs the
128-bit word with ERR_MASK3..0 if ERR_ARM is 1. An accepted ENTRY_WRITE
push clears ERR_ARM, and a refused push leaves it set.
ERR_MASK keeps its value, so one armed mask applies to exactly one pushed
ENTRY_WRITE, however many commands are queued ahead of it.

ACTION_WRITE takes the action in CMD_DATA1 (bits 63:32) and CMD_DATA0
(bits 31:0). CMD_DATA2 and CMD_DATA3 are not used. The reads and COMMIT
take no data.

ENTRY_READ returns the 128-bit entry word as stored, without correction.
ACTION_READ returns the 128-bit action word. READ_DATA0 holds bits 31:0.

6.3 Pushes
----------

A push is refused with SLVERR, sets CMD_ERROR and leaves the queue
unchanged in each of these cases:

* the command is malformed,
* the queue holds 256 commands,
* CORE_RESET is 1,
* the command is a read and the read-back state is active.

The read-back state starts when a read command is accepted and ends when
READ_DATA3 is read while READ_VALID is 1, or at either reset. While
READ_VALID is 0, READ_DATA reads return 0 with OKAY and do not end the
state. A read that was queued before a ctl_rst_n alone is still issued, and
READ_PENDING stays 1 until it completes, but its result is discarded. A new
read push is accepted at once after such a reset. It issues only after the
last read-back beat of the queued read, so READ_DATA then shows only the
new read's result.

6.4 Issue
---------

Commands leave the queue in order, at most one per idle cycle. An entry
command uses the bank's entry macros in the cycle in which the idle cycle
reaches the entry-read stage, and an action command the action macros two
cycles later, when the idle cycle reaches the action-read stage. Lookups
never wait for a command.

ACTION_WRITE is a read-modify-write. The action word is read in the idle
cycle in which the command is issued and written back, with the new half,
in the second idle cycle after it. An action macro that owes a write-back
in an idle cycle takes no other access in it, and the engine holds any
command that needs that macro until a later idle cycle. One action macro
therefore takes at most two ACTION_WRITEs in four idle cycles.

6.5 COMMIT and retire
---------------------

COMMIT waits until every earlier command has been carried out, including
every action write-back, then inverts active_version. It then holds every
later command for RETIRE_CYCLES clk cycles. A request stamped with the new
version that is sampled on or after the first edge at which active_version
shows the new value sees every table change pushed before the COMMIT.

The versioning rules for software follow from this. An entry is added with
live[new] = 1 and live[old] = 0, and deleted by clearing live[new]. After
the COMMIT and its retire hold, software normalizes the live bits. The
action of a live entry is never rewritten in place, because actions carry
no version. A change of action adds the key in a free way with the new
action and deletes the old way under one COMMIT, so an atomic change needs
one free way in the bucket. ACTION_WRITE is used only on entries that are
not live in either version.

7. Resets
=========

7.1 Minimum lengths and first access
------------------------------------

Each reset must be held low for at least the length given below, with both
clocks running.

.. table:: Reset lengths

   ==========  ==========================  ====================================
   Reset       Minimum length              First access after the rising edge
   ==========  ==========================  ====================================
   rst_n       16 clk cycles               Requests and idle_slot from the
                                           5th clk edge. An idle cycle on an
                                           earlier edge may be ignored.
   ctl_rst_n   8 ctl_clk cycles            AXI transfers from the 1st ctl_clk
                                           edge, accepted within 8 cycles
   ==========  ==========================  ====================================

A request sampled from the 5th clk rising edge after ``rst_n`` rises is
answered; until the first idle cycle it gets the not-looked-up code. A
request sampled in the 12 cycles before ``rst_n`` falls, while it is low,
or in the first 4 edges after it rises, gets either its correct response
or an all-zero slot. Sampled from the fourth ctl_clk edge after
``ctl_rst_n`` falls until it rises, the AXI slave asserts none of its ready
or valid outputs. A transfer whose address and data handshakes complete
before the third edge is carried out, even where its response is not given,
and one that completes on the third edge is abandoned.

Resets clear no table memory. After power-up the macros' contents are
undefined, so software must write every bucket of every table that it
looks up (an all-zero word holds empty entries) before it sends valid
requests to it. The first power-up reset must assert both rst_n and
ctl_rst_n together. A reset of one domain alone, described below, assumes
that this has been done.

7.2 A reset of one domain
-------------------------

The table below gives what each reset does alone.

.. table:: Reset effects

   ====================  ==================================  ==========================
   State                 rst_n alone                         ctl_rst_n alone
   ====================  ==================================  ==========================
   Lookup pipeline       Cleared, slot unknown               Unchanged
   Staging queue         Emptied                             Unchanged, still issued
   Owed write-backs      Dropped                             Unchanged
   Retire hold           Restarts for RETIRE_CYCLES          Unchanged
   active_version        Unchanged                           Unchanged
   Read-back state       Ended, result discarded             Ended, result discarded
   Registers             Unchanged                           Reset values
   STATUS.CORE_RESET     Set                                 Cleared, see below
   AXI transfer          Completes. A push answered SLVERR   Abandoned, no response
                         is not carried out; one answered
                         OKAY entered the queue and, unless
                         it has issued, is dropped with it.
   ====================  ==================================  ==========================

active_version is reset to 0 only at a clk edge at which both domains are
held in reset, as at power-up. Both resets held low together for their
minimum lengths always reach such an edge. A reset of either domain alone never changes the version that
packets are stamped with, so software reads it back from STATUS before it
stages changes.

CORE_RESET is set in every ctl_clk cycle in which the clk domain is in
reset. It is cleared by ``ctl_rst_n`` and by writing 1 to it while the clk
domain is out of reset. A write of 1 while the clk domain is in reset
leaves it set. With power-up release orders this gives three cases. If
``ctl_rst_n`` rises at least 6 clk cycles before ``rst_n``, CORE_RESET is 1
and software clears it with one write. If ``rst_n`` rises first or with
``ctl_rst_n``, it is 0. In between it can be either. Pushes are refused while
CORE_RESET is 1. Software clears it by writing 1 and reading STATUS until
the bit reads 0.

After every reset of the clk domain, the first table command is held for a
full RETIRE_CYCLES, counted from the third clk edge after ``rst_n`` rises, as
after a COMMIT, because packets stamped with either
version may still be in flight. RETIRE_CYCLES keeps its value through
``rst_n``.

A reset of ``rst_n`` alone drops the queued commands and the owed action
write-backs, so an ACTION_WRITE whose write-back is owed when the reset
starts is lost. Each entry word and each action word then holds the result
of carrying out, one at a time in queue order, the first n of the writes to
it that were pushed before the reset, for some n. Software cannot tell n
unless ENGINE_BUSY read 0 after the last of those writes was pushed and
before the reset started, in which case every one of them is in place. For
action words the frozen design gives this only where software keeps the
rule of section 8.1, and the ECO variant gives it always.

8. Ordering
===========

8.1 Meeting requests
--------------------

The table below gives the outcome wherever two requests meet on one
address or resource.

.. table:: Outcomes of meeting requests

   ==========================================  ===================================================
   Case                                        Outcome
   ==========================================  ===================================================
   Lookup and ENTRY_WRITE to one bucket in     A lookup sampled before the idle cycle of the
   one frame                                   command sees the old word, one sampled after it
                                               the new word. Software cannot see that cycle, so
                                               until ENGINE_BUSY is 0 the order is free, but a
                                               lookup never sees a mix of two words.
   Two commands to one entry word              Carried out in queue order.
   ACTION_WRITE directly after an              In the frozen design the second command may read
   ACTION_WRITE to the same action word        the word before the first write-back, and then
   (next command in queue order)               writes back stale data for the other half, so the
                                               first write is lost. Software must put another
                                               command between them. In the ECO variant both
                                               writes are kept (section 8.2).
   ACTION_READ directly after an ACTION_WRITE  In the frozen design it may return the word without
   to the same action word                     the first write, and nothing is lost. In the ECO
                                               variant it returns the word with the first write
                                               (section 8.2).
   Commands to a macro that owes a write-back  Held until a later idle cycle; write-backs go first.
   COMMIT with writes pending                  COMMIT waits for them, write-backs included.
   Push to a full queue                        SLVERR, CMD_ERROR set, queue unchanged.
   Second read push before the first result    SLVERR, CMD_ERROR set.
   is read
   Valid request in an idle cycle              Not looked up, code 3'b111, IDLE_REQUEST set.
   Two matching ways                           Lowest way's action, ecc[2] set.
   Lookup of an action word while a command    The lookup returns its own way's action as stored
   reads or writes it back                     before or after the write-back, never a mix.
   Read of READ_DATA3 and a read push at the   A read push whose write completes no earlier than
   same time                                   one ctl_clk cycle before the AR handshake of a
                                               READ_DATA3 read that ends the read-back state is
                                               accepted, and an earlier one is refused. The read
                                               returns the old result.
   ==========================================  ===================================================

8.2 Action word orders in the ECO variant
-----------------------------------------

The block is delivered as the frozen design and as the ECO variant, with
the same ports, registers and command timing. In the ECO variant an action
command that issues in the idle cycle right after an ACTION_WRITE to the
same action word reads the word with the half of that write in place. An
ACTION_READ then returns, for each half, the action of the last
ACTION_WRITE to that way pushed before it, or the stored action if there
is none. An action word ends with the last action written to each of its
halves. This holds for any order and spacing of the commands between
resets of ``rst_n`` (section 7.2), and the software rule of section 8.1 is
not needed. Lookups are not changed, and they return the action as stored
in the macro, before or after a write-back, never a mix. The holds of
section 6.4, ENGINE_BUSY and COMMIT behave as in the frozen design. The
ID register is the same in both variants, so software that must run on
either keeps the frozen design's rule.

The outcomes of all orders of two and of three commands on action word m
of one bucket are given below. W0 p is an ACTION_WRITE of action p to way
2m, W1 q one of action q to way 2m + 1, and R an ACTION_READ of word m.
Before the first command the word holds a in bits 63:0 and b in bits
127:64, written (a, b). The commands are pushed in the order shown, with
no other command to the word between them. Exchanging W0 and W1 exchanges
the halves of each outcome. Where the frozen design has more than one
outcome, the first is that of the commands carried out in queue order.
The others occur when a command issues in the idle cycle right after an
ACTION_WRITE to the word, which software cannot see. The software rule of
section 8.1 excludes only the outcomes in which an ACTION_WRITE is lost.
It does not cover reads, so on the frozen design an ACTION_READ right
after an ACTION_WRITE to its word may return either word.

.. table:: Orders on one action word

   ==================  ============================================  ========================================
   Order               Frozen design                                 ECO variant
   ==================  ============================================  ========================================
   W0 p, W1 q          Word (p, q) or (a, q)                         Word (p, q)
   W0 p, W0 p'         Word (p', b)                                  As frozen
   W0 p, R             R returns (p, b) or (a, b). Word (p, b)       R returns (p, b). Word (p, b)
   R, W0 p             R returns (a, b). Word (p, b)                 As frozen
   R, R                Both R return (a, b)                          As frozen
   W0 p, W1 q, R       R returns (p, q) with word (p, q), (p, b)     R returns (p, q). Word (p, q)
                       with word (p, q), or (a, q) with word (a, q)
   W0 p, W1 q, W0 p'   Word (p', q) or (p', b)                       Word (p', q)
   W0 p, W1 q, W1 q'   Word (p, q') or (a, q')                       Word (p, q')
   W0 p, W0 p', W1 q   Word (p', q) or (p, q)                        Word (p', q)
   W0 p, W0 p', R      R returns (p', b) or (p, b). Word (p', b)     R returns (p', b). Word (p', b)
   W0 p, W0 p', W0 p"  Word (p", b)                                  As frozen
   W0 p, R, W1 q       R returns (p, b) or (a, b). Word (p, q)       R returns (p, b). Word (p, q)
   W0 p, R, W0 p'      R returns (p, b) or (a, b). Word (p', b)      R returns (p, b). Word (p', b)
   W0 p, R, R          First R (p, b) or (a, b), second R (p, b).    Both R (p, b). Word (p, b)
                       Word (p, b)
   R, W0 p, W1 q       R returns (a, b). Word (p, q) or (a, q)       R returns (a, b). Word (p, q)
   R, W0 p, W0 p'      R returns (a, b). Word (p', b)                As frozen
   R, W0 p, R          First R (a, b), second R (p, b) or (a, b).    First R (a, b), second R (p, b).
                       Word (p, b)                                   Word (p, b)
   R, R, W0 p          Both R (a, b). Word (p, b)                    As frozen
   R, R, R             Each R (a, b). Word (a, b)                    As frozen
   ==================  ============================================  ========================================
