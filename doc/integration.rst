Integration notes
=================

Whitby-BF goes on the chip as one hard block, ``whitby_bf``, which holds four
instances of the hardened partition ``bf_partition``. The sample bus enters on
the north edge, where the channelizer abuts, and the beam bus leaves on the
south edge toward the combiner. The AXI4-Lite, reset and test pins are on the
west edge, and the east edge has no pins. The function and timing are in the
Whitby-BF specification, and the ports and registers in the Whitby-BF
interface.

Release 1.2 adds the 1.5 GHz grade of the same design (specification, section
Speed grade 1.5 GHz). One set of layouts is signed off at two clocks, the
specification's (``clk`` at 740.7 ps, ``axi_aclk`` at 1,481.4 ps) and the
grade's (``clk`` at 666.667 ps, ``axi_aclk`` at exactly twice that,
1,333.334 ps), and the chip may run Whitby-BF at either. The layouts were built
at the grade's clock.

Release 1.3 recovers area and power on the same design (specification,
section Area and power recovery (release 1.3)). Hold is repaired with delay
cells, the scan chains are stitched again once the clock tree is built, the top
is synthesized at the grade's clock, and a leakage stage returns SLVT cells to
LVT where timing allows. The RTL, the ports, the outlines, the memories and the
supply grid are those of release 1.2, and one set of layouts, built at the
grade's clock, is still signed off at both clocks.

Release 1.4 mends the AXI4-Lite block at both resets (specification, sections
Core reset and AXI reset) and gives the paths between ``clk`` and ``axi_aclk``
a pin skew budget (see Clocks). The partition's layout is that of release 1.3,
and the top's layout is new.

Every figure below stands in a table that names the run which gave it, as
listed in the run table (``runs/table.csv``). The figures are those of release
1.4 (runs made at commit 9a95cb6), from one run on a fresh clone with an empty
build folder.
It built both layouts, signed off each level at both clocks and timed both
levels flat at both clocks, then went on to the release runs, the pin skew
measurement, the hold census and the hand-off:

.. list-table:: Runs behind the figures
   :header-rows: 1

   * - run
     - what it is
   * - so34
     - sign-off of the partition at 740.7 ps, on its layout built in the same run
   * - so35
     - sign-off of the same partition layout at 666.667 ps
   * - so36
     - sign-off of the top at 740.7 ps, on the top's layout built in the same run
   * - so37
     - sign-off of the same top layout at 666.667 ps
   * - f15
     - flat timing across both levels at 666.667 ps, on the layouts of so34 to so37
   * - f16
     - flat timing across both levels at 740.7 ps, on the same layouts
   * - r8
     - ``signoff run --release`` on the same layouts, each level at both clocks
   * - ps1
     - the pin skew that the paths between ``clk`` and ``axi_aclk`` tolerate (``make pin-skew``), on the top's layout at both clocks
   * - h9
     - the hand-off views of both sets built from the same layouts and read back, the partition's LEF included
   * - hc5
     - the hold census of both final layouts (``make hold-census``), every hold cell counted by the path that it serves

Timing tables give the two clocks side by side, the specification's first.
Figures of the layouts themselves (the final DEF, the LEF and the final stage's
reports) do not depend on the clock and name both sign-off runs of their level.
When a layout changes, the runs named in a table are replaced by the new ones,
row by row. Figures that the design fixes (outlines, macro origins, grid pitches
and budgets) carry no run.

.. image:: images/whitby_bf.png
   :width: 600

The picture is the merged GDS of release 1.4's layout (runs so36 and so37),
drawn by ``flow/gds_image.py`` with the supply layers above M7 left out and the
top's spare-cell clusters framed in cyan. The partitions stand in the middle row, each with its eight banks in two
columns, and the focus tables in the west column.

Release 1.4
-----------

For the chip, release 1.4 differs from release 1.3 in these points:

- The AXI4-Lite block takes a transfer only at a handshake, and it raises no
  ready while the core is in reset, so no handshake falls at edges n+3 to m+2
  of a core reset (specification, sections Core reset and AXI reset).
- The core reset synchroniser takes its second stage on the falling edge of
  ``clk``, and a third register gives the core's logic its reset. The
  AXI4-Lite block reads the second stage, so it sees a core reset one ``clk``
  edge before the core's logic does. The path from that stage into the block
  has half a ``clk`` period.
- A pin skew budget. The chip must bring ``clk`` and ``axi_aclk`` to their
  pins within 20 ps of each other (see Pin skew under Clocks).
- A new top layout on the partition of release 1.3. The outline, the macros,
  the supply pins and every pin of the top stand where release 1.3 put them,
  and so do release 1.2's 39 spare clusters, with one more that the reach pass
  added. The cells and the clock tree have moved. Sign-off's mean ``clk``
  arrival at the top's registers at SS is 387.8 ps (so36) against 351.7 ps
  (so32), see Clocks.
- The falling-edge stage is on no scan chain, and the third register takes its
  place, so every chain keeps its ports, length and parity (see Scan).
- More cells, area and power at the top, as the table below gives. Hold cells
  account for most of the added cells and area.
- The ports, the register map and the ID register's revision byte (``0x01``)
  are those of release 1.3, so software cannot tell the releases apart.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - figure
     - partition, 1.3
     - partition, 1.4
     - top, 1.3
     - top, 1.4
     - runs
   * - cells
     - 41,967
     - 41,967
     - 15,630
     - 16,225
     - so30, so32 (1.3), so34, so36 (1.4)
   * - standard-cell area
     - 6,509.4 um2
     - 6,509.4 um2
     - 2,531.0 um2
     - 2,577.5 um2
     - so30, so32 (1.3), so34, so36 (1.4)
   * - hold cells
     - 1,534
     - 1,534
     - 1,604
     - 2,214
     - hc4 (1.3), hc5 (1.4)
   * - hold cell area
     - 108.2 um2
     - 108.2 um2
     - 129.1 um2
     - 171.7 um2
     - hc4 (1.3), hc5 (1.4)
   * - hold cells outside the groups that a locked figure holds (top's sample inputs, memory inputs)
     - 739
     - 739
     - 517
     - 1,227
     - hc4 (1.3), hc5 (1.4)
   * - power of the workload run at 740.7 ps
     - 83.48 mW
     - 83.48 mW
     - 374.75 mW
     - 375.31 mW
     - so30, so32 (1.3), so34, so36 (1.4)
   * - power of the workload run at 666.667 ps
     - 90.41 mW
     - 90.41 mW
     - 405.18 mW
     - 405.81 mW
     - so31, so33 (1.3), so35, so37 (1.4)
   * - leakage, included above
     - 1.08 mW
     - 1.08 mW
     - 0.53 mW
     - 0.53 mW
     - so30, so32 (1.3), so34, so36 (1.4)

The top's power includes its four partitions. Hold cells are counted in both
modes and every corner on the final netlist, and the top's count leaves out the
cells inside the partitions.

Release 1.3
-----------

For the chip, release 1.3 differs from release 1.2 in these points:

- New layouts. Both levels were built again at the grade's clock. The outlines,
  the macros, the supply pins and every pin of both levels stand where release
  1.2 put them, from frozen tables, and so do release 1.2's 39 spare clusters
  at the top, with two more that the reach pass added. The cells have moved.
- A first layout of release 1.3 (commit 61f49c4, runs so20 to so23) let the pin
  placer move 314 top pins, the beam bus about 30 um west, and had 34 spare
  clusters. It is withdrawn, and its positions must not be used.
- A second build of release 1.3 (commit 46d3bf5, runs so26 to so29, made at
  commit 05593c0) is withdrawn too, because its top scan chains 2 and 3 held
  one register fewer and one more than release 1.2's (4,283 flops with parity
  1 and 4,280 with parity 0).
- Fewer cells, less area and less power at both clocks than release 1.2
  (release 1.3's figures are in the table under Release 1.4). Hold cells
  account for most of the area saved, and they are now almost all delay cells
  rather than buffers.
- The scan order. Every chain keeps its ports, its length and its parity.
  Only the order of the flops within each chain is new, as the clock stage
  writes it (see Scan).
- The function, the ports, the registers and the ID register's revision byte
  (``0x01``) are those of releases 1.1 and 1.2, so software cannot tell the
  releases apart.

Release 1.2
-----------

For the chip, release 1.2 differs from release 1.1 in these points:

- The grade. The chip may supply the grade's clocks instead of the
  specification's. Both clocks still come from one source, and ``axi_aclk`` is
  exactly twice ``clk`` at either (see Clocks). The specification's limits in
  picoseconds (port budgets, insertion, skew, slew) stay as they are.
- Budgets that follow the period. The partition's boundary budgets are a share
  of the period, the bound on the reset pins is one ``clk`` period, and scan
  chain 8 gets a ``clk`` period less 0.7 ps (see Budgets and Partition
  abstract).
- Partition scan ports. They now take the same 60/40 split as the functional
  ports. In release 1.1 they had half the period each way, which at the grade
  left the top no time for the wire between two partitions.
- Hand-off views in two sets, ``build/handoff/spec`` and
  ``build/handoff/grade``, each to be used with its own clock only (see Handoff
  views).
- New layouts. Both levels were built again at the grade's clock. The outlines,
  the macros, the supply pins and the pin order of the sample bus are
  unchanged, but the cells, the spare clusters and the pins that the flow
  places moved.
- The function, the ports, the registers and the ID register's revision byte
  (``0x01``) are those of release 1.1, so software cannot tell the releases
  apart, nor the clock at which a subsystem runs.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core (um)
     - run
   * - ``whitby_bf``
     - 434.592 x 213.84
     - 92,933
     - 432.432 x 211.68
     - so36, so37
   * - ``bf_partition``
     - 82.08 x 181.44
     - 14,893
     - 79.92 x 179.28
     - so34, so35

Both outlines have been fixed since RTL freeze. Positions below are in um from
the die's south-west corner. The top's macros are placed by
``flow/whitby_bf/macros.tcl``, and the final DEF holds them here (the DEF
writes R0 as N and MY as FN):

.. list-table:: Macros in the final DEF of the top, runs so36 and so37
   :header-rows: 1

   * - instance
     - master
     - origin (x, y)
     - orientation
   * - ``u_part0``
     - ``bf_partition``
     - 69.120, 25.920
     - R0
   * - ``u_part1``
     - ``bf_partition``
     - 162.864, 25.920
     - R0
   * - ``u_part2``
     - ``bf_partition``
     - 256.608, 25.920
     - R0
   * - ``u_part3``
     - ``bf_partition``
     - 350.352, 25.920
     - R0
   * - ``gen_table[0].u_table_port.u_table.u_ram``
     - ``fakeram_256x128``
     - 1.080, 30.240
     - MY
   * - ``gen_table[1].u_table_port.u_table.u_ram``
     - ``fakeram_256x128``
     - 1.080, 116.640
     - MY
   * - ``gen_table[2].u_table_port.u_table.u_ram``
     - ``fakeram_256x128``
     - 35.046, 30.240
     - MY
   * - ``gen_table[3].u_table_port.u_table.u_ram``
     - ``fakeram_256x128``
     - 35.046, 116.640
     - MY

The partitions form one row from y = 25.92 to 207.36 um at a pitch of
93.744 um, with channels of 11.664 um between them. The south strip below the
row (25.92 um) holds the seed bus pipeline, the partial capture, the combiner
and the beam output registers. The north strip above it (6.48 um) holds the
sample capture registers. The west column (69.12 um) holds the AXI4-Lite block,
the seed generator and the four focus tables (16.72 x 84 um each), mirrored so
that their pins face east. Since release 1.3 the channel between the two table
columns and the strip south of the tables are placed at 45% density, because
at a higher density the seed generator's select wires left two M6 edges over
capacity where they cross the east column (run int2).

The top routes signals on M2 to M7 and crosses the partitions on M7 only. M8
and M9 carry supply only. A partition routes up to M6, and its abstract blocks
M1 to M6 over its whole area.

Pins
----

Signal pins are on M5 on the north and south edges and on M4 on the west edge.
Each is a rectangle at the die edge, 0.024 um wide and 0.084 um deep. Pin
centres are at least two tracks apart (0.096 um, on tracks of 0.048 um on both
layers) and 2.16 um clear of the corners. Every pin stands where release 1.2
put it, from the frozen table ``flow/whitby_bf/pin_positions.tsv``, and the
floorplan check fails a layout with a pin off that table. Within a bus the
bits stand in the order that release 1.2's pin placer chose rather than in bit
order, so each pin's position is read from the table, the final DEF
(``build/whitby_bf/final/final.def``) or the block's LEF. Release 1.3's first
layout (runs so22 and so23) had 314 pins elsewhere, the beam bus about 30 um
west; those positions are withdrawn.

.. list-table:: Top pins in the final DEF of runs so36 and so37, by edge from west to east and from south to north
   :header-rows: 1

   * - edge, layer
     - position (um)
     - pins
     - order
   * - north, M5 (x)
     - 61.308
     - ``smp_valid``
     -
   * - north, M5 (x)
     - 77.820 to 423.804
     - ``smp_data[511:0]``
     - element e (bits 16e+15:16e) over its partition, elements 0 to 31 from west to east
   * - south, M5 (x)
     - 250.764
     - ``clk``
     - fixed, midway between ``u_part1`` and ``u_part2``
   * - south, M5 (x)
     - 257.052
     - ``beam_valid``
     - south of the west end of ``u_part2``
   * - south, M5 (x)
     - 261.948 to 287.196
     - ``beam_data[127:0]``
     - flow's order, south of the west end of ``u_part2``
   * - west, M4 (y)
     - 2.172
     - ``scan_in[8]``
     -
   * - west, M4 (y)
     - 28.092 to 28.572
     - ``scan_in[7:2]``
     - 7 to 2 from the south
   * - west, M4 (y)
     - 39.900
     - ``scan_out[8]``
     -
   * - west, M4 (y)
     - 41.148
     - ``rst_n``
     -
   * - west, M4 (y)
     - 44.220
     - ``s_axi_rresp[0]``
     -
   * - west, M4 (y)
     - 45.084
     - ``scan_en``
     -
   * - west, M4 (y)
     - 53.340
     - ``test_mode``
     -
   * - west, M4 (y)
     - 74.748 to 128.412
     - the other 113 ``s_axi_*`` pins, ``axi_aresetn`` (120.828) and ``axi_aclk`` (122.940)
     - flow's order
   * - west, M4 (y)
     - 127.644 to 130.716
     - ``scan_out[7:0]``
     - 1, 3, 2, 4, 7, 0, 6, 5 from the south, with eight ``s_axi_wdata`` pins (127.740 to 128.412) between 1 and 3
   * - west, M4 (y)
     - 205.020 to 205.116
     - ``scan_in[1:0]``
     - 1, 0 from the south

Each sample element has a slot of 10.26 um (an eighth of the partition's width)
over the partition that serves it. Element 8p+s of partition p has the slot from
x0 + 10.26s + 0.1 to x0 + 10.26(s+1) - 0.1 um, where x0 is the partition's west
edge.

.. list-table:: Sample pins in the final DEF of runs so36 and so37, all 512 in their element's slot
   :header-rows: 1

   * - partition
     - x of the partition (um)
     - elements
     - sample pins (um)
   * - ``u_part0``
     - 69.120 to 151.200
     - 0 to 7
     - 77.820 to 142.524
   * - ``u_part1``
     - 162.864 to 244.944
     - 8 to 15
     - 171.516 to 236.316
   * - ``u_part2``
     - 256.608 to 338.688
     - 16 to 23
     - 265.308 to 330.012
   * - ``u_part3``
     - 350.352 to 432.432
     - 24 to 31
     - 359.004 to 423.804

Budgets
-------

Port budgets count from the mean clock arrival at the registers of the
level, which the SDC takes from the layout at hand. Flat timing and sign-off
both find the port registers within 25 ps of that mean (see Clocks). Each
budget is the time left to the
outside of the subsystem. The limits marked as the specification's
are locked in sign-off, and the others are the project's.

.. list-table:: Budgets in ``constraints/whitby_bf.func.sdc`` and ``constraints/whitby_bf.shift.sdc``
   :header-rows: 1

   * - interface
     - ports
     - clock
     - mode
     - input delay, max / min
     - output delay, max / min
     - limit
   * - sample bus
     - ``smp_valid``, ``smp_data``
     - ``clk``
     - func
     - 300 / 0 ps
     -
     - the specification's
   * - beam bus
     - ``beam_valid``, ``beam_data``
     - ``clk``
     - func
     -
     - 330 / 0 ps
     - the specification's
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_aclk``
     - func
     - 650 / 0 ps
     - 650 / 0 ps
     - the specification's
   * - scan chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - func
     - 100 / 0 ps
     - 100 / 0 ps
     - project's
   * - scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``axi_aclk``
     - func
     - 740.0 / 0 ps (666.0 / 0 ps at the grade)
     - 740.0 / 0 ps (666.0 / 0 ps at the grade)
     - project's
   * - resets
     - ``rst_n``, ``axi_aresetn``
     - ``clk``, ``axi_aclk``
     - func
     - pin to first synchroniser stage within one ``clk`` period, no hold check
     -
     - project's
   * - every port
     - all but the clocks
     - both at 10 ns
     - shift
     - 3 / 0 ns
     - 3 / 0 ns
     - the specification's
   * - clock pins
     - ``clk``, ``axi_aclk``
     - both
     - func, shift
     - arrivals within 20 ps of each other, either way
     -
     - project's

``test_mode`` and ``scan_en`` are held at 0 in the functional mode and at 1 in
shift, and have no budget. Every input is driven by ``BUFx4_ASAP7_75t_L`` and
every output loads 4 fF (the specification's). The SDC adds 25 ps of setup and
10 ps of hold uncertainty to both clocks, 20 ps more each on paths between
them for the pin skew budget (see Clocks), and derates cells and wires by 5%
each way (10% on the SRAM macros). The budgets of the sample bus, the beam
bus, the AXI4-Lite ports and chains 0 to 7 are the same at both clocks. Those of
chain 8 and the resets follow the period, since the SDC derives them from the
``clk`` period. The scan ports carry no data in the functional mode, so their
budgets there are the project's own. The sign-off configurations of the top
hold them at the same clocks as the SDC, and chain 8 has its own entry ahead of
the 100 ps of chains 0 to 7. That entry is 740 ps in the configuration at the
specification's clock and 665 ps in the grade's, 0.97 ps less than the SDC
gives.

At the specification's clock, the worst setup path inside the subsystem is the
half-period path from the core synchroniser's falling-edge second stage into
the AXI4-Lite block (``u_core_reset.second_n`` to ``u_axi.state[3]``), in
sign-off and in flat timing alike. At the grade, sign-off's worst path runs
from the frame count to a schedule register (``u_status.frame[11]`` to
``gen_schedule[1].u_schedule.exact``), with the sample bus's capture
(``smp_valid`` to ``u_capture.holdoff[1]``) 2.7 ps behind it, and flat
timing's worst lies inside the partitions. Flat timing finds the sample bus's
least margin on the same path as sign-off. The clock gate of the capture
registers opens in every cycle that can accept a beat, whatever ``smp_valid``
is (specification, section Speed grade 1.5 GHz), so ``smp_valid`` does not
reach it. Hold does not depend on the period, and the runs at both clocks read
the same hold slacks.

.. list-table:: Margins left inside the subsystem
   :header-rows: 1

   * - paths, with the worst endpoint
     - slack at 740.7 ps
     - slack at 666.667 ps
     - corner
     - runs
   * - top, setup (``u_core_reset.second_n`` to ``u_axi.state[3]``, half a ``clk`` period), sign-off
     - +61.5 ps
     - +24.5 ps
     - SS
     - so36, so37
   * - top, setup (``u_status.frame[11]`` to ``gen_schedule[1].u_schedule.exact``), sign-off
     - +91.8 ps
     - +17.7 ps
     - SS
     - so36, so37
   * - inputs on ``clk``, setup (``smp_valid`` to ``u_capture.holdoff[1]``), sign-off
     - +94.5 ps
     - +20.5 ps
     - SS
     - so36, so37
   * - inputs on ``clk``, setup (``u_capture.holdoff[1]``), flat
     - +102.1 ps
     - +28.0 ps
     - SS
     - f16, f15
   * - inputs on ``axi_aclk``, setup (``axi_aresetn`` to ``u_axi_reset.first_n``)
     - +161.7 ps
     - +87.7 ps
     - SS
     - f16, f15
   * - outputs on ``clk``, setup (``beam_data[104]``)
     - +175.8 ps
     - +101.8 ps
     - SS
     - f16, f15
   * - outputs on ``axi_aclk``, setup (``scan_out[8]``)
     - +406.4 ps
     - +332.3 ps
     - SS
     - f16, f15
   * - inputs on ``clk``, hold (``u_capture.beat_data[268]``)
     - +5.6 ps
     - +5.6 ps
     - FF
     - f16, f15
   * - inputs on ``axi_aclk``, hold
     - +9.8 ps
     - +9.8 ps
     - FF
     - f16, f15
   * - outputs on ``clk``, hold
     - +26.9 ps
     - +26.9 ps
     - FF
     - f16, f15
   * - outputs on ``axi_aclk``, hold
     - +39.6 ps
     - +39.6 ps
     - FF
     - f16, f15
   * - whole subsystem, setup (``u_axi.state[3]`` at 740.7 ps, ``g_lane[0].u_lane.u_farrow.g_component[0].u_second.high_product[13]`` in a partition at 666.667 ps)
     - +61.6 ps
     - +13.6 ps
     - SS
     - f16, f15
   * - whole subsystem, hold (the sample bus input above)
     - +5.6 ps
     - +5.6 ps
     - FF
     - f16, f15

Flat timing times the related inputs of a gate one at a time, as sign-off does,
since release 1.3. With the router's own model of inputs that switch together,
it read the partition's SLVT cells up to 21 ps slower inside an instance than
in the partition alone.

Clocks
------

At either clock, ``clk`` and ``axi_aclk`` come from one source, ``axi_aclk``
at exactly twice the ``clk`` period, and every rising edge of ``axi_aclk``
coincides with a rising edge of ``clk``. The crossing between them is
synchronous and fully timed (specification, section Clocks and crossings), so
the chip must deliver both pins from that source with this phase.

Flat timing reads both levels' routed netlists and extracted wires as one
design. The figures below are at the clock pins of the flops and SRAM macros,
from the ``clk`` or ``axi_aclk`` pin of ``whitby_bf``. The spread is the
largest distance of a port register's clock arrival from the mean of its
level's registers.

.. list-table:: Flat timing of both levels, the same at both clocks
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
     - runs
   * - ``clk`` insertion (34,252 flops and 36 SRAM clock pins)
     - 367.7 to 423.8 ps, mean 380.5
     - 231.7 to 275.8 ps, mean 246.2
     - at most 650 ps
     - f16, f15
   * - ``clk`` skew
     - 56.2 ps
     - 44.1 ps
     - at most 120 ps
     - f16, f15
   * - ``axi_aclk`` insertion (462 flops)
     - 379.7 to 387.8 ps, mean 383.0
     - 228.5 to 235.8 ps, mean 231.0
     - at most 650 ps
     - f16, f15
   * - ``axi_aclk`` skew
     - 8.2 ps
     - 7.3 ps
     - at most 120 ps
     - f16, f15
   * - ``clk`` mean at the top's registers
     - 387.9 ps
     - 248.9 ps
     -
     - f16, f15
   * - spread of the top's 654 ``clk`` port registers
     - 19.9 ps
     - 9.0 ps
     - within 25 ps
     - f16, f15
   * - ``clk`` mean at each partition's registers
     - 375.6 to 384.5 ps
     - 241.0 to 249.8 ps
     -
     - f16, f15
   * - spread of each partition's 255 to 257 port registers
     - 8.8 ps
     - 9.3 ps
     - within 25 ps
     - f16, f15
   * - ``axi_aclk`` mean at the top's registers
     - 383.0 ps
     - 231.0 ps
     -
     - f16, f15
   * - spread of the top's 99 ``axi_aclk`` port registers
     - 4.9 ps
     - 3.8 ps
     - within 25 ps
     - f16, f15

The insertion splits between the levels as the final stage of each level
reports it:

.. list-table:: Segments of ``clk``
   :header-rows: 1

   * - segment
     - SS
     - FF
     - run
   * - top pin to the four partition clock pins
     - 207.4 to 214.5 ps
     - 133.9 to 141.2 ps
     - so36, so37
   * - partition clock pin to its registers
     - 173.4 to 192.2 ps (skew 18.8 ps)
     - 101.1 to 119.3 ps
     - so34, so35
   * - partition clock pin to its eight banks
     - 176.9 to 192.6 ps
     - 105.4 to 118.8 ps
     - so34, so35
   * - top pin to the top's own registers
     - 365.9 to 404.4 ps (skew 38.5 ps)
     - 237.6 to 262.6 ps
     - so36, so37
   * - top pin to the focus tables
     - 403.8 to 422.7 ps
     - 254.4 to 274.2 ps
     - so36, so37

The specification's clocking plan gave 200 ps to the top and 350 ps to the
partition. At SS the partition pins see the edge up to 14.5 ps after the
200 ps of that plan, and the partition's own tree stays well inside its
350 ps, so every sink sees the edge well inside the 650 ps bound. At SS the
means of the four partitions' registers lie 3.4 to 12.3 ps before the mean at
the top's registers, and at FF on both sides of it (flat timing table).

Sign-off measures each level alone, and at the top it times each partition by
its Liberty view, so the top's figures cover its own registers. The runs at
both clocks read the same figures, and only the limits on the port registers
follow the period:

.. list-table:: Sign-off clock figures
   :header-rows: 1

   * - figure
     - partition
     - top
     - limit at 740.7 ps, at 666.667 ps
     - runs
   * - ``clk`` mean arrival at SS, TT, FF
     - 180.5, 135.2, 110.1 ps
     - 387.8, 299.1, 248.9 ps
     -
     - so34, so35, so36, so37
   * - ``axi_aclk`` mean arrival at SS, TT, FF
     -
     - 383.0, 286.0, 231.1 ps
     -
     - so36, so37
   * - skew
     - 18.7 ps
     - 40.3 ps
     -
     - so34, so35, so36, so37
   * - port registers about the mean, ``clk``, SS
     - 9.3 ps
     - 19.9 ps
     - 37.0 ps, 33.3 ps (5% of the period)
     - so34, so35, so36, so37
   * - port registers about the mean, ``axi_aclk``, SS
     -
     - 4.9 ps
     - 74.1 ps, 66.7 ps (5% of the period)
     - so36, so37
   * - clock slew at TT
     - 33.2 ps
     - 30.5 ps
     - 60 ps, 60 ps
     - so34, so35, so36, so37

At the top, sign-off finds the farthest ``clk`` port register
(``u_capture.beat_data[190]``) 19.9 ps ahead of the mean at SS, within the
25 ps that the specification allows port registers and within sign-off's own
limit of 5% of the period. Flat timing reads the same parasitics as sign-off
(its SPEF of the top equals sign-off's but for the date), finds the same
registers within 19.9 ps of their mean at SS and 9.0 ps at FF, and puts the
mean at the top's registers within 0.1 ps of sign-off's at SS and FF.

Alignment of ``axi_aclk`` to ``clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree stage brings the two clocks to one mean arrival at their
registers with buffers at the root of the earlier one, to within 10 ps at SS
on its own estimates. The difference left after routing is the same at both
clocks:

.. list-table::
   :header-rows: 1

   * - ``axi_aclk`` mean less ``clk`` mean
     - SS
     - TT
     - FF
     - runs
   * - at the top's registers, flat timing
     - -4.9 ps
     -
     - -17.9 ps
     - f16, f15
   * - at the top's registers, sign-off
     - -4.9 ps
     - -13.0 ps
     - -17.8 ps
     - so36, so37

Pin skew
~~~~~~~~

The chip must bring ``clk`` and ``axi_aclk`` to their pins within 20 ps of
each other, either way, at every corner. The constraints time the paths
between the two clocks with that budget on top of the specification's
uncertainty (``constraints/crossing.sdc``: 45 ps of setup and 30 ps of hold
uncertainty on them, in both modes), so sign-off holds the layout to it.
``make pin-skew`` measures the skew that those paths tolerate beyond the
specification's 25 ps and 10 ps, on sign-off's parasitics of each top run, as
the least slack of each kind with the budget taken off. A later ``axi_aclk``
costs hold on paths into ``axi_aclk`` and setup on paths into ``clk``, an
earlier one the other two:

.. list-table:: Pin skew tolerated, run ps1 on the layouts of so36 and so37
   :header-rows: 1

   * - clock, corner
     - ``axi_aclk`` later than ``clk`` by at most
     - ``axi_aclk`` earlier than ``clk`` by at most
     - bound by
   * - 740.7 ps, SS
     - 96.1 ps
     - 81.6 ps
     - hold into ``axi_aclk``; setup into ``axi_aclk``
   * - 740.7 ps, FF
     - 54.6 ps
     - 36.4 ps
     - hold into ``axi_aclk``; hold into ``clk``
   * - 666.667 ps, SS
     - 54.2 ps
     - 44.6 ps
     - setup into ``clk``; setup into ``axi_aclk``
   * - 666.667 ps, FF
     - 54.6 ps
     - 36.4 ps
     - hold into ``axi_aclk``; hold into ``clk``

The least, 36.4 ps for an early ``axi_aclk`` at FF, is on
``u_axi.dwell[7]`` to ``gen_schedule[0].u_schedule.dwell_copy[7]``. The
setup into ``axi_aclk`` at SS is, at both clocks, the half-period path from the
core synchroniser's falling-edge second stage into the AXI4-Lite block
(specification, Clocks and crossings), which also takes any distortion of the
``clk`` duty cycle. Shift mode is held to the same budget by sign-off and was
not measured apart.

The neighbours' 650 ps
~~~~~~~~~~~~~~~~~~~~~~

The specification bounds the insertion delay at 650 ps, and the neighbours are
built to the same bound. It is a ceiling, not a target. Our sinks see the
``clk`` edge well inside it (flat timing table).

A neighbour's budgets count from its own port registers, as ours do. If the
chip delivered the same edge to our ``clk`` pin and to a neighbour's clock pin,
the two references would differ by the difference of the two blocks' mean
register arrivals. For a neighbour whose registers see the edge at the bound,
that is 650 ps less our mean at the top's registers, some 260 ps of the 300 ps
of the sample bus, which cannot absorb it together with the channelizer's
clock-to-output delay and the wire. Every minimum delay is 0, so an offset the
other way costs hold margin instead. The chip's tree therefore balances the
port registers of Whitby-BF and its neighbours rather than the pins. In
practice our ``clk`` pin is fed earlier than the neighbour's by the
neighbour's mean register arrival less ours (our means at SS and FF are in the
flat timing table). That difference is not the same at SS and FF, so a fixed
offset between the pins leaves a remainder at one corner, which counts against
the budgets.

Power
-----

The supply pins are VDD and VSS on M9, 80 straps each, 1.6 um wide and running
north to south from y = 1.071 to 212.769 um. A VSS and a VDD strap form a pair
1.1 um apart, and the pairs repeat every 5.4 um, with VSS centred at
x = 3.08 + 5.4k um and VDD at x = 5.78 + 5.4k um for k = 0 to 79 (final DEF,
runs so36 and so37). The chip's grid connects to these straps. No signal is routed on M8
or M9.

.. list-table:: Top grid, from ``flow/whitby_bf/settings.tcl`` and ``flow/whitby_bf/pdn.tcl``
   :header-rows: 1

   * - layer
     - where
     - width (um)
     - gap in the pair (um)
     - pitch (um)
     - placement
   * - M1, M2
     - standard cell rows
     - 0.018
     -
     - 0.54
     - on the rows' supply rails
   * - M5
     - core
     - 0.12
     - 0.072
     - 5.4
     - offset 0.3
   * - M6
     - core
     - 0.288
     - 0.096
     - 5.4
     - offset 0.513
   * - M7
     - core
     - 0.544
     - 0.096
     - 10.8
     - offset 1.0
   * - M7
     - over each partition
     - 0.544
     - 0.096
     - 5.4
     - one pair centred on the middle of the partition's M6 pins
   * - M8
     - whole die
     - 0.8
     - 0.5
     - 2.7
     - centred on the partitions' pin rows
   * - M9
     - whole die, supply pins
     - 1.6
     - 1.1
     - 5.4
     - offset 2.0
   * - M5
     - over each focus table
     - 0.12
     - 0.072
     - 5.4
     - offset 1.5, clear of the table edges

A partition has M1 and M2 rails every 0.54 um, M5 straps as at the top, and
M6 straps (0.288 um, 0.096 um apart, every 5.4 um) that are its supply pins.
There are 34 VDD and 34 VSS pins running east to west from x = 1.08 to 81.0 um,
with VSS centred at y = 1.593 + 5.4k um and VDD at y = 1.977 + 5.4k um in the
partition (abstract LEF of runs so34 and so35, read back in run h9). Sign-off feeds each
partition pin at its middle, so the top grid puts an M7 pair on the middle of
every pin and an M8
pair over every pin row.

Static IR drop is solved from ideal supplies at each level's own pins (M6 in
the partition, M9 at the top), and the top takes each partition's current at
its pins. The specification shares the 2% per rail as 1% in the partition and
1% at the top. The chip's own drop down to the M9 straps is not part of these
figures.

.. list-table:: Static IR drop (estimates, see Estimates and gaps)
   :header-rows: 1

   * - level
     - clock
     - VDD
     - VSS
     - worst point
     - limit
     - run
   * - ``bf_partition``
     - 740.7 ps
     - 0.71% (4.94 mV)
     - 0.72% (5.05 mV)
     - bank ``g_bank[5]``
     - 1%
     - so34
   * - ``bf_partition``
     - 666.667 ps
     - 0.75% (5.26 mV)
     - 0.77% (5.38 mV)
     - bank ``g_bank[5]``
     - 1%
     - so35
   * - ``whitby_bf``
     - 740.7 ps
     - 0.80% (5.60 mV)
     - 0.83% (5.84 mV)
     - over ``u_part3`` (VDD) and ``u_part2`` (VSS)
     - 1%
     - so36
   * - ``whitby_bf``
     - 666.667 ps
     - 0.87% (6.07 mV)
     - 0.90% (6.32 mV)
     - over ``u_part3`` (VDD) and ``u_part2`` (VSS)
     - 1%
     - so37

At each clock, the worst drops of the two levels add to less than the 2%, and
as they lie in different places, their sum is a bound. The drop at the grade
takes the macros' power at the specification's figures, which hold at the
specification's clock, and so leaves out the macros' extra draw at the grade
(specification, section Speed grade 1.5 GHz).

Power is taken at TT in the functional mode with the activity of the top-level
testbench's workload run (``test=workload``). The run takes 8,590 ns with
``clk`` at 0.74 ns for the specification's clock and 7,731 ns with ``clk`` at
0.666 ns for the grade. The activity comes from a simulation without cell
delays, so glitch power is left out.

.. list-table:: Power of the workload run (estimates, see Estimates and gaps)
   :header-rows: 1

   * - share
     - partition, 740.7 ps, so34
     - partition, 666.667 ps, so35
     - top, 740.7 ps, so36
     - top, 666.667 ps, so37
   * - clock network
     - 4.62 mW
     - 5.13 mW
     - 3.24 mW
     - 3.59 mW
   * - registers
     - 16.50 mW
     - 18.33 mW
     - 4.95 mW
     - 5.49 mW
   * - other logic
     - 12.08 mW
     - 13.41 mW
     - 2.11 mW
     - 2.34 mW
   * - macros
     - 50.28 mW (eight banks)
     - 53.53 mW (eight banks)
     - 365.03 mW (four partitions at 83.48 mW each, four focus tables)
     - 394.38 mW (four partitions at 90.41 mW each, four focus tables)
   * - leakage, included above
     - 1.08 mW
     - 1.08 mW
     - 0.53 mW
     - 0.53 mW
   * - total
     - 83.48 mW
     - 90.41 mW
     - 375.31 mW
     - 405.81 mW
   * - supply current at the typical 0.70 V, derived from the total and not measured
     -
     -
     - about 0.54 A
     - about 0.58 A

Resets and frame alignment
--------------------------

A radio unit carries 16 subsystems whose partial beams the combiner adds, so
all 16 must count the same frames and apply every schedule change in the same
frame. The rules are in the specification (sections Resets and Schedules):

- All 16 ``rst_n`` pins are released from one chip register.
- ``rst_n`` is held low for at least 8 ``clk`` cycles, and ``axi_aresetn`` for
  at least 4 ``axi_aclk`` cycles.
- The first beat (``smp_valid``) comes at least 8 cycles after the release. A
  subsystem accepts beats sampled at edge m+6 or later, where m is the first
  edge at which it samples ``rst_n`` high, and ignores earlier ones without
  counting them as dropped. The 8 cycles therefore also cover a subsystem that
  samples the release one edge later than the others.
- When one subsystem is reset, all 16 are reset before schedules are armed
  again, because a lone core reset restarts that subsystem's frame count.
- Software writes CTRL, LENGTH and DWELL, then writes the same future frame
  number to START of that user in every subsystem. The arm applies at the first
  decided frame F+1 with (F+1 - START) mod 2^32 < 2^31. A beat sampled at least
  4 ``clk`` cycles after the START write response always sees the arm, so START
  lies far enough ahead that every write response comes at least 4 ``clk``
  cycles before the beat of frame START-1.
- STATUS.LATE_START is set in a subsystem whose arm applied at another frame,
  and FRAME reads its frame count, so software can compare the 16.
- ``beam_valid`` follows ``smp_valid`` by 36 cycles in every subsystem and for
  every frame.
- An AXI reset disarms every user, and the next frame that a beat decides has
  every user inactive unless an arm applies there. Software arms all 16 again
  with a common START after the reset.

.. list-table:: Reset pins
   :header-rows: 1

   * - pin
     - synchroniser clock
     - minimum low
     - first stage
     - pin to first stage, SS
     - slack to the bound at 740.7 ps, at 666.667 ps
     - runs
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - ``u_core_reset.first_n``
     - 173 ps
     - +130.5 ps, +56.5 ps
     - so36, so37
   * - ``axi_aresetn``
     - ``axi_aclk``
     - 4 ``axi_aclk`` cycles
     - ``u_axi_reset.first_n``
     - 147 ps
     - +161.3 ps, +87.3 ps
     - so36, so37

The functional SDC bounds the wire from each reset pin to its first stage to
one ``clk`` period and gives the reset pins no hold check, since the
synchronisers take any arrival. Each delay above is the arrival at the first
stage less the input's external delay, read from the path report of the top's
sign-off (functional mode, SS), and is the same at both clocks. Most of each
delay is hold padding with delay cells that scan shift needs. The sign-off counts the arrival
from the clock edge at the register that the input delay refers to, so the
bound also takes in that register's clock arrival, and its slack shrinks with
the period.

Scan
----

Every flop of the design but the core synchroniser's falling-edge second stage
(``u_core_reset.second_n``) is a scan flop, and the chains are stitched after
placement and again by clock leaf once the clock tree is built. The
falling-edge stage is on no chain, and the third register takes its place
behind the first stage (specification, section Scan). The spare
flops have their clock and scan pins tied and stay out of the chains (see
Spare cells and revision). In scan shift ``test_mode`` and
``scan_en`` are both 1 and both clocks run at 10 ns (100 MHz). ``scan_en`` selects the scan inputs and opens every clock
gate. ``test_mode`` bypasses both reset synchronisers, so the tester drives
``rst_n`` and ``axi_aresetn`` directly on the shift clock. Both controls are
static buffered nets and never registered. No chain crosses clocks, so there
are no lock-up latches.

Top chain k (0 to 7) runs from ``scan_in[k]`` through chain k of ``u_part0``,
``u_part1``, ``u_part2`` and ``u_part3``, then through a band of the top's
``clk`` registers from east to west, to ``scan_out[k]``. Chain 8 holds the
``axi_aclk`` registers and is timed on ``axi_aclk``. In a partition, chain k
runs from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east edge.
Every scan flop passes QN to the next scan input, so a chain of odd parity
(flops plus inverters) gives at ``scan_out`` the complement of the bits shifted
in.

.. list-table:: Chains of the final netlists, scan shift check in the run of so34 to so37
   :header-rows: 1

   * - top chain
     - ports
     - partition chain length
     - top registers
     - length
     - parity
     - bits checked
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 4 x 964
     - 428
     - 4,284
     - 0
     - 1,024
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 4 x 963
     - 427
     - 4,279
     - 1
     - 1,034
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 4 x 964
     - 428
     - 4,284
     - 0
     - 1,024
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 4 x 963
     - 427
     - 4,279
     - 1
     - 1,034
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 4 x 964
     - 428
     - 4,284
     - 0
     - 1,024
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 4 x 963
     - 427
     - 4,279
     - 1
     - 1,034
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 4 x 964
     - 427
     - 4,283
     - 1
     - 1,026
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 4 x 963
     - 427
     - 4,279
     - 1
     - 1,034
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     -
     - 462 (``axi_aclk``)
     - 462
     - 0
     - 8,668

A partition's even chains hold 964 flops (parity 0) and its odd chains 963
(parity 1). Every chain keeps the ports, length and parity of release 1.2, and
the top's chains pass through the four partitions first. Each level holds
release 1.2's chains in a frozen chain table (``flow/<level>/scan_chains.tsv``,
written by ``flow/freeze_tables.py`` from release 1.2's scan shift chain
tables), which gives every chain its count of own registers, its length and its
parity. The stitch after placement fills each chain's band of the top's 3,419
``clk`` registers on chains to the table's count (427 or 428), in the order of
the ``scan_in`` pins from south to north, and the scan shift check fails a
netlist whose chains differ from the table.

The stitch stage after placement writes a first order of the flops within a
chain to ``build/<level>/stitch/scan_order.tsv``, but the clock stage then
orders the flops of each chain again by clock leaf, so that consecutive flops
mostly share one, and writes the final order to
``build/<level>/cts/scan_order.tsv`` (chain, position from ``scan_in``,
instance). Test patterns must follow that file,
not the stitch stage's. Hold repair comes later and adds cells on the chain nets
without changing the order.

The scan shift check simulates each level's final netlist without cell delays,
shifts random bits through every chain and compares them at ``scan_out``. It
found no mismatch on any chain of either level.

.. list-table:: Scan shift
   :header-rows: 1

   * - figure
     - partition
     - top
     - runs
   * - hops between consecutive flops on one clock leaf, final order (as stitched after placement)
     - 7,436 of 7,700 (5,597)
     - 3,613 of 3,872 (2,568)
     - the run of so34 to so37, clock stage
   * - bits checked on each chain
     - 1,024 to 1,026
     - as in the chains table
     - the run of so34 to so37
   * - setup at SS, shift mode (sign-off, the same at both clocks)
     - +6.75 ns
     - +4.83 ns
     - so34, so35, so36, so37
   * - hold at FF, shift mode (sign-off, the same at both clocks)
     - +10.0 ps
     - +6.8 ps
     - so34, so35, so36, so37

The top's least setup in shift is the half-period path from the falling-edge
stage to the third register (``u_core_reset.second_n`` to
``u_core_reset.third_n``).

No test patterns or fault coverage have been produced, and there is no
constraint for the capture mode. Equivalence of the netlists with the RTL is
proved with ``scan_en`` at 0 only.

Partition abstract
------------------

``make abstract-bf_partition`` writes the partition's LEF and one Liberty view
per corner (SS, TT, FF) from the final, routed partition (``flow/abstract.tcl``).
The views in use were written at the build's clock, 666.667 ps, from the
partition's layout of runs so34 and so35, and the top was built with them and
signed off with them at both clocks (runs so36 and so37). The hand-off writes
the partition's views again for each set at the set's clock (see Handoff
views).

- The LEF is a block of 82.08 x 181.44 um with 261 signal pins and the VDD
  and VSS pins on M6. It obstructs M1 to M6 over the whole area, so the top
  crosses the partition on M7 and meets it only at its pins.
- Each Liberty view is written in a session with only its own corner loaded,
  from the functional SDC without the port drivers, with the clock tree
  propagated and the wires extracted, so every arc holds the clock's insertion
  delay. There is no view of the shift mode, and the top times shift with the
  same views.

Every functional partition port is registered next to its pin, and the period
of a boundary path is split as 60% outside the partition and 40% inside. The
scan ports have taken the same split since release 1.2, because the chains run
from partition to partition. The budgets count from the partition's mean clock
arrival at its registers (sign-off clock figures). In shift, every port has
3 ns each way at 10 ns.

.. list-table:: Partition boundary budgets in the functional mode
   :header-rows: 1

   * - clock
     - outside (input and output delay, max / min)
     - inside
   * - 740.7 ps
     - 444.4 / 0 ps
     - 296.3 ps
   * - 666.667 ps
     - 400.0 / 0 ps
     - 266.7 ps

.. list-table:: Partition pins in the abstract LEF of runs so34 and so35, by edge from west to east and from south to north
   :header-rows: 1

   * - edge, layer
     - position (um)
     - pins
     - functional budget
   * - south, M5 (x)
     - 2.172
     - ``test_mode``
     - static
   * - south, M5 (x)
     - 28.188
     - ``rst_n``
     - input, 60% outside
   * - south, M5 (x)
     - 32.604 to 44.604
     - ``seed_data[63:0]`` in the flow's order, with ``seed_valid`` (38.652), ``seed_lane[1:0]`` (38.844 and 39.132, 0 first), ``seed_half`` (39.420) and ``scan_en`` (40.956) among them, and ``clk`` between ``scan_en`` and ``seed_data[2]`` (41.052)
     - input, 60% outside, ``scan_en`` static
   * - south, M5 (x)
     - 41.004
     - ``clk``
     - fixed, at the middle of the edge, one track (0.048 um) from ``scan_en`` and ``seed_data[2]``
   * - south, M5 (x)
     - 47.292 to 55.164
     - ``psum_data[39:0]`` in the flow's order, with ``psum_lane[1:0]`` (51.516 and 51.804, 1 first), ``psum_valid`` (52.380) and ``psum_clamp`` (54.972) among them
     - output, 60% outside
   * - north, M5 (x)
     - 13.308 to 23.100
     - ``smp_data[63:0]`` (elements 0 to 3)
     - input, 60% outside
   * - north, M5 (x)
     - 44.316
     - ``smp_valid``
     - input, 60% outside
   * - north, M5 (x)
     - 54.876 to 63.612
     - ``smp_data[127:64]`` (elements 4 to 7)
     - input, 60% outside
   * - west, M4 (y)
     - 2.172 to 2.652
     - ``scan_in[7:2]``, 7 to 2 from the south
     - input, 60% outside
   * - west, M4 (y)
     - 179.100 to 179.196
     - ``scan_in[1:0]``, 1 first
     - input, 60% outside
   * - east, M4 (y)
     - 101.724 to 104.796
     - ``scan_out[7:0]``, 1, 3, 2, 4, 7, 0, 6, 5 from the south
     - output, 60% outside

The budgets are those of ``constraints/bf_partition.func.sdc``. Within each
group the bits stand in the flow's order, and the LEF gives each pin's exact
place. The positions equal those of the partition's final DEF. The flow keeps
the pins that it places two tracks apart from each other but not from the
hand-placed ``clk``, so ``scan_en`` and ``seed_data[2]`` stand on the tracks
next to it.

Spare cells and revision
------------------------

Both levels carry clusters of spare cells in their base layers, so that a fix
after tape-out needs new metal and vias only (specification, section Spare
cells). A cluster holds 14 cells and the tie cell that holds their inputs low.
The spares are placed after global placement, marked dont_touch and locked, and
take no part in the clock trees or the scan chains. The final stage of each
level checks that every spare is tied and stands where placement put it, and
measures the Manhattan distance from every register to the centre of the
nearest cluster:

.. list-table:: Spare cells in the final layouts (``spares.rpt`` of the final stage)
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area
     - share of the standard-cell area
     - reach of the farthest register
     - bound
     - run
   * - ``bf_partition``
     - 80
     - 1,200
     - 123.64 um2
     - 1.90%
     - 16.05 um
     - 20 um
     - so34, so35
   * - ``whitby_bf``
     - 40
     - 600
     - 61.82 um2
     - 2.40%
     - 26.74 um
     - 35 um
     - so36, so37

The subsystem holds 1,200 spare cells in each partition and 600 at the top. The
top keeps release 1.2's 39 clusters, which placement reads from a frozen table,
and the reach pass of placement added one more for a distant register (cluster
023_003, for a register 33.4 um from the nearest cluster), so the top has 40
clusters (place stage, in the run of so36 and so37).

The ID register reads ``0x574246`` in bits 31 to 8 and the revision in bits 7
to 0, ``0x01`` in releases 1.1 to 1.4 (Whitby-BF interface). Each of the eight revision
bits has a tie-high and a tie-low cell side by side at the top
(``u_axi.u_revision.g_bit[n].u_high`` and ``u_low``), and only the cell that
gives the bit's value drives the read logic. The final stage of the top found
the eight pairs with one cell of each connected (runs so36 and so37). A revision moves
each changed bit's net to the other cell of its pair, so software can tell a
block changed in metal from the original by reading ID. Such a change alters
the block's GDS, netlists and parasitics but leaves the outline and every cell
where it is, and its hand-off views must be built and read back again.

Estimates and gaps
------------------

These figures rest on views or samples that are not complete, and are
estimates:

- The SRAM macros (``fakeram7_128x64`` banks and ``fakeram_256x128`` tables)
  have a typical timing view only. Every path into or out of a macro at SS and
  FF is timed on that view with twice the cells' derate, and sign-off marks
  those paths as estimates. The clock insertion figures end at the macros'
  clock pins and depend on the macros' views only through the load of those
  pins.
- Power and IR drop take the macros' power from their views and from the
  specification's figures (2.5 mW per bank and 4 mW per table), and leave out
  glitch power. The power and IR tables above are estimates.
- DRC ran on a sample of windows (table below). The rest of the die was not
  checked. Markers in the rules that stock blocks break too are not judged, and
  the macros are taken as their LEF pins.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no devices, and at the top it traced the partitions
  to their pins without looking inside.
- The macros have no layout, so their cells in the merged GDS are empty.
- The kit has no antenna rules, and antennas were not checked.
- One set of RC rules serves the slow and the fast corner, so the extracted
  wire capacitance is the same at every corner.

.. list-table:: Samples and extraction at sign-off, the same at both clocks
   :header-rows: 1

   * - figure
     - partition
     - top
     - runs
   * - DRC windows checked
     - 36 of 171
     - 194 of 968
     - so34, so35, so36, so37
   * - rules with markers that stock blocks break too, not judged
     - 11
     - 15
     - so34, so35, so36, so37
   * - extracted wire capacitance, every corner
     - 31.88 pF
     - 29.44 pF
     - so34, so35, so36, so37

Not measured: dynamic IR drop, the chip's drop down to the M9 straps, test
patterns and fault coverage, and timing in a capture mode.

Handoff views
-------------

``make handoff`` writes the views that the chip team integrates, in one set
for each clock that the release signs off:

.. list-table:: Hand-off sets
   :header-rows: 1

   * - folder
     - clk
     - axi_aclk
   * - ``build/handoff/spec``
     - 740.7 ps, the specification's clock
     - 1,481.4 ps
   * - ``build/handoff/grade``
     - 666.667 ps, the 1.5 GHz grade
     - 1,333.334 ps

Each set holds:

- the merged GDS of ``whitby_bf`` with the partitions' GDS in it,
- a LEF abstract of ``whitby_bf``,
- Liberty views of ``whitby_bf`` at SS, TT and FF in each mode (func, shift),
  each written in a session of its own,
- the final netlists of ``whitby_bf`` and ``bf_partition``,
- SPEF of both levels, one file for every corner,
- the SDC of each mode and corner as an integrator reads it,
- the partition abstract, with its LEF and its Liberty views at SS, TT and FF,
- a ``README`` that names the set's clocks, and ``contents.sha256``.

The GDS, the LEF files, the netlists and the SPEF come from the final layouts
alone. They are written once, into ``build/handoff/layout``, and are the same
files in both sets. The Liberty views and the SDC of a set are written with
``CLK_PERIOD_PS`` at the set's clk period, so a set must be used with its own
clock. In the SDC the clock periods stand as numbers, and the port budgets
count from the clock arrivals of the final layout. A set is built again when
the layouts, the constraints, the scripts or its period change.

``make handoff-check`` reads both sets back, each at its own clock. It times
the subsystem's Liberty view in a wrapper and the netlists with their SPEF read
flat, in every mode and corner, and compares the two. For reference, the flat
netlists are also timed with the project's SDC, as flat timing reads them, and
the routed top with the partition's views. Every reading runs at the set's
``CLK_PERIOD_PS`` and must time clk at the set's period. It reads the
partition's LEF into the partition's final database and compares its outline,
its pins (names, directions, layers, shapes and edges), its supply pins and its
obstructions with that layout and with the abstract held in the top's database.
The reports are in ``build/handoff/<set>/check``. Each view, what it contains
and where its figures come from is listed in the record of run h1.

Both sets passed the read-back in every mode and corner (run h9). Hold does not
depend on the period, and the LEF checks read the same layout in both sets:

.. list-table:: Hand-off read-back
   :header-rows: 1

   * - figure
     - set ``spec`` (740.7 ps)
     - set ``grade`` (666.667 ps)
     - run
   * - least port slack, netlists flat, setup at SS
     - +96.2 ps (sample bus)
     - +22.1 ps (sample bus)
     - h9
   * - least port slack, netlists flat, hold at FF
     - +9.3 ps (beam bus)
     - +9.3 ps (beam bus)
     - h9
   * - Liberty view against the flat netlists, largest difference (the check allows 5 ps)
     - 1.8 ps at SS, ``scan_in`` on ``clk``
     - 1.8 ps at SS, ``scan_in`` on ``clk``
     - h9
   * - partition LEF: outline, pins and supply pins against the final layout and the top's abstract
     - equal: 82.08 x 181.44 um, 263 pins in 329 shapes, 34 VDD and 34 VSS pins on M6
     - equal, as in the set ``spec``
     - h9
   * - partition LEF: obstructions
     - the whole outline on M1 to M6 and the six Vt layers, the layers that the layout occupies
     - as in the set ``spec``
     - h9
