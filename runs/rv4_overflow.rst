Run rv4: global route of the top without overflow
==================================================

Global route of the top ended run l11 with 8 gcell edges over the adjusted
capacity. Detailed routing closed them with 0 violations, but the stage went on
regardless. The partition's count of 0 was read from the absence of a congestion
map, which the router writes only when edges stay over capacity. Run rv4 is the
top's layout at commit bc37536 (both levels rebuilt with
``make final-whitby_bf THREADS=3``), with the partition's layout unchanged from
run l8.

Where the overflow was
----------------------

Run l11's map (``build/whitby_bf/grt/congestion_map.rpt``) lists horizontal
edges only, with no layer given. The first route before repair had 15, on M2 (7)
and M6 (8). After repair on global routes 8 remained:

.. list-table::
   :header-rows: 1

   * - gcell (x, y), um
     - capacity, usage
     - place
   * - (216.60, 19.38)
     - 16, 17
     - south strip, under the seed pins of ``u_part1``
   * - (211.47, 22.23)
     - 13, 14
     - the same
   * - (211.47, 23.94)
     - 17, 18
     - the same
   * - (216.60, 23.94)
     - 21, 22
     - the same
   * - (216.03, 24.51)
     - 24, 25
     - the same
   * - (210.33, 25.08)
     - 25, 25
     - the same
   * - (122.55, 23.94)
     - 21, 22
     - south strip, under the seed pins of ``u_part0``
   * - (34.20, 33.06)
     - 6, 7
     - foot of the east table column, west edge

::

  violation type: Horizontal congestion
        srcs: net:_03445_ net:_03459_ net:_03461_ net:clknet_leaf_0__04599_ net:net114 ...
        comment: capacity:17 usage:18 congestion:1
        bbox = (211.4700, 23.9400) - (212.0400, 24.5100) on Layer -
  [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.

Seven edges lie within 6.5 um of the partition row's south edge (y = 25.92 um).
The partitions' seed pins span x 47.2 to 67.0 um of the partition, so 116.3 to
136.1 um under ``u_part0`` and 210.0 to 229.8 um under ``u_part1``. The nets
through them are the seed generator's select data, the partial-sum port
registers of ``gen_south[0]`` and ``gen_south[1]`` and their hold and slew
buffers. Cells packed there at up to 87% in 10 x 5 um bins between y = 15 and
25 um (65% is the placement target), while every seed and partial-sum wire turns up to its M5 pin
at the row.

Some suspected causes were ruled out. The M7 pairs over the partitions end at
the row (the VDD strap at y = 25.26 um), and M7 runs north-south, while every
marker is horizontal and none lies over a partition. The M6 pairs of the south
strip (y 17.65 to 18.32 and 23.05 to 23.72 um) do not coincide with the marked
rows. A smaller M6 share without the band still left one edge in the strip
(trials below).

The eighth edge lies at the foot of the east table column, on the west side of
table 2. The focus tables block M1 to M4, so over them M6 is the only
horizontal layer. The read data of tables 2 and 3 leaves the column's east edge
(x 51.8 um), table 2's at y 30 to 67 um. Many of the seed generator's select
gates for those tables (``AO332`` and the like, some taking bits from both
columns) were placed between the columns at x 29 to 33 um and y 37 to 47 um,
while the generator's hold registers for tables 2 and 3 lie east of the column.
Their wires cross the column near its foot. Once the band below had cleared the strip, this column held all
the overflow (15 edges at x 34 to 52 um and y 30 to 46 um, and 16 of the first
route's 17 on M6), and the edges on its west side had 2 to 6 tracks at a 25%
share.

Fix
---

- The flow: ``grt.tcl`` counts the router's ``Global route`` markers in the
  database after the last incremental route, checks the count against
  ``congestion_map.rpt``, and stops the stage when it is above
  ``overflow_allowance`` (a count and a reason in the level's settings; none is
  set, so 0). The first route's markers and map are removed before the last
  route. Commit 03ab106.
- The top's floorplan: a 6.48 um band below the partition row's halo, held at
  50% during global placement (``pin_band``, ``pin_band_density``). Commit
  14d8b7e.
- The top's global route: M6 holds back 10% instead of 25% (``layer_adjustments``),
  because it is the only layer over the tables and no pin of the top lies on it.
  Placement keeps 25% on M6. Commit bc37536.

Trials, each a global route of the top from the same partition abstract:

.. list-table::
   :header-rows: 1

   * - trial
     - overflowed edges
     - setup SS at grt
     - hold FF at grt
   * - l11 (placement as before, every layer at 25%)
     - 8
     - +7.9 ps
     - +8.2 ps
   * - M6 and M7 at 15%, global route only
     - 8
     - +7.3 ps
     - +8.3 ps
   * - M6 at 10%, global route only
     - 1, at (109.44, 25.65) under ``u_part0``
     - +6.9 ps
     - +8.3 ps
   * - band
     - 15, at the east table column
     - +13.3 ps
     - +8.0 ps
   * - band, M6 at 15% at global route
     - 2
     - +13.5 ps
     - +8.0 ps
   * - band, M6 at 10% at placement and global route
     - 3, at the east table column
     - +12.6 ps
     - +8.0 ps
   * - band, M6 at 10% at global route (rv4)
     - 0
     - +13.3 ps
     - +8.1 ps

The stage's check was seen to fail three ways. On run l11's clock tree database
it stopped with ``ROUTE 8 gcell edges over capacity at the end of global route,
0 allowed``. With M6 cut to a tenth in a scratch copy of the settings it stopped
at 2,432 edges, passed with an allowance of 2,500 and a reason, and stopped with
``overflow_allowance must give a count and a reason`` when the reason was left out.

Results
-------

Run l11 was rebuilt from commit 2fff9a3 in a scratch build and gave the same
figures as its record, with a detailed wire length of 205,919 um. Global route
wire length is that of the first route.

.. list-table::
   :header-rows: 1

   * - figure
     - top l11
     - top rv4
     - partition l8
     - partition rv4
   * - overflowed edges after global route
     - 8
     - 0
     - 0
     - 0
   * - setup SS at grt
     - +7.9 ps
     - +13.3 ps
     - +5.9 ps
     - +5.9 ps
   * - hold FF at grt
     - +8.2 ps
     - +8.1 ps
     - +8.2 ps
     - +8.2 ps
   * - cells at grt
     - 19,976
     - 19,953
     - 41,648
     - 41,648
   * - global route wire length
     - 234,212 um
     - 233,114 um
     - 283,964 um
     - 283,964 um
   * - detailed wire length
     - 205,919 um
     - 204,314 um
     - 207,731 um
     - 207,731 um
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - setup SS, final
     - +12.6 ps
     - +12.4 ps
     - +8.3 ps
     - +8.3 ps
   * - hold FF, final
     - +8.7 ps
     - +8.9 ps
     - +8.2 ps
     - +8.2 ps
   * - cells, final
     - 20,509
     - 20,476
     - 41,648
     - 41,648
   * - cell area, final
     - 2,951.3 um2
     - 2,943.1 um2
     - 6,468.1 um2
     - 6,468.1 um2

The partition's zero rests on the router's own lines as well as on the absent
markers. Its first route ends at 0 after one extra round (``Overflow: 3 tracks
on 3 gcell edges``, then a final report with 0 on every layer), and the
incremental route after repair prints no ``GRT-9010`` line.

The band moved the cells under the pins south and apart. Its 6.48 um holds the
cells at 20.7% on average (33.0% in l11), and the fullest of those bins is 68%
full (87% in l11). ``make check-whitby_bf`` and
``make check-bf_partition`` pass (62 and 72 items met).

``make flat-timing THREADS=3`` on rv4 passes both corners: setup +5.2 ps at SS
and hold +8.2 ps at FF, as in f4. The clock tree is not the same, though.
``clk`` insertion runs from 333.8 to 419.1 ps at SS, a skew of 85.2 ps against
56.2 ps in f4 (limit 120 ps). The partitions' clock pins now arrive at 173.7 to
191.4 ps at SS instead of about 209 ps each, and the top's registers range from
344.5 to 397.3 ps (skew 52.7 ps against 38.1 ps). Port registers stay within
19.1 ps of their mean at the top and 16.6 ps in the partitions.

``signoff run signoff/whitby_bf.toml --only slack,electrical`` on rv4 passed
both groups (SIGNOFF PARTIAL, about 5 minutes), with less slack than so7 had on
l11:

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  figures: period_ns=0.7407 setup_slack_ns=0.00762 hold_slack_ns=0.005274

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - so7 (l11)
     - rv4
   * - setup, func SS (``smp_valid`` to the enable of ``u_capture``'s clock gate)
     - +9.8 ps
     - +7.6 ps
   * - hold, worst of both modes
     - +8.2 ps
     - +5.3 ps (shift FF, ``axi_aresetn`` through ``u_axi_reset.u_bypass`` to ``u_status.drop_count[4]``)

The functional mode's hold at FF reads +8.3 ps.

Weaknesses and what was not checked
-----------------------------------

- The router's estimate now reads ``Tightest area (35.3, 37.6) (37.6, 39.9) um:
  114% of what detailed routing can fill; 0.1% of the die is above 100%`` at the
  foot of the east table column (97% in l11). Detailed routing closed it, from
  1,059 violations after the initial pass to 0 at iteration 5, as l11 did from
  1,080.
- The check's branch for a map that disagrees with the database was not made
  to fail. No run had such a map.
- Sign-off ran on rv4 for slack and electrical rules alone. IR drop, DRC and
  LVS, the clock checks, equivalence, the scan shift and reset simulations and
  the Vt mix are unchecked on the new top layout, and its GDS was not built.
  Hold at sign-off fell by 2.9 ps, to +5.3 ps on a shift-mode path through the
  AXI reset synchroniser's test bypass, which the flow's hold repair leaves out. The partition's layout is that of l8, which
  is signed off.
- The larger clock skew (85.2 ps flat) is within the limit, but its cause in
  the tree was not studied. The grid, outline, pin sides and routing layer
  limits are unchanged.
