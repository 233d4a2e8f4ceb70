Clamp parity on a bad RTL, and a START pending at a core reset
==============================================================

Two cases of the design review had no test that was seen to fail. The clamp
step of R2-3 (a one-cycle core event that ``axi_aclk`` sees only at its own
edges) had never been run against RTL that loses such an event, and a START
write still pending in the AXI block when ``rst_n`` is asserted alone (S-4)
was declined by the model. RTL is unchanged; everything below ran on the
frozen RTL or on scratch copies of it in the build folder.

Clamp parity
------------

``tests/patches/clamp_one_cycle.patch`` turns CLAMP in ``bf_status.sv`` into a
one-cycle flag and adds a sticky copy in ``bf_axi_regs.sv`` that is set when
an ``axi_aclk`` edge finds the flag high and cleared by the STATUS write. This
is the design that R2-3 rejected: clamps at even ``clk`` edges are still
reported, clamps at odd edges are lost. ``make test-clamp-parity`` copies
``rtl/`` into ``build/clamp_parity``, applies the patch, builds the top-level
testbench with Verilator on the real and on the patched RTL as
``bank-latency`` does, and runs ``+test=clamp`` on both. It passes only if the
real RTL passes and the patched RTL fails on STATUS reads and on nothing else.

``make test-clamp-parity THREADS=2`` at commit e94c7d1, 97 s:

::

  SUMMARY test=clamp edges=5727 beams=200 writes=101 (cut 0) reads=9 latency_max=10/6 errors=0
  SUMMARY test=clamp edges=5727 beams=200 writes=101 (cut 0) reads=9 latency_max=10/6 errors=1
  BENCH FAIL
  ERROR edge 5610: read of 0004: rdata 00000000, expected 00000002 (mask ffffffff)
  the clamp run rejected the patched RTL, as it must

On the patched RTL the four reads that expect CLAMP after beats at even edges
(edges 2190, 3772, 3858 and 4624) still passed. Only the read after the last
step failed, whose 20 beats start at an odd edge (the step added by commit
94a1923). The clamp run was strong enough as it stood, so the clamp case
was not changed.

The target was also seen to fail on four bad patches, each given with
``CLAMP_PARITY_PATCH``:

.. list-table::
   :header-rows: 1

   * - patch
     - message
   * - stale context in ``bf_status.sv``
     - ``clamp parity: the patch does not apply``
   * - empty file
     - ``clamp parity: the patch changed nothing``
   * - syntax error
     - Verilator's ``syntax error, unexpected if``, make stops
   * - a zero ORed into STATUS
     - ``the clamp run passed the patched RTL``

START pending at a core reset
-----------------------------

We read ``bf_axi_regs.sv``, ``bf_access.sv``, ``bf_schedule.sv`` and
``whitby_bf.sv``. The AXI block raises ``request`` with ``request_arm`` one
``axi_aclk`` cycle after the address handshake, and holds it in WRITE_WAIT
until it sees ``acknowledge``. ``bf_access`` arms the user and raises the
acknowledge at the next ``clk`` edge. A core reset returns ``bf_access`` to
IDLE with the acknowledge low, and the schedules disarm. At edge m+2, the
first edge out of reset, IDLE finds the request still standing: the user is
armed at that edge and the acknowledge rises, and the response follows at the
next ``axi_aclk`` edge. With the handshake at edge H, the acknowledge would
rise at H+3 and be seen at H+4. So the core has served the arm before the
reset only if H+3 < n+2, and its response is then given by edge n+2. From
H = n-1 on, the arm is served at m+2. Since H is an ``axi_aclk`` edge, the
acknowledge of an arm is never cleared unseen, and an arm is never served
twice.

The specification now states this under Schedules, its Core reset section
points there, and the interface specification's "Where requests meet" table
has a row for it. A response given by edge n+2 means the arm came before the
reset, which disarms the user. Otherwise the core serves the arm at edge m+2
against the new frame count, and a write whose address handshake is at edge n
or later is always served after the reset. The model takes the arm of such a
write as landing exactly at m+2, so that the first beat after the reset sees
it. A response inside the reset with a
handshake at n or later is now rejected as impossible rather than declined.
Two further model changes were needed for reads just after a reset. Register
values in and after a core reset come from the model's timeline alone, and a
read asks only for its own register, so FRAME changing near a STATUS read no
longer makes the read ambiguous. ``test_start_served_at_core_reset_end``
covers four handshake and response pairs.

The ``core_reset`` case keeps its first reset and changes its second. Before
that reset, START[3] = 100 is written and answered, and the reset must disarm
it, since the 150 frames after the reset pass frame 100. START[1] = 1 is then
presented at edge n-2 (handshake at n), so it is pending. From edge m, the
first cycle after the reset, a STATUS read and a START[0] write are presented,
then START[1] is read back and START[2] written. The beat at edge m+6 must see
user 1 armed, so user 1 is active from frame 1, and USER_STATE reads 0x25
before the traffic and 0x70 after it. The AXI block serves one transfer at a
time, so the accesses from edge m are accepted only once the pending write
has been answered.

To see that the case fails where it should, two edits of WRITE_WAIT in
scratch copies of ``bf_axi_regs.sv`` were built and run by hand, the same way
as the target. Both answer a pending request while the core is in reset,
without the core. The first does so for every request, the second only for
arms:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``core_reset`` before (605 records)
     - ``core_reset`` after (611 records)
     - other nine runs
   * - real
     - pass
     - pass
     - pass
   * - ``if (acknowledge || !core_reset_n)``
     - pass, 0 errors
     - fail, 134 errors
     - ``both_resets`` fails (20 errors, table writes), the rest pass
   * - ``if (acknowledge || (request_arm && !core_reset_n))``
     - pass, 0 errors
     - fail, 134 errors
     - all pass

The first error in both cases is ``read of 0010: rdata 00000005, expected
00000025``, followed by beams without user 1.

Runs on the real RTL
--------------------

At commit e94c7d1:

- ``make model-test cases-check``: 29 model tests OK, ``tests/cases matches
  the generator``. Only ``core_reset.stim`` and ``core_reset.beam`` changed
  (611 records, 512 expected, 512 frames, last edge 7260). The other nine
  cases are unchanged.
- ``signoff run signoff/whitby_bf.toml --only lock,design,bench --out
  build/bench -j 2``: design 14 of 14, bench 14 of 14 in 42 s, every run
  BENCH PASS, ``bench_beam_cycles_per_sample=8``, SIGNOFF PARTIAL as
  ``--only`` leaves checks out. Lock is N/A (no lock file to compare).

  ::

    SUMMARY test=core_reset edges=7261 beams=508 writes=76 (cut 0) reads=14 latency_max=16/24 errors=0
    SUMMARY test=clamp edges=5727 beams=200 writes=101 (cut 0) reads=9 latency_max=10/6 errors=0

- The same command on ``signoff/bf_partition.toml`` (out folder
  ``build/bench_partition``): bench 13 of 13 in 39 s.

Not run or not covered
----------------------

- The sign-off coverage and mutants checks were not run on the new case, and
  ``make test-clamp-parity`` is not part of ``make ci``.
- The test shows that the pending arm has landed by the beat at m+6. An arm
  landing anywhere from m+2 to m+5 would pass it too.
- The served-before side is tested only with a response well before the reset.
  The bench cannot place a response at edge n+2, because the specification
  gives no response time.
- The mutant runs of the table above were made by hand in the build folder,
  not by a make target.

Draft design review row
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - RV-3
     - The clamp step of R2-3 had never been seen to fail on RTL that keeps CLAMP at ``axi_aclk`` edges, and a START write pending in the AXI block when ``rst_n`` is asserted alone was not tested, because the model declined it.
     - minor
     - No RTL change. The specification states the outcome of a pending START (served at edge m+2 against the new frame count, always so for a handshake at edge n or later), and the model predicts it.
     - ``make test-clamp-parity`` (clamp run fails at its odd-edge step on the patched RTL); run ``test=core_reset``: START presented at edge n-2 of the second reset, beat at m+6, accesses from edge m

In row S-4 the last column would then read: run ``test=core_reset``: START
pending across the second reset, served at edge m+2.
