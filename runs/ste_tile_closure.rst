.. ==========================================================================
.. ste_tile_closure.rst  tile clock wires, port registers and margins
.. ==========================================================================

Run ste_tile_clock_repeaters: clock wires and port registers
============================================================

Two misses of the last whole-design checks lay in the tile's own tree.

- Clock-pin slew, flat at SS against the constraints' 75 ps: 131.4 ps on
  the nets from the root buffer to the first level, 111.3 ps at a bank's
  entry tree and 97.7 ps at the command gate's output
  (runs/clock_pin_slew.rst). The tile's clock pin is at its south-east
  corner (172.9, 0) um, and the first level's buffers stood at (62.3, 23.8)
  and (67.2, 85.0) um, 133 and 190 um away on one net. The command gate's
  first tree buffer stood 38.7 um from the gate, which drives at x1.
- Port-register skew, flat: bus_valid 63.1 ps early against 50 ps. In the
  tile's own run its 288 port registers spread from 45.1 ps before the mean
  (bus_valid) to 41.4 ps after it (the write bus's data registers, behind
  their clock gate), by a netlist trace of the port paths over the last
  sign-off data (an OpenROAD script, not committed).

Both are now built in the clock tree stage (flow/cts.tcl):

- A clock load more than 50 um from its driver, or 10 um from a clock
  gate, gets a BUFx12 on the way, 50 um along towards the loads' centre,
  until every load is within reach (61 buffers, FLW-0072; three of them
  carry the root to the middle channel).
- A clock gate whose port registers are more than 25 ps late and none more
  than 5 ps early is fed from the net one buffer further up the tree: the
  write bus's gate and bank 0's input gate (FLW-0073). Then the port
  registers more than 20 ps early get a BUFx2 ahead of them, in rounds,
  until none is left (five rounds, FLW-0074).

At the clock tree stage, on placement parasitics, no clock pin was over
60 ps at SS and the port registers lay within 20.2 ps of the mean. The
insertion delay rose from 366.7 to about 424 ps at SS, which the top
balances.

A 150 ps data-slew limit in the tile's constraints was tried in the same
run, as at the other levels. It doubled the placement's repair buffers
(3,722 in 1,368 nets against 1,733 in 487) and the clock tree stage's
legalization failed on 54 cells in the tile's logic strip and channels
(DPL-0036). The tile keeps the library's 320 ps (specification,
section 4.7).

The first full build on these changes (``make ste_tile.abstract``, six
threads) routed with no violation after 13 passes in 56 minutes. Its whole
sign-off run ended SIGNOFF FAIL on one item, and with that item listed in
signoff/pending, the repeated run (-j 4 --record) ended SIGNOFF OPEN:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst g_bank[1].u_bank.input_key[13]$_DFF_P_/D 0.3485 ns (at most 0.32)

That net runs from the input buffer at req_i's pin, swapped to SLVT by
the ECO stage, to a register of bank 1.

.. table:: Whole sign-off run of the tile, run ste_tile_clock_repeaters

   ==========  ======  =====================================================
   Check       Result  Figure
   ==========  ======  =====================================================
   slack       pass    setup +24.9 ps at SS (req_i[79] to
                       input_key[23]), hold +1.4 ps at FF (input_valid to
                       the entry macro's ce_in)
   clocks      pass    mean insertion 423.8 ps at SS, 315.9 ps at TT,
                       254.0 ps at FF; port skew 21.4 ps at SS (was 45.1);
                       clock-pin slew 33.0 ps at TT
   electrical  open    input_key[13] D at 348.5 ps against 320 ps at SS
   ir          pass    VDD 0.995%, VSS 0.86% of the tile's 1%
   routing     pass    0 router markers, drc 0 judged markers
   others      pass    28 passed in all
   ==========  ======  =====================================================

The tile has 12,141 placed cells, 83 more than before. Its VDD drop is
within 0.005% of its share, at the clock tree's delay buffers near the top
edge of the middle channel (delaybuf_11_clk, (106.2, 91.0) um). Hold was met by 1.4 ps only,
against +2.3 ps before. A trial of the global-route repair
with 25% of slew margin and 12 ps of hold margin in the tile followed.
Its second round's legalization failed on six cells at the top end of the
tile's middle channel, near (64, 90) um, where the slot and command logic
and their clock gates crowd, and with a wider legalizer reach it went on
to the run below.

Run ste_tile_slew_margin: global-route repair with 25% of slew margin
=====================================================================

From the clock tree stage of the run above, the global-route stage was run
with 25% of slew margin, 12 ps of hold margin and the wider legalizer
reach. Its first round inserted 188 repair buffers in 96 nets and 57 hold
buffers, its second 33 and 31, and it ended at setup -12.7 ps and hold
+10.8 ps on global-route parasitics (+3.5 ps and +7.6 ps before). The
router then stalled at one violation:

.. code-block:: text

   Pass        1     2     3    4    5    6    7    8    9   10  11  12  13  14 to 21
   Violations  6761  2820  2033 690  477  395  344  248  102 56  15  2   2   1

It was stopped after the 21st pass, 58 minutes in, with no database
written, since the pass limit of 64 would have taken about another hour.
The flow is back at 10% of slew margin and 8 ps of hold margin in the
tile, and the tile of the run above is the one signed off and used by the
top. The input_key[13] net stays an open item in signoff/pending.

Run ste_tile_long_nets: long nets split at placement
====================================================

The pin over the library's limit sits at the end of net80, which runs
143 um from input80, a BUFx2 at req_i's pin on the south edge, to
g_bank[1].u_bank.input_key[13]$_DFF_P_ near the west edge. Its wire holds
37.8 fF. An sta session on the signed-off tile at SS (not committed)
counted 97 signal nets over 100 um of half-perimeter, most of them behind
the input buffers, and 137 pins between 300 and 320 ps of slew. Its
bank 1 neighbours input_key[15], [23], [24] and [26] read 317.0 to
317.6 ps.

The first try split every net longer than 100 um (repair_design
-max_wire_length 100, at placement and global route) and raised the
tile's hold margin at global route to 10 ps. It was the first attempt at
the run of record, from an empty build folder (six threads). Placement
found 254 long wires and inserted 1,844 buffers, 111 more than before, and
the clock tree stage ended with 12,225 cells. The second round of the
global-route repair then failed legalization:

.. code-block:: text

   [INFO RSZ-0032] Inserted 30 hold buffers.
   Total Placement Failures:          3
   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  _09991_
   [INFO DPL-0035]  _09993_
   [INFO DPL-0035]  _09985_
   [ERROR DPL-0036] Detailed placement failed.

The tile's free sites are 83% used, and it has no room for a buffer on
every long net. The same sta session gave the slew at the register's D
pin on the routed wires with a stronger driver in place of input80:

.. table:: Slew at input_key[13] D at SS by driver of net80

   ====================  ============  ==============
   Driver                Driver (ps)   D pin (ps)
   ====================  ============  ==============
   BUFx2 (SLVT, routed)  218.9         348.5
   BUFx4 (LVT)           130.9         297.4
   BUFx6f (RVT)          106.0         286.1
   BUFx6f (LVT)          78.7          274.6
   BUFx8 (LVT)           52.7          264.5
   ====================  ============  ==============

The placement stage now sizes the tile's input buffers on nets over
100 um to BUFx6f right after they are inserted (FLW-0079, 79 of 136),
and the hold margin is back at 8 ps. Placement then inserted 1,704 repair
buffers, 29 fewer than before, and global route ended at setup +2.5 ps
and hold +8.4 ps on its own parasitics (+3.5 ps and +7.6 ps before), with
no legalization failure. The routed result is in the run of record
(runs/signoff_closure.rst).

Run ste_tile_enable_fanout: scan-enable tree of at most 32 loads a driver
=========================================================================

The tile of the run of record missed the library's slew at FF on three
scan-enable nets, each a BUFx24 driving 60 to 100 SE pins
(runs/signoff_closure.rst). In a scratch clone, from that run's placed
database (4_gpl.odb) and at six threads, the placement stage set a
maximum fan-out of 32 on the tile before its repair. This change is not
committed.

- Placement found 27 fan-out violations and inserted 2,039 repair buffers,
  335 more than the run of record, with no legalization failure there or
  at global route (setup +5.5 ps, hold +8.5 ps on global-route parasitics).
- The router took 15 passes and 41 minutes to reach 0 violations
  (6,804 at the first pass, 270 at the eighth), against 10 passes and
  31 minutes in the run of record.
- In sign-off, electrical passed: slew at every corner, with the worst
  pins at 319.8 ps at SS, 267.6 ps at TT and 258.3 ps at FF. Setup read
  +24.0 ps at SS. The tile had 12,469 placed cells.
- Hold failed on three endpoints in each session. At SS the worst was
  wbus_data_i[11] to bus_data[11] at -5.2 ps, and at FF writeback_parity
  to an action SRAM's addr_in[4] at -1.0 ps. The verdict was SIGNOFF FAIL
  on slack.

.. code-block:: text

   SIGNOFF FAIL ste_tile (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels

The electrical failure there is sign-off asking for the pending row
ste_tile:electrical to be removed, since nothing failed under it, and
record fails because the run was not recorded. The scan-enable tree at
32 loads a driver mends the slew. The extra buffers slow the routing and
leave the write bus's input registers and one SRAM address short of
hold, paths that needed a second, buffer-only hold round at global route
before (flow/grt.tcl).

Run ste_tile_hold_margins: fan-out limit with the flow's hold margins
=====================================================================

In a scratch clone, from an empty tile folder at six threads, the tile
was built to its views with the fan-out limit of 32 and three changes for
hold. The flow asked 15 ps more hold, 23 ps in all, at the clock pins of
the 145 registers and SRAMs that the tile's data inputs reach or that
are SRAMs, its global-route hold margin was 10 ps, and the threshold
swaps kept every cell with less than 25 ps of hold slack at FF. The
write-bus paths had met hold with 8 ps at global route and missed it by
5.2 ps at SS in sign-off, because sign-off's reference register for the
port budgets sits 44 ps before the bus registers' gated clock. The swaps
had taken four cells in a row on writeback_parity's path to an action
SRAM to LVT, which moved its hold at FF from +18.4 ps to -1.0 ps.

- Placement inserted 2,039 repair buffers, global route 27 more and 14
  hold buffers, with no legalization failure. Global route ended at setup
  +5.1 ps and hold +8.6 ps on its own parasitics.
- The router took 17 passes to reach 0 violations (7,008 at the first,
  71 at the tenth).
- In sign-off, hold and slew passed at every corner: hold +20.5 ps at SS,
  +17.2 ps at TT and +6.0 ps at FF; slew 319.6 ps at SS, 252.6 ps at TT and
  243.9 ps at FF against 320 ps.
- Setup missed by 9.6 ps at SS, from entry_key[8] to an action SRAM's
  ce_in, where the flow's last stage had read +7.5 ps.

The setup miss came from the change itself. A pin's own clock uncertainty
replaces the clock's for setup as well as hold, so the flow timed the 145
pins with no setup uncertainty; a session on this run's final database
read the same path at +20.4 ps with the hold figure alone set on the
pins, and at -9.6 ps, as sign-off does, with the setup figure set again.
The committed flow gives those pins the constraints' setup uncertainty
beside the raised hold figure (flow/setup.tcl). The run of record
(runs/signoff_closure.rst) is the first build with that correction.
