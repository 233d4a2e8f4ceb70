Run e1: the ECO stage on the routed layouts
===========================================

The flow had no stage after detailed routing, so the last repair was the one inside ``drt``, and
nothing acted on what flat timing of both levels reads. We added ``flow/eco.tcl`` between ``drt``
and ``final`` at both levels. It opens the routed database at SS and FF, extracts the wires, reads
the port budgets again, and compares worst setup and hold and the slew, capacitance and fanout
limits with the ECO margins of the level's settings. At the top it first reads flat timing of the
final partition and the routed top (make target ``$(BUILD)/whitby_bf/eco_flat/<corner>/endpoints.txt``),
which lists every endpoint below the flat margins. An endpoint of the top raises the repair target by
the difference between its slack at the top alone and its flat slack. Endpoints inside a partition are
counted in ``eco_targets.rpt`` and left to flat timing's own check, since the top cannot mend them.
With nothing below the targets the database passes through and the report says so. Otherwise
the stage removes the fillers, repairs on extracted wires with routing of the changed nets only,
finishes the route, fills again and saves ``eco.odb``.

The margins and their reasons are in the settings and in the specification under "Timing closure".

Run e1 at commit 9433e0f, on the layouts of runs l8 and l11 rebuilt by the new flow (the hook
procs gave a partition ``drt`` report identical to l8's):

::

  bf_partition eco_targets.rpt
  margins setup 3 ps, hold 6 ps
  targets setup 3.0 ps, hold 6.0 ps
  before setup 8.3 ps, hold 8.2 ps, slew 0, capacitance 0, fanout 0
  nothing to repair: the routed database passes through unchanged

  whitby_bf eco_targets.rpt
  margins setup 5 ps, hold 5 ps
  flat margins setup 3 ps, hold 3 ps
  targets setup 5.0 ps, hold 5.0 ps
  before setup 12.6 ps, hold 8.7 ps, slew 0, capacitance 0, fanout 0
  nothing to repair: the routed database passes through unchanged

  flat timing SS ahead of the ECO: 0 endpoints below the margins
  flat timing FF ahead of the ECO: 0 endpoints below the margins

Repair path
-----------

Both levels passed through, so the repair path was tried once by hand on a scratch copy of the
flow with the top's margins raised (ECO setup 16 ps, flat setup and hold 10 ps), on the same
routed top. Flat timing then listed 22 setup and 264 hold endpoints, all but four inside the
partitions. The four at the top were sample capture registers read 8.7 to 8.8 ps at FF, which
raised the hold target to 10.0 ps:

::

  flat hold u_capture.beat_data[44]$_DFF_P_/SI 8.7 ps, here 8.7 ps, target 10.0 ps
  targets setup 16.0 ps, hold 10.0 ps
  before setup 12.6 ps, hold 8.7 ps, slew 0, capacitance 0, fanout 0
  after setup 17.4 ps, hold 10.2 ps, slew 0, capacitance 0, fanout 0
  cells added 338, resized 71, removed 0, router violations 0

The whole stage took 24 s on 4 threads with 1.7 GB. That scratch run changed no committed file.

Noticed
-------

- Flat timing's worst setup endpoint at SS in these layouts (5.17 ps, the same as run f4's
  +5.2 ps) is inside ``u_part2`` (``g_lane[1].u_lane.u_recurrence.phase_step[23]``), which the
  partition alone reads at 8.3 ps or more. Only ``u_part2`` shows it, so it depends on the top's
  clock arrival at that partition. It stays above the flat margin of 3 ps, but the top's ECO
  cannot mend it.
- The ECO stage judges the level's own extraction. Sign-off's own extraction was not run by this
  stage.
