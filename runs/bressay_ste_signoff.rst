.. ==========================================================================
.. bressay_ste_signoff.rst  first sign-off runs of the top
.. ==========================================================================

Run bressay_ste_signoff: first sign-off runs of the top
=======================================================

The top of the first routed pass (build/bressay_ste/9_final.odb, on the
108-row crossbar placed from its global-route abstract) went through the
sign-off command twice.

The first run, every check on eight cores, was stopped by the kernel's
out-of-memory killer after 21 minutes, during drc: the sign-off process
held 46 GB of the machine's 47 GB, with an 8 GB detailed route of the
crossbar beside it. Its drc windows had reported 68,319 markers of the
kit's deck (most of them via-width rules that the command's own count of
stock-block rules leaves out, as in the tile's passing run); the drc check
gave no verdict. The second run left drc and lvs out (six cores, all other
checks). Its results are below; the configuration then gained two
[[allow]] entries and a shift-mode [[crossing]] entry, and a short run of
structure and crossings passed (its output folder was not kept).

.. table:: bressay_ste, second sign-off run (drc and lvs not run)

   =============  ======  ========================================================
   Check          Result  Figure
   =============  ======  ========================================================
   structure      fail    bresp[0] and rresp[0] constant, araddr and awaddr bits
                          1:0 unread; listed under [[allow]] since, passes
   crossings      fail    reset synchronizers had no shift-mode entry; added, passes
   macros         fail    crossbar LEF differs from the placed one in SLVT
                          implant obstructions
   routing        fail    only the stale pending row; the row was removed
   electrical     fail    one pin at 0.347 ns against 0.32 ns (wire1325/A, SS)
   slack          open    setup -31.4 ps at SS on 68 endpoints (egr_req_0 to
                          lane_request); hold -6.3 ps at FF on 2 (s_axi_wdata)
   clocks         open    port-register skew 124 ps at SS against 50 ps on 454
                          of 1,003; clock-pin slew 92.1 ps at TT on 14 pins
   ir             open    VDD 2.11% against 2% at u_tile0; VSS passes
   levels         open    both partitions fail their whole runs
   record         fail    no row; a run with --record wrote it since
   others         pass    placement, size, grid, equiv, design, parasitics,
                          corners, power, rtl, bench, coverage, gatesim,
                          constrained, exceptions, sdc, mutants, goals, lock
   =============  ======  ========================================================

The verdict was SIGNOFF FAIL. The run with --record (slack, placement,
routing, size) wrote the top's rows of runs/signoff.csv.
