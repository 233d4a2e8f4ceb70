Runs ab1, ck1 and gx1: the AXI4-Lite block at resets, its clock tree and the top's hold at sign-off
===================================================================================================

Release 1.4 changes the AXI4-Lite block and the core reset synchroniser (specification, sections Core
reset and AXI reset). These runs took the top from the first RTL of the change to the layout that the
release signs off. Each layout below was built by ``make gds-whitby_bf`` at 666.667 ps on the partition
of release 1.3, which came out byte for byte the same in every build, and judged by ``signoff run
--only slack,power,clocks`` at both clocks with the partition's release 1.3 reports beside it.

Run ab1: the bench against the RTL before and after
---------------------------------------------------

``tb/axi_reset_handshake_tb.sv`` was written from the specification and the interface. On the RTL of
release 1.3 (commit c63f361) both of its cases fail, in the simulator and in Verilator alike::

  AXI_RESET_HANDSHAKE FAIL write_at_axi_reset: other entry, entry B, user 2 entry 9 word 0: a090 reads 3a5afa31, expected cfc0d585 (19 faults)
  AXI_RESET_HANDSHAKE FAIL ready_in_core_reset: write address handshake at clk edge 4637 in core reset (n 4634, m not yet) during DWELL write, rst_n falls 0 clk cycles after the request and stays low 8 (24 faults)

All four write sub-cases of the first case changed an entry that no transfer addressed (entry B twice,
entry A twice), and three of its four read sub-cases gave a read response at edge a+2 with no
handshake. The second case found handshakes at n+3 in the phase where n+1 is an ``axi_aclk`` edge, for
every request type and reset length. On the RTL of this release both pass, as do the locked testbench's
12 runs; ``make test-axi-handshake`` puts both faults back into a copy of the RTL and sees both cases
fail again.

A first version of the bench forbade a handshake at edge n+2 as well. No design can meet that in the
phase where n is an ``axi_aclk`` edge, since the ready is raised at edge n itself, and the bench now
forbids edges n+3 to m+2, as the specification states (design review row HR-3).

Run ck1: the clock tree and the half-cycle path
-----------------------------------------------

The first RTL of the change loaded the transfer registers at the handshake, from the valid inputs. Its
``clk`` tree came out 17 levels deep against release 1.3's 12, the mean arrival at the top's registers
rose from 347.6 to 435.4 ps at SS, and the top took 560 more cells, most of them hold cells where the
``axi_aclk`` tree, balanced to the later mean, met inputs with a minimum delay of 0. Sign-off then failed
hold in shift mode at FF (-3.4 ps, ``axi_aresetn`` to ``u_axi.request``). Two builds, each with one half
of the change, told the cause apart:

.. list-table:: Top at the clock tree stage, 666.667 ps
   :header-rows: 1

   * - RTL
     - tree levels
     - ``clk`` mean at SS
     - final cells
   * - release 1.3 (c63f361)
     - 12
     - 347.6 ps
     - 15,630
   * - falling-edge synchroniser alone
     - 14
     - 389.5 ps
     - 15,519
   * - handshake loads alone
     - 17
     - 442.8 ps
     - 16,150
   * - both, lines loaded in every accept cycle
     - 14
     - 356.9 ps
     - 15,544

Taking the falling-edge stage off the tree before it was built changed the depth only from 17 to 15,
so that was not pursued. The loads at the handshake were given up: the block loads the lines in every
accept cycle and moves on only at the handshake, which removes the fault as well.

With the 20 ps pin skew budget in the constraints, the path from the falling-edge second stage into
the AXI4-Lite block missed setup at global route by 31.4 ps at SS::

  clock clk (fall edge)                 1000.00
  clock network delay (propagated)       462.75   u_core_reset.second_n$_DFF_N_/CLK
  ... INV, AO22 (bypass), AND4, OAI21, AND4, BUF, AO33            1671.20 data arrival
  clock axi_aclk (rise edge)            1333.33
  clock network delay (propagated)       373.32   u_axi.state[3]$_SDFFE_PP0P_/CLK
  inter-clock uncertainty                -45.00
  slack                                  -31.36

The stage sits in the west column, where the ``clk`` tree ends 89 ps after the ``axi_aclk`` registers,
and five gates followed the reset's view. The block now works out its next state and readies for both
values of the view, which picks one last, and the top's synthesis gives that edge pair 90 ps more setup
uncertainty. Synthesis then met the grade with 6 ps to spare, and the path left the list of the worst.

Run gx1: the top's hold at sign-off
-----------------------------------

The layout with the lines loaded in every accept cycle passed the flow with hold at +3.0 ps, and
failed hold at sign-off by 0.76 ps at FF, on ``u_seed_gen.gen_calc[1].u_calc.accel_q[15]`` to
``u_seed_gen.seed_data[127]``, a ``clk`` to ``clk`` path (2 ends). Every end within 15 ps of failing
was timed in the router on its own extraction and on sign-off's SPEF (``runs/gx1/gap.tcl``):

- 2,400 ends in both lists; sign-off's parasitics read them 0.60 ps lower on average, 103 of them
  more than 2 ps and 33 more than 4 ps lower.
- The worst are memory inputs (``u_access.write_data[115]`` to the table's ``wd_in[115]``, 6.2 ps
  lower) and the seed generator's capture of ``gen_calc[1]`` (4.5 to 5.1 ps lower).

OpenROAD's extraction of the same DEF (``flow/extract.tcl``, the platform's rules and cut
resistances) gave sign-off's SPEF byte for byte, but for its date. Flat timing and the top's ECO now
read it. The next build padded 284 ends at FF in the ECO and passed hold in the functional mode at
sign-off, but failed it in shift mode at FF by 3.2 ps, on ``axi_aresetn`` through the AXI synchroniser's
test bypass into ``u_axi.request_write``, which the flow had cut from hold. With that cut removed, the
ECO padded 209 ends (327 cells added, 518 resized), and sign-off passed slack, power and clocks at
both clocks:

.. list-table:: The top at sign-off, runs sp7 (this layout) against release 1.3 (so32, so33)
   :header-rows: 1

   * - figure
     - release 1.3
     - this layout
   * - hold, worst of both modes at FF
     - +0.7 ps
     - +6.8 ps
   * - setup at 740.7 / 666.667 ps
     - +99.6 / +25.6 ps
     - +61.5 / +17.7 ps
   * - power at 740.7 / 666.667 ps
     - 374.75 / 405.18 mW
     - 375.31 / 405.81 mW
   * - cells, cell area
     - 15,630, 2,531.0 um2
     - 16,225, 2,577.5 um2

The cost is 595 cells and 46.5 um2 at the top against release 1.3, from the pin skew budget, the
ECO's padding on sign-off's parasitics and the hold of the reset pins through the bypass; power stays
within the goals (379.58 and 410.54 mW). Not done: the flow's own repair before the ECO still times
on the router's extraction.
