Run fp2: the top's hold padding on extracted wires only where the margin is missed
==================================================================================

With its pins and spare clusters back at release 1.2's places (run fp1), the top had 1,500 hold
cells outside the groups counted apart, 4 over the aim of half of release 1.2's 2,992. The census
put 119 of them on ``beam_data`` outputs with the cause ``estimate``: each path had 10.6 to 14.0 ps
of hold without its cell on extracted wires, above the flow's 3 ps margin. The census dated them
to the routing stage, not to the repair before routing, so the estimate was not their cause.

Diagnosis
---------

We ran the routing stage's first half on fp1's global-route database in scratch sessions (detailed
route, extraction, port budgets) and timed ``beam_data[95]`` before any repair:

::

   u_combiner.beam_data[95]$_SDFF_PP0_/QN   228.79  (FF)
   output1903/Y (BUFx2_ASAP7_75t_R)          245.30
   data required time                        232.48  (reference register, late, less CRPR)
   slack (MET)                                13.22

The register stands beside its pin, with a wire of 0.17 fF to the port, so neither the wire nor
the reference register was at fault. The repair on extracted wires then turned ``output1903`` into
an ``HB1xp67`` and added a second one at the port. The same happened with the router's repair
called alone at the 3 ps margin, and with the port's nets and drivers held untouched (the delay
cells then went in front of the output buffer). Before that repair, timing found 134 ends below
3 ps at FF, none of them on the beam bus; the repair's table met the margin after 355 cells
(iteration 8, worst hold +5.5 ps) and went on to 1,855. By default the repair keeps slack in hand
at ends that already meet the margin; its option to pad only ends that miss it inserted 57 cells
in the same scratch session and left hold at +3.1 ps.

Change (commits 342a9b6 and 8552fd6)
------------------------------------

- The repair hook on extracted wires takes ``hold_ends`` (``all`` or ``missed``), in
  ``tools/``. The routing and ECO stages pass the level's ``extracted_hold_ends``.
- The top sets ``missed``. The partition keeps ``all``, so that its layout stays the one that
  release 1.3 signed off (its final netlist and DEF came out byte-identical).
- The hold census dates cells added by the ECO stage as well (``eco/eco.def``); it failed on the
  first fp2 layout with ``CENSUS FAIL: hold5034: in none of the stage files``.
- The GDS merge writes no dates (commit 05593c0). Two merges of release 1.3's partition DEF gave
  the same SHA-256, so a partition merged again no longer fails the top's ``levels`` as in so24.

Run fp2 (flow) and the top's census
-----------------------------------

``make final-bf_partition final-whitby_bf THREADS=12`` at 8552fd6 in the working build, then
``make hold-census``:

.. list-table::
   :header-rows: 1

   * - figure (top)
     - fp1 (7487779)
     - fp2 (8552fd6)
   * - hold cells inserted at routing / ECO stage
     - 1,827 / 0
     - 51 / 99
   * - hold cells in the final netlist
     - 3,225
     - 1,548
   * - sample inputs, memory inputs (counted apart)
     - 1,066, 659
     - 553, 471
   * - AXI inputs, scan hops, partition pins, inside units, other
     - 104, 214, 48, 1,009, 125
     - 62, 98, 0, 360, 4
   * - outside the groups counted apart (aim 1,496)
     - 1,500
     - 524
   * - cells / cell area
     - 17,259 / 2,623.5 um2
     - 15,582 / 2,526.6 um2
   * - final setup at the grade (SS) / hold (FF)
     - +25.9 / +7.1 ps
     - +25.8 / +5.8 ps
   * - SLVT cells after the leakage stage
     - 88
     - 84
   * - ``clk`` register insertion at SS, mean / skew
     - 343.8 / 30.7 ps
     - 343.7 / 30.8 ps

Every one of the 553 sample-input cells is now needed by the check (``check`` 553); the 513 that
the routing stage had added on top of the clock stage's were padding beyond the margin.

Sign-off's timing on fp2 (run sp1)
----------------------------------

``signoff run signoff/whitby_bf_grade.toml --only slack`` on fp2's top: PASS, 36 of 36 items,
setup +21.6 ps and hold +1.5 ps. The worst hold path is ``u_axi.stage[80]`` (``axi_aclk``) to
``u_access.write_data[80]`` (``clk``), which the flow's timing of the final database puts at
+8.65 ps. Sign-off has the capture register's clock 6.2 ps later (234.3 against 228.1 ps at FF)
and the launch 0.4 ps earlier, so it reads the path 7.1 ps below the flow, against the 0.7 ps that
set the 3 ps margin. The path passes with little in hand, and we list it. The full sign-off of
these layouts is in the clean run of release 1.3.
