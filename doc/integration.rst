Integration notes
=================

These notes are for the chip team that places Whitby-BF beside its
channelizer and combiner neighbours. The function and timing are in the
specification, and ports and registers in the interface specification.

Outline and pins
----------------

The subsystem is a rectangle of 434.592 x 213.84 um (92,933 um2), about twice
as wide as tall, fixed at RTL freeze. Each partition is 82.08 x 181.44 um
(14,893 um2), which places its cells at 62.8% of the core.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - order
   * - north
     - ``smp_valid``, ``smp_data[511:0]``
     - element e (bits 16e+15:16e) over the partition that serves it, elements 0 to 31 from west to east
   * - south
     - ``beam_valid``, ``beam_data[127:0]``, ``clk``
     - ``clk`` under the gap between ``u_part1`` and ``u_part2``; the beam bus beside it
   * - west
     - AXI4-Lite, ``axi_aclk``, ``rst_n``, ``axi_aresetn``, ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - grouped by interface

Signal pins are on M5 on the north and south edges and on M4 on the west
edge, and the subsystem routes up to M7. M8 and M9
carry VDD and VSS straps. The M9 pairs (1.6 um wide, every 5.4 um) are the
subsystem's supply pins, to which the chip's grid connects.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget outside the subsystem
   * - sample bus in
     - ``clk``
     - 300 ps input delay (the channelizer abuts)
   * - beam bus out
     - ``clk``
     - 330 ps output delay
   * - AXI4-Lite
     - ``axi_aclk``
     - 650 ps each way
   * - scan, shift mode
     - both at 10 ns
     - 3 ns each way

Budgets count from the mean clock arrival at the subsystem's port registers.
Each input is driven by ``BUFx4_ASAP7_75t_L`` and each output loads 4 fF.

Clocks
------

``clk`` and ``axi_aclk`` come from one source; ``axi_aclk`` has twice the
period and rises with every other ``clk`` edge. The insertion delay from
either pin to every flop and SRAM clock pin is at most 650 ps, with a skew of
at most 120 ps, so that the subsystem lines up with neighbours built to the
same figure. Insertion and skew are not measured yet, since the clock trees
are not built.

Resets and frame alignment
--------------------------

The chip's 16 subsystems add their partials, so they must count the same
frames. Release all 16 ``rst_n`` pins from one register, hold ``smp_valid``
low for at least 8 cycles after the release, and reset all 16 together
whenever one is reset. Arm schedules with the same START frame in every
subsystem, far enough ahead that every write lands before it; STATUS.LATE_START
shows a subsystem that started late.

Partition abstract
------------------

``make abstract-bf_partition`` writes the partition's LEF and one Liberty view
per corner (SS, TT, FF), each from a session with only that corner loaded and
from constraints without the port drivers. Its functional ports are
registered next to their pins, and the boundary budget is 60% of the period
outside and 40% inside (444.4 ps each way). These views are taken from the
placed partition until it is routed, and their figures are estimates until
then.
