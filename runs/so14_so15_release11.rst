Runs so14, so15, r3, f6 and h4: release 1.1, with spare cells and a metal-programmable revision
=============================================================================================

Release 1.1 adds spare-cell clusters to both levels and drives the ID
register's revision byte from tie-cell pairs (specification, "Spare cells" and
"Revision"). The runs started from a fresh clone of commit 72d2da2 with an
empty ``build/`` folder. One script built both levels to GDS (``make
gds-bf_partition abstract-bf_partition gds-whitby_bf THREADS=14``), then ran
``make signoff THREADS=6`` and ``make release THREADS=6`` side by side on the
same layouts, and last ``make handoff handoff-check THREADS=8``. A clean-clone
CI run (``.ci/run`` with an empty HOME) ran beside it.

Verdicts
--------

Synthesis and both layouts took 11 minutes from the empty folder (17:35 to
17:46, with the CI run beside them). The ECO stage found nothing below its
margins at either level, and global route ended with no overflow at either
level. Both levels passed sign-off and the release bars:

::

  SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (so14)
  SIGNOFF PASS whitby_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record              (so15)
  SIGNOFF PASS bf_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           (r3, --release)
  SIGNOFF PASS whitby_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults                      (r3, --release)
  mutants bf_partition  all: 96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent, 1 set aside)
                        control: 70 % (at least 70), 14 of 20 caught (4 others proved equivalent, 1 set aside)   (r3)
  mutants whitby_bf     all: 96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent, 3 set aside)
                        control: 80 % (at least 70), 16 of 20 caught (3 others proved equivalent, 1 set aside)   (r3)

``record`` in r3 passed 15 of 15 figures against ``runs/signoff.csv`` as
committed, and so14 and so15 wrote the same figures again. The layouts of the
clean run are byte for byte those of the working build (final DEF and
netlists of both levels) and of the build in which the metal-only rehearsals
ran (record me1).

``make signoff`` ended with exit 0 after 109 minutes, and ``make release``
after 92, both slowed by the CI run and the metal-only rehearsals' sign-off
beside them. Every own check passed:

::

  FLAT SS PASS: 0 misses, report build/flat/SS.rpt                     (f6, setup +6.5 ps)
  FLAT FF PASS: 0 misses, report build/flat/FF.rpt                     (f6, hold +8.4 ps)
  SCAN PASS: 8 chains                                                 (partition; 71 spare flops outside them)
  SCAN PASS: 9 chains                                                 (top)
  XCHECK PASS: outputs known and zero in 207 cycles, 200 after the core reset release
  VT PASS: SLVT is 8.2% of the standard cells, within the limit of 25%   (partition)
  VT PASS: SLVT is 3.5% of the standard cells, within the limit of 25%   (top)

``runs/signoff.csv`` as rewritten by so14 and so15 equals the committed file.

``make handoff handoff-check`` (h4) built the views from the same layouts and
read them back in 4 minutes:

::

  HANDOFF GDS PASS
  HANDOFF LEF PASS
  HANDOFF CHECK func SS: PASS      (TT, FF and the shift mode at all three corners also PASS)
  setup_sample_in_ps 31.9 31.6 40.0 31.6 +0.3      (SS: view, flat, flat in the project's reading, top, view - flat)
  hold_axi_out_ps 16.0 15.5 38.6 38.6 +0.5         (FF)
  setup_scan_in_clk_ps 275.4 273.5 281.9 275.4 +1.9   (SS, the largest difference of the view from the flat netlists)

The partition's LEF read back at 82.08 x 181.44 um with 263 pins in 329
shapes and 34 VDD and 34 VSS pins on M6, equal to the final layout and to the
top's abstract.

Spare cells
-----------

The place stage puts a cluster into every bin of the logic area that holds at
least 40 cells, and the final stage checks that every spare is still tied,
locked and where placement left it:

::

  partition (final/spares.rpt)              top (final/spares.rpt)
  spare_clusters 71                         spare_clusters 33
  spare_cells 1065                          spare_cells 495
  spare_area_um2 109.73                     spare_area_um2 51.00
  spare_share_pct 1.65                      spare_share_pct 1.73
  spare_reach_um 17.44 (bound 20.00)        spare_reach_um 31.60 (bound 35.00)
  revision_bits 0                           revision_bits 8
  failures 0                                failures 0

The first trial placed each cluster at the centroid of its bin's cells. The
partition routed clean, but the top's global route then ended with two
overflowed gcell edges at (33 to 35, 28 to 40) um in the west column, under
cluster 01_01 in the densest logic of the top. A second trial resumed global
placement with the clusters held, so that the logic would spread round them;
that moved the top's registers far from the clusters (46.6 um), took the top
to -84.7 ps after the clock tree with 13 overflowed edges, and cost the
partition 8 ps of setup. It was dropped. The clusters now go to the centroid
of the quarter-bin with the least cell area, which routed both levels with no
overflow and no router violation. At the top a 12.96 um pitch gave 59 clusters
(4.0% of the cells' area at placement), so the top uses 25.92 um, and its
bound on reach is 35 um against 20 um in the partition. ``make
test-spare-check`` shows the check rejecting a 1 um reach and a spare moved by
one site.

Cost against release 1.0
------------------------

Sign-off figures of runs so12 and so13 (release 1.0) against so14 and so15:

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.0
     - partition 1.1
     - top 1.0
     - top 1.1
   * - placed cells
     - 41,648
     - 43,947
     - 19,879
     - 20,465
   * - cell area (um2)
     - 6,468.1
     - 6,670.1
     - 2,894.8
     - 2,948.7
   * - utilisation
     - 65.7%
     - 67.1%
     - 74.5%
     - 74.6%
   * - setup, SS (ps)
     - +12.4
     - +11.9
     - +23.3
     - +29.8
   * - hold, FF (ps)
     - +7.5
     - +10.1
     - +7.9
     - +7.9
   * - power (mW)
     - 83.23
     - 83.49
     - 375.52
     - 376.26
   * - IR drop
     - 0.72%
     - 0.72%
     - 0.83%
     - 0.83%
   * - wire length (um)
     - 207,732
     - 211,592
     - 206,179
     - 207,087
   * - clock slew, TT (ps)
     - 52.4
     - 52.6
     - 45.7
     - 52.6
   * - overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Flat timing of both levels (f5 against f6) read setup +5.2 and +6.5 ps at SS
and hold +8.2 and +8.4 ps at FF, with ``clk`` insertion 334 to 397 ps and 339
to 397 ps. No figure crosses its limit. The spares and their tie nets cost the
partition 1.9 points of wire length and 0.3% of power; the top's clock slew
rose by 6.9 ps, to 7.4 ps under the bound. The outline and the die areas held
as goals are unchanged.

Earlier whole run in the working build
--------------------------------------

The same layouts (byte for byte the same DEF and netlists as the clean run's)
went through ``make signoff`` once before in the working build, at 6303dc2.
Both levels passed sign-off there with the figures above, and that run renewed
``runs/signoff.csv``. The own reset X check failed in it:

::

  rtl/revision_ties.sv:13: error: no module, interface, program or primitive is named TIEHIx1_ASAP7_75t_L
  own check reset-xcheck failed

The check's copy of the kit's cell models was older than the tie cells in its
list, and the rule rebuilt it only when the kit's files changed. Commit 72d2da2
makes the list a prerequisite by content.

Not run or not judged
---------------------

- The hand-off views and a metal-only change: the views of the product are
  those of the released layout, and a rehearsed change rebuilds none of them.
- Release 1.0 was not rebuilt in this run; its clean run is so12 and so13.
- Flat timing counts 4,722 drivers without parasitics against 260 in f5. The
  spares' open outputs are the likely cause, which was not confirmed.
- DRC runs on a sample of windows, as sign-off runs it, and the SRAM views are
  typical only, as in release 1.0.
