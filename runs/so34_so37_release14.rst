Runs so34 to so37, r8, f15, f16, ps1, h9, hc5, me13: release 1.4
=================================================================

Release 1.4 is release 1.3's design with the AXI4-Lite block mended at both resets and a pin skew
budget between ``clk`` and ``axi_aclk``:

- The block takes a transfer only at a handshake. At an AXI reset in a write's ready cycle it had
  taken the lines that the master drove under the reset and written the staging register into the
  entry that they named.
- The core reset synchroniser takes its second stage on the falling edge of ``clk``, and the core's
  logic its reset from a third register, so the block sees a core reset a ``clk`` edge before the
  logic does and no handshake falls at edges n+3 to m+2. The core keeps every port cycle of release
  1.3, which the locked testbench holds.
- The paths between the two clocks carry a 20 ps pin skew budget in both modes, and ``make
  pin-skew`` measures what the layout tolerates (run ps1).
- Flat timing and the top's ECO read OpenROAD's extraction, which gives sign-off's parasitics, and the
  flow times hold from the reset pins through the test bypass (runs ck1 and gx1, in
  ``runs/ck1_gx1_axi_reset_layout.rst``, with the bench's run ab1).

The partition's RTL and layout are those of release 1.3: its final DEF, GDS, netlist and abstract
came out byte for byte the same in every build.

All runs below come from one fresh clone of commit 9a95cb6 with an empty ``build/`` and the locked
files beside it, in this order (``run.sh`` of the run, times from its log):

- ``make gds-bf_partition abstract-bf_partition gds-whitby_bf THREADS=8``: 7 minutes. The top's final
  DEF and GDS equal those of the development build on which runs sp7 and gx1 were made.
- ``signoff run signoff/whitby_bf_grade.toml --only slack`` on that top, beside the next step: PASS,
  setup +17.7 ps, hold +6.8 ps.
- ``make signoff-bf_partition THREADS=4`` (so34 and so35 side by side): 25 minutes.
- ``make signoff-whitby_bf THREADS=4`` (so36 and so37) beside ``make release-bf_partition THREADS=3``
  (r8, partition): 47 minutes, with a CI dry run beside them.
- The rest: 45 minutes, the release and rehearsal runs setting the time.
- The own checks that ``make signoff`` runs, one after the other (``flat-timing`` f15,
  ``flat-timing-spec`` f16, ``scan-shift-*``, ``reset-xcheck``, ``axi-handshake``, ``pin-skew`` ps1,
  ``vt``, ``unit-equiv``, ``hold-census`` hc5; 17 minutes), then ``make handoff handoff-check`` (h9,
  7 minutes) and ``make metal-eco-changes test-metal-eco``, beside ``make release-whitby_bf
  THREADS=4`` (r8, top) and the top rehearsal (``make rehearsal-revision_02``, then ``make
  rehearsal-signoff-grade-revision_02``, run me13).

``unit-equiv`` failed in that sequence, because the copy check of commit 9a95cb6 demanded a proof
against release 1.1 for every unit that differs from it, and the AXI block, the top and the new
synchroniser changed on purpose. Commit 39ce3cb lists them in ``tests/equiv/changed.txt`` with the
bench that judges them; the clone was brought to 39ce3cb, which changes no input of a layout or of a
sign-off run, and ``make unit-equiv`` then passed on the same build (the capture proved equal to
release 1.1, unbounded). The release and rehearsal runs, which were going, read no file that the
commits between change.

Sign-off
--------

::

  SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bf_partition_grade: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS whitby_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS whitby_bf_grade: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      levels bf_partition build/signoff/bf_partition/report.json says PASS          (whitby_bf)
      levels bf_partition build/signoff/bf_partition_grade/report.json says PASS    (whitby_bf_grade)
      goals cell_area_um2 2577.5 (at most 2973.1), power_mw 375.31 (at most 379.58)  (whitby_bf)
      goals cell_area_um2 2577.5 (at most 2973.1), power_mw 405.81 (at most 410.54)  (whitby_bf_grade)
  SIGNOFF PASS bf_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bf_partition_grade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS whitby_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS whitby_bf_grade: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed in every run, and ``record`` compared each level's figures with those that its sign-off
runs wrote. The release runs' mutants (r8): partition 29 of 30 and 14 of 20 (control), as in release
1.3; top 28 of 30 and 16 of 20, against 29 and 16. The new survivor, ``rtl/bf_axi_regs.sv:351``
(``state == READ_EXECUTE`` stuck at 1 in the read data load), loads read data in every state, so
``s_axi_rdata`` follows a core register while ``s_axi_rvalid`` waits for ``s_axi_rready``. The locked
testbench answers every read at once. The AXI handshake bench has a case of its own for it since commit
a769717 (``read_held``: a read of FRAME held for 40 cycles while beats go on), which kills the
mutant in ``make test-axi-handshake``; the mutant run of sign-off reads only the locked testbench, so
the figure stays 28 of 30. The other top survivor (``rtl/bf_farrow.sv:46``, a partition reset stuck
inactive) is of the partition's kind listed in record rv13.

The partition's figures equal so30's and so31's (6,509.4 um2, 41,967 cells, 83.48 and 90.41 mW, setup
+44.0 and +13.6 ps, hold +10.0 ps, IR 0.72% and 0.77%).

.. list-table:: The top, release 1.3 (so32, so33) and release 1.4 (so36, so37)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup at 740.7 / 666.667 ps
     - +99.6 / +25.6 ps
     - +61.5 / +17.7 ps
   * - hold at FF, both modes
     - +0.7 ps
     - +6.8 ps
   * - cells, cell area
     - 15,630, 2,531.0 um2
     - 16,225, 2,577.5 um2
   * - power at 740.7 / 666.667 ps
     - 374.75 / 405.18 mW
     - 375.31 / 405.81 mW
   * - IR drop at 740.7 / 666.667 ps
     - 0.83% / 0.90%
     - 0.83% / 0.90%
   * - ``clk`` mean arrival at the top's registers, SS
     - 351.7 ps (flat 343.1)
     - 387.8 ps (flat 387.9)
   * - skew, clock slew at TT
     - 32.4 ps, 30.1 ps
     - 40.3 ps, 30.5 ps
   * - port registers from their mean, SS
     - 21.7 ps
     - 19.9 ps
   * - hold cells (census), outside the groups counted apart
     - 1,604, 517
     - 2,214, 1,227
   * - SLVT share
     - 0.9%
     - 0.6%

The hold cells rose by 610 at the top: the sample inputs from 543 to 589, the cells inside units from
359 to 994, AXI inputs 63 to 58, scan hops 92 to 167, while memory inputs fell from 544 to 398 (run
hc5). The ECO now pads every end that sign-off's parasitics put below the 3 ps margin, and hold from
the reset pins through the bypass is repaired too; the outside count (1,227) stays below release
1.3's aim of 1,496. The partition's census is unchanged (1,534, 739 outside).

Own checks
----------

- Flat timing (f15 at 666.667 ps, f16 at 740.7 ps): PASS at SS and FF; setup +13.6 and +61.6 ps,
  hold +5.6 ps; ``clk`` insertion 367.7 to 423.8 ps at SS, skew 56.2 ps; the top's ``clk`` port
  registers 19.9 ps from their mean; 5,365 unannotated drivers, none loaded. Its mean at the top's
  registers (387.9 ps at SS) now equals sign-off's (387.8 ps), since both read the same parasitics.
- Pin skew (ps1): PASS against the 20 ps budget::

    whitby_bf_SS SS 740.700 ps: axi_aclk late 96.1 ps, early 81.6 ps
    whitby_bf_FF FF 740.700 ps: axi_aclk late 54.6 ps, early 36.4 ps
    whitby_bf_grade_SS SS 666.667 ps: axi_aclk late 54.2 ps, early 44.6 ps
    whitby_bf_grade_FF FF 666.667 ps: axi_aclk late 54.6 ps, early 36.4 ps
    PIN SKEW PASS: 4 runs, each way at least 20.0 ps

  Each tolerance put on the later pin as source latency left the worst path between the clocks at
  0.0 ps.
- Scan shift through every chain at both levels, each equal to its chain table; the four-state reset
  simulation; the AXI handshake bench (both cases PASS); SLVT 4.9% and 0.6%.
- Hand-off (h9): both sets PASS in every mode and corner, with the GDS and LEF checks.
- Metal-only ECO: ``make metal-eco-changes`` wrote the change files again from these layouts, and each
  equals the committed one (the top's was written again from the development build of the same
  layout); ``make test-metal-eco`` refused all eight bad change files. The top rehearsal went through
  the stage in 82 s (4 spare tie cells, 4 nets changed, every other net, component and pin unchanged).
  Its sign-off at the grade (run me13)::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS whitby_bf_grade: 31 passed; not applicable: antenna, rebuilt, faults

  with hold +6.8 ps and setup +17.7 ps, the figures of so37. The partition is the layout on which its
  rehearsal passed sign-off at both clocks (runs me8 and me9), so those runs stand for it.

CI (``.ci/run`` on a clean clone of 39ce3cb, empty HOME) passed in 24.9 minutes, beside the top's
release and rehearsal runs, and on a clean clone of 03dc2f7 (the records and the bench's read_held
case) in 18.4 minutes. Two earlier dry runs failed and were mended (70b5351: the clamp parity
patch no longer applied; 570e89e: the unit proofs' copy check, as above).

Still open or noticed
---------------------

- The half-period path from the falling-edge synchroniser stage sets the grade's tolerance for an
  early ``axi_aclk`` at SS (44.6 ps) and takes any duty-cycle distortion of ``clk``.
- The top costs 595 cells and 0.56 mW more than in release 1.3, mostly hold cells that sign-off's
  parasitics ask for.
- The flow's repair before the ECO still reads the router's extraction.
