Run rs1: the top's synthesis at 666.667 ps without a relaxed clock
===================================================================

Release 1.2's top was synthesized against a relaxed clock. At 666.667 ps the synthesis estimate of
the layout missed by 117 ps on a path from ``axi_aresetn`` through the test bypass of
``u_axi_reset`` to ``u_status.drop_count[0]``, found the clock out of reach and built the rest for
what it could reach. This run finds the cause, cuts the path for synthesis alone (commits 8c60311
and 76bc5cf) and takes the new netlist through the top's layout to global route in the build of
release 1.2, whose partition layout and abstract were kept.

Cause
-----

The estimate put a whole ``clk`` period on one inverter of the reset tree::

  Path from axi_aresetn to u_status.drop_count[0]$_SDFFE_PP0P_/D: starts at 6.409, arrives at 837.057, is needed at 720.244, slack -116.813
    118.793    9.0194    23.172     2  INVx5_ASAP7_75t_SL (_13385_)
    799.110   15.4957    21.020     8  INVx11_ASAP7_75t_SL (_17608_)

That step is 680.3 ps, or 666.667 ps and the 13.6 ps that the ideal-clock report gives the
inverter. ``_13385_`` still reaches 905 ``axi_aclk`` registers and 28 ``clk`` registers, while
``_17608_`` reaches only the 28 ``clk`` registers. The step therefore falls where a port path under
the pins' ``set_max_delay`` turns to registers of the other clock. The ideal-clock report of the
same run finds no path from ``axi_aresetn`` to that register at all.

The reset pins' only functional path is the bare wire to each synchroniser's first flop.
Everything through the bypass's ``A2`` is false while ``test_mode`` is 0, as the router and sign-off
find by propagating the case analysis. The layout flow also declares those paths false for setup.
Synthesis cuts the case analysis only at the port itself.

Release 1.2's routed top (``build/whitby_bf/final``, opened and extracted as the final stage does,
SS) shows these arrivals:

.. list-table::
   :header-rows: 1

   * - path
     - view
     - arrival
     - required
     - slack
   * - ``axi_aresetn`` to ``u_axi_reset.first_n``
     - func SDC
     - 588.8 ps
     - 646.6 ps
     - +57.7 ps
   * - ``axi_aresetn`` through ``u_bypass/A2`` to ``u_status.drop_count[0]``
     - func SDC
     - no path
     -
     -
   * - the same
     - ``test_mode`` free, no flow exceptions
     - 641.5 ps (235.9 ps from the pin)
     - 646.6 ps
     - +5.2 ps
   * - ``u_axi_reset.second_n`` to ``u_status.drop_count[0]``
     - func SDC
     - 688.6 ps
     - 962.9 ps
     - +274.3 ps

In the layout ``_17608_`` is an ``INVx1`` of 62.2 ps. The estimate had 830.6 ps from the pin, the
layout has 235.9 ps.

Settings that left the estimate unchanged (each a separate synthesis run):

- the figures ``reach`` 0, ``wire_lag`` 0.7 and ``wire_resistance`` 0.0001
- a false path ``-through`` the bypass's ``A2`` or ``Y``, with or without ``-from`` the pins, and
  the flow's own ``-setup -from`` the pins ``-through`` the bypass outputs
- a false path from the pins ``-to`` every register but the two first stages
- ``set_disable_timing`` from ``A2`` to ``Y``, and case analysis 0 on ``A1`` or ``A2``
- an input delay on ``clk`` for ``axi_aresetn``

A false path from the whole port removed the step. So did removing the pins' ``set_max_delay``,
but that would time the bypass as an ordinary input.

Fix
---

``constraints/whitby_bf.synth.sdc`` sources the func constraints and adds
``set_false_path -setup -from [get_ports {rst_n axi_aresetn}]``. Synthesis reads that file in place
of the level's func SDC (commit 8c60311). The layout, the checks and sign-off still read the func
SDC, so the wire to the first stages keeps its bound there. The new netlist was proved equal to
the RTL (partitions as black boxes, 179 outputs and 1,392 box pins, 8 s).

.. list-table:: Top synthesis
   :header-rows: 1

   * - figure
     - release 1.2
     - rs1
   * - cells
     - 11,178
     - 11,166
   * - registers
     - 3,881
     - 3,881
   * - area (um2)
     - 7,323.1
     - 7,326.6
   * - SLVT cells
     - 312 (2.8%)
     - 351 (3.1%)
   * - estimate at 666.667 ps
     - -116.8 ps, clock relaxed
     - +7.5 ps, clock as given
   * - latest path
     - ``axi_aresetn`` to ``u_status.drop_count[0]``
     - ``u_combiner.pair_i[2]`` to ``total_i[22]``
   * - ideal-clock WNS, TNS
     - -86.5 ps, -10,908 ps
     - -27.3 ps, -48 ps
   * - ``u_combiner`` 23-bit sum, worst path
     - 728.5 ps against 653.1 ps, 6 ``FAx1`` (LVT) and 9 ``MAJx2`` in 23 cells
     - 620.3 ps against 627.8 ps, 2 ``FAx1`` and 12 ``MAJx2`` (SLVT) in 24 cells

The combiner's sum is still a carry chain of ``MAJ`` and ``FA`` cells. It now meets by the estimate
because the chain is built from faster cells, not because it has a different form.

Layout to global route
----------------------

``make grt-whitby_bf THREADS=4`` ran with the partition's netlist held (``-o``). Every partition
stage and the abstract hashed to their recorded inputs beforehand, so only the top's stages ran
(2 minutes). Hold buffers are the instances named ``hold*``, and SLVT is the share of standard
cells in the stage's DEF.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - release 1.2
     - rs1
   * - clock tree
     - setup WNS (SS)
     - +3.6 ps
     - +1.2 ps
   * -
     - hold WNS (SS, FF)
     - -18.5 ps, -21.1 ps
     - +8.4 ps, -2.4 ps
   * -
     - cells, hold buffers, SLVT
     - 17,588, 3,572, 4.1%
     - 17,469, 3,553, 2.8%
   * - global route
     - setup WNS, TNS (SS)
     - +15.9 ps, 0
     - -16.4 ps, -73.5 ps
   * -
     - hold WNS (FF)
     - +8.0 ps
     - +6.7 ps
   * -
     - gcell edges over capacity
     - 0
     - 1
   * -
     - cells, hold buffers, SLVT, cell area
     - 20,680, 6,376, 5.8%, 2,973.1 um2
     - 20,107, 5,877, 3.1%, 2,909.3 um2

Global route failed its stage check on one horizontal gcell edge at x 51.3 um (capacity 19, usage
20), just east of the east table column. Release 1.2's first global route also ended with one edge
over capacity, which its route after repair cleared. The setup repair on global routes reached +18 ps twice and was taken
back both times because it cost hold slack. The misses that remain are in ``u_seed_gen.select_data``
(from ``u_seed_gen.beat[1]`` through a 31-load buffer) and ``gen_schedule[*].u_schedule.due``.

As a probe, we synthesized a netlist that cuts ``axi_aresetn`` alone (estimate +15 ps) and laid it
out the same way. It reached +20.4 ps at the clock stage and +22.8 ps setup and +8.3 ps hold at
global route, but again left one edge over capacity at x 51.3 um. It was not kept. The build now
holds the committed netlist's stages, rerun after the probe with the same figures.

Not run
-------

Routing, ECO and the final stage, because global route failed. Sign-off and the function and
mutant runs were also not run, since no RTL changed. The overflow by the east table column and the
setup repair that was taken back are left to the layout.
