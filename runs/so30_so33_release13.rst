Runs so30 to so33, r7, f13, f14, h8, hc4, me12: release 1.3
=============================================================

Release 1.3 is release 1.2's design with area and power recovered (specification, section "Area
and power recovery (release 1.3)"). Its second build (commit 46d3bf5, runs so26 to so29 made at
05593c0) kept every pin and spare cell of release 1.2 but not every scan chain: top chains 2 and 3
had 4,283 flops with parity 1 and 4,280 with parity 0, against release 1.2's 4,284 with 0 and
4,279 with 1. That build is withdrawn, as the first was (commit 61f49c4, runs so20 to so23).

Two changes make this build:

- Chain table (commit 925c18b). The stitch split the top's ``clk`` registers other than the
  synchronisers' second stages into bands of equal count and put each second stage behind its
  first, so a chain's length followed the band in which the two first stages were placed. They had
  moved from chain 3's band to chain 2's. Each level now has a frozen chain table
  (``flow/<level>/scan_chains.tsv``, written by ``flow/freeze_tables.py chains`` from release 1.2's
  scan shift chain tables), and the stitch fills each chain's band to the table's count. The scan
  shift check and ``make scan-chains-check`` fail a netlist whose chains differ from the table in
  own registers, length or parity; the check fails the top built at 05593c0 on chains 2 and 3, and
  ``make test-scan-shift`` shows it refusing a table with two chains changed. The partition's stitch
  gives the same output as before, byte for byte.
- Hold uncertainty for ``axi_aclk`` to ``clk`` (commit dd6df50). A clean run at 925c18b was stopped
  once its flow had ended, because ``signoff run --only slack`` on its top failed hold at the grade
  by 1.5 ps on nine ``u_axi.stage`` to ``u_access.write_data`` ends (run sp2), which the flow read
  at +5.4 ps or more. Run xg1 traced the gap to the extraction: the router's timer on sign-off's
  SPEF gives sign-off's slack, and on the flow's own extraction reads the ``clk`` trunk 6.3 ps
  faster to the capture register. The top's flow now times that pair of clocks with the SDC's 10 ps
  of hold uncertainty plus the 7.1 ps measured (runs sp1 and xg1). Sign-off reads the SDC's own.

All runs below come from one fresh clone of commit dd6df50 with an empty ``build/`` and the locked
files beside it, in this order:

- ``make gds-bf_partition abstract-bf_partition gds-whitby_bf THREADS=6``: 10 minutes. The
  partition's final DEF, netlist and GDS equal those of so26 to so29 byte for byte.
- ``signoff run signoff/whitby_bf_grade.toml --only slack`` on that top (run sp3, beside the next
  step): PASS, setup +25.6 ps, hold +0.7 ps.
- ``make signoff-bf_partition THREADS=4`` (so30 and so31 side by side): 42 minutes.
- ``make signoff-whitby_bf THREADS=4`` (so32 and so33) beside ``make release-bf_partition
  THREADS=3`` (r7, partition): 83 minutes, with the CI dry run beside them for 39 minutes.
- The own checks that ``make signoff`` runs (``flat-timing`` f13, ``flat-timing-spec`` f14,
  ``scan-shift-*``, ``reset-xcheck``, ``vt``, ``unit-equiv``, ``hold-census`` hc4; 19 minutes),
  then ``make handoff handoff-check THREADS=6`` (h8) and ``make metal-eco-changes
  test-metal-eco``, beside ``make release-whitby_bf THREADS=4`` (r7, top).
- The top rehearsal (``make rehearsal-revision_02``, then ``make
  rehearsal-signoff-grade-revision_02``, run me12): 78 minutes, the last 32 beside no other run.

CI (``.ci/run`` on a clean clone of 59ef8cc, whose code equals dd6df50, empty HOME) passed in 39.3
minutes, beside the partition's and then the top's sign-off runs.

Sign-off
--------

::

  SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bf_partition_grade: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS whitby_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS whitby_bf_grade: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      levels build/signoff/bf_partition/report.json says PASS          (whitby_bf)
      levels build/signoff/bf_partition_grade/report.json says PASS    (whitby_bf_grade)
      goals 2531 (at most 2973.1), 374.75 (at most 379.58)             (whitby_bf)
      goals 2531 (at most 2973.1), 405.18 (at most 410.54)             (whitby_bf_grade)
  SIGNOFF PASS bf_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bf_partition_grade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS whitby_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS whitby_bf_grade: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed in every run. The release runs' mutants (r7): partition 29 of 30 and 14 of 20
(control), top 29 of 30 and 16 of 20, as before, since the RTL is the same; ``record`` compared
each level's figures with those that its sign-off runs wrote.

The partition's figures equal so26's and so27's (6,509.4 um2, 41,967 cells, 83.48 and 90.41 mW,
setup +44.0 and +13.6 ps, hold +10.0 ps, IR 0.72% and 0.77%). Each top run's ``levels`` names the
partition run at its own clock in the same build (RC-5). The top has 15,630 cells and 2,531.0 um2,
setup +99.6 ps at 740.7 ps and +25.6 ps at the grade, power 374.75 and 405.18 mW, IR 0.83% and
0.90%, clock slew 30.1 ps. Its hold is +0.7 ps in both modes, on ``u_seed_gen.seed_data[23]`` to
``gen_south[0].u_south_port.seed_data[23]`` at FF, a ``clk`` to ``clk`` path whose launch and
capture sit on different branches of the trunk and which the flow reads at +5.84 ps. The
``u_axi.stage`` to ``u_access.write_data`` ends, which failed in sp2, read +4.7 ps or more. The
farthest ``clk`` port register is 21.7 ps from the mean at SS (plan 25 ps, sign-off 37.0 and
33.3 ps), against 16.6 ps in the withdrawn build.

Own checks: flat timing passed at SS and FF at both clocks (f13 at 666.667 ps: setup +9.0 ps,
hold +3.1 ps; f14 at 740.7 ps: setup +83.0 ps, hold +3.1 ps; 5,397 unannotated drivers, none
loaded, 5,054 of them spare cells; ``clk`` insertion 324.8 to 375.6 ps at SS, skew 50.8 ps), scan
shift through 8 and 9 chains with every chain equal to the chain table, the four-state reset
simulation, SLVT 4.9% and 0.9%, the unit proof of the capture against release 1.1, and the census.
The hand-off passed in every mode and corner of both sets, with its GDS and LEF checks (h8).

Cost against release 1.2
------------------------

Release 1.2's columns come from runs so16 to so19 and hc1, release 1.3's from so30 to so33 and hc4.
The top's power includes its four partitions, and its memories row holds their power as well as
the tables'. Written by ``flow/cost_table.py`` into ``runs/cost_12_13_release.rst.inc``:

.. include:: cost_12_13_release.rst.inc

The hold cells outside the groups counted apart are 29% of release 1.2's in the partition (739)
and 17% at the top (517), inside the aim of half (1,267 and 1,496). The added uncertainty on
``axi_aclk`` to ``clk`` came with 56 more hold cells at the top than in the withdrawn build
(1,604 against 1,548); by group, memory inputs rose from 471 to 544, and sample inputs fell from
553 to 543 and scan hops from 98 to 92. Power fell 0.5 mW in the partition and 4.8 mW at the
top (5.4 mW at the grade). SLVT fell from 10.8% to 4.9% in the partition and from 5.8% to 0.9% at
the top.

Metal-only ECO readiness
------------------------

``make metal-eco-changes`` wrote every change file again from these layouts, and each came out equal
to the committed one (the clone's only changed file was ``runs/signoff.csv``, which the sign-off
runs write). ``make test-metal-eco`` refused all eight bad change files. The top rehearsal went
through the stage (4 cells, 4 nets, 1.75 um of changed wire, 0 router violations, every other net
and component unchanged), and its sign-off at the grade passed (run me12, SIGNOFF PASS, 31 checks)
with ``frozen`` 11 of 11, ``equiv`` 6 of 6, ``levels`` naming so31 and ``record`` 16 of 16 against
so33's figures, hold +0.7 ps. The partition is byte for byte the layout on which the partition
rehearsal passed sign-off at both clocks (runs me8 and me9, SIGNOFF PASS, ``frozen`` 12 of 12,
``equiv`` 6 of 6), so those runs stand for it; they were not run again.

Still open or noticed
---------------------

- The top passes hold at sign-off by 0.7 ps. The flow's extraction reads the ``clk`` trunk lighter
  than sign-off's (run xg1), and the added uncertainty covers only ``axi_aclk`` to ``clk``; a
  ``clk`` to ``clk`` path across trunk branches now sets the worst hold, 5.1 ps below the flow.
  Timing the top's final repair on sign-off's extractor would close the gap at its cause; it needs
  a new top layout and was not done.
- Flat timing uses the flow's extraction too, so its mean ``clk`` arrival at the top's registers
  stays below sign-off's (343.1 against 351.7 ps at SS, f14 and so32).
- The partition keeps its padding of ends that already meet the margin, so that it stays the
  signed-off layout. Its census reads 440 cells inside its units as estimate.
- The census splits cells between check, margin and estimate by subtracting their delays on the
  worst path through them; the layouts were not timed again without the cells.
