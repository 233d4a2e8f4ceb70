Run s1: first synthesis at full size
====================================

Both levels were synthesised at full size from the first complete RTL, at
the SS corner with LVT, RVT and SLVT cells and the clock at 740.7 ps
(commits da33d0f and 53d4b3a, ``make synth-bf_partition synth-whitby_bf``).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - SLVT share
     - estimate of the plan
   * - ``bf_partition``
     - 35,919
     - 7,708
     - 8,135
     - 9.7%
     - 65,000 cells
   * - ``whitby_bf``
     - 10,909
     - 3,806
     - 7,283
     - 3.3%
     - 30,000 cells

The top's count includes the four partitions and the four tables as single
cells. The four lanes make about 94% of the partition, and within a lane the
interpolator takes about 46%, the rotator 30% and the return multiplexer 8%.

Both levels come out below the plan's estimates, the partition at 55% and the
top at 36%. The cells are about twice as large as the plan's 0.11 um2 each
(0.23 um2 on average in the partition), so the partition's area is close to
the plan: 8,135 um2 of cells against the 7,150 um2 estimated. ``LANES`` stays
at 4, since it is the largest accepted value and 2 would halve the lanes
again. Nothing was padded or cut.

What was not run: timing beyond the synthesis estimate. The ideal-clock slack
of -71 ps in the report counts wires by fan-out alone, before any repair.
