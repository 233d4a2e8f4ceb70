Runs so10 to so13, r1 and r2: clean sign-off and release bars
=============================================================

Each run started from a fresh clone of the repository with an empty ``build/``
folder. One script built both levels to GDS (``make gds-bf_partition
abstract-bf_partition gds-whitby_bf THREADS=14``), then ran ``make signoff
THREADS=6`` (sign-off with ``--record`` at both levels and the project's own
checks) and ``make release THREADS=6`` (``signoff run --release`` at both
levels, each into ``build/signoff_release/<level>``) side by side on the same
layouts, and last ``make handoff handoff-check``.

First run at ef6c34c: so10, so11 and r1
---------------------------------------

Synthesis and both layouts took 490 s from the empty folder. The ECO stage
found nothing below its margins at either level and passed both routed
databases through, and global route ended with no overflow at either level.
The partition passed every check, as sign-off and at the release bars:

::

  SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (so10)
  SIGNOFF PASS bf_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           (r1, --release)
  PASS  mutants      2 of 2 items passed
        96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent, 1 set aside)
        70 % (at least 70), 14 of 20 caught (4 others proved equivalent, 1 set aside)                     (r1, top-level testbench alone)

The top failed one check, the same in both runs:

::

  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 99.139 ps (at most 60), gen_table[3].u_table_port.address_q[5]$_DFF_P_/CLK; 1 of 3881 pins over
        fail slew/shift/TT: 99.139 ps (at most 60), gen_table[3].u_table_port.address_q[5]$_DFF_P_/CLK; 1 of 3881 pins over
  SIGNOFF FAIL whitby_bf (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record   (so11)

Every other check of the top passed in so11, with setup +7.6 ps, hold +5.3 ps
(shift mode at FF), IR drop 0.83%, 375.6 mW, DRC on 194 of 968 windows and LVS
clean, and mutants at 29 of 30 and 16 of 20.

Diagnosis. The clock stage takes the memories' clock pins off before the tree
is built and hangs each on the nearest register leaf afterwards. On the layout
that the zero-overflow floorplan of run rv4 gives, the nearest leaf of two
focus tables was the same one, ``clknet_leaf_35_clk``, which also clocks one
flop of the table port. A session on the final database at TT read that net
at 61.9 fF (two 25 fF memory pins), with 47 ps at its buffer, 98 ps at the flop
and 114 ps at the far memory pin. Sign-off judges the registers' clock pins
only. The flow judges no clock slew at TT, so no stage saw it, and the earlier
``signoff --only slack,electrical`` run on rv4 left the clock group out.

Fix (3bc4e73). Each memory goes to the nearest leaf that has no memory yet. On
a scratch build the partition came out byte for byte as before (its eight
banks were already on eight leaves), and the top put its four tables on four
leaves. The worst register clock pin at TT then read 46 ps, and a sign-off run
of the clocks, slack, electrical and corners groups on that layout passed.
Both runs were stopped once the top had failed; the release run of the top and
the make targets after sign-off did not finish.

Second run at 3bc4e73: so12, so13, r2, f5 and h2
------------------------------------------------

The same script from a fresh clone and an empty ``build/`` (layouts 520 s,
sign-off and release side by side 72 minutes, hand-off 135 s). The partition's
layout is byte for byte that of run l8. The top's layout (named l12 here) has
its four tables on four clock leaves.

::

  SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (so12)
  SIGNOFF PASS whitby_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record              (so13)
  FLAT SS PASS: 0 misses        FLAT FF PASS: 0 misses                                                     (f5)
  SCAN PASS: 8 chains           SCAN PASS: 9 chains
  XCHECK PASS: outputs known and zero in 207 cycles, 200 after the core reset release
  VT PASS: SLVT is 9.8% of the standard cells (partition)   VT PASS: SLVT is 5.5% (top)
  SIGNOFF PASS bf_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           (r2, --release)
  SIGNOFF PASS whitby_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults                      (r2, --release)
  HANDOFF CHECK func SS, TT, FF: PASS   HANDOFF CHECK shift SS, TT, FF: PASS                               (h2)

``make signoff`` and ``make release`` both ended with exit 0.

.. list-table::
   :header-rows: 1

   * - figure
     - partition (so12)
     - top (so13)
   * - setup slack, SS
     - +12.4 ps
     - +23.3 ps
   * - hold slack, FF (both modes)
     - +7.5 ps
     - +7.9 ps
   * - shift setup, SS
     - +6.72 ns
     - +6.47 ns
   * - clock latency, mean at SS
     - 182 ps
     - 370 ps
   * - clock skew / port registers about their mean
     - 22.8 / 16.0 ps
     - 38.5 / 23.0 ps
   * - clock slew at register pins, TT
     - 52.4 ps
     - 45.7 ps
   * - static IR drop
     - 0.72%
     - 0.83%
   * - power, workload activity at TT
     - 83.2 mW
     - 375.5 mW, partitions included
   * - cells placed / cell area
     - 41,648 / 6,468.1 um2
     - 19,879 / 2,894.8 um2
   * - DRC (sampled windows), LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
   * - mutants, all / control (sign-off, with the partition bench)
     - 29 of 30 / 18 of 20
     - 29 of 30 / 16 of 20
   * - mutants at the release (top-level testbench alone)
     - 29 of 30 / 14 of 20 (bar 14)
     - 29 of 30 / 16 of 20
   * - coverage, lines / branches
     - 99.6% / 98.8%
     - 99.3% / 97.9%

Flat timing across both levels (f5): setup +5.2 ps at SS, at
``u_part2/g_lane[1].u_lane.u_recurrence.phase_step[23]`` as in f4, and hold
+8.2 ps at FF. ``clk`` insertion 333.9 to 396.8 ps at SS (skew 62.9 ps) and
204.6 to 257.2 ps at FF (skew 52.6 ps); ``axi_aclk`` 365.4 to 368.9 ps at SS
and 219.1 to 224.4 ps at FF. Port registers lie within 21.9 ps of their level's
mean at the top and 16.6 ps in the partitions at SS.

Correlation of the timing readings
----------------------------------

All from this run, worst slack at SS (setup) and FF (hold):

.. list-table::
   :header-rows: 1

   * - reading
     - partition setup / hold
     - top setup / hold
   * - flow after detailed routing (``drt.rpt``)
     - +8.3 / +8.2 ps
     - +23.3 / +8.6 ps
   * - ECO stage, own extraction (``eco_targets.rpt``)
     - +8.3 / +8.2 ps, nothing to repair
     - +23.3 / +8.6 ps, nothing to repair
   * - final stage (``final.rpt``)
     - +8.3 / +8.2 ps
     - +23.3 / +8.6 ps
   * - sign-off (so12, so13)
     - +12.4 / +7.5 ps
     - +23.3 / +7.9 ps
   * - flat timing of both levels (f5)
     - setup +5.2 ps, hold +8.2 ps over the whole design
     -

The flow and sign-off agree on the top's setup. Sign-off reads the partition's
setup 4.1 ps better and its hold 0.7 ps worse than the flow, and the top's hold
0.7 ps worse, where sign-off's worst hold is a shift-mode path at FF. Flat
timing reads the worst setup endpoint 3.1 ps below the partition alone and
18 ps below the top alone; that endpoint is inside ``u_part2`` and takes its
clock through the top's tree, which the partition alone cannot see. It stays
above the top ECO's flat margin of 3 ps.

Hand-off read-back (h2)
-----------------------

Least port slack, functional mode, in ps: the subsystem's Liberty view in a
wrapper against the netlists and SPEF read flat with the hand-off SDC.

.. list-table::
   :header-rows: 1

   * - interface
     - view SS setup / hold
     - flat SS setup / hold
     - view FF setup / hold
     - flat FF setup / hold
   * - sample bus in
     - +30.9 / +61.8
     - +28.1 / +62.9
     - +177.6 / +19.2
     - +175.2 / +20.9
   * - beam bus out
     - +148.6 / +48.4
     - +150.2 / +46.0
     - +262.7 / +13.4
     - +264.9 / +11.1
   * - AXI4-Lite in
     - +423.5 / +62.5
     - +423.1 / +61.9
     - +607.6 / +19.2
     - +607.4 / +19.0
   * - AXI4-Lite out
     - +545.0 / +48.6
     - +545.2 / +48.1
     - +679.2 / +17.0
     - +679.5 / +16.7

The view and the flat netlists agree within 2.8 ps on every interface, inside
the check's 5 ps. The figures differ from f5's groups for the reasons in run
h1 (reference register among the top's flops, fixed arrivals without clock
pessimism removal).

Not checked
-----------

- DRC ran on the sign-off's sampled windows (194 of 968 at the top), and the
  SRAMs have typical-only timing views and no layout.
- The flow has no clock slew check at TT; the fix above removes the cause that
  was found, and sign-off's clocks check is the only judge of it.
- The partition's control mutants meet the release bar with no margin (14 of 20).
