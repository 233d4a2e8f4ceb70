Runs hx1 to int6: hold cells, scan order, top synthesis and leakage
===================================================================

The census of release 1.2 (run hc1) showed where its 10,715 hold cells went. Outside the two
groups that a locked figure holds (the top's sample inputs and every memory input), most were
owed to the flow's 8 ps margin or to the estimate before routing, and a third of the partition's
sat on scan hops between flops of different clock leaves. The repair also padded with BUFx2 and
BUFx4 buffers, which give a third of the delay of a delay cell for 0.7 times its area. These runs
try the fixes on release 1.2's build, first one at a time and then together, and judge each by
the final netlist after repair on extracted wires (RC-4). Every run is at 666.667 ps with the
flow's own timing; sign-off of the result is in the release record.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - partition: hold cells, cells, um2, setup / hold (ps)
     - top: hold cells, cells, um2, setup / hold (ps)
   * - release 1.2
     - (so16 to so19 layouts)
     - 4,339, 44,787, 6,755.4, +14.5 / +10.8
     - 6,376, 20,680, 2,973.1, +17.1 / +8.1
   * - hx1
     - delay cells for hold with BUFx2 to BUFx4 barred, -3 ps before routing, 3 ps on extracted
       wires and in the ECO
     - 1,846, 42,204, 6,547.0, +9.2 / +6.0
     - 4,378, 18,730, 2,824.3, +15.6 / +7.5
   * - hx2
     - hx1 with BUFx5 and BUFx6f barred too
     - 1,684, 42,042, 6,547.2, +9.2 / +6.0
     - 4,107, 18,320, 2,870.0, +16.9 / +7.5
   * - sc1
     - scan restitch after the tree alone, release 1.2's hold repair
     - 3,179, 43,537, 6,673.4, +13.7 / +11.0
     - 5,498, 19,733, 2,886.0, +13.5 / +9.0
   * - int1
     - hx1 and the top's synthesis at the grade (run rs1)
     - as hx1
     - not counted, 18,550, 2,808.4, +12.7 / +8.2
   * - int2
     - int1 and the scan restitch
     - 1,301, 41,743, 6,523.8, +12.7 / +9.6
     - global route stopped on two M6 edges one track over capacity
   * - int3
     - M6 held back 5% at global route, not 10%
     - as int2
     - the same two edges; the share did not change the capacity there
   * - int4
     - int2 with the top's table channel and south strip at 45% density
     - as int2
     - 2,955, 17,077, 2,661.1, +9.0 / +4.5
   * - int5
     - int4, the leakage stage, flat timing with inputs apart, top -10 ps before routing
     - 1,301, 41,743, 6,523.8, +13.1 / +9.6
     - 2,647, 16,757, 2,671.6, -159.8 / +5.4
   * - int6
     - int5 with the delay cells free only during hold repair
     - 1,534, 41,967, 6,509.4, +8.9 / +10.3
     - 2,919, 16,741, 2,583.1, +25.3 / +7.5

hx2 saved 162 and 271 hold cells but its repair took BUFx8 for them, which left the top's area
46 um2 above hx1's, so hx1's set stayed. In int2 and int3 the new top netlist packed the seed
generator's select gates between the table columns, where their wires cross the east column on
M6. The share held back on M6 did not move the capacity of those two edges, and a lower placement
density in the channel cleared them (int4).

In int5 every repair but hold could still take the delay cells, and global route's slew repair
put five HB1xp67 in a row on a long wire of the seed generator's select logic, 70 ps each. The
top missed by 159.8 ps at global route and no later step recovered it. int6 frees the delay
cells only while hold is repaired, and the top then ends at +25.3 ps.

Cause and count in int6
-----------------------

``make hold-census`` on int6's final layouts, margin 3 ps (run hc2 repeats it on the clean run):

.. list-table::
   :header-rows: 1

   * - group
     - partition 1.2
     - partition int6
     - top 1.2
     - top int6
   * - sample inputs (top: counted apart)
     - 65
     - 41
     - 2,633
     - 1,112
   * - AXI inputs
     - 0
     - 0
     - 121
     - 100
   * - scan hops
     - 1,694
     - 142
     - 1,222
     - 159
   * - partition pins
     - 196
     - 112
     - 69
     - 72
   * - memory inputs (counted apart)
     - 1,804
     - 795
     - 751
     - 398
   * - inside a unit
     - 580
     - 444
     - 1,573
     - 1,073
   * - other
     - 0
     - 0
     - 7
     - 5
   * - all
     - 4,339
     - 1,534
     - 6,376
     - 2,919
   * - outside the groups counted apart
     - 2,535
     - 739 (29%)
     - 2,992
     - 1,409 (47%)
   * - hold cell area (um2)
     - 353.6
     - 108.2
     - 547.0
     - 202.6

The top's sample inputs still need about two delay cells each: the input's launch is the mean
clock arrival with no common path to the capture register's clock, so the capture clock's 5%
late derate at FF (about 23 ps) and the 10 ps uncertainty stand against a 0 ps min input delay.
The memory inputs need the memories' 50 ps hold. The top's largest other group is inside its
units (the south ports, the access block's write data, the schedules), with 651 cells needed by
the check.

Leakage stage
-------------

int6's leakage stage returned 2,531 of 4,584 SLVT cells in the partition and 714 of 815 at the top
to LVT. SLVT is 4.9% of the partition's standard cells and 0.6% of the top's (``make vt``),
against 10.8% and 5.8% in release 1.2. Cell leakage at SS fell from 0.499 to 0.423 mW in the
partition and from 0.180 to 0.143 mW at the top (the stage's own report, memories left out).

Flat timing of int6 at both clocks passed: at 666.667 ps setup +9.0 ps at SS and hold +7.5 ps at
FF, at 740.7 ps setup +83.0 ps, with 5,294 unannotated drivers and none loaded. Insertion at SS was
356.2 to 416.0 ps (skew 59.8 ps), at FF 219.9 to 268.1 ps (48.2 ps).

Not checked here
----------------

The trials count hold cells in the flow's timing, not sign-off's. hx1, hx2 and sc1 ran on the
release 1.2 top netlist and int1 on hx1's partition, so their rows are not a clean sum of the
changes. The census's slack without a cell is a subtraction on the worst path through it, so its
split between check, margin and estimate is approximate; the partition's 440 cells marked
estimate inside its units were not traced further.
