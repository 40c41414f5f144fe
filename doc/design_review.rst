..
   ==========================================================================
   design_review.rst  faults found in reviews of the plan
   ==========================================================================

=========================
bressay-ste design review
=========================

The plan was reviewed against the requirements before design work, and
again after its first fixes, by reviewers who had no part in it. The plan
of the action word merge ECO (implementation specification, section 18)
was reviewed in the same way, and its rows are E1 to E13. Each row below
is a case that a reviewer worked through to a fault, with its severity,
the fix now in the plan and the test or run that covers it. Every
testbench run named here passes on the RTL, and for rows E1 to E13 on the
RTL and testbench with the ECO's patches applied, where +test=rmw_merge
fails on the frozen RTL. A cover marked planned has not run yet.

.. table:: Review findings

   ====  ==============================================  ========  ==============================================  ========================================
   ID    Failing case                                    Severity  Fix or reason for none                          Covering test or run
   ====  ==============================================  ========  ==============================================  ========================================
   R1    With the slot count anchored to reset, rst_n    high      The slot is anchored to idle_slot, which both   +test=review +case=slots, +test=resets
         alone in mid-traffic restarts it at 0 while               sides see. Until the first idle cycle after     +case=core
         the pipelines keep their own count, so later              rst_n, valid requests get the not-looked-up
         lookups read banks that hold other tables.                code.
   R2    An idle cycle reaches the entry-read stage      high      Entry commands use the entry macros at the      +test=review +case=actions
         while an earlier lookup is at the action-read             idle cycle's entry-read stage, and action
         stage, so a command on the action macros in               commands use the action macros two cycles
         that cycle meets the lookup on one port.                  later, at its action-read stage.
   R3    ACTION_WRITEs to three words of one action      high      The engine holds a command that needs an        Murphi action read-modify-write model,
         macro in three idle cycles make the first                 action macro owing a write-back in that idle    +test=review +case=actions
         write-back meet the third command's read.                 cycle. One macro takes at most two action
                                                                   writes in four idle cycles.
   R4    Gating each stage by the valid of the stage     high      Rotated valid at rotator outputs, command       +test=review +case=slots and
         before leaves idle-cycle writes, a response               strobe in the write path and macro clock        +case=actions; four-state reset
         after a gap, rotated lanes and synchronous                branches, enables forced on in reset,           simulation and gate-level runs (planned)
         resets without a clock edge.                              responses ANDed with the ungated valid.
   R5    A 128-bit write bus and its read-back need      high      A 16-bit write bus with valid and tile select   Top global route without overflow in the
         about 270 horizontal nets past ste_xbar, where            and a 16-bit read-back bus per tile, routed in  band, floorplan check (planned)
         the top has only the vertical M7 and gaps of              4 um channels above and below ste_xbar.
         about 140 tracks.
   R6    With no traffic the advancing slot switches     medium    The rotators' select copy loads only in cycles  Idle and sustained power on the final
         the rotator muxes over stale station data, an             where some lane is valid.                       netlist (planned)
         estimated 3.7 mW against an idle ceiling of
         7.5 to 9 mW.
   R7    After a COMMIT to version 1, rst_n alone        medium    rst_n alone leaves active_version, sets         +test=review +case=slots, +test=resets
         returns active_version to 0, so new entries               CORE_RESET and refuses pushes until software    +case=core
         vanish and deleted ones return, and queued                clears it. The loss of the queue is specified.
         writes are lost without a trace.
   R8    With scan_en held at 1 in shift, OpenSTA        medium    scan_en is free in shift mode and timed at its  signoff timing in shift mode at every
         passes no edge through the clock gates, so                2.0 ns budget. The flow leaves it free so that  level, scan shift simulation (planned)
         gated registers get no hold repair and scan_en            shift paths get hold repair.
         is constant in every mode.
   R9    A route change rewrites actions in place in an  medium    The action of a live entry is never rewritten.  Murphi commit and retire model,
         ingress and an egress bank, so one packet can             A change adds the key in a free way with the    +test=updates
         take the old next hop at ingress and the new              new action and deletes the old way under one
         rewrite at egress.                                        COMMIT.
   S1    ctl_rst_n alone resets active_version, which    high      active_version is reset only while both resets  +test=second_review, +test=resets
         switches the version stamped on new packets               are asserted (interface description, section    +case=control
         without a COMMIT.                                         7.2).
   S2    CORE_RESET has two clear rules that contradict  high      CORE_RESET is cleared by ctl_rst_n, and by a    +test=second_review
         each other, and one of them refuses every push            write of 1 once the clk domain is out of
         for ever after a power-up in one release                  reset. Both release orders are specified.
         order.
   S3    A core reset during the retire hold ends the    high      Every reset of the clk domain starts a full     +test=second_review
         hold, so software can rewrite entries that                RETIRE_CYCLES hold. RETIRE_CYCLES keeps its
         packets of the old version still use.                     value through rst_n.
   S4    Paths between clk and ctl_clk are signed off    high      Chip integration keeps the port skew within 50  Early sign-off sdc check of the top;
         with no skew between the two clock ports,                 ps, and the constraints add 50 ps to the setup  signoff timing and flat timing (planned)
         which chip integration drives from separate               and hold uncertainty between the clocks.
         nets.
   S5    The diagnostic mask is applied when a write     medium    Entries are encoded and masked at push, so the  +test=ecc, +test=second_review
         issues, so arming it while older writes wait              mask applies to the ENTRY_WRITE pushed after
         in the queue corrupts one of those writes.                arming.
   S6    A second read push can overwrite READ_DATA      medium    A read push is refused with SLVERR while a      +test=second_review
         while software is still reading the first                 read is queued, in flight or unread.
         result.
   E1    In the merge of the plan, the owed word passes  medium    The owed half and the new action were combined  +test=rmw_merge +case=orders on the ECO
         a slot select and a keep select ahead of the              in the entry stage and registered on edge t +   RTL; runs/eco.rst (Runs eco_merge and
         half mux, so the selects from                             6 (match_command_keep_word). That fix added     eco_closed_tile)
         match_command_slot and match_command_pending              132 flops and about 1,800 cells beside the
         reach the write-back register about 60 ps and             full slot channels and missed setup at global
         0.4 ps late (estimates at 60 ps per level).               route by 68 to 321 ps, so it was replaced as
                                                                   row E12 states.
   E2    rst_n alone while W0 p still owes its           medium    The interface description (section 7.2) states  +test=rmw_merge +case=reset
         write-back drops it. W1 q after the reset                 that each word holds the first n writes pushed
         reads (a, b), so the word ends (a, q), where              before the reset, and its section 8.2 holds
         the plan expected the ECO's queue-order                   between resets. The case has its own outcome,
         outcome.                                                  R (a, q) on both designs.
   E3    After ctl_rst_n alone a queued read and a new   low       No fault in the RTL. The engine holds a read    +test=resets +case=control (both reads
         read to another tile in idle cycles in a row              while its collector is busy (hold_read), so     to one tile); planned: +test=rmw_merge
         would send overlapping read-back beats.                   the new read issues after the queued read's     +case=control_reset
                                                                   eighth beat. Section 9.3 of the specification
                                                                   now lists this hold, and section 6.3 of the
                                                                   interface description states the order.
   E4    On the frozen design W0 p and R in the next     medium    The interface description (section 8.2) and     +test=updates (either word, frozen);
         idle cycle return (a, b), which the software              the specification (section 9.4) state that the  +test=rmw_merge +case=read (new half,
         rule allows, while the order table said the               rule excludes only lost writes, and that such   ECO)
         rule excluded it.                                         a read may return either word on the frozen
                                                                   design.
   E5    The registers of edge t + 5 had two stage       low       Section 4.3 of the specification names the      +test=rmw_merge, +test=review
         names, and the edge on which writeback_parity             tile's command stages once and states that the  +case=actions
         changes was not given, so the slot that a                 parity toggles on edge t + 6. A command
         command compares with was open.                           compares with the slot that the inverse of the
                                                                   parity names in its entry stage.
   E6    The hold table of the specification gave only   low       The hold table (specification, section 9.3)     Murphi action read-modify-write model
         the data beat spacing, so it allowed an                   lists the header spacing of 8 cycles per tile,  (decision 1); planned: +test=rmw_merge
         ACTION_READ header one cycle after the beats'             which the engine's tile timer applies to        +case=orders with idle cycles in a row
         spacing ends.                                             headers and beats alike.
   E7    The outcomes of each order on one action word   low       The outcomes stand in the interface             +test=rmw_merge +case=orders
         were given twice, in the specification and in             description (section 8.2) only. Section 18.5
         the interface description.                                of the specification keeps the spacing that
                                                                   decides them.
   E8    The ECO's share of about 2.5% of the tile's     low       Section 18.6 of the specification gives the     Synthesis of the frozen and ECO RTL; ECO
         cells matched neither tile count in the plan.             synthesized cell counts of both RTLs (8,458     merge (runs/eco.rst)
                                                                   and 9,438), and section 18.9 the cells that
                                                                   the merge copies (963).
   E9    The chain and position of each new flop were    low       Section 18.8 of the specification puts the      Scan shift simulation of the ECO tile
         not given, so the scan shift simulation could             four new flops at the end of chain 1, which
         not know the new chain lengths.                           then holds 976 flops, while chain 0 keeps 973.
   E10   The plan gave the RETIRE_CYCLES hold as the     low       The reason is the cleared writeback_valid,      +test=resets +case=core, +test=rmw_merge
         reason why the first command after rst_n reads            which the compare requires (specification,      +case=reset
         the macro alone, but RETIRE_CYCLES can be 0.              section 18.4).
   E11   "Each order in both banks" could be run one     low       Section 18.7 of the specification names the     +test=rmw_merge +case=banks (pairs
         bank at a time and miss a read in one bank                interleaved case: W0 p to bank 0 in k, W0 r to  across banks); planned: the interleaved
         while the slot of the other bank's write is               bank 1 in k + 1, and R of bank 1 in k + 2,      case in +case=banks
         owed and its write-back lands.                            which returns r.
   E12   With the owed word read from the other slot in  high      The table of section 18.6 gives the added       ECO tile at global route and sign-off
         the match stage and merged by a mux after the             level on every path. Entering the owed half at  (runs/eco.rst, Run eco_owed_select);
         frozen half mux, the fold select path (+40.6              the frozen mux's level keeps those paths at     signoff/pending
         ps frozen), the half select (+59.6 ps) and the            their frozen depth, but its synthesis copies
         entry read select into the read-back shift                the frozen bank mux's cone (1,393 cells) and
         register (+57.5 ps) each gain a 2:1 level,                read -268.6 ps at global route, so the ECO
         about -19, 0 and -2.5 ps at 60 ps per level,              keeps the mux after the frozen logic and its
         while the plan's table said no level was                  setup miss stays listed.
         added.
   E13   Sections 18.8 and 18.9 still described the      medium    Sections 18.8 and 18.9 describe the four new    Scan shift simulation of the ECO tile;
         keep word ECO (132 flops, 1,038 flops per                 flops, their chain and clocks, and the merge    ECO merge (runs/eco.rst)
         chain, match_command_way[0] removed, the keep             of this ECO. match_command_way[0] is kept.
         flops' clock tree), so the scan shift
         simulation would trace wrong chain lengths.
   ====  ==============================================  ========  ==============================================  ========================================
