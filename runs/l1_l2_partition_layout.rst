Runs l1 and l2: partition from scan stitching to the final layout
===================================================================

Runs l1 and l2 took ``bf_partition`` from the placed layout through the new stages: scan
stitching, clock tree, global route, detailed route and the final stage, with
``make final-bf_partition gds-bf_partition abstract-bf_partition THREADS=6`` (working tree, not
committed). Figures are at SS (setup) and FF (hold) from ``build/bf_partition/<stage>/<stage>.rpt``.

Run l1
------

The first pass routed clean (0 router violations after 6 iterations, 0 global-route overflow),
and the detailed-route session read setup +44.6 ps. The final stage, timed in a fresh session,
then gave:

::

  FINAL setup wns 36.0 ps, tns 0.0 ps, hold -43.1 ps, 42076 cells, 6496.6 um2, utilization 65.9%
  scan_in[3] -> ...u_value.result[11]$_SDFF_PP0_/SI  -43.15  (VIOLATED)  clock network delay 107.56 / 143.33

The clock latencies of that session (mean 120 ps at SS) were far below the estimates that the tree
and the repairs had used (about 200 ps). A probe showed the cause: the router's extraction reaches
the timer only with ``extract_parasitics -for_timing`` (LPN-0014), so the session timed the layout
with no wires at all. Its hold miss was not real. A second trap showed on the way: the platform's
``setRC.tcl`` and our ``set_layer_rc`` on M8 and M9 came after nothing that set the extraction
rules, so estimates went by the platform's values and not by the rules.

Fix (run l2)
------------

- Every extraction that timing reads is made with ``-for_timing`` (detailed route, final stage and
  the partition's timing views).
- ``read_constraints`` reads the extraction rules last, so that estimates foretell extraction, and
  the clock tree stage reads them again after its ``set_wire_rc -clock`` on M5.
- The SDC is read again after each change of parasitics, so that the port delays count from the
  mean arrival of the layout at hand (``read_port_budgets``).
- Hold repair after detailed routing is left to the router's repair loop on extracted wires.

With the rules in force the placement itself read +1.1 ps instead of -23.5 ps.

.. list-table::
   :header-rows: 1

   * - run, stage
     - WNS SS (ps)
     - hold FF (ps)
     - cells
     - cell area (um2)
     - utilisation
   * - l2, cts
     - +7.8
     - +8.0
     - 41,083
     - 6,426.7
     - 65.4%
   * - l2, grt
     - +4.1
     - +8.1
     - 41,671
     - 6,477.5
     - 65.8%
   * - l2, drt and final
     - +3.6
     - +10.1
     - 42,402
     - 6,534.2
     - 66.2%

Global route had no overflow and no antenna violation (the kit has no antenna rules). Detailed
routing ended with 0 violations.

Clock tree (l2, final stage)
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - register latency (min / max / mean, ps)
     - 172.8 / 192.6 / 180.3
     - 100.7 / 118.6 / 109.1
   * - memory clock pins (ps)
     - 189.4 to 195.2
     - within the register spread
   * - skew, registers and memories (ps)
     - 22.3
     - 20.9
   * - port registers, largest offset from the mean (ps)
     - 10.8
     - 7.5

The tree has 234 BUFx12f cells under ``-max_skew 25``. The eight bank clock pins were taken off the
net before the tree and hung on the nearest register leaf afterwards, 11 to 17 um from its driver.

Scan
----

Eight chains of 963 or 964 registers run from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on
the east edge. Traced on the final DEF, the chains hold 4, 2, 20, 8, 6, 2, 8 and 12 inverters
(chains 0 to 7), all pairs that repair added, so each chain inverts as often as it has registers.

Hold repair added about 5,000 cells in all (3,625 after the tree, 604 at global route and 731 on
extracted wires). Where they sit was traced only in part: in an earlier pass, 1,067 of the 3,820
buffers added after the tree led straight to SI pins.

Sign-off
--------

``signoff run signoff/bf_partition.toml --only slack,clocks`` on the l2 layout passed every timing
and clock item (setup slack 8.3 ps, hold slack 10.2 ps over both modes and three corners). Both
checks still fail on one item each, because the rows ``bf_partition:slack`` and
``bf_partition:clocks`` in the pending list now cover nothing. The sign-off notes that paths through
the banks are estimates, since their views are typical only.

Not checked: the other sign-off checks were not run on this layout. The floorplan check passes on the stitched DEF;
on the final DEF it reports utilisation (66.2% against 62% +/- 3) and the hold bands (97% full),
which the repairs filled as planned, and these rules hold only at placement. The GDS was merged
(no layout for ``fakeram7_128x64``, which the kit ships without one) and not checked by DRC or LVS.
Equivalence of ``final.v`` was not run.
