Runs mu3, mu4, fn3 and mt1: the partition's control mutants at a release
========================================================================

At a release the sign-off command judges the partition's mutants by the
top-level testbench alone, with each mutant placed in ``u_part0``. Runs mu1
and r2 caught 14 of the 20 control mutants, which is the bar with no margin.
We looked for cases that would catch at least two of the six survivors. None
exists. Each survivor changes the partition only where the top never looks,
or only at seed times and reset lengths that the top never produces, so no
stimulus at the top's ports can show it. The top-level testbench and its
vectors are therefore unchanged, and the control draw stays at 14 of 20.

Runs
----

mu3 is the mutants check of the partition from a copy of
``signoff/bf_partition.toml`` without the ``[[extra_bench]]`` table, placed in
the build folder and not committed, as in mu1. mu4 is the mutants check of the
top from its own configuration. fn3 is the design and bench checks of the top.
All three ran at commit 40d72d0, whose RTL, testbench and vectors are those of
release 1.0. The draw is sign-off's own and equals mu1's mutant for mutant.

::

  mu3  PASS  mutants  all: 96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent, 1 set aside)
                      control: 70 % (at least 70), 14 of 20 caught (4 others proved equivalent, 1 set aside)
  mu4  PASS  mutants  all: 96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent, 3 set aside)
                      control: 80 % (at least 70), 16 of 20 caught (3 others proved equivalent, 1 set aside)
  fn3  PASS  design, bench (12 runs), bench_beam_cycles_per_sample=8

The 12 runs took 4.85 s together in fn3, as the sum of the simulator's wall
times (``test=drop_limit`` is the longest at 1.77 s). The bench check took 34 s
with its build. mu3 took 350 s on 3 cores and mu4 1,448 s on 2. The top's
survivors in mu4 are those of mu2 (the lost resets of RV-2), so its draw is
unchanged too.

.. list-table::
   :header-rows: 1

   * - draw, top-level testbench alone
     - needed
     - mu1 and r2 (before)
     - mu3 and mu4 (after)
   * - partition, all
     - 26 of 30
     - 29 of 30
     - 29 of 30
   * - partition, control
     - 14 of 20
     - 14 of 20
     - 14 of 20
   * - top, all
     - 26 of 30
     - 29 of 30
     - 29 of 30
   * - top, control
     - 14 of 20
     - 16 of 20
     - 16 of 20

Survivors
---------

Cycles below are counted from the edge t at which the top captures beat F, as
in the specification's partition timing. Lane l visits element e in cycle
t+2+2l+e. The seed generator serialises the next frame's halves one a cycle
from the second cycle after the capture, so lane l's delay half for frame F+1
reaches the partition's input register at edge t+7+2l and its phase half at
t+8+2l. Nothing at the top's ports moves these edges: a later beat only delays
the next frame, and the table port never stalls the seed read.

.. list-table::
   :header-rows: 1
   :widths: 8 30 50

   * - mutant
     - change (mu3)
     - why no top-level case can show it
   * - 91
     - ``bf_recurrence.sv:80``: ``start`` stuck at 1 as the enable of lane 2's ``phase_accel``
     - The register follows the seed register in every cycle, so it takes frame F+1's phase second difference in cycle t+10+2l. Frame F last uses it in cycle t+7+2l for dP(n0+6), so the lane's phases are unchanged. It would show only with the phase half three or more edges earlier.
   * - 108
     - ``bf_recurrence.sv:80``: ``start`` inverted as the enable of lane 3's ``delay_accel``
     - The register holds frame F's value from the cycle before the start and takes frame F+1's in cycle t+9+2l. Frame F last uses it in cycle t+8+2l for dD(n0+7), which only feeds the clamp flag and cannot change it, and in cycle t+7+2l for dD(n0+6), which reaches D(n0+7). It would show with the delay half two edges earlier.
   * - 102
     - ``bf_lane.sv:121``: ``reset_n`` stuck at 1 in ``access[stage] <= '0``, lane 0
     - The five pipeline stages load from the lane's address register, which is reset, so they hold reset values after six edges in reset. The partition is in reset for as many edges as ``rst_n`` is low, at least 8 by the specification.
   * - 112
     - ``bf_psum_output.sv:51``: ``!reset_n`` inverted in the gate enable of the partial output register
     - ``psum_data``, ``psum_lane`` and ``psum_clamp`` load in every cycle out of reset and keep their value in reset, while ``psum_valid`` is unchanged. The top takes a partial only with ``psum_valid`` or while it is itself in reset, and every frame writes all four user results (active or not) before its beam, so a partial taken in reset never reaches ``beam_data``. CLAMP is set only from a valid partial. The held partial outputs are checked by the partition bench alone.
   * - 100, 113
     - ``bf_bank_port.sv:62``: ``write_first || write_due`` stuck at 1 in banks 3 and 1
     - The bank writes in every cycle that no lane reads it. After beat k's two write cycles it writes beat k's word, which the data register holds, to address k+1. Only frame k-2 reads that address, at delay 125, and its last read of the bank reaches the macro before beat k is even captured at the closest spacing of 8 cycles. Beat k+1 rewrites the address before any later frame reads it. After a core reset the extra writes put zeros at address 0, which beat 0 rewrites and which no frame reads validly before.

Mutants 91, 102, 108 and 112 are caught by the partition bench, which places
seeds anywhere in their window, holds reset for any length and checks the held
partial outputs in every cycle (18 of 20 with it in runs so8 and so9). 100 and
113 survive every bench.

Scratch cross-check (mt1)
-------------------------

``tests/survivors/run.sh`` builds a miter of two tops in one copy of the
top-level testbench. The second top is a renamed copy of the RTL in the build
folder, in which ``u_part0`` holds hand-made copies of the six survivors, each
switched on by a plusarg. The testbench drives both tops from the vectors of
every run, compares every top output in every cycle once the run checks beams,
and counts the cycles in which each survivor's own state differs from the
unmutated top. Each survivor runs all 12 runs from zeros and from a random
start (the latter without the RTL's assertions, as the mutated netlist has
none). The plusarg ``+early_seeds=N`` bypasses N of the seed registers between
the seed generator and ``u_part0`` (the south port's, the partition's pins and
the generator's output), which moves every lane's seeds N edges earlier and
still inside the seed bus window of the interface specification.

``THREADS=1 sh tests/survivors/run.sh`` on the tree of commit 78da8e4, 8.5
minutes, 264 runs, every one ending in BENCH PASS for the real top. Counts are
cycles summed over the 12 runs:

.. list-table::
   :header-rows: 1

   * - copy in ``u_part0``
     - seeds
     - own state differs
     - partial outputs differ
     - top outputs differ
   * - unmutated
     - generator's time (zeros, random start), 3 edges early
     - 0
     - 0
     - 0
   * - 91
     - generator's time (zeros, random start)
     - 1,068
     - 0
     - 0
   * - 91
     - 2 edges early
     - 3,904
     - 0
     - 0
   * - 91
     - 3 edges early
     - 5,324
     - 1,138
     - 4,644, in 8 of 12 runs
   * - 108
     - generator's time (zeros, random start)
     - 7,044
     - 0
     - 0
   * - 108
     - 1 edge early
     - 7,785
     - 0
     - 0
   * - 108
     - 2 edges early
     - 8,528
     - 6,917
     - 9,647, in 8 of 12 runs
   * - 102
     - zeros, random start
     - 220, 256 (in reset only)
     - 0
     - 0
   * - 112
     - zeros, random start
     - 81,113
     - 81,113
     - 0
   * - 100
     - zeros, random start
     - 132,643, 132,655 (extra writes)
     - 0 (no read returns another word)
     - 0
   * - 113
     - zeros, random start
     - 132,644, 132,656 (extra writes)
     - 0 (no read returns another word)
     - 0

::

  MITER test=workload top_diff=472 first_top_diff=3318 psum_diff=118 accel_diff=198 ...    (108, 2 edges early)
  MITER test=workload top_diff=2416 first_top_diff=3174 psum_diff=606 accel_diff=1949 ...  (91, 3 edges early)
  MITER PASS

The unmutated copy differs from the real top in no count, with seeds at the
generator's time or three edges early. Every survivor changes its own state
in many cycles and no top output in any. With the seeds moved earlier, 108
shows at two edges and 91 at three, as the timing above predicts, and the
comparison fails in 8 runs each. That is the miter seen to fail. Its final
verdict leaves the early-seed cases out, because they model a seed generator
that the top does not have. The renamed RTL copy is written to the build
folder and not committed.

Open
----

- The partition's control draw stays at the bar of 14 of 20 with no margin.
  No top-level case can add to it with this draw, and neither the RTL nor the
  draw may change to raise it.
- The reasons above are argued from the RTL and the specification and
  checked by simulation of the 12 runs' stimulus. They are not proved for
  every stimulus, and 100 and 113 stay survivors of every bench, as in RV-2.
- The gatesim check and a full release run were not run. The testbench is
  unchanged, so runs r2 and so12 stand for them.

Draft row for the design review
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - RV-13
     - At a release the partition's control mutants meet the bar of 14 of 20 with no margin (runs mu1 and r2). Six survive the top-level testbench: extra bank writes in idle cycles (100, 113), the second-difference registers of lanes 2 and 3 loaded outside the frame start (91, 108), lane 0's bank access pipeline without reset (102), and the partial output register clocked in every cycle out of reset and held in reset (112).
     - minor
     - None possible at the top, so the testbench and the RTL are unchanged. Each survivor shows only with seeds two or three edges earlier than the top's seed generator sends them, with a reset shorter than the minimum, on partial outputs outside ``psum_valid``, or on bank addresses that are rewritten before any frame reads them. The partition bench catches 91, 102, 108 and 112. The draw stays at 14 of 20 and the top's at 16 of 20.
     - mutants runs mu3 and mu4; survivor miter mt1 (``tests/survivors/run.sh``): no survivor changes a top output over the 12 runs, and 108 and 91 show once the seeds come two and three edges earlier
