Runs l8, ir1 and l9: port buffers, reset hold and the top grid
===============================================================

These runs answer the open items of the top's first whole sign-off run (so2):
ports without buffers at both levels, shift-mode hold from ``axi_aresetn`` and
``rst_n``, and 3.33% of static drop at the top against 1%.

Port buffers and reset hold (l8, l9)
------------------------------------

The clock tree stage now starts with ``buffer_ports`` on inputs and outputs,
after the scan ports have been stitched. The partition got 207 input and 52
output buffers, the top 598 and 179.

The functional SDC gives the reset pins no hold check, since they enter
two-flop synchronisers. Scan shift times them as data into the synchronisers'
first stages, and so2 read -58.9 ps there. The flow now removes that exception
and repairs the hold. A first try (top, working tree) removed it everywhere, so
the flow also padded the paths through the synchronisers' test bypass into the
AXI block's data inputs, which no mode times. Those hold buffers sat on real
AXI paths, and setup fell to +0.5 ps:

::

  axi_aresetn (in) -> input1191/Y -> u_axi_reset.u_bypass/Y -> ... -> _16068_/Y (AO32x1)
    -> hold11183/Y -> hold11184/Y -> u_axi.write_data[27]/D      slack 0.70 (MET)

The exception is now put back for paths through the bypass output, so only the
wire to each first stage is padded.

Top grid (ir1)
--------------

Sign-off's solver takes each of a partition's M6 supply pins as one load at
the pin's middle. In so2 the current of each pin (about 3.4 mA) ran along up to
6 um of M6 (1.3 ohm/um) to the nearest M7 strap, then along M7 to M8 straps
21.6 um apart. We rebuilt the top grid on run l7's routed database and solved it
with the same solver, sources and resistances as sign-off, the partitions at
their own run's 83.4 mW:

.. list-table::
   :header-rows: 1

   * - trial
     - VDD drop
     - VSS drop
   * - so2 grid (M8, M9 1.6 um every 21.6 um)
     - 3.32%
     - 3.32% (so2)
   * - M8 and M9 every 5.4 um, one M7 pair on the pins' middle, M8 on the VDD pin rows
     - 0.79%
     - 1.35%
   * - the same, M7 pair centred on the middle
     - 0.81%
     - 1.08%
   * - M8 pairs (0.96 um) centred on each VDD and VSS pin row
     - 0.90%
     - 0.92%
   * - M8 pairs (0.8 um) every 2.7 um, partition M7 pairs every 5.4 um
     - 0.80%
     - 0.83%

The last row is in ``flow/whitby_bf/pdn.tcl``. Its offsets are taken from the
partition's pins and placement. M8 spacing follows the LEF's table (0.5 um
beside wires under 1 um wide). The trials were a scratch script and are not
part of the flow, and their figures are estimates on l7's cells and powers.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - level
     - setup SS
     - hold FF
     - cells
     - overflow
     - router violations
   * - l2 (before)
     - partition
     - +3.6 ps
     - +10.1 ps
     - 42,402
     - 0
     - 0
   * - l8
     - partition
     - +8.3 ps
     - +8.2 ps
     - 41,648
     - 0
     - 0
   * - l7 (before)
     - top
     - +4.1 ps
     - +8.8 ps
     - 20,493
     - 12 edges
     - 0
   * - l9
     - top
     - +3.5 ps
     - +8.4 ps
     - 20,878
     - 6 edges
     - 0

Run l9's clock figures at SS: ``clk`` registers 371 to 408 ps (skew 36.9 ps,
52.3 ps with the tables), partition clock pins 209 ps, ``axi_aclk`` 394 to
401 ps, port registers within 21.4 ps of their mean. The partition's run l8
was then signed off whole (so3).
