Run so3: the partition signed off
=================================

``signoff run signoff/bf_partition.toml --record -j 3`` on the final layout of
run l8 (commit 59f5e89, with the RTL of commit 7444efc), 48 minutes, with no
pending row for the partition. Verdict:

::

  PASS  lock, placement, size, structure, design, equiv, lvs, crossings, grid, macros,
        parasitics, electrical, slack, corners, bench, power, routing, rtl, coverage,
        ir, exceptions, constrained, clocks, sdc, gatesim, drc, mutants
  N/A   rebuilt, frozen, antenna, levels, goals, faults, record
  SIGNOFF PASS bf_partition: 27 passed

.. list-table::
   :header-rows: 1

   * - figure
     - so1
     - so3
   * - setup slack (SS)
     - +8.3 ps
     - +12.4 ps
   * - hold slack (FF)
     - +10.2 ps
     - +7.5 ps
   * - power (workload, TT)
     - 83.4 mW
     - 83.2 mW
   * - cell area
     - 6,534 um2
     - 6,468 um2
   * - wire length
     - 
     - 207,732 um
   * - port buffers
     - 196 ports without
     - all buffered

Notes from the report that are worth keeping:

- rtl: 1,392 of 23,720 compare points (the Farrow interpolator's cubic terms)
  rest on 20,000 random cycles, not on a proof.
- drc: the deck ran on 36 of the die's 171 windows; 12,929 markers in 11
  rules that stock blocks break too were not judged.
- mutants: 96.7% of all drawn mutants and 65.0% of the control mutants are
  caught by the top-level testbench alone. The control figure is below the
  release bar of 14 in 20 without the partition's own bench. Three mutants
  survive every bench: in ``bf_bank_port.sv`` lines 61 and 62, each adds bank
  writes of the last beat's word in idle cycles. By reading the RTL we expect
  such writes to land where that word already is or where no lane reads before
  the next beat's write, so that no output changes. This was not proved (the
  check's proof did not decide them) and no test was added: they stay listed.
- Timing through the banks rests on the SRAMs' typical-only views, so those
  paths are estimates.

The partition's figures were written to ``runs/signoff.csv`` by ``--record``.
