Run hc1: hold cells of release 1.2 by the paths they serve
==========================================================

Hold repair in the flow puts in buffers named ``hold<N>`` (BUFx2 and BUFx4 in
RVT, two HB1xp67 at the top). Release 1.2 holds 4,339 of them in the partition
(353.6 um2, 5.2% of its cell area) and 6,376 at the top (547.0 um2, 18.4% of
the top's cell area, outside the partitions). We counted them on the release
1.2 layouts (so16 to so19 rebuilt them with equal cells) to learn which paths
take them and whether the hold check needs them, before any layout change.

``make hold-census`` reads each level's ``final.odb`` and times it on
extracted wires as ``flow/final.tcl`` does, once in each sign-off mode (func
with its case analysis, shift with ``scan_en`` and ``test_mode`` at 1), at FF,
SS and TT. For each hold cell it follows the output through buffers and
inverters to the pins it leads to, and the input back to the first driver that
is no buffer, and takes the worst hold path through the cell at each mode and
corner. The slack without the cell is that path's slack less the delays of the
hold cells on it. The check that needs the cell is the one with the lowest
slack without it, and its cause is one of:

- check: the slack without the path's hold cells is below 0 ps;
- margin: it lies between 0 and the flow's hold margin (8 ps);
- estimate: it is at or above the margin, so the cell was owed to the parasitics
  of an earlier stage, not to the extracted check.

The derates' share (OCV) is the capture less launch clock term with
reconvergence credit, against the same path timed again without derates.
``make power-groups`` sums the sign-off's power per instance into groups,
with the clock network traced from the clock ports in the final netlist.

Groups
------

.. list-table:: Partition (``bf_partition``), 4,339 hold cells
   :header-rows: 1

   * - group
     - hold cells
     - area (um2)
     - endpoints
     - check that needs them
     - worst slack (ps)
     - median slack without (ps)
     - check / margin / estimate
   * - sample_inputs
     - 65
     - 4.8
     - 64
     - FF, func and shift alike
     - +16.3
     - +9.9
     - 0 / 22 / 43
   * - axi_inputs
     - 0
     -
     -
     -
     -
     -
     -
   * - scan_hops
     - 1,694
     - 130.8
     - 1,485
     - FF (1,671), TT (23)
     - +14.7
     - +5.4
     - 443 / 796 / 455
   * - partition_pins
     - 196
     - 16.7
     - 69
     - FF
     - +18.3
     - -10.1
     - 194 / 2 / 0
   * - inside_unit
     - 2,384
     - 201.4
     - 1,114
     - FF
     - +14.5
     - -4.0
     - 1,785 / 169 / 430
   * - other
     - 0
     -
     -
     -
     -
     -
     -

.. list-table:: Top (``whitby_bf``), 6,376 hold cells
   :header-rows: 1

   * - group
     - hold cells
     - area (um2)
     - endpoints
     - check that needs them
     - worst slack (ps)
     - median slack without (ps)
     - check / margin / estimate
   * - sample_inputs
     - 2,633
     - 234.9
     - 514
     - FF, func and shift alike
     - +29.9
     - -33.9
     - 2,629 / 1 / 3
   * - axi_inputs
     - 121
     - 11.7
     - 58
     - FF
     - +11.9
     - -18.0
     - 115 / 2 / 4
   * - scan_hops
     - 1,222
     - 98.9
     - 890
     - FF (1,151), TT (71)
     - +12.3
     - +4.6
     - 557 / 445 / 220
   * - partition_pins
     - 69
     - 5.4
     - 69
     - FF
     - +35.2
     - +28.5
     - 0 / 0 / 69
   * - inside_unit
     - 2,324
     - 195.6
     - 1,080
     - FF
     - +17.4
     - +2.8
     - 1,268 / 535 / 521
   * - other
     - 7
     - 0.7
     - 2
     - FF, shift only
     - +30.2
     - -24.2
     - 7 / 0 / 0

Every group's worst check is at FF, and func and shift time it alike except
for the top's reset pins, which func leaves without a hold check. The seven
cells in ``other`` are on ``rst_n`` (3) and ``axi_aresetn`` (4) into the first
stage of their synchronisers, which shift times as data.

Causes
------

Medians over each group's endpoints, at the check that needs them (ps):

.. list-table::
   :header-rows: 1

   * - level, group
     - capture less launch
     - CRPR credit
     - OCV share
     - uncertainty
     - library hold
     - hold cells' delay
     - slack
   * - partition, sample_inputs
     - 20.6
     - 0
     - 11.1
     - 10
     - 6.0
     - 12.1
     - 21.9
   * - partition, scan_hops
     - 17.9
     - -7.6
     - 5.9
     - 10
     - 7.0
     - 15.7
     - 22.6
   * - partition, partition_pins
     - 19.5
     - 0
     - 11.1
     - 10
     - 5.2
     - 40.4
     - 30.5
   * - partition, inside_unit
     - 18.3
     - -3.6
     - 8.1
     - 10
     - 50.0
     - 29.4
     - 25.4
   * - top, sample_inputs
     - 30.6
     - 0
     - 22.8
     - 10
     - 6.7
     - 74.7
     - 41.3
   * - top, axi_inputs
     - 29.5
     - 0
     - 22.4
     - 10
     - 4.3
     - 32.9
     - 16.1
   * - top, scan_hops
     - 33.3
     - -18.7
     - 9.1
     - 10
     - 6.2
     - 18.3
     - 24.8
   * - top, inside_unit
     - 37.3
     - -8.8
     - 16.3
     - 10
     - 6.0
     - 39.4
     - 41.3

- Port inputs. The minimum input delay is 0 ps from a register's clock
  arrival near the mean (``at_mean_arrival``), so the launch takes that
  register's early clock and the capture its own late clock, with no common
  path to give credit. At FF the whole insertion (about 110 ps in the
  partition, 210 to 245 ps at the top) is derated both ways, which costs 11 ps
  in the partition and 23 ps at the top. The top's ``smp_data`` ports (512)
  carry 2,629 cells, mostly 5 per port (311 ports), with 4 (66) or 6 (135).
  At the worst one (``smp_data[418]``) the capture clock is 32.9 ps after the
  launch, of which 22.9 ps is OCV, and the 4 cells add 66.6 ps. Those paths end
  41 ps above zero at the median, so they hold more delay than the check and
  margin ask. In the partition the same ports need no cell (64 of 64 endpoints
  at or above 0 ps without them), while the seed ports (``seed_data``,
  ``seed_lane``, ``seed_half``) need 193 cells on 67 endpoints.
- Memory inputs. The memories' Liberty gives a hold of 50 ps on every input.
  In the partition 1,804 cells (158.0 um2) serve 583 pins of the eight banks,
  and 1,783 of them are needed by the check. At the top the focus tables take
  751 cells (63.3 um2) on 300 pins, 716 needed.
- Register to register. Inside a unit the check needs few cells in the
  partition (2 of 580) and about a third at the top (552 of 1,573, mostly into
  ``u_access.write_data`` (304) and ``gen_south.u_south_port`` (209)). The rest are owed
  to the margin or to earlier parasitics.
- Scan hops. A hop from a register's QN to the next SI has no logic, and the
  check needs its cells in 443 of 1,694 (partition) and 557 of 1,222 (top).
  The others sit within 8 ps or above. Most hops hold one cell (1,242 and 633),
  and the top has 85 with three to five.
- Partition pins at the top. The 69 cells on ``psum_*`` into the south ports
  are all above the margin without their cells (median +28.5 ps). They came in
  at global route, where the partitions' timing views were read on estimated
  wires.

By stage, the clock stage put in 2,911 of the partition's cells and 3,572 of
the top's. The rest came at global route (686 and 2,804) and detailed route
(742, partition only). Across both levels, 3,717 of 10,715 cells (1,917 in
the partition, 1,800 at the top) are not needed by the check, and 1,745 of
those are at or above the margin without them.

The partition has 181 HB1xp67 cells not named ``hold``: 174 at a port and 7
``rebuffer`` cells on register outputs. The top has 207: 133 at a port and 74
away from the ports (``rebuffer`` and ``load_slew``, among them load buffers on
``u_part3/scan_out``).

Power by group
--------------

From the sign-off's per-instance power of the release 1.2 clean run (so16 to
so19, TT, workload ``test=workload``), in mW. The top's rows are its own cells,
since its table gives the partitions zero.

.. list-table::
   :header-rows: 1

   * - group
     - partition, 740.7 ps
     - partition, 666.667 ps
     - top, 740.7 ps
     - top, 666.667 ps
   * - memories
     - 30.284
     - 33.534
     - 15.110
     - 16.731
   * - registers and clock gates
     - 16.494
     - 18.325
     - 4.989
     - 5.542
   * - clock network (258 and 320 buffers)
     - 4.585
     - 5.094
     - 3.180
     - 3.534
   * - hold cells
     - 0.519 (0.8%)
     - 0.577 (0.8%)
     - 2.207 (8.0%)
     - 2.453 (8.0%)
   * - combinational
     - 12.127
     - 13.470
     - 2.057
     - 2.284
   * - total of the table
     - 64.009
     - 71.000
     - 27.543
     - 30.543
   * - leakage, within the total
     - 1.096
     - 1.096
     - 0.543
     - 0.543

The totals of the table equal the sign-off's internal, switching and
leakage figures. The sign-off's power figure is 20.0 mW higher for the
partition (84.0 and 91.0 mW), and for the top it also holds the four
partitions and 16.0 mW more (379.6 and 410.5 mW). Both differences are under
``macro_power_mw`` and are not in the per-instance table. At the top, the
hold cells draw more than the top's other combinational cells, since the
sample chains switch with the data.

Runs
----

At 818a916 of this branch, on the release 1.2 layouts in ``build/`` with
``CLK_PERIOD_PS=666.667``:

::

  make hold-census THREADS=4
  CENSUS bf_partition: 4339 hold cells, sample_inputs 65, axi_inputs 0, scan_hops 1694, partition_pins 196, inside_unit 2384, other 0
  CENSUS whitby_bf: 6376 hold cells, sample_inputs 2633, axi_inputs 121, scan_hops 1222, partition_pins 69, inside_unit 2324, other 7
  make test-hold-census THREADS=4
  the census refused an open hold cell, a missing section, an unparsed line, a missing file and a wrong count, as it must
  make power-groups SIGNOFF_POWER=<release 1.2 clean run>/build/signoff
  make test-power-groups
  power_groups.py refused an unparsed line and a missing file, as it must

The census took 96 s for both levels. Its files are
``build/<level>/census/hold_cells.tsv`` (one row per cell) and
``hold_census.rpt``, with the worst endpoint of each group, notes by port,
hop and unit, and the cells in ``other`` by name.

What was not checked
--------------------

- The slack without a cell subtracts the hold cells' delays on the path. We did
  not time the layout with the cells taken out, so the changes in load, slew
  and wire are not in the figure.
- Each cell is judged by the worst path through it. A cell on several paths is
  counted once, at its worst.
- The timer is the flow's, on the flow's extraction. The sign-off's timer was
  not run, and flat timing of both levels was not read. The top's cells on
  partition pins are timed against the partitions' timing views.
- The launch of a path from a register is derived from the path's skew term.
  For a partition pin it is the partition's clock pin, so the capture less
  launch figure of ``partition_pins`` (127.5 ps) includes the partition's own
  tree.
- Only the grade's constraints (666.667 ps) were timed. A hold check between
  edges of the same clock does not depend on the period, but the ``clk`` to
  ``axi_aclk`` pairs were not timed again at 740.7 ps.
- The power sums use the sign-off's TT workload activity as it is. The 20.0 mW
  and 16.0 mW under ``macro_power_mw`` were not traced.
