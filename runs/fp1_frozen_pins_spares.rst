Runs fp1, so24, so25, me10: pins and spare cells frozen at release 1.2's positions
===================================================================================

Release 1.3's top layout (runs so20 to so23) left 314 of its 780 pins to the pin placer, which
moved them with the new netlist: the beam bus about 30 um west, 19 sample bits inside their
element's slots, ``smp_valid``, and most AXI, reset and scan pins by a few microns. Its spare
clusters followed the new placement too, 34 against release 1.2's 39. The release was to keep
both (specification, section "Area and power recovery (release 1.3)"; review row RC-6).

Change (commit 7487779)
-----------------------

- ``flow/freeze_tables.py`` wrote ``flow/<level>/pin_positions.tsv`` from release 1.2's pins stage
  and ``flow/<level>/spare_cells.tsv`` from its place stage, once; both are committed.
- The pins stage places every signal pin from the table (layer, centre, size and status). A port
  missing from the table, or a table pin that is no port, stops the stage.
- At the top the place stage creates the tabled spare cells where the table puts them and locks
  them before legalisation; the reach pass then adds a cluster for any register beyond 80% of the
  reach. In the partition the logic bins give release 1.2's 80 clusters unchanged, so they are
  built as before.
- ``check_floorplan.py`` fails a layout with a pin off its table, and the spare check of the place
  and final stages fails a tabled spare cell that is missing or off its position. Both were seen to
  fail: the floorplan check on release 1.3's own top layout (``MISS pin table: 314 pins off their
  table position``), ``make test-pin-table`` on the partition with one sample pin moved one track,
  and ``make test-spare-check`` on a table with one cell moved 0.054 um (``1 of 1200 tabled spare
  cells are missing or off their table position``).

A first form created the partition's spares from its table as well. The partition then changed
(81 clusters, since the reach pass measured from the legalised cells' centre; 41,724 cells,
6,480.4 um2, flow setup +11.2 ps at the grade) and every partition sign-off and rehearsal would
have had to be run again for the same clusters, so the partition keeps its bins and the check.

Run fp1 (flow)
--------------

``make gds-bf_partition abstract-bf_partition gds-whitby_bf THREADS=12`` at 7487779. The partition's
final netlist and DEF are byte-identical to release 1.3's (so20, so21). The top, against release
1.3's flow figures:

.. list-table::
   :header-rows: 1

   * - figure (top, flow reports)
     - release 1.3 (a427603)
     - fp1 (7487779)
   * - pins off release 1.2's position
     - 314
     - 0
   * - spare clusters / cells
     - 34 / 510
     - 41 / 615 (39 tabled, 2 added by the reach pass)
   * - spare reach of the farthest register
     - 29.40 um
     - 27.19 um (bound 35)
   * - cells / cell area
     - 16,741 / 2,583.1 um2
     - 17,259 / 2,623.5 um2 (goal 2,973.1)
   * - setup at the grade (SS) / hold (FF), final stage
     - +25.3 / +7.5 ps
     - +25.9 / +7.1 ps
   * - ``clk`` register insertion at SS, mean / skew
     - 378.7 / 39.8 ps
     - 343.8 / 30.7 ps
   * - farthest ``clk`` port register from the mean at SS
     - 22.5 ps
     - 15.9 ps
   * - SLVT cells after the leakage stage
     - 101
     - 88
   * - global route overflow, router violations
     - 0, 0
     - 0, 0

Hold census (CI dry run on 7487779)
-----------------------------------

The CI dry run (``.ci/run`` on a clean clone, empty HOME) passed in 32.7 minutes and ran the hold
census on its own build of the same layouts. The partition's census is release 1.3's (1,534
cells). The top has 3,225 hold cells against 2,919: sample inputs 1,066, memory inputs 659 (both
counted apart), AXI inputs 104, scan hops 214, partition pins 48, inside units 1,009, other 125.
Outside the groups counted apart that is 1,500 cells, 4 over the aim of half of release 1.2's
2,992 (1,496); release 1.3 had 1,409. The census gives the cause of most of the rise: 119 of the
125 "other" cells each sit on one ``beam_data`` output, which with the bus back at release 1.2's
place is timed before routing under the top's 10 ps estimate margin; on extracted wires each
output would keep 10.6 to 14.0 ps of hold without its cell (census "estimate"). The layout was
not built again to remove them.

Sign-off of the top (so24, so25)
--------------------------------

``make signoff-whitby_bf THREADS=4`` in the build of fp1. The partition's layout being
byte-identical to release 1.3's, the ``levels`` check and the partitions' power read the reports
of so20 and so21, copied from release 1.3's clean run into this build; they were not run again.

Both runs failed one check, ``levels``, and passed the other 28::

  FAIL  levels       0 of 1 items passed, 0 s
          fail bf_partition: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL whitby_bf (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF FAIL whitby_bf_grade (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The flow of fp1 had merged the partition's GDS again, and a merged GDS carries the date of its
merge, so its bytes were not those that so20 and so21 judged. With release 1.3's partition GDS put
back into the build, ``signoff run --only levels`` (its own ``--out``) passed for both
configurations. Because ``levels`` failed in the full runs, their power and drop leave the
partitions out (40.94 and 43.65 mW against 374.92 and 405.38 mW with them in so22 and so23), so the
power goals passed on the top's own power and are no evidence. What the runs show:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - so22 (1.3, 740.7 ps)
     - so24 (fp1, 740.7 ps)
     - so23 (1.3, grade)
     - so25 (fp1, grade)
   * - worst setup slack
     - +100.8 ps
     - +97.5 ps
     - +26.7 ps
     - +23.5 ps
   * - worst hold slack (FF)
     - +7.0 ps
     - +6.9 ps
     - +7.0 ps
     - +6.9 ps
   * - cell area (goal 2,973.1 um2)
     - 2,583.1 um2
     - 2,623.5 um2
     - 2,583.1 um2
     - 2,623.5 um2
   * - wire length
     - 189,685 um
     - 191,727 um
     - 189,685 um
     - 191,727 um
   * - drc, lvs, clocks, slack, electrical
     - PASS
     - PASS
     - PASS
     - PASS

The figures that these runs wrote to ``runs/signoff.csv`` were not kept, since their power leaves
the partitions out; the file keeps release 1.3's.

Top rehearsal at the grade (me10)
---------------------------------

``make rehearsal-revision_02 THREADS=4`` and ``make rehearsal-signoff-grade-revision_02
THREADS=3`` on fp1's top, beside so24 and so25. The change files that ``make metal-eco-changes``
derived from fp1's layouts equal the committed ones.

``frozen`` 11 of 11, ``equiv`` 6 of 6, ``slack`` 36 of 36 and ``drc`` passed; ``record`` 16 of 16
compared the rehearsal with the figures that so25 had just written to ``runs/signoff.csv`` in this
build (not kept, see above). ``levels`` failed as in so24 and so25, and passed in an ``--only
levels`` run of its own once release 1.3's partition GDS was back::

  SIGNOFF FAIL whitby_bf_grade (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

So the top rehearsal has still not given SIGNOFF PASS at the grade, on either set of layouts.

Not done
--------

- No clean run from a fresh clone at 7487779 (the flow, both levels' sign-off in order, ``make
  release``, the own checks, hand-off views): release 1.3 remains commit 61f49c4 with its layouts.
- The top's beam output hold cells placed by the estimate (above) were not removed.
