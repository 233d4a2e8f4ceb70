Runs me4 to me6: metal-only ECO on the release 1.2 layouts
===========================================================

Release 1.2 rebuilt both levels at the 1.5 GHz grade, so placement, the spare
clusters (80 in the partition, 39 at the top) and the layout's cell and net
names all changed. The change files of the metal-only ECO stage named cells
and nets of release 1.1, and ``make test-metal-eco`` failed on the first one
that the new layout no longer refused (``the stage took
tests/eco/refused/wrong_pin.eco``). We reran the stage and both rehearsals on
the release 1.2 layouts of this branch, built from e77ff1e with
``THREADS=4``. Make only resynthesized (the same netlists) and merged the
GDS and the top's flat timing again.

What changed
------------

The change files were picked by hand on release 1.1. They are now written
from the final layouts by ``tests/eco/derive.tcl`` (``make
metal-eco-changes``), and each names its generator. Every cell and net is
found by a rule:

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - release 1.1
     - release 1.2
   * - logic cell of the refused files
     - the inverter that drives the clamp register's D pin
     - ``_68018_``
     - ``_70608_``
   * - its output (the D net) and input
     - pins of that inverter
     - ``_39841_``, ``_39842_``
     - ``_40965_``, ``_40964_``
   * - cluster
     - least summed distance to the four ready registers and the clamp register
     - ``02_01``
     - ``04_02``
   * - reset copy
     - net of the reset register's QN polarity, through buffers and inverters, with a pin nearest the spare flop
     - ``net1079``
     - ``_18992_`` (0.7 um)
   * - clock leaf
     - ``clknet_leaf_*_clk`` net with a pin nearest the spare flop
     - ``clknet_leaf_23_clk``
     - ``clknet_leaf_109_clk`` (0.8 um)
   * - revision bits 0 and 1
     - read net of the tie with loads, open net of the other tie
     - ``_09068_``, ``_11987_``, ``_09079_``, ``_11981_``
     - ``_09178_``, ``_12211_``, ``_09239_``, ``_12205_``

The ready registers' QN nets (``_07638_`` to ``_07641_``) kept their names,
since they come from synthesis. The RTL patches and the frozen settings still
apply and are unchanged.

The rehearsal's sign-off configuration is written by
``flow/metal_eco_signoff.py`` from a base configuration, which ``--base`` now
names, and the design description is the one that the base names. Each
rehearsal writes two, from ``signoff/<level>.toml`` and from
``signoff/<level>_grade.toml``. ``make rehearsal-signoff-<name>`` runs the
first into ``signoff``, and ``make rehearsal-signoff-grade-<name>`` the
second into ``signoff_grade``. A base of the other level is refused (seen
once with ``signoff/whitby_bf_grade.toml`` for the partition).

Runs
----

- ``make test-metal-eco``: all eight files refused, each for its stated
  reason, in 4 s.
- me4: ``make rehearsal-clamp_collision THREADS=4 SYNTH_THREADS=2``, then ``make
  rehearsal-signoff-grade-clamp_collision THREADS=4``.
- me5: ``make rehearsal-signoff-clamp_collision THREADS=2``, beside me4's
  sign-off, at the specification's clocks. It was killed by the kernel for
  lack of memory after 46 min, and was not repeated.
- me6: ``make rehearsal-revision_02 THREADS=3 SYNTH_THREADS=2``, the stage and both
  configurations only.

::

  SIGNOFF FAIL bf_partition_grade (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults   (me4, 50 min)
  make: *** [Makefile:1329: rehearsal-signoff-clamp_collision] Killed                                                              (me5, 46 min, 9 checks passed)

.. list-table::
   :header-rows: 1

   * - figure
     - ``clamp_collision`` 1.1 (me2)
     - ``clamp_collision`` 1.2 (me4)
     - ``revision_02`` 1.1 (me3)
     - ``revision_02`` 1.2 (me6)
   * - cells touched (spare or revision ties / logic)
     - 11 (10 / 1)
     - 11 (10 / 1)
     - 4 (4 / 0)
     - 4 (4 / 0)
   * - pins, nets (new)
     - 34, 19 (10)
     - 34, 19 (10)
     - 4, 4 (0)
     - 4, 4 (0)
   * - wire of the changed nets, before / after
     - 163.0 / 198.7 um
     - 164.0 / 243.9 um (27.3 um new)
     - 4.2 / 3.9 um
     - 0.9 / 1.1 um
   * - other DEF entries that differ
     - 0
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - setup / hold, stage's extraction
     - +6.5 / +10.4 ps
     - +14.5 / +10.0 ps (final +14.5 / +10.8)
     - +23.1 / +8.4 ps
     - +17.1 / +8.1 ps (final +17.1 / +8.1)
   * - stage time (patch, route, splice, timing, GDS)
     - 78 s
     - 111 s (1, 9, 6, 25, 69)
     - 159 s
     - 157 s

The stage's timing is at the grade's clock (666.667 ps) in release 1.2 and
was at 740.7 ps in release 1.1. The partition's hold at FF fell from +10.8 to
+10.0 ps on the reset copy's and the clock leaf's added pins.

Sign-off of the partition rehearsal
-----------------------------------

At the grade (me4) every check that ran passed except ``record``, which
could not run: ``runs/signoff.csv has no row for bf_partition_grade: run once
with --record, and commit it``. The two checks that judge the change passed:

::

  PASS  frozen       12 of 12 items passed, 339 s
  PASS  equiv        6 of 6 items passed, 390 s
  PASS  rtl          7 of 7 items passed, 2312 s
  PASS  bench        15 of 15 items passed, 1754 s
  PASS  goals        3 of 3 items passed, 0 s

``frozen`` found 0 changes in every item (base layers, placement, pins, pin
order, outline, ports, V6 to M9), with 1 cell added, 0 removed, resized or
moved, and 19 nets rerouted, as in release 1.1. ``equiv`` paired the
synthesized flag with ``spare_04_02_sdfh_0``.

.. list-table::
   :header-rows: 1

   * - figure
     - rehearsed partition at the grade (me4)
   * - setup at SS / hold at FF
     - +16.4 / +9.9 ps
   * - clock latency / skew / port registers about their mean, SS
     - 179.6 / 18.3 / 8.9 ps
   * - clock slew at register pins, TT
     - 34.9 ps
   * - registers / timed endpoints
     - 7,709 / 32,130
   * - placed cells / cell area
     - 44,787 / 6,755.4 um2
   * - wire / vias
     - 208,864 um / 391,813
   * - power, IR drop
     - 91.0 mW, 0.77%
   * - DRC, LVS, router violations
     - pass, pass, 0
   * - mutants, all / control
     - 93.3% / 90.0%
   * - coverage, lines / branches
     - 99.3% / 98.4%

me5 had passed ``placement``, ``size``, ``structure``, ``design``, ``grid``,
``lvs``, ``crossings``, ``frozen`` (12 of 12, 2189 s) and ``macros`` when it
was killed, and its ``equiv`` had not finished.

What failed, and what went unchecked
------------------------------------

- The first grade sign-off of ``clamp_collision`` failed ``equiv``:
  ``1 of 7708 registers' next states differ from the synthesised netlist:
  u_output.psum_clamp``, and the spare flop was left without a partner. The
  generator had taken a reset copy in the polarity of ``reset_n``
  (``net913``), while the ``AOI21`` and the ``OAI21`` of the cone take the
  reset active high, as ``net1079`` was in release 1.1. It now follows the
  reset register's QN polarity, and the run was stopped and repeated (me4).
  The first run's other checks (``frozen``, ``lvs``, ``crossings`` among
  them) had passed. Its sign-off at the specification's clocks was stopped as
  well, since it judged the same wrong layout.
- The top rehearsal was not signed off, at either clock. Its ``levels``
  check reads a passing sign-off report of the product's partition, and this
  build holds none.
- ``record`` failed at the grade in me4 for want of a recorded row of
  ``bf_partition_grade``. Run me7 repeated the grade's sign-off once the release
  run had written the rows (see below), and passed.
- The sign-off at the specification's clocks (me5) did not finish, so
  ``equiv`` and the timing at 740.7 ps were not judged there.
- The spare flop is outside the scan chains, and the project's own checks
  (flat timing, scan shift, reset X check, Vt mix) were not run on either
  rehearsal.
- The generator's rules hold on this layout, and a new layout can still make
  them pick another cell. ``make test-metal-eco`` then reports a file refused
  for another reason, and the rehearsal's sign-off shows a wrong cone, as
  ``equiv`` did above.

Run me7: the partition rehearsal at the grade with the release's records
-------------------------------------------------------------------------

Once the clean release run (so16 to so19) had written ``runs/signoff.csv`` with rows for
``bf_partition_grade``, ``make rehearsal-signoff-grade-clamp_collision THREADS=3`` ran again on
the same rehearsal layout, with that file in the working tree (52 minutes, beside the release
runs)::

  PASS  frozen       12 of 12 items passed, 311 s
  PASS  equiv        6 of 6 items passed, 1094 s
  PASS  slack        36 of 36 items passed, 1129 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS bf_partition_grade: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

So the rehearsed fix of the partition's layout is signed off at the grade, with ``frozen`` and
``equiv``, and its figures lie within 2% of the release's own. The sign-off at 740.7 ps (me5)
and the top rehearsal's sign-off were not repeated.
