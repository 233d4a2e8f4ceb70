Runs so16 to so19, r4, f7, f8, h5: release 1.2
===============================================

Release 1.2 is the same design signed off at two clocks on one set of layouts: the
specification's (``clk`` 740.7 ps, ``axi_aclk`` 1,481.4 ps) and the 1.5 GHz grade (666.667 ps
and 1,333.334 ps). The layouts were built at the grade. All runs below come from one fresh clone
of commit aa8de49 with an empty ``build/`` (``/var/cache`` on this machine, not committed):

- ``make gds-bf_partition abstract-bf_partition gds-whitby_bf THREADS=14``: 8.5 minutes; the
  layouts equal those of run t9 (same DEF, byte for byte).
- ``make signoff-bf_partition THREADS=4`` (so16 and so17 side by side): 52 minutes.
- ``make signoff-whitby_bf THREADS=4`` (so18 and so19) beside ``make release-bf_partition
  THREADS=3`` (r4, partition): 80 minutes.
- ``make release-whitby_bf THREADS=3`` (r4, top) beside the own checks that ``make signoff`` runs
  (``flat-timing``, ``flat-timing-spec``, ``scan-shift-*``, ``reset-xcheck``, ``vt``,
  ``unit-equiv``, THREADS=3), started by hand once the partition's release runs had ended, so
  that the top's release runs overlapped its sign-off runs. The release runs' ``record`` check,
  their last, read the records that the sign-off runs had written.
- ``make handoff handoff-check THREADS=4`` (h5), once the own checks had ended. The top's
  release runs took 102 minutes.

The clone had no locked files beside it, so ``lock`` was not applicable in these runs; ``signoff
run --only lock`` on the same clone with them beside it passed for all four configurations.

Sign-off
--------

::

  SIGNOFF PASS bf_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bf_partition_grade: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS whitby_bf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS whitby_bf_grade: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
      levels pass build/signoff/bf_partition/report.json says PASS
      levels pass build/signoff/bf_partition_grade/report.json says PASS
      goals pass 0.66667 (at most 0.66667)        period_clk_ns, grade
      goals pass 1.3333 (at most 1.3333)          period_axi_aclk_ns, grade

``record`` is not applicable under ``--record``, which wrote ``runs/signoff.csv``. Each top run's
``levels`` check and its partitions' power name the partition run at its own clock (SG-1).

.. list-table::
   :header-rows: 1

   * - figure
     - partition 740.7 (so16)
     - partition grade (so17)
     - top 740.7 (so18)
     - top grade (so19)
   * - setup, functional, SS
     - +46.0 ps
     - +16.4 ps
     - +93.8 ps
     - +19.7 ps
   * - hold, FF (both modes)
     - +10.5 ps
     - +10.5 ps
     - +7.5 ps
     - +7.5 ps
   * - setup, scan shift, SS
     - +6.75 ns
     - +6.75 ns
     - +6.16 ns
     - +6.16 ns
   * - power on the workload
     - 84.01 mW
     - 91.00 mW
     - 379.58 mW
     - 410.54 mW
   * - static IR drop (limit 1%)
     - 0.72%
     - 0.77%
     - 0.84%
     - 0.91%
   * - clock skew, latency
     - 18.3 ps, 179.6 ps
     - same
     - 29.2 ps, 369.1 ps
     - same
   * - port registers from their mean
     - 8.9 ps
     - same
     - 18.3 ps
     - same
   * - clock slew at TT
     - 34.9 ps
     - same
     - 30.2 ps
     - same
   * - mutants, control mutants
     - 29 of 30, 18 of 20
     - same
     - 29 of 30, 16 of 20
     - same
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The memories' power is the specification's per macro at 1.35 GHz (2.5 mW a bank, 4 mW a
table) in both configurations, so the grade's power and drop leave out about 11% more memory
power: scaled, a partition would draw about 2 mW more and its drop would be about 0.79%.

Release bars (r4)
-----------------

::

  SIGNOFF PASS bf_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bf_partition_grade: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS whitby_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS whitby_bf_grade: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release runs started after the locked files had been linked beside the clone, so their
``lock`` check ran and passed; the partition's release runs had started before and show it as not
applicable. The top's control mutants stand at 16 of 20.

The partition's control mutants stand at 14 of 20 by the top-level testbench alone, as in
release 1.1; the survivors are those of record rv13. One mutant of the capture was drawn (the
hold-off count's bit 1 stuck at 0) and the ``drops`` run caught it.

Own checks
----------

- Flat timing at the grade (f7): setup +11.2 ps at SS (``clk``; inputs +20.2, ``axi_aclk``
  +112.6), hold +8.1 ps at FF. At 740.7 ps (f8): setup +85.2 ps, hold +8.1 ps. Insertion of
  ``clk`` 338 to 384 ps (skew 46.0 ps), ``axi_aclk`` 368.3 to 372.1 ps; port spread 19.5 ps at
  the top and 8.7 ps in each partition. 5,357 drivers have no parasitics and none has a load
  (5,026 spare-cell outputs, 13 open tie cells, 318 unused full-adder outputs); no layout net
  is missing from a SPEF.
- Scan shift through every chain: ``SCAN PASS: 8 chains`` (partition) and ``SCAN PASS: 9 chains``
  (top). Four-state reset: ``XCHECK PASS: outputs known and zero in 207 cycles, 200 after the core
  reset release``. Vt mix: SLVT 10.8% of the partition's cells and 5.8% of the top's (limit 25%).
- Unit proofs against release 1.1: ``unit-equiv bf_capture: PASS (sby exit 0) in 58 s, unbounded
  (PDR)``, outputs equal in every cycle after reset and ``beat_data`` where ``beat_valid`` is high.

Hand-off (h5)
-------------

``make handoff handoff-check THREADS=4`` (12 minutes) built one set of views for each clock,
``build/handoff/spec`` and ``build/handoff/grade``, from the same GDS, LEF, netlists and SPEF, and
read both back::

  HANDOFF GDS PASS
  HANDOFF LEF PASS
  HANDOFF CHECK func SS (CLK_PERIOD_PS 740.7): PASS      (and func TT, FF; shift SS, TT, FF)
  HANDOFF CHECK func SS (CLK_PERIOD_PS 666.667): PASS    (and func TT, FF; shift SS, TT, FF)

The least flat port slack in the read-back is +91.1 ps (740.7 ps) and +17.0 ps (grade) for
setup at SS and +7.3 ps for hold at FF; the Liberty views stay within 1.5 and 1.6 ps of the flat
netlists (figures as the integration notes give them).

Cost of the grade against release 1.1
-------------------------------------

Release 1.1 from runs so14, so15 and f6, with its hold buffers counted in run b11 (the 1.1
layouts rebuilt from 794ca0f during this release: 43,947 and 20,465 cells, 6,670.1 and
2,948.7 um2, as in so14 and so15). Release 1.2 at both clocks from the runs above; the layout
figures are the same at both clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - placed cells
     - 43,947
     - 44,787
     - 20,465
     - 20,680
   * - cell area (um2)
     - 6,670.1
     - 6,755.4
     - 2,948.7
     - 2,973.1
   * - utilisation
     - 67.1%
     - 67.7%
     - 74.6%
     - 74.6%
   * - SLVT share of cells
     - 8.2%
     - 10.8%
     - 3.5%
     - 5.8%
   * - hold buffers
     - 5,171
     - 4,339
     - 6,368
     - 6,376
   * - spare clusters
     - 71
     - 80
     - 33
     - 39
   * - power, 740.7 ps / grade (mW)
     - 83.49
     - 84.01 / 91.00
     - 376.26
     - 379.58 / 410.54
   * - IR drop, 740.7 ps / grade
     - 0.72%
     - 0.72% / 0.77%
     - 0.83%
     - 0.84% / 0.91%
   * - wire length (um)
     - 211,592
     - 208,784
     - 207,087
     - 211,868
   * - ``clk`` insertion, skew (flat, SS)
     - 339 to 397 ps, 58.4 ps
     - 338 to 384 ps, 46.0 ps
     -
     -
   * - setup at 740.7 ps, SS
     - +11.9 ps
     - +46.0 ps
     - +29.8 ps
     - +93.8 ps

The partition needs fewer hold buffers, since every memory now sits on a leaf buffer of its
own at the registers' depth. The top's extra cells are repair for the grade and six more spare
clusters.

Not run or not applicable
-------------------------

- ``antenna`` is not applicable on ASAP7, ``frozen`` and ``faults`` have no entries, and
  ``rebuilt`` has no committed views.
- The partition rehearsal's sign-off is recorded in me4.
