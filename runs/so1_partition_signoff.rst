Run so1: first whole sign-off of the partition
==============================================

``signoff run signoff/bf_partition.toml -j 6`` on the final layout of run l2
(commit b665498), 24 minutes. Verdict FAIL. Excerpt of its summary:

::

  PASS  lock, size, design, bench, coverage, mutants, crossings, exceptions, constrained, sdc
  FAIL  antenna, placement, grid, equiv, lvs, parasitics, slack, corners, routing, macros,
        clocks, drc, ir, gatesim, rtl, power
          each: fail pending/*: nothing fails under the pending row bf_partition:<check>: remove the row
  OPEN  structure    fail unread_input: test_mode
  OPEN  electrical   fail port_buffers: 196 ports meet logic with no buffer or pad between
  OPEN  record       runs/signoff.csv not recorded

Every check that failed did so only because its pending row covered nothing.
The real misses were two:

- ``test_mode`` is an input of the partition that nothing reads. The partition
  has no reset synchroniser to bypass, and the net is kept for the chip's test
  controller, so it is now listed under ``[[allow]]`` with that reason.
- 196 ports meet logic with no buffer between, because the flow does not
  buffer ports yet. This stays open.

Figures from its report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst mode and corner)
     - +8.3 ps
   * - hold slack
     - +10.2 ps
   * - clock latency, skew, port skew
     - 179 ps, 19.7 ps, 10.8 ps
   * - clock slew
     - 54.7 ps (limit 60)
   * - power of the workload
     - 83.4 mW
   * - static IR drop
     - 0.72% (limit 1%)
   * - router violations
     - 0
   * - utilisation
     - 66.2%

The pending list was cut to the two open items. Not run: a second whole run
after the change, and ``--record``.
