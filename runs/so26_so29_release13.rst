Runs so26 to so29, r6, f11, f12, h7, hc3, me11: release 1.3
=============================================================

This build of release 1.3 is withdrawn: its top scan chains 2 and 3 had one register fewer and one
more than release 1.2's. Release 1.3 is the build of runs so30 to so33
(``runs/so30_so33_release13.rst``). The figures below stay as the record of this build.

Release 1.3 is release 1.2's design with area and power recovered (specification, section "Area
and power recovery (release 1.3)"). Its first build (commit 61f49c4, runs so20 to so23) let the
pin placer move 314 top pins and built 34 top spare clusters against 39, so it is withdrawn. The
release now holds every pin and spare cell of release 1.2 from frozen tables (run fp1) and pads
the top's hold on extracted wires only where the margin is missed (run fp2). No RTL changed. All
runs below come from one fresh clone of commit 05593c0 with an empty ``build/`` and the locked
files beside it, in this order:

- ``make gds-bf_partition abstract-bf_partition gds-whitby_bf THREADS=6``: 10 minutes. Both final
  netlists and DEFs equal those of fp2 (12 threads), and the partition's equal release 1.3's first
  build.
- ``make signoff-bf_partition THREADS=4`` (so26 and so27 side by side): 40 minutes.
- ``make signoff-whitby_bf THREADS=4`` (so28 and so29) beside ``make release-bf_partition
  THREADS=3`` (r6, partition): 72 minutes.
- The own checks that ``make signoff`` runs (``flat-timing`` f11, ``flat-timing-spec`` f12,
  ``scan-shift-*``, ``reset-xcheck``, ``vt``, ``unit-equiv``, ``hold-census`` hc3; 20 minutes),
  then ``make handoff handoff-check THREADS=6`` (h7, 7 minutes) and ``make metal-eco-changes
  test-metal-eco``, beside ``make release-whitby_bf THREADS=4`` (r6, top).
- The top rehearsal (``make rehearsal-revision_02``, then ``make
  rehearsal-signoff-grade-revision_02``, run me11).

The disk filled at 19:41, when the top's release runs and the rehearsal's sign-off were under way
beside each other. Both stopped with ``OSError(28, 'No space left on device')`` (the release runs
in ``mutants`` and ``drc``, 28 checks passed), and were run again in the same build once earlier
builds had been deleted: ``make release-whitby_bf THREADS=4`` beside ``make
rehearsal-signoff-grade-revision_02 THREADS=4``, both 79 minutes. The partition's release runs had
ended before and passed.

CI (``.ci/run`` on a clean clone of the same commit, empty HOME) passed in 33.1 minutes.

Sign-off
--------

::

  SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bf_partition_grade: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS whitby_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS whitby_bf_grade: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      levels build/signoff/bf_partition/report.json says PASS          (whitby_bf)
      levels build/signoff/bf_partition_grade/report.json says PASS    (whitby_bf_grade)
      goals 2526.6 (at most 2973.1), 374.69 (at most 379.58)           (whitby_bf)
      goals 2526.6 (at most 2973.1), 405.12 (at most 410.54)           (whitby_bf_grade)
  SIGNOFF PASS bf_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bf_partition_grade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS whitby_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS whitby_bf_grade: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS whitby_bf_grade: 31 passed; not applicable: antenna, rebuilt, faults   (me11, rehearsal)

``lock`` passed in every run. The release runs' mutants: partition 29 of 30 and 14 of 20
(control), top 29 of 30 and 16 of 20, as before, since the RTL is the same. The partition's figures equal its first build's (6,509.4 um2, 83.48
and 90.41 mW, setup +44.0 and +13.6 ps, hold +10.0 ps). Each top run's ``levels`` names the
partition run at its own clock in the same build (RC-5). The top's setup is +95.6 ps at 740.7 ps and
+21.6 ps at the grade, and its hold +1.5 ps in both modes. That worst hold path runs from
``u_axi.stage[80]`` (``axi_aclk``) to ``u_access.write_data[80]`` (``clk``), which the flow reads
at +8.65 ps (run sp1). The top's farthest ``clk`` port register is 16.6 ps from the mean at SS,
inside the plan's 25 ps, against 26.1 ps in the first build.

Own checks: flat timing passed at SS and FF at both clocks (f11 at 666.667 ps: setup +9.0 ps,
hold +2.7 ps; f12 at 740.7 ps: setup +83.0 ps, hold +2.7 ps; 5,398 unannotated drivers, none
loaded, 5,054 of them spare cells), scan shift through 8 and 9 chains, the four-state reset
simulation, SLVT 4.9% and 0.5%, the unit proof of the capture against release 1.1, and the census.
The flat hold minimum is on the sample inputs at FF. The hand-off passed in every mode and corner
of both sets, with its GDS and LEF checks.

Cost against release 1.2
------------------------

Release 1.2's columns come from runs so16 to so19 and hc1, release 1.3's from so26 to so29 and hc3.
The top's power includes its four partitions, and its memories row holds their power as well as
the tables'. Written by ``flow/cost_table.py`` into ``runs/cost_12_13_release.rst.inc``:

.. include:: cost_12_13_release.rst.inc

The hold cells outside the groups counted apart fell to 29% of release 1.2's in the partition and
to 18% at the top, inside the aim of half (1,267 and 1,496). Counting the partition's layout once,
all hold cells fell from 10,715 to 3,082. Power fell 0.5 mW in the partition and 4.9 mW at the top
(5.4 mW at the grade): 2.2 mW of the top's is its own combinational cells, where the hold cells
stand, 0.5 mW its clock network and 2.1 mW the four partitions. SLVT fell from 10.8% to 4.9% in the
partition and from 5.8% to 0.5% at the top. The top's synthesis met the grade by its estimate with
the clock as given (run rs1, 11,158 cells).

Metal-only ECO readiness
------------------------

``make metal-eco-changes`` wrote every change file again from these layouts, and each came out equal
to the committed one. ``make test-metal-eco`` refused all eight bad change files. The top rehearsal
went through the stage (4 cells, 4 nets, 1.75 um of changed wire, 0 router violations, every other
net and component unchanged). Its sign-off at the grade passed (run me11, SIGNOFF PASS, 31
checks) with ``frozen`` 11 of 11, ``equiv`` 6 of 6, ``levels`` naming so27 and ``record`` 16 of 16
against so29's figures, the first top rehearsal to pass sign-off. The partition is byte for byte the layout on which
the partition rehearsal passed sign-off at both clocks (runs me8 and me9, SIGNOFF PASS, ``frozen``
12 of 12, ``equiv`` 6 of 6), so those runs stand for it; they were not run again.

Still open or noticed
---------------------

- The top's scan chains 2 and 3 differ from release 1.2's by one register each (4,283 flops with
  parity 1 and 4,280 with parity 0, against 4,284 and 0, 4,279 and 1), so this release does not
  keep every chain's length and parity. The stitch after placement gives each chain a band of 427
  or 428 of the top's 3,419 ``clk`` registers, and the two chains took each other's band size.
  The cause was not traced; a frozen table of band sizes, like those of pins and spares, would hold
  them. The scan shift check passed on every chain.
- Sign-off reads the top's ``axi_aclk`` to ``clk`` hold paths about 7 ps below the flow, which puts
  the capture register's clock 6.2 ps later. The margin of 3 ps was set from a gap of 0.7 ps, so
  the top passes hold at sign-off by 1.5 ps only. The cause of the gap was not traced.
- Sign-off's mean ``clk`` arrival at the top's registers is 349.9 ps at SS and flat timing's 343.7
  ps. The gap of 6.2 ps was not traced.
- The partition keeps its padding of ends that already meet the margin, so that it stays the
  signed-off layout. Its census reads 440 cells inside its units as estimate, which a later
  release could recover at the cost of new partition sign-offs and rehearsals.
- The census splits cells between check, margin and estimate by subtracting their delays on the
  worst path through them; the layouts were not timed again without the cells.
