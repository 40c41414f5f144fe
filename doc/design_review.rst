..
   ==========================================================================
   design_review.rst  faults found in reviews of the plan
   ==========================================================================

=========================
bressay-ste design review
=========================

The plan was reviewed against the requirements before design work, and
again after its first fixes, by reviewers who had no part in it. Each row
below is a case that a reviewer worked through to a fault, with its
severity, the fix now in the plan and the test or run that covers it.
Every testbench run named here passes on the RTL. A cover marked planned
has not run yet.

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
   ====  ==============================================  ========  ==============================================  ========================================
