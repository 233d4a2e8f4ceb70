Runs so20 to so23, r5, f9, f10, h6, hc2: release 1.3
=====================================================

This build of release 1.3 is withdrawn: its top let the pin placer move 314 pins and built 34
spare clusters against release 1.2's 39. Release 1.3 is the build of runs so30 to so33
(``runs/so30_so33_release13.rst``); the build of runs so26 to so29 is withdrawn as well. The figures below stay as the record of this build.

Release 1.3 is release 1.2's design with area and power recovered: hold cells by cause, scan
chains stitched again after the clock tree, the top's synthesis at the grade's clock and a leakage
stage (specification, section "Area and power recovery (release 1.3)"; trials in
``runs/hr1_hold_and_leakage_trials.rst``). No RTL changed. All runs below come from one fresh clone
of commit a427603 with an empty ``build/`` and the locked files beside it, in this order:

- ``make gds-bf_partition abstract-bf_partition gds-whitby_bf THREADS=6``: 12 minutes. The final
  netlists equal those of trial int6, which ran at 12 threads.
- ``make signoff-bf_partition THREADS=4`` (so20 and so21 side by side): 42 minutes.
- ``make signoff-whitby_bf THREADS=4`` (so22 and so23) beside ``make release-bf_partition
  THREADS=3`` (r5, partition): 73 minutes.
- ``make release-whitby_bf THREADS=4`` (r5, top), 67 minutes, beside the own checks that ``make
  signoff`` runs (``flat-timing`` f9, ``flat-timing-spec`` f10, ``scan-shift-*``, ``reset-xcheck``,
  ``vt``, ``unit-equiv``, ``hold-census`` hc2; 18 minutes) and then ``make handoff handoff-check
  THREADS=6`` (h6, 7 minutes).

The whole run took 3 hours 14 minutes. CI (``.ci/run`` on a clean clone of the same commit, empty
HOME) passed in 34.2 minutes.

Sign-off
--------

::

  SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bf_partition_grade: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS whitby_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS whitby_bf_grade: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      levels pass build/signoff/bf_partition/report.json says PASS          (whitby_bf)
      levels pass build/signoff/bf_partition_grade/report.json says PASS    (whitby_bf_grade)
      goals pass cell_area_um2 2583.1 (at most 2973.1), power_mw 374.92 (at most 379.58)
      goals pass cell_area_um2 2583.1 (at most 2973.1), power_mw 405.38 (at most 410.54)
  SIGNOFF PASS bf_partition: 29 passed (--release)
  SIGNOFF PASS bf_partition_grade: 29 passed (--release)
  SIGNOFF PASS whitby_bf: 30 passed (--release)
  SIGNOFF PASS whitby_bf_grade: 30 passed (--release)

``lock`` passed in every run. The partition's goals passed at 6,509.4 um2 and 83.48 mW (so20) and
90.41 mW (so21). Each top run's ``levels`` check names the partition run at its own clock (RC-5).
The release runs' mutants: partition 29 of 30 and 14 of 20 (control), top 29 of 30 and 16 of 20,
as in release 1.2, since the RTL is the same.

Own checks: flat timing passed at SS and FF at both clocks (f9 at 666.667 ps: setup +9.0 ps, hold
+7.5 ps; f10 at 740.7 ps: setup +83.0 ps, hold +7.5 ps; 5,294 unannotated drivers, none loaded),
scan shift through 8 and 9 chains, the four-state reset simulation, SLVT 4.9% and 0.6%, the unit
proof of the capture against release 1.1, and the census. The hand-off passed in every mode and
corner of both sets, with its GDS and LEF checks.

Cost against release 1.2
------------------------

Release 1.2's columns come from runs so16 to so19 and hc1, release 1.3's from so20 to so23 and hc2.
The top's power includes its four partitions, and its memories row holds their power as well as
the tables'. Written by ``flow/cost_table.py`` into ``runs/cost_12_13.rst.inc``:

.. include:: cost_12_13.rst.inc

The hold cells outside the groups counted apart fell to 29% of release 1.2's in the partition and
to 47% at the top, inside the aim of half. Counting the partition's layout once, all hold cells fell from 10,715 to 4,453 and their area
from 900.6 to 310.8 um2.
Power fell 0.5 mW in the partition and 4.7 mW at the top (5.2 mW at the grade). At the top, 2.1 mW
of that is the four partitions and 2.1 mW its own combinational cells, where the hold buffers of the
sample inputs sit, and 0.5 mW its clock network. Leakage fell only
1.5% and 2.0%, since the standard cells leak little against the memories at TT. The partition's
setup at the grade fell 2.8 ps (+13.6 ps) and its wire grew 2.0%, as the leakage stage gave its
slack to LVT cells; the top gained 7.0 ps.

The top's synthesis met the grade by its estimate with the clock as given (run rs1): 11,158 cells
(11,178 in release 1.2), SLVT 3.1% at synthesis; the layout then ended with 16,741 cells against
20,680.

Still open or noticed
---------------------

- The metal-only rehearsals went through the stage on these layouts (clamp_collision: 11 cells, 19
  nets, 112 s; revision_02: 4 cells, 4 nets), and ``make test-metal-eco`` refused all eight change
  files. The partition rehearsal passed sign-off at the grade with ``frozen`` 12 of 12, ``equiv`` 6
  of 6 and ``record`` 15 of 15 (run me8, SIGNOFF PASS, 30 checks), and at 740.7 ps with the same
  counts (run me9, SIGNOFF PASS, 30 checks), one run at a time. The top rehearsal's sign-off at the
  grade has not been run on these layouts.
- The top's pins that the design leaves to the pin placer moved with the new netlist: 19 sample
  bits changed place inside their element's slot, ``smp_valid`` moved, and the beam bus moved about
  30 um west. Slots, sides and the clock pin are where the design puts them. Holding every pin at
  release 1.2's position is not done.
- The top's reach pass built 34 spare clusters (510 cells) against 39 in release 1.2, since the
  top's registers stand closer together; every register is within reach. The partition keeps 80.
- Sign-off puts the top's farthest ``clk`` port register 26.1 ps from the mean at SS, inside its
  33.3 ps bound at the grade but over the plan's 25 ps; flat timing reads 22.5 ps. The sign-off
  and flat means differ by 4.4 ps (383.1 and 378.7 ps), which was not traced.
- The census splits cells between check, margin and estimate by subtracting their delays on the
  worst path through them; 440 of the partition's cells inside its units read as estimate and were
  not traced further.
