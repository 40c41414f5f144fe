..
   ==========================================================================
   spec.rst  bressay-ste implementation specification
   ==========================================================================

======================================
bressay-ste implementation specification
======================================

1. Design
=========

bressay-ste is a time-division exact-match table engine for one shared
match stage of a switch die. It serves four ingress and four egress
pipelines from eight single-port banks at 1.0 GHz in ASAP7. The ports,
registers and ordering rules are given in the interface description. This
document gives the implementation: levels, pipeline, partition interfaces,
clocking, floorplan and the derivation of the main sizes.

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
   bank_req_o       out    448    Request of each bank, 56 bits; valid is 0
                                  unless the request is looked up (edge n + 2)
   bank_idle_o      out    8      Idle flag to each bank (edge n + 2)
   bank_rsp_i       in     552    Response of each bank, 69 bits {valid, ecc,
                                  hit, action} (edge n + 8)
   lane_rsp_o       out    544    Response of each lane, 68 bits (edge n + 10)
   ===============  =====  =====  ===========================================

The slot count is kept on the in-station stage. A lane that is valid while
the slot is not known or in an idle cycle is not looked up: its valid bit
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

The tile uses the data beats of a command until edge t + 8, so the engine
sends no data beat to that tile before edge t + 9.

An ACTION_WRITE reads the action word on edge t + 6 and registers the word,
merged with the new half, in a write-back register on edge t + 7. It writes
the word back at the action stage of the second later idle cycle that the
tile sees, which is edge t + 8 at the earliest. A tile holds at most two
owed write-backs, one for each of the last two idle cycles. The tile counts
idle cycles with the idle flag that reaches its action stage on edge
t + 5.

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
