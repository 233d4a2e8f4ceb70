Runs p1 and p2: first placement of both levels
==============================================

Run p1 placed both levels on the designed floorplan (commit 10b82ab,
``make place THREADS=6``): floorplan, macros by query, pins by edge, power
grid, scan flop swap and timing-driven global placement with legalisation.
Slack is at SS with the SDC's derates and uncertainty, ideal clocks and
placement parasitics.

The partition placed at 62.9% utilisation on a die of 82.08 x 181.44 um,
with WNS -23.5 ps and no global-route overflow. The top placed on a die of
434.59 x 213.84 um with WNS -89.8 ps. Its worst paths were:

::

  Startpoint: gen_schedule[2].u_schedule.count[0]   Endpoint: gen_schedule[2].u_schedule.count[15]   -89.78
  Startpoint: u_seed_gen.gen_calc[3].u_calc.step_saved[0]   Endpoint: u_seed_gen.seed_saturated   -82.14

The first is the 16-bit dwell count of a schedule, which synthesis built as a
ripple increment behind the decision multiplexer. The second joins the four
seed calculators' saturation flags across the south strip after the 29-bit
add and range check.

Fix (commit 5223c2a): the increment is registered one edge ahead, which is
exact because decisions are at least 8 edges apart, and each calculator's
saturation flag is registered beside it and joined one edge later. The
testbench passes with both changes.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - WNS (ps)
     - TNS (ps)
     - utilisation
   * - p1
     - ``whitby_bf``
     - -89.8
     - -483.2
     - 73.7%
   * - p2
     - ``whitby_bf``
     - -14.0
     - -33.3
     - 73.7%
   * - p1, p2
     - ``bf_partition``
     - -23.5
     - -102.3
     - 62.9%

The partition's worst path starts at a result register of lane 3's
interpolator with a fan-out of 17, whose buffer tree costs about 180 ps
before the rotator's logic. It is within the 5% of the period that the
placement stage allows, and is left for repair after the clock tree.

Not run: clock tree, timing repair, routing. Hold at the top (-10.1 ps with
ideal clocks) is left for hold repair after the clock tree.
