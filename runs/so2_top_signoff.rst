Run so2: first whole sign-off of the top
========================================

``signoff run signoff/whitby_bf.toml -j 6`` on the final layout of run l7
with the partition of run l2 (commit c6c91c3). The record was written while
the run was still going; it ended SIGNOFF FAIL after 43 minutes. Excerpt:

::

  PASS  lock, size, design, bench, coverage, exceptions, clocks, constrained, sdc
  FAIL  structure, antenna, placement, crossings, grid, parasitics, corners, routing, macros, power
          each: fail pending/*: nothing fails under the pending row whitby_bf:<check>: remove the row
  OPEN  slack        fail hold/shift/SS: -0.058949 ns, axi_aresetn to u_axi_reset.first_n$_DFF_P_/D; 2 of 9077 endpoints miss
  OPEN  electrical   fail port_buffers: 13 ports meet logic with no buffer or pad between
  OPEN  equiv, rtl   fail macros: 8 of 1392 macro inputs differ: u_part0/scan_in[0] ... scan_in[7]
  OPEN  gatesim      fail synth/test=workload: fails from seed1, seed2, seed3, ones:
                     Assertion failed in ...u_part1.g_lane[1].u_lane: lane 1 bank access latency differs from 5 cycles
  OPEN  lvs          fail gds/cells: 319492 cells differ between the GDS and the database
  OPEN  ir           fail drop/VDD: 3.325 % (at most 1), 23.3 mV at u_part1
  OPEN  drc          fail gds/wires: 356169 wires, vias or pins of the database are missing from the GDS
  OPEN  levels       fail bf_partition: build/signoff/bf_partition/report.json says FAIL
  PASS  goals, mutants

Diagnosis:

- Shift-mode hold: the resets have no hold check in the functional mode, and
  the flow repairs hold on the functional constraints only, so the wire from
  ``axi_aresetn`` to the first synchroniser stage is never padded. A hold pass
  on the shift constraints is the fix.
- Port buffers: the flow inserts none yet.
- Equivalence: chain stitching puts the top's segments in front of the
  partitions' scan inputs. The project's own check now wires those pins as in
  the RTL and proves the final netlist equal.
- Gate simulation: the partition's assertions are guarded by its reset port
  register, which has no reset itself, so from random and all-ones starts they
  fire before the reset has reached the partitions. The design's outputs were
  not at fault in these runs.
- LVS: the GDS was merged before run l7 rebuilt the final stage; it must be
  merged again.
- IR drop: the grid is fed over 20 M9 pin shapes and drops 3.3% against 1%.

Every other check that failed did so only because its pending row covered
nothing, and those rows were removed. Not done: a second whole run.
