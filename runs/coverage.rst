..
   ==========================================================================
   coverage.rst  line and branch coverage of the testbench runs
   ==========================================================================

========
Coverage
========

1. Result
=========

The twelve runs of the top-level testbench were run with line coverage
at every level by ``signoff run signoff/LEVEL.toml --only coverage``. The
check needs 90% of the lines and 90% of the branches of the level's RTL,
with every instance of a module counted once. The figures before and after
the added test are listed below.

.. table:: Coverage per level

   ===========  =====================  =====================  =====================  =====================
   Level        Lines before           Lines after            Branches before        Branches after
   ===========  =====================  =====================  =====================  =====================
   ste_tile     100% (181 of 181)      100% (181 of 181)      100% (54 of 54)        100% (54 of 54)
   ste_xbar     100% (65 of 65)        100% (65 of 65)        100% (33 of 33)        100% (33 of 33)
   bressay_ste  99.6% (562 of 564)     100% (564 of 564)      99.6% (252 of 253)     100% (253 of 253)
   ===========  =====================  =====================  =====================  =====================

At ste_tile and bressay_ste the command leaves out 18 points in constant
functions (the check-bit columns, the CRC masks and the pairwise population
tree), which the RTL evaluates only at elaboration. No exclusion is
needed, and none is proposed.

2. Added test
=============

The only code that no run reached was the decrement of the update engine's
discarded-read count (``ste_update_engine.sv``, the branch
``else if (collect_done && result_dropped)``). It runs when a read that
was pushed before a ``ctl_rst_n`` completes afterwards. The control reset
run only reset the control domain after a result was already in READ_DATA,
so no read was ever in flight at the reset.

The control reset run now stops idle cycles, pushes an ENTRY_READ and
asserts ``ctl_rst_n`` for 16 clk cycles while the read is still queued. The
interface description keeps the queue and ends the read-back state on that
reset, so the run checks the outcome listed below.

.. table:: Checks of the queued read across ctl_rst_n

   ===============================  ============================================
   Point                            Expected
   ===============================  ============================================
   Before the reset                 READ_PENDING 1, READ_VALID 0
   After the reset                  READ_PENDING 1, READ_VALID 0, READ_DATA3 0
   ACTION_READ pushed at once       OKAY, since the read-back state has ended
   Frames resumed                   READ_DATA holds the action word, never the
                                    entry word of the discarded read
   After READ_DATA3 is read         READ_PENDING 0, READ_VALID 0
   ===============================  ============================================

The twelve runs pass at the top level, in 11.1 s of Verilator time in all.
The control reset run grew from 3,751 to 3,895 clk cycles.

3. Coverage in CI
=================

Each level's coverage check is a step of ``scripts/check.sh``, run as
``--only coverage -j 3`` and passed only on the verdict PARTIAL. The three
steps run beside the three mutant steps. One coverage step takes about
305 s at ``-j 3`` and uses about 470 s of processor time, about 1.5 cores
on average, because most of it is the compile of the bench, whose largest
file builds alone. The figures measured for single steps are listed below.
The machine was shared, with a load of about 16 during the mutant step.

.. table:: Run times of one level, measured alone

   ======================  =========  ==============  =============
   Step                    Wall (s)   Processor (s)   Mean cores
   ======================  =========  ==============  =============
   coverage, ste_tile      307        469             1.5
   coverage, ste_xbar      303        476             1.6
   coverage, bressay_ste   307        479             1.6
   mutants, bressay_ste    541        1,145           2.1
   ======================  =========  ==============  =============

The whole CI script was not run, so its new length is estimated. An
earlier run of the top's mutant step took 361 s, which gives about 3.2
cores for its processor time. If the partitions' mutant steps use as many
cores, the three mutant steps and the three coverage steps ask for about
14 cores on average from the 15 of the CI machine, and every coverage step is shorter than the top's mutant
step, so the mutant phase should keep its length of about six minutes.
The top's mutant step still catches 30 of 30 mutants and 19 of 20 in
control logic, with the same survivor as before.

A coverage step in a fresh clone, without the placed databases, gave
``SIGNOFF PARTIAL`` for ste_xbar once the open-item row ``*:coverage`` was
taken out of signoff/pending. With that row in place every level's check
fails on it alone, because nothing fails under it any more, so the row
must be removed for the CI steps to pass.

4. Limits of the figure
=======================

Full line and branch coverage does not mean that every result is checked.
The mutant survivors of the first draw (listed in the record "Testbench and
mutants") lie in code that is covered but whose change no port shows. Toggle
and expression coverage are not measured for hand-written RTL, so a term
of a condition that never decides a branch on its own can stay untested.
