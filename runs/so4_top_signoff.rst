Run so4: second whole sign-off of the top
=========================================

``signoff run signoff/whitby_bf.toml --record -j 10`` on run l9 (commit
dceccde) with an empty pending list, 28 minutes. Verdict FAIL on three checks,
every other check passed:

::

  PASS  lock, size, structure, design, placement, crossings, electrical, parasitics, slack,
        corners, bench, grid, macros, gatesim, power, coverage, routing, exceptions, clocks,
        constrained, sdc, lvs, ir, mutants, drc, goals
  ERROR rtl, equiv   error run: [[inserted]] ports: u_part*/scan_in* matches no port of the final netlist
  FAIL  levels       fail bf_partition: no run of its own has judged this GDS

What so2's misses became:

.. list-table::
   :header-rows: 1

   * - item
     - so2
     - so4
   * - shift-mode hold
     - -58.9 ps (reset pins into the synchronisers)
     - +7.6 ps worst over both modes and every corner
   * - port buffers
     - 13 ports without
     - passes
   * - gate simulation from random starts
     - partition assertions fire before reset
     - 20 of 20 runs pass
   * - static IR drop
     - 3.33%
     - 0.53% (3.73 mV), without the partitions' own power (see below)
   * - LVS and DRC
     - stale GDS
     - pass (DRC on 194 of 968 windows)
   * - setup (func, SS)
     - passes
     - +10.6 ps

The three failures and what followed:

- equiv and rtl: we tried to list the partitions' scan inputs under
  ``[[inserted]] ports``, which takes only top ports, so both checks stopped on
  the configuration. The chains were then reordered so that they enter the
  partitions from the top's scan inputs as the RTL wires them (commit 18a0039),
  and the entry was taken out again.
- levels: the partition's GDS had been merged again after run so3 judged it,
  with the same layout but a new file. ``make signoff`` now merges every GDS
  first and then runs sign-off on the partition and then on the top.

Other figures: power 42.9 mW. That figure and the IR drop left out the
partitions' 83 mW each, since no partition run had judged their GDS; the next
run with them (so6) read 0.83%. Clock skew 32.8 ps,
port registers within 19.0 ps of their mean, 0 router violations, 210,847 um of
signal wire. The mutant check passed (96.7% of all, 80% of control), with one
survivor noted: ``bf_farrow.sv:46``, ``u_part3.reset_n`` stuck at 1 on the
reset of an interpolator base register. No run caught it, and no test was
added for it.
