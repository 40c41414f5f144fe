..
   ==========================================================================
   bench.rst  testbench and mutant results of the CI checks
   ==========================================================================

==========================
Testbench and mutants
==========================

``make check`` was run by ``.ci/run`` on a fresh clone of commit daf1b7a,
with an empty home folder. Every one of its twelve steps passed, in about
14 minutes. The bench has twelve runs, listed in design.json, and each
level's configuration runs them with the level in place in the top.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   figures: bench_latency_cycles=12 bench_lookups_per_kcycle=7500
   check: 12 passed, 0 failed

The workload run keeps all eight lanes valid in 15 of 16 cycles. It gives
7,500 lookups per 1,000 cycles over a window of 2,048 cycles and a latency
of 12 cycles, as the specification requires.

.. table:: Mutants caught by the bench, first draw

   ===========  =============  =================  ==========================
   Level        All (bar 26)   Control (bar 14)   Proved equivalent or set
                                                  aside by rule
   ===========  =============  =================  ==========================
   bressay_ste  30 of 30       19 of 20           9
   ste_tile     27 of 30       20 of 20           7
   ste_xbar     28 of 30       14 of 20           4
   ===========  =============  =================  ==========================

The first draws before the ecc tree run and the core reset check were
added caught 23 of 30 at ste_tile and 12 of 20 control mutants at the top.
The survivors were mostly in the tile's match, which counts the bits in
which a stored codeword differs from the request's in a tree of pairs. The
ecc tree run plants double errors across every node of that tree in every
way of every bank, and the core reset run drops an owed write-back with
rst_n.

The remaining survivors were read one by one. All but one change no port
in a way that the specification constrains, so no bench run can catch them.

* ste_xbar (8): valid to a bank stuck at 1, looked_up stuck at 1, the reset
  value of a bank valid register, and the load condition of the request
  select copy (7). Each adds lookups or select loads whose responses the
  crossbar or the port station masks, so they only cost power. The eighth
  inverts the crossbar's registered reset where it enters one cone of
  logic. How it escapes the bench was not worked out, and it stays listed
  as a weakness of the bench.
* ste_tile (3): the action macro clock-gate enable stuck at 1, the reset
  term of the entry command clock-gate enable, and an extra capture of the
  entry word register. The first two only cost power, and the third loads
  the register that a read-back takes on the same edge.
* bressay_ste (1): the unregistered core reset term of the push refusal.
  A push in the first ctl_clk cycle of a clk-domain reset is then refused
  one cycle later, still with SLVERR, and the interface description bounds
  no write-response latency.

The gate-level runs of the bench were not run in this record. The coverage
check was run later and is recorded in runs/coverage.rst.
