Runs l3 to l6: top level from scan stitching to the final layout
=================================================================

Runs l3 to l6 took ``whitby_bf`` through the same stages as the partition, on the abstract and
timing views of the final partition of run l2 (``make final-whitby_bf gds-whitby_bf THREADS=6``,
working tree, not committed). Figures are at SS (setup) and FF (hold) from
``build/whitby_bf/<stage>/<stage>.rpt``, and failing ends from a probe session on the final
database with the same extraction.

Run l3
------

The tree put the partitions' clock pins at about 220 ps and the top registers at about 400 ps (SS),
which lines the partitions' registers up with the top's. The ``axi_aclk`` tree, built alone, ended
at 130 ps:

::

  latency_registers_clk_SS_ps min 379.1 max 419.7 mean 401.7 over 3419
  latency_registers_axi_aclk_SS_ps min 126.7 max 134.0 mean 129.9 over 462
  CTS setup wns -190.1 ps, tns -2983.8 ps, hold -258.8 ps
  u_axi.address[3] (axi_aclk) -> u_access.read_data[1] (clk)   -106.21  (18 hold buffers on the path)

Hold repair padded every path from ``axi_aclk`` into ``clk`` by the 270 ps between the trees, and
these paths then missed setup. The final stage read WNS -165.0 ps, TNS -2665 ps.

Fix (run l4): the clock tree stage brings clocks that exchange data to one mean arrival. A chain
of 18 BUFx12f at the root of ``axi_aclk`` moved its registers to 404 ps against 401 ps for ``clk``.
WNS stayed at -173.8 ps on the scan outputs, but TNS fell to -1563 ps and hold was met.

Run l5
------

In l4 the worst paths besides the scan outputs were the combiner's 23-bit sums (-79.5 ps, a ripple
of full adders from ``pair_i`` to ``total_i``) and the seed generator's (-13 ps). Repair at high
effort (``set_effort high`` in the clock tree, global route and detailed route stages of the top)
rebuilt them. Each stage still took under a minute. Six ends failed: ``scan_out[3]`` to
``scan_out[7]`` (-13 to -116 ps) and the enable of ``u_capture.u_data_gate`` (-2.2 ps).

The scan outputs had 370 ps in the functional mode. The chains end at ``u_part3``'s east edge,
the pins are on the top's west edge, and the return is about 440 um long: the partition's arc to
``scan_out`` took 298 ps from its clock pin and the buffered return about 260 ps more. The same
budget also gave the placement its -144.5 ps with ideal clocks.

Run l6
------

The functional SDC of the top was changed meanwhile (not by this flow): the scan ports now get the
whole period against a register on the chip's side, because the chains carry no data in that mode.
Run l6 is the same flow on that SDC. The placement read -4.0 ps, and the final stage:

::

  FINAL setup wns -20.6 ps, tns -77.3 ps, hold 8.2 ps, 19214 cells, 2877.6 um2, utilization 74.5%
  u_capture.u_data_gate.u_icg/ENA            -20.62
  u_seed_gen.seed_data[43]$_DFF_P_/D         -20.38
  gen_schedule[3].u_schedule.due$_DFF_P_/D    -5.66
  gen_schedule[2].u_schedule.due$_DFF_P_/D    -2.58

These four are the only failing ends with ``test_mode`` at 0 (TNS -49 ps). The flow leaves
``test_mode`` free, and then ten more ends fail by up to 11.4 ps (``u_axi.state``,
``u_status.drop_count``), on paths through the reset bypass that only the shift mode uses, at 10 ns.

.. list-table::
   :header-rows: 1

   * - run
     - WNS SS (ps)
     - TNS (ps)
     - hold FF (ps)
     - cells
     - cell area (um2)
     - failing ends
   * - l3
     - -165.0
     - -2,665
     - +8.2
     - 24,786
     - 3,313.9
     - 70
   * - l4
     - -173.8
     - -1,563
     - +1.3
     - 20,807
     - 3,004.6
     - 61
   * - l5
     - -116.0
     - -299
     - +8.4
     - 21,001
     - 3,025.0
     - 6
   * - l6
     - -20.6
     - -77
     - +8.2
     - 19,214
     - 2,877.6
     - 14 (4 with ``test_mode`` at 0)

Cells and area leave out the partitions, the tables and the taps. The clock gate enable misses
because the gate is clocked ahead of the registers (CTS-0927); it is left open.

Clock tree (l6, final stage)
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk`` registers (min / max / mean, ps)
     - 413.8 / 444.5 / 432.0
     - 256.5 / 281.5 / 268.1
   * - ``axi_aclk`` registers (min / max / mean, ps)
     - 433.4 / 440.2 / 438.7
     - 262.8 / 266.7 / 265.3
   * - partition clock pins (ps)
     - 256.5 to 266.6
     - 162.7 to 168.3
   * - focus table clock pins (ps)
     - 445.2 to 464.4
     - 280.4 to 300.1
   * - skew of ``clk`` registers, and with the tables (ps)
     - 30.6, 50.6
     - 25.0, 43.7
   * - port registers, largest offset from the mean (ps)
     - 18.2 (``clk``), 5.3 (``axi_aclk``)
     - 11.8, 2.6

``axi_aclk`` got 19 balance buffers. With the partition's own tree (172.8 to 192.6 ps at SS in run
l2), the partitions' registers sit at about 430 to 460 ps, so the insertion through both levels
stays under 650 ps, and all ``clk`` registers and tables spread over about 50 ps at SS by this sum.
Flat timing across both levels was not run.

Scan
----

Chains 0 to 7 hold 427 or 428 top registers and then chain k of the four partitions. Chain 8 holds
the 462 ``axi_aclk`` registers, starting with the synchroniser pair of ``u_axi_reset``. The pair of
``u_core_reset`` sits at positions 225 and 226 of chain 2. Traced on the final DEF, the top part of
every chain has no inverter, so chain k inverts (top registers + 4 x (partition registers + partition
inverters of chain k)) times. Chain 0, for example: 428 + 4 x (964 + 4) = 4,300, an even count.

Hold repair after the tree stops at its buffer limit (RSZ-0508; 3,260 buffers in l5 with -61.3 ps
left at SS on the AXI inputs, 3,284 in l6). Repair at global route and on extracted wires closed
hold in every run from l4 on. Global route of l6 ended with 11 overflowed gcell edges
(``congestion_map.rpt``), which detailed routing resolved with 0 violations.

Sign-off
--------

``signoff run signoff/whitby_bf.toml --only slack,clocks`` on the l6 layout passed every clock item
(only the pending row ``whitby_bf:clocks`` now covers nothing). Slack stayed open on four items:

::

  setup/func/SS  -24.4 ps  smp_valid to u_capture.u_data_gate.u_icg/ENA; 2 of 9079 endpoints miss
  hold/shift/SS  -44.9 ps  rst_n to u_core_reset.first_n$_DFF_P_/D; 2 of 9077 endpoints miss
  hold/shift/TT  -40.6 ps  the same path
  hold/shift/FF  -40.5 ps  the same path; 13 of 9077 endpoints miss

The setup miss is the clock gate enable that the flow also reports. The hold misses are in the
shift mode alone. The flow repairs on the functional SDC, where the resets have no hold check, so
the reset pins' wires into the synchronisers' first stages were never padded. A hold pass on the
shift mode's SDC in the global route stage would cover them; it is not built yet.

Not checked: the other sign-off checks were not run on the top. Both GDS files were merged (``gds-whitby_bf`` uses the
partition's GDS, and neither memory has a layout) and neither has been through DRC or LVS.
Equivalence of ``final.v`` was not run.
