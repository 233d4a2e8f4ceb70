Run vt1: leakage recovery after routing
=======================================

Release 1.2 left SLVT on 10.8% of the partition's cells and 5.8% of the top's. A new flow stage,
``leakage``, sits between the ECO and the final stage of each level. It opens the routed database,
extracts it, and takes SLVT cells back to their LVT twins by swapMaster, one at a time in order of
the slack through the cell, largest first. A swap is taken back when a path through the cell or its
drivers falls under the level's margin, or when the worst setup at SS or FF, or the worst hold, falls
under its target. Cells on clock nets and dont_touch cells (spares, ties, the revision ties) are left
alone. The hold buffers are LVT already. Twins have the same footprint and pins, so no wire changes.
The stage counts the router's violations after the swaps and stops on any.

All runs were at 666.667 ps with THREADS=4, on the release 1.2 build, at commits 7b10ce8 and
f11864b.

Margins
-------

The setup margin is the ECO margin of the level plus the gap to flat timing of both levels:

- Partition: 8 ps plus the 5.4 ps that runs so14 and f6 read flat below the partition alone, so
  13.4 ps. On release 1.2's layouts the gap at the worst flat endpoint (``phase_step[23]`` in
  ``u_part2``) was 3.3 ps (14.5 ps alone, 11.2 ps flat).
- Top: 5 ps plus 20.4 ps, so 25.4 ps. On release 1.2's layouts flat timing read top endpoints up
  to 20.4 ps below the top alone (``beam_data[71]``, the seed generator's registers behind the
  partitions' outputs), and 5.0 ps at those within 25 ps of the clock.

The router's ``repair_timing -recover_power 100 -setup_margin 13.4`` was tried on the partition's
ECO database with ``-match_cell_footprint -skip_size_down``, with every other kind of move skipped,
and with ``set_opt_config -spend_slack 1``. It changed no cell in any of the three, so the stage uses
its own loop. A swap to RVT was not tried: at SS an RVT cell saves only about a sixth more leakage
than its LVT twin, and it spends slack that other SLVT cells could use.

Results
-------

Leakage is that of the standard cells from the router's ``report_power``, the memories left out.
SS and FF come from the stage's own session. TT came from a separate session for each layout.
The partition rerun showed only the leakage, final and abstract stages in its log. Its result
matched the first version of the stage exactly (same DEF). Between the two DEFs, only the 3,103
changed masters differ.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.2
     - partition vt1
     - top 1.2
     - top vt1 (placed again)
   * - cells
     - 44,787
     - 44,787
     - 20,680
     - 21,706
   * - SLVT share
     - 10.8%
     - 3.9%
     - 5.8%
     - 1.4%
   * - cells swapped to LVT
     -
     - 3,103 of 4,835
     -
     - 1,159 of 1,461
   * - cell leakage, SS
     - 0.514 mW
     - 0.420 mW
     - 0.204 mW
     - 0.166 mW
   * - cell leakage, TT
     - 0.0645 mW
     - 0.0479 mW
     - 0.0245 mW
     - not measured
   * - setup, SS (final report)
     - +14.5 ps
     - +13.4 ps
     - +17.1 ps
     - +13.1 ps
   * - hold, FF (final report)
     - +10.8 ps
     - +10.8 ps
     - +8.1 ps
     - +8.7 ps
   * - router violations after the swaps
     -
     - 0
     -
     - 0

A quick sign-off of the partition (``signoff run signoff/bf_partition_grade.toml --only
slack,electrical``) passed both checks: ``setup_slack_ns=0.015512 hold_slack_ns=0.010545``.

The partition's timing views changed, so ``make final-whitby_bf`` placed and routed the top again
from its floorplan. The new top has 1,026 more cells than release 1.2, most of them buffers added
by repair (the tree stage read hold at -48.6 ps, against -21.1 ps in release 1.2). Before its own
swaps, that top had 1,461 SLVT cells (6.7%) and 0.225 mW of cell leakage at SS. Both GDS files
were merged again from the final DEFs.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - clock
     - setup SS, 1.2 (f7, f8)
     - setup SS, vt1
     - hold FF, 1.2
     - hold FF, vt1
   * - 666.667 ps
     - +11.2 ps
     - **-16.6 ps** (56 endpoints)
     - +8.1 ps
     - +8.7 ps
   * - 740.7 ps
     - +85.2 ps
     - +57.4 ps
     - +8.1 ps
     - +8.7 ps

At the grade, flat timing fails. The failing endpoints are the recurrence's ``delay_step``
registers in every partition instance. The worst is ``u_part2/g_lane[0].u_lane.u_recurrence.
delay_step[5]``, at -16.6 ps, which reads +18.8 ps in the partition alone. The new top is not the
cause. With the new partition and release 1.2's top, flat timing read the same -16.6 ps. Along
that path, flat timing gives the SLVT cells much longer delays than the partition's own session,
at equal input slew and load (``_69818_`` FAx1 49.8 against 35.7 ps, ``_69820_`` AO33x2 66.5
against 45.5 ps). The LVT cells agree to 0.3 ps. Release 1.2's flat timing shows the same
delays on those cells (49.3 and 66.4 ps), so the discrepancy was already there and the swaps only
exposed it. The partition alone, timed with the SS corner only, matches the two-corner session.
The cause has not been found.

What failed or was not checked
------------------------------

- Flat setup at 666.667 ps fails, as shown above. The layouts of this run must not replace release
  1.2's. A margin that covered a 30 ps gap on these paths would take back most of the swaps. The
  alternative is to protect the flat-failing endpoints' fan-in cones from swaps, which needs
  flat timing ahead of the partition's stage.
- Scan shift was judged only through the flow's constraints, which leave the test controls free.
  It was not judged in signoff's own shift mode, and neither was the top.
- No full sign-off was run at either level or either clock, and the top had no quick sign-off.
  The equivalence, scan-shift, reset and unit checks were not rerun either.
- The top was placed and routed again, so its cell count is not that of release 1.2.
- During the first top run, two make calls on the same build ran the partition's floorplan and
  pin stages at once, because a GDS merge was started beside them. Their stamps stayed equal, so no
  later stage reran. Both stages were then rebuilt alone, and a later ``make final-bf_partition``
  ran no stage. Two make calls on one build race on the stamps and must not be started together.
