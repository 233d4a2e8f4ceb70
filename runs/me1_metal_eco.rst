Runs me1 to me3: metal-only ECO stage and its rehearsals
=========================================================

The metal-only ECO stage was rehearsed on the release 1.1 layouts of both
levels, rebuilt with ``THREADS=4`` from the merge of release 1.1 into this
branch (spare cells of commit aa56013 and the revision ties of c38c1d0). Both
rehearsals work on copies in ``build/rehearsal/<name>``, and the product's
build was only read.

- me1: ``signoff run signoff/bf_partition.toml --record -j 4`` on the rebuilt
  partition. The top's ``levels`` check needs a passing run of the partition
  on the same GDS and RTL, and the rehearsal of the partition is judged by
  ``record`` against these figures.
- me2: ``make rehearsal-clamp_collision``, then ``make
  rehearsal-signoff-clamp_collision THREADS=4``.
- me3: ``make rehearsal-revision_02``, then ``make
  rehearsal-signoff-revision_02 THREADS=4``.

::

  SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (me1, 34 min)
  SIGNOFF PASS bf_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults                  (me2, 35 min)
  SIGNOFF PASS whitby_bf: 31 passed; not applicable: antenna, rebuilt, faults                            (me3, 67 min)

The rehearsals
--------------

The rehearsal ``revision_02`` sets the revision to 0x02 at the top. The read
net of bit 0 goes from its tie-high cell to its tie-low twin, and that of
bit 1 the other way. The patch changes ``REVISION`` in ``bf_axi_regs.sv`` and
the expected ID in the vector generator. The rehearsal rebuilds the vectors in
its tree, where ``axi_reset.stim`` and ``registers.stim`` change, and the
rehearsal's copy of the bench reads them there.

The rehearsal ``clamp_collision`` is a logic change inside the partition. A
sticky flag is set by any cycle with two partials ready at once, and every
later partial then carries the clamp bit, until reset. The condition never
arises in operation (the RTL asserts so), so the benches see no change. The
cone takes ten cells of cluster ``spare_02_01``, next to the four ready
registers: ``AO22``, two ``NOR2``, ``AOI22`` with the cluster's ``TIEHI``,
``NAND2``, ``INV``, ``AOI21``, ``OAI21`` and the ``SDFH``. The flop is clocked
by ``clknet_leaf_23_clk``, the nearest leaf of the free-running tree, and its
scan pins stay tied. The output register's D pin moves from the old
inverter's output to the new ``OAI21``, and that inverter is left without a
load. The synthesized patched netlist names the flag
``u_output.collision$_SDFFE_PP0P_``, and sign-off paired it with the spare flop
in both ``equiv`` and ``rtl``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clamp_collision`` (me2)
     - ``revision_02`` (me3)
   * - cells touched (spares or revision ties / logic)
     - 11 (10 / 1)
     - 4 (4 / 0)
   * - pins, nets (new)
     - 34, 19 (10)
     - 4, 4 (0)
   * - wire of the changed nets, before / after
     - 163.0 / 198.7 um (29.6 um new)
     - 4.2 / 3.9 um
   * - other DEF entries that differ (nets, components, pins, special nets)
     - 0
     - 0
   * - router violations (stage)
     - 0
     - 0
   * - setup / hold, stage's extraction, SS / FF
     - +6.5 / +10.4 ps, as at the final stage
     - +23.1 / +8.4 ps, as at the final stage
   * - stage time (patch, route, splice, timing, GDS)
     - 78 s (1, 7, 10, 12, 47)
     - 159 s (2, 5, 15, 14, 120)
   * - sign-off frozen: cells added / removed / resized / moved
     - 1 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - sign-off frozen: nets rerouted
     - 19
     - 2 (the two one-pin nets of the unused ties carry no wire)

The stage's DEF comparison (``def_compare.rpt``) found every net other than
the changed ones, every component, pin, blockage, via and special net equal
to the final DEF, byte for byte. The routing session holds all other nets as
special wiring, so the router had nothing else to move. The changed nets are
routed whole, so a net that only gains a pin (a ready register's output, the
reset copy ``net1079``, the clock leaf) gets new wire along all its length,
and ``frozen`` counts it as rerouted.

Sign-off of the partition rehearsal
-----------------------------------

Against the partition's own run on the same base (me1):

.. list-table::
   :header-rows: 1

   * - figure
     - base (me1)
     - rehearsed (me2)
   * - setup at SS / hold at FF
     - +11.9 / +10.1 ps
     - +11.9 / +10.1 ps
   * - clock latency / skew / port registers about their mean, SS
     - 195.4 / 19.2 / 5.1 ps
     - 195.4 / 19.2 / 5.1 ps
   * - clock slew at register pins, TT
     - 52.6 ps
     - 52.6 ps
   * - registers / timed endpoints
     - 7,708 / 32,128
     - 7,709 / 32,130
   * - placed cells / cell area
     - 43,947 / 6,670.1 um2
     - 43,947 / 6,670.1 um2
   * - wire / vias
     - 211,592 um / 385,012
     - 211,628 um / 385,052
   * - power, IR drop
     - 83.49 mW, 0.72%
     - 83.49 mW, 0.72%
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
   * - mutants, all / control
     - 96.7% / 90.0%
     - 93.3% / 90.0%
   * - coverage, lines / branches
     - 99.6% / 98.8%
     - 99.3% / 98.4%

::

  PASS  frozen       12 of 12 items passed, 217 s
  PASS  equiv        6 of 6 items passed, 940 s
  PASS  rtl          7 of 7 items passed, 1659 s
        note: not a full proof: 1393 of 23723 compare points rest on 20000 random cycles
  PASS  record       15 of 15 items passed, 0 s

Sign-off of the top rehearsal
-----------------------------

The top has no sign-off run of release 1.1 in this build, so its rehearsal is
given alone. The ``levels`` check took the partition's run me1.

.. list-table::
   :header-rows: 1

   * - figure
     - rehearsed top (me3)
   * - setup at SS / hold at FF
     - +29.8 / +7.9 ps
   * - clock latency / skew / port registers about their mean, SS
     - 363.9 / 37.7 / 19.7 ps
   * - clock slew at register pins, TT
     - 52.6 ps
   * - placed cells / cell area / registers
     - 20,465 / 2,948.7 um2 / 3,881
   * - power, IR drop
     - 376.3 mW, 0.83%
   * - DRC (194 of 968 windows), LVS, router violations
     - pass, pass, 0
   * - mutants, all / control
     - 96.7% / 80.0%
   * - coverage, lines / branches
     - 99.3% / 97.9%

::

  PASS  equiv        6 of 6 items passed, 179 s
  PASS  frozen       11 of 11 items passed, 219 s
  PASS  rtl          6 of 6 items passed, 685 s
  PASS  bench        16 of 16 items passed, 775 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s

``frozen`` held ``clock_tree`` as well here, and every item found 0 changes.

What failed, and what went unchecked
------------------------------------

- ``frozen`` reports ``cells_added`` 1 for the partition rehearsal while its
  ``base_layers`` and ``placement`` items find 0 changes and the DEFs hold the
  same components. The register count rises from 7,708 to 7,709, so we take
  the figure to count the spare flop as a new register; the report does not
  say so.
- Sign-off's ``layers`` are the layers held unchanged. A rehearsal reroutes
  whole nets on any routing layer, so the configurations hold only the layers
  above the level's routing (V6 to M9 in the partition, V7 to M9 at the top),
  which says little. A scratch run that held M1 to M6 failed on every one of
  them.
- The partition's ``record`` was judged against me1, which ``--record`` wrote
  into ``runs/signoff.csv`` of the work tree for these runs. That file was put
  back afterwards and is not committed here, since release 1.1 records its own
  figures. Against the release 1.0 figures the partition's cell area is 3.1%
  larger, which ``record`` would fail. The top was judged against the
  committed figures of release 1.0, within 2% on every one.
- The mutants of the partition rehearsal fell from 29 to 28 of 30; neither
  survivor lies in the patched code.
- The spare flop is outside the scan chains, so no scan pattern covers it,
  and the project's own checks (flat timing, scan shift, reset X check, Vt mix)
  were not run on either rehearsal.
- The refusals are shown on the release 1.1 partition by ``make
  test-metal-eco``; its files name cells and nets of that layout, and a new
  layout can make a file fail for another reason, which the target reports.
- An earlier scratch practice on release 1.0, with a cluster added by hand,
  tapped the reset register's own output: 75 um of new wire on a critical
  net took setup from +8.3 to -27.8 ps. The rehearsal takes the buffered copy
  ``net1079`` next to the cluster instead.
