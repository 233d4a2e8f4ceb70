Runs mu1, mu2, fn1 and fn2: mutants judged by the top-level testbench alone
===========================================================================

At a release the sign-off command counts no extra bench, so the mutants of
both levels are judged by the top-level testbench alone, with the partition's
mutants placed in ``u_part0``. In the mutants report of sign-off runs so8 and
so9 the partition's control draw reached 18 of 20 with the partition bench but
only 13 of 20 without it, one short of the bar of 14. The partition bench
stays in ``signoff/bf_partition.toml``.

Five control mutants were caught by the partition bench alone:

- 91 and 108 (``bf_recurrence.sv:80``): ``phase_accel`` or ``delay_accel`` is
  loaded from the seed register in other cycles than the frame start.
- 101 (``bf_accumulator.sv:35``): ``sum_clamp`` keeps only the clamp of the
  lane's last element.
- 102 (``bf_lane.sv:121``): the bank access pipeline loses its reset.
- 112 (``bf_psum_output.sv:51``): the partial output register is clocked in
  every cycle out of reset and not at all in reset.

Only 101 can reach an output of the top, through STATUS.CLAMP. No top-level
case read STATUS after a clamp that left a partition's last element in range.
Every clamping entry of ``test=clamp`` is out of range on all elements or
from some element up to element 31, so a partition with a clamped element
always had its last element clamped too. The other four depend on seed timing
or reset lengths that the top never produces (see Open).

Fix
---

Two cases were added to ``tests/gen_cases.py`` as generator functions of
their own, with their vectors regenerated from the model (run list now 12):

- ``test=element_clamps``: each user in turn, with the other three in range,
  takes an entry whose delays are below 0 on elements 0 to 3, above 125 on
  elements 0 to 3, or below 0 on elements 8 to 10 only. STATUS is read with
  CLAMP set, cleared and read again after each.
- ``test=reset_sweep``: a core reset of minimum length at each of the 40
  edges after the last beat of full-rate traffic, the first beat at m+6, the
  users armed again after the reset, and every beam compared with the model.

In the mutant run of ``test=element_clamps`` STATUS reads back 0 where the
model expects CLAMP, and mutant 101 is caught. ``test=reset_sweep`` catches no
further mutant. It stays in as the reset case for the lost resets below.

The release view of the partition was run from a copy of its configuration
without the ``[[extra_bench]]`` table, placed in the build folder and not
committed, because ``signoff run --release`` refuses ``--only``. The top has no
extra bench and was run from its own configuration. All runs are at commit
e288e64.

::

  mu1  PASS  mutants  all: 96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent, 1 set aside)
                      control: 70 % (at least 70), 14 of 20 caught (4 others proved equivalent, 1 set aside)
  mu2  PASS  mutants  all: 96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent, 3 set aside)
                      control: 80 % (at least 70), 16 of 20 caught (3 others proved equivalent, 1 set aside)
  mu1  mutant 101, test=element_clamps:
       ERROR edge 2836: read of 0004: rdata 00000000, expected 00000002 (mask ffffffff)
  fn1  PASS  design, bench (12 runs), coverage: lines 99.628 %, branches 98.795 % (bf_partition)
  fn2  PASS  design, bench (12 runs), coverage: lines 99.281 %, branches 97.931 % (whitby_bf)

The lock check of fn1 and fn2 was not applicable, as there was no lock to
compare with. Coverage is unchanged from so8 and so9.

.. list-table::
   :header-rows: 1

   * - draw, top-level testbench alone
     - needed
     - so8 and so9
     - mu1 and mu2
   * - partition, all
     - 26 of 30
     - 29 of 30
     - 29 of 30
   * - partition, control
     - 14 of 20
     - 13 of 20
     - 14 of 20
   * - top, all
     - 26 of 30
     - 29 of 30
     - 29 of 30
   * - top, control
     - 14 of 20
     - 16 of 20
     - 16 of 20

The 12 runs take 3.9 s together in the bench check of fn1 and 6.2 s in the
mutants build of mu1 (its reference runs, random start), each with the
bench's watchdog, and every beam is checked against the model in every cycle.
The mutants check took 549 s for the partition and 1,419 s for the top, with
2 threads each.

Survivors
---------

We read the RTL for each survivor and found none that can change an output.
The sign-off's mutant runs already start from Verilator's random
initialisation (``+verilator+rand+reset+1``), so a random start state is in
every mutant run and adds nothing. The bench may not reach into the design, so
it cannot deposit values into registers either. As a cross-check we built
hand-made copies of these mutants and of 91, 102, 108 and 112 (each in every
instance, not in one) in a scratch copy of the RTL in the build folder, and
ran all 12 runs on each from a random start. All pass. The copy of 102 first
tripped the lane's bank latency assertion at power-up, before the reset, so
it was run again without the assertion, which the check's mutated netlist
does not contain either. The copy of mutant 101 fails
``test=element_clamps``, so the scratch build does show a real difference.

Extra bank writes (``bf_bank_port.sv`` 61 in the partition's all draw, 62 as
mutants 100 and 113 in its control draw):

- With ``write_due`` high in every second write cycle, the bank writes again
  after a write in the first cycle. The word and the address are those of the
  first write, because the history shifts and the pointer advances only at
  the end of the second cycle, so the contents do not change.
- With ``write_now`` high in every cycle that no lane reads the bank, the bank
  writes the last beat's word, which the data register holds, to the address
  of the next beat. Frame F reads addresses F-125 to F (the specification,
  section Delay limit), so the only frame that reads such an address before
  its own beat rewrites it is frame F, at delay 125, on address F+3. The
  macro takes frame F's last read at edge t+18. The first extra write to
  F+3 comes after the second write cycle of beat F+2 and reaches the macro at
  edge t+21 at full rate. After a core reset the old words are masked by the
  lane's ``written`` test.
- The read port gives the old word while these writes take place. The bank
  output register takes it, but the return multiplexer uses a word only
  together with the access tag of a read.

The capture drops beats closer than 8 cycles, so a partition never sees a
shorter spacing. ``test=delay_limit`` (delay 125 at full rate) and
``test=drop_limit`` (a beat in every cycle) cover the tightest cases.

Lost or inverted resets at the top (``bf_farrow.sv`` 46 in the all draw, and
43, 44, ``bf_lane.sv`` 200 and ``bf_recurrence.sv`` 59 as mutants 91, 96, 93
and 109 in the control draw):

- In the mutated netlist of mutant 91, the inverted reset writes zero when the
  reset is released, in the same process as the normal write and before it.
  The normal write wins, and in reset neither acts, so this is a lost reset
  too.
- ``cubic``, ``square`` and ``base[1]`` are loaded from the interpolator input
  register, which is reset, so they hold zero from the second edge of the
  reset. ``angle_delayed`` is zero after six edges. The partition is in reset
  for at least 8 edges (the specification's minimum for ``rst_n``).
- These registers are also pure pipeline stages that travel with the lane's
  element tally. The tally's valid bits are reset, so even a stale value
  would meet a slot that is not accumulated.
- ``element`` is read only with the recurrence's ``valid`` bit or its
  ``active`` mark, both reset, and a frame start loads it with 0 before either
  is set.

Mutants of the same registers were proved to change no output in the same
reports: mutants 92, 98 and 110 of mu1 (``bf_farrow.sv`` 46, 69 and 71) and
mutants 13 and 97 of mu2 (``bf_lane.sv:200`` held in reset, ``bf_farrow.sv:44``).
The eight survivors themselves are listed as survivors in mu1, mu2, so8 and
so9, not as proved or set aside.

Open
----

- The partition's control draw meets its bar exactly, with no margin. Six of
  its mutants survive the top-level testbench: 100 and 113 (extra bank
  writes) and 91, 102, 108 and 112. By the reading above and the scratch
  cross-check, 91 and 108 cannot be seen at the top, because the seed
  generator delivers a lane's next seed halves at t+8+2l and t+9+2l, after the
  lane's last use of its second differences. 102 is flushed during 8 reset
  edges, because the pipeline is loaded from the lane's address register,
  which is reset. For 112 the partial in the output register is the same
  whenever ``psum_valid`` is high, and the south edge and the combiner take a
  partial only with its valid bit or in reset. Every frame then writes all
  four user results before its beam. The partition bench catches 91, 102,
  108 and 112 because it places seeds anywhere in their
  window and checks the held outputs in every cycle.
- The eight survivors of RV-2 stay, with the reasons above. They are argued
  from the RTL and not proved.
- Only the mutants check ran in the release view. A full ``signoff run
  --release`` was not run.
- The gatesim check was not run. We ran the two new cases by hand on the
  gate-level benches that so8 and so9 built (synthesis and final netlists of
  both levels, from all ones and three random starts, as their command files
  give), and all 32 runs pass. The longest took 10.0 s (``test=reset_sweep``
  on the partition's final netlist).

Draft rows for the design review
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - RV-1
     - At a release only the top-level testbench judges the partition's mutants. It caught 13 of the 20 control mutants, under the bar of 14. No case had a clamp that leaves a partition's last element in range, so a lane that keeps only its last element's clamp went unseen.
     - serious
     - New case with a clamp of a few elements per user, CLAMP read and cleared, and a case with a core reset at each edge of a frame's flight. The partition's control draw reaches 14 of 20 with the top-level testbench alone, and the top stays at 16 of 20.
     - runs ``test=element_clamps`` and ``test=reset_sweep``; mutants runs mu1 and mu2
   * - RV-2
     - Eight mutants survive every bench: extra bank writes in idle or second write cycles (``bf_bank_port.sv`` 61 and 62), and lost or inverted resets of ``cubic``, ``square``, ``base[1]``, ``angle_delayed`` and ``element``.
     - minor
     - None needed. An extra write lands only on an address that is rewritten by its own beat before any frame reads it, and the lost resets hold values that are cleared during the minimum reset and are used only with a reset valid bit. The reasons are argued from the RTL, not proved. The design is unchanged.
     - runs ``test=delay_limit``, ``test=drop_limit`` and ``test=reset_sweep`` from a random start in the mutants runs mu1 and mu2
