Runs t1 to t9: closing the 1.5 GHz grade
========================================

Release 1.2 closes the same design at ``clk`` 666.667 ps and ``axi_aclk`` 1,333.334 ps. The runs
below each built both levels (``make gds-bf_partition abstract-bf_partition gds-whitby_bf``, 12 to
14 threads) or the top alone, at 666.667 ps, from an empty or partly kept ``build/``. Figures are
the flow's own (SS with the sign-off derates, placement estimate at the clock stage, extracted
wires after routing). The trial t1 used release 1.1's RTL. Every later run kept it but for the
capture (see the plan in the specification, "Speed grade 1.5 GHz").

Trial placement (t1)
--------------------

Commit f2a6c61 with the first form of the spare-reach pass (1c0e1ce), release 1.1's RTL. Two
fixes were needed before the trial could run at all. The partition's outline followed the cell
area, and the faster synthesis grew it to 82.94 x 183.60 um, so the outline is now held at
82.08 x 181.44 um and the floorplan checks the start utilisation (62.6%). A memory clock pin on a
leaf of 51 registers took that leaf to 63.0 ps at TT, so a memory next to a full leaf gets a leaf
buffer of its own.

The partition met the clock after the tree (+15.0 ps) and ended at +3.4 ps. The top ended at
-75.0 ps (TNS -9,181 ps, 341 endpoints), but its worst endpoints were false: the flow leaves
``test_mode`` free for hold repair, so it timed the reset pins through the synchronisers' test
bypass against the functional clock's max delay::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: gen_schedule[2].u_schedule.armed$_SDFFE_PP0P_
     0.00  414.54 ^ rst_n (in)
    33.92  468.87 ^ u_core_reset.u_bypass/Y (AO22x2_ASAP7_75t_SL)
   ...
   -75.01   slack (VIOLATED)

Timed again in the functional mode (``test_mode`` and ``scan_en`` held at 0), 43 endpoints
failed:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst
     - cause
   * - ``u_combiner.total_i``, ``total_q`` (5)
     - -48.7 ps
     - logic depth: a 23-bit carry chain of 24 MAJ cells
   * - ``u_capture.u_data_gate`` (1)
     - -41.4 ps
     - clock arrival: ``smp_valid`` into the gate's enable, against the gate's clock at 201 ps where
       the registers' mean is 407 ps
   * - ``gen_schedule[*].u_schedule.due`` (4)
     - -21.7 ps
     - logic depth: the 32-bit START compare
   * - ``u_part1``, ``u_part2`` scan inputs (2)
     - -19.8 ps
     - budget: half a period each way inside the partitions left nothing for the wire between them
   * - ``u_capture.beat_data`` (21)
     - -6.3 ps
     - hold buffers on the sample inputs (nine in a row)
   * - ``u_seed_gen.seed_data`` (10)
     - -1.8 ps
     - logic depth: a carry chain of FA cells

The top's synthesis also took the clock as out of reach. It estimated the reset pins' path
through the bypass 117 ps over the period and then aimed at what it could reach, which leaves
other paths slow. Four synthesis-only constraints on that path (a false path through the
bypass, disabled arcs of the bypass cell, an ideal reset net, a false path from the reset pins)
did not change its estimate, so synthesis is left as it is. The layout then closed without them.

Attempts (t2 to t9)
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - partition, final setup / hold
     - top, clock stage setup / hold
     - top, global route
   * - t2
     - capture gate on ``ready`` (SG-3); the reset pins through the bypass out of setup repair;
       partition scan ports at 60/40; every memory on a leaf buffer of its own
     - +7.1 / +10.5 ps; clock slew 29.9 ps at TT
     - +2.6 / -22.2 ps
     - 3 edges over, west of the east table column
   * - t3
     - a 4.32 um band at 50% west of the east table column; spare reach aim at 80%
     - +3.7 / +10.7 ps, 80 clusters
     - +0.5 / -39.5 ps
     - 1 edge, at the column's foot
   * - t4
     - partition repair margins 6 ps (up to routing) and 8 ps (ECO); the band taken below the column
     - +14.5 / +10.8 ps
     - +2.1 / -49.0 ps
     - 1 edge, in the channel between the columns
   * - t5
     - the whole channel between the columns at 55%
     -
     - +4.2 / -46.9 ps
     - 1 edge, under the east column
   * - t6
     - M6 holding back 5% instead of 10% at global route
     -
     - as t5
     - as t5: M6's capacity did not change
   * - t7
     - the strip south of both columns at 55%
     -
     - +3.6 / -21.1 ps
     - 1 edge on M2, at the east column's foot
   * - t8
     - M2 to M4 holding back 20% at global route, M6 10%
     -
     - as t7
     - 1 vertical edge, at the east column's pin edge
   * - t9
     - M5 holding back 15% at global route
     -
     - as t7
     - 0 edges; router violations 0

Hold at the top's clock stage is repaired in the stages after it. The cells that gather round
the east table column are the seed generator's hold registers for tables 0 and 1, whose read
data leave the west column into the channel, and whose seeds go east. Their wires cross the
east column on M6, the only horizontal layer over a table, or go round its foot on M2 to M4.
Each band moved the one marked edge elsewhere along the column; the 20% and 15% shares on the
lower layers and M5, which carry the wires round and beside the column, cleared it.

Run t9 (commit ec45512) ended the top at +17.1 ps setup and +8.1 ps hold, 20,680 cells, 74.6%
utilisation, with flat timing ahead of the ECO at 0 endpoints below its margins at SS and FF, and
the partition at +14.5 ps and +10.8 ps with 44,787 cells. These layouts are the ones that the
release run rebuilt (record so16 to so19).

Not tried: the combiner's adder, the START compare and the seed sums were left as they are,
since the layout met them once repair no longer worked on the false reset paths.
