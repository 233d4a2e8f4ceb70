Run h1: the hand-off views of whitby_bf, read back
==================================================

``make handoff THREADS=2`` writes the views that the chip receives into
``build/handoff/``, from the final databases of runs l8 (partition) and l11
(top), which are the layouts that flat timing run f4 read (equal SHA-256 of
both ``final.odb`` and ``final.v``). ``make handoff-check THREADS=2`` then reads
them back. The figures below are from commit 68ed373 and the commits after it,
which changed only the tests and notes.

.. list-table::
   :header-rows: 1

   * - command
     - time
   * - ``make handoff``, empty folder
     - 1 min 36 s to 1 min 50 s (three runs)
   * - ``make handoff``, nothing changed
     - 0.6 s (the stamp only)
   * - ``make handoff-check``
     - 3 min 0 s to 3 min 35 s (36 timing sessions and the GDS check)
   * - ``make test-handoff-check``
     - 3 min 40 s to 4 min 12 s, a whole ``handoff-check`` included

The final layouts and the partition's abstract are read as they stand and
never rebuilt by these targets. Their contents are hashed into
``build/handoff/inputs.sha256``, so a later ECO through the final stage
rebuilds the views.

Views
-----

Each timing view and each SDC is written in a session of one corner and one
mode. The LEF, Liberty and SDC writers are ``flow/handoff.tcl`` and
``flow/handoff_sdc.py``. The GDS, the netlists and the partition's abstract are
copies. The ``contents.sha256`` file of the folder lists all 24 files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``whitby_bf.gds``
     - merged layout, partitions included (copy of the top's final GDS)
   * - ``whitby_bf.lef``
     - 434.592 x 213.84 um, 780 signal pins, VDD and VSS on M9 (80 straps each),
       M1 to M7 blocked whole, M8 blocked by its 156 straps, M9 free
   * - ``whitby_bf_<corner>.lib``
     - functional mode, SS, TT and FF, marked as estimates in the header
   * - ``whitby_bf_shift_<corner>.lib``
     - scan shift mode, SS, TT and FF, marked as estimates
   * - ``whitby_bf.v``, ``bf_partition.v``
     - final netlists of both levels
   * - ``whitby_bf.spef``, ``bf_partition.spef``
     - extracted with the kit's rules, which hold one model, so one SPEF serves
       every corner; they equal the SPEF files of run f4 byte for byte
   * - ``whitby_bf.<mode>.<corner>.sdc``
     - clocks, margins, port drive and load, case analysis and port budgets
   * - ``whitby_bf.ocv.sdc``
     - the derates that sign-off applies, for timing the netlists flat
   * - ``whitby_bf.view.sdc``
     - the same cell derates for the timing view's cell
   * - ``bf_partition.lef``, ``bf_partition_<corner>.lib``
     - the partition's abstract, its Liberty marked as estimates

The project's SDC counts the port budgets from ``at_mean_arrival``, which the
sign-off helper resolves to a reference register on the built tree. An
integrator has neither the helper nor the tree, so ``handoff_sdc.py`` replaces
the reference register by numbers. A session on the routed top, with the
partitions' own Liberty views as the top's sign-off reads them, finds the
register and its late and early rising arrival. Input budgets then count from
the late arrival for setup and the early one for hold, and output budgets the
other way round. At SS, ``clk`` counts from 413.2 and 356.4 ps and
``axi_aclk`` from 430.0 and 368.5 ps; at FF from 253.2 and 219.5 ps, and from
257.8 and 223.9 ps. The derates, the ``::timing_views`` switch and the helper
are left out of these files, and the port drivers stay in. There are no
``set_dont_use`` or repair margins in the project's SDC; those live in the
layout scripts. The writer stops on any command that it has no rule for.

Read-back
---------

``handoff-check`` times every mode at SS, TT and FF in four readings:

- view: a wrapper with ``whitby_bf`` as one macro, every port to a wrapper port
  of the same name, from the technology LEF, ``whitby_bf.lef``, the Liberty view
  of the mode and corner, the hand-off SDC and ``whitby_bf.view.sdc``;
- flat: both netlists linked, ``whitby_bf.spef`` on the top and
  ``bf_partition.spef`` read into each partition with ``read_spef -path``, the
  hand-off SDC and ``whitby_bf.ocv.sdc``;
- flat with the project's SDC, which is how flat timing reads the design;
- sign-off: the routed top with the partitions' Liberty views and the
  project's SDC, as the top's sign-off reads it.

The view session also checks that every port of the netlist has a LEF pin and a
Liberty pin, that each signal pin lies on the edge and layer that the
integration notes give, the supply pins and the obstructions. Every reading
checks that each port but the clocks, the test controls and the supplies starts
or ends a timed path. A Liberty bus declares all of its bits, so a bit whose
pin group is lost still links; only this check sees it. The flat session
checks that every driver with loads is annotated. The GDS check finds one top
cell, ``whitby_bf``, on the LEF outline, four ``bf_partition`` and four
``fakeram_256x128`` instances, and a label for each of the 782 LEF pins. A
session that errors, a figure that is missing or unreadable, a negative slack,
or a view that reads more than 5 ps from the flat reading fails the target.

Port slack, functional mode (ps)
--------------------------------

Each figure is the worst path from or to the interface's ports. "Flat" is the
netlists with the hand-off SDC, "sign-off" the top with the partitions' views.

.. list-table:: Setup
   :header-rows: 1

   * - interface
     - view SS
     - flat SS
     - sign-off SS
     - view FF
     - flat FF
     - sign-off FF
   * - sample bus in
     - +18.7
     - +17.2
     - +17.2
     - +168.6
     - +167.4
     - +167.4
   * - beam bus out
     - +162.2
     - +163.2
     - +200.7
     - +273.7
     - +274.9
     - +284.4
   * - AXI4-Lite in
     - +411.8
     - +411.4
     - +411.4
     - +602.6
     - +602.3
     - +602.3
   * - AXI4-Lite out
     - +562.2
     - +562.3
     - +601.2
     - +686.1
     - +686.3
     - +708.6
   * - ``scan_in[7:0]``
     - +298.2
     - +295.5
     - +296.9
     - +459.0
     - +457.5
     - +458.0
   * - ``scan_out[7:0]``
     - +110.9
     - +111.8
     - +129.5
     - +367.2
     - +368.2
     - +383.1
   * - ``scan_in[8]``
     - +477.8
     - +477.1
     - +477.1
     - +597.1
     - +596.6
     - +596.6
   * - ``scan_out[8]``
     - +421.4
     - +422.0
     - +475.4
     - +565.9
     - +566.5
     - +595.9
   * - ``rst_n``
     - +412.2
     - +59.9
     - +59.9
     - +583.3
     - +358.8
     - +358.8
   * - ``axi_aresetn``
     - +494.7
     - +133.2
     - +133.2
     - +618.4
     - +396.3
     - +396.3

.. list-table:: Hold
   :header-rows: 1

   * - interface
     - view SS
     - flat SS
     - sign-off SS
     - view FF
     - flat FF
     - sign-off FF
   * - sample bus in
     - +73.1
     - +73.1
     - +73.1
     - +23.2
     - +23.8
     - +23.8
   * - beam bus out
     - +42.3
     - +41.0
     - +58.1
     - +8.9
     - +7.9
     - +33.8
   * - AXI4-Lite in
     - +59.2
     - +58.5
     - +58.5
     - +18.5
     - +18.3
     - +18.3
   * - AXI4-Lite out
     - +41.9
     - +41.4
     - +83.5
     - +14.9
     - +14.7
     - +37.0
   * - ``scan_in[7:0]``
     - +90.2
     - +91.7
     - +90.0
     - +28.3
     - +29.3
     - +28.8
   * - ``scan_out[7:0]``
     - +121.4
     - +120.0
     - +129.8
     - +52.8
     - +51.8
     - +57.3
   * - ``scan_in[8]``
     - +63.1
     - +63.1
     - +63.1
     - +20.3
     - +20.4
     - +20.4
   * - ``scan_out[8]``
     - +125.0
     - +124.3
     - +177.7
     - +57.7
     - +57.5
     - +86.9
   * - ``rst_n``, ``axi_aresetn``
     - untimed
     - untimed
     - untimed
     - untimed
     - untimed
     - untimed

The resets have no hold check in the functional mode, by the SDC's false path.
Every timed figure is met. The least margin is the hold of the beam bus at FF
in the flat reading, +7.9 ps, on ``beam_data[58]``.

In scan shift (10 ns for both clocks) the least setup slack is +6.47 ns at SS.
Hold reads as in the functional mode, interface by interface: the timer keeps
the D-pin checks of the scan flops with ``scan_en`` at 1, so the same paths are
timed. The
resets are timed for hold there: ``rst_n`` +69.7 ps (view) and +69.5 ps (flat)
at SS, +29.1 and +29.6 ps at FF, ``axi_aresetn`` +33.9 and +33.5 ps at SS,
+14.4 and +14.2 ps at FF. At TT every figure passes as well (functional setup
+114.0 ps flat, hold +20.5 ps flat).

Against flat timing (f4)
------------------------

Flat timing reports by path group, so the interfaces are folded into its
groups (``inputs_clk`` holds the sample bus, ``scan_in[7:0]`` and ``rst_n``).
The flat reading with the project's SDC gives f4's figures to the last digit,
apart from one rounding:

.. list-table::
   :header-rows: 1

   * - path group
     - f4 SS
     - h1 SS
     - f4 FF
     - h1 FF
   * - setup, ``inputs_clk``
     - +25.4
     - +25.4
     - +172.0
     - +172.0
   * - setup, ``outputs_clk``
     - +120.6
     - +120.6
     - +280.3
     - +280.3
   * - setup, ``inputs_axi_aclk``
     - +133.2
     - +133.2
     - +396.4
     - +396.3
   * - setup, ``outputs_axi_aclk``
     - +475.4
     - +475.4
     - +595.9
     - +595.9
   * - hold, ``inputs_clk``
     - +64.3
     - +64.3
     - +19.7
     - +19.7
   * - hold, ``outputs_clk``
     - +66.3
     - +66.3
     - +25.6
     - +25.6
   * - hold, ``inputs_axi_aclk``
     - +58.5
     - +58.5
     - +18.3
     - +18.3
   * - hold, ``outputs_axi_aclk``
     - +83.5
     - +83.5
     - +37.0
     - +37.0

With the hand-off SDC instead, the same netlists and SPEF read differently for
two reasons, both in the budgets and neither in the layout:

- The reference register of ``clk`` differs. Flat timing picks it among the
  flops of both levels (mean arrival 376.3 ps at SS), the top's sign-off and the
  hand-off SDC among the top's own flops, with the partitions as their views
  (mean 384.8 ps). The hand-off inputs therefore launch 8.2 ps later at SS:
  the sample bus reads +17.2 ps against f4's +25.4 ps in setup, and +73.1 ps
  against +64.3 ps in hold. ``axi_aclk`` clocks only top registers, so its
  inputs read as in f4.
- Output budgets with a reference register get the clock reconvergence
  pessimism removal of the path shared by the launching register and the
  reference register, 38.9 ps on the AXI outputs and 53.4 ps on
  ``scan_out[8]`` at SS. A number has no path to share, so the hand-off
  outputs read that much less: the beam bus +163.2 ps against
  +176.5 ps (flat, project SDC) and +200.7 ps (sign-off) in setup at SS, and
  +7.9 ps against +25.6 and +33.8 ps in hold at FF. We keep the numbers, since a
  neighbour's register shares no clock path with ours, and the credit that
  sign-off takes here would be optimistic at the chip.

Fix: the view's output arcs
---------------------------

The first read-back put the view 14 to 40 ps above the flat reading on every
output, in setup and in hold alike, while the inputs agreed within 3 ps. On
``beam_valid`` at SS the flat path takes 565.9 ps from the clock pin to the
port, and 565.9 / 1.05 = 539.0 ps is the view's arc (539.03 ps).
``write_timing_model`` writes the clock-to-output arcs as
nominal delays, while its setup and hold arcs keep the session's derates. The
hand-off therefore gives the view's cell the subsystem's cell derates
(``whitby_bf.view.sdc``, 0.95 early and 1.05 late), and the check holds the
view to 5 ps of the flat reading.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - flat
   * - beam bus setup, SS
     - +189.1
     - +162.2
     - +163.2
   * - ``scan_out[7:0]`` setup, SS
     - +151.3
     - +110.9
     - +111.8
   * - beam bus hold, FF
     - +22.8
     - +8.9
     - +7.9
   * - largest view minus flat, all modes and corners
     - +39.5
     - +2.7
     -

The partition's views come from the same command, so the top's flow and its
sign-off are expected to read the partitions' outputs with nominal
clock-to-output arcs too; this was not measured. Flat timing reads those paths
from the netlists (f4), and the partition's abstract is not changed here.

The reset bound (``set_max_delay -ignore_clock_latency`` from ``rst_n`` and
``axi_aresetn``) cannot be held by the view. Its setup arc counts the
synchroniser's clock latency, which the bound ignores, so the view reads
+412.2 ps where the netlists read +59.9 ps at SS. The check lists these two
figures without comparing them, and the chip must time the reset wires from
the netlists.

Estimates
---------

Both levels' Liberty views carry ``Estimate: the SRAM paths inside rest on
typical-only memory timing, derated by 10%.`` in their ``comment`` attribute.
The port figures above do not rest on the SRAMs: every port is registered, and
none of the 504 path reports of the read-back passes an SRAM. The
views' internal figures (minimum period, clock tree arcs) do, and are
estimates.

Checks of the checks
--------------------

``make test-handoff-check`` gives the read-back bad inputs, and each is
rejected for its own reason:

::

  port smp_data[5] has no pin in the LEF
  MISS: the GDS spans (0,0;434.592,213.84), the LEF 0 0 434.16 213.84
  pin smp_valid is not on the north edge on M5
  MISS: macro reading: 1 ports start or end no timed path
  MISS: setup of beam_out: the view reads +16.8 ps from the netlists, more than 5 ps
  MISS: macro reading: hold of sample_in misses by 1.0 ps
  MISS: macro view: obstructions_M9 is 1
  MISS: macro view: supply_pins_VSS_M9 is 0
  MISS: build/handoff/test/figures/macro.func.SS.txt: figure setup_beam_out_ps is missing
  MISS: build/handoff/test/figures/flat.func.SS.txt: the session ended before its last figure
  HANDOFF SDC FAIL: build/handoff/test/constraints/whitby_bf.func.sdc: no rule for: set_multicycle_path 2 ...

Not checked
-----------

- The partition's LEF in the folder is not read by any read-back session; it
  is the file that the top's own flow reads.
- The LEF and GDS were not placed in a chip floorplan, and no DRC or LVS ran on
  the copied GDS here (sign-off runs so7 and so9 ran them on the top's GDS of
  the same layout).
- The hand-off SDC holds one corner's arrivals, so a session with several
  corners needs each corner's file in its own scene. This was not tried.
- ``whitby_bf.v`` holds the filler and tap instances of the layout, which have
  no Liberty cell; the flat reading takes them as empty boxes with a warning.
- The text of the estimate comment and the Makefile are not part of the
  views' stamp, so a change to either alone does not rebuild the views.

Section for the integration notes
---------------------------------

The text below is drafted for the integration notes, after "Partition
abstract".

::

  Hand-off views
  --------------

  ``make handoff`` writes the views of the subsystem into ``build/handoff``,
  all from the final layouts of both levels. ``make handoff-check`` reads them
  back as a chip would, and fails on any view that does not match the
  netlists. The figures below are from run h1.

  .. list-table::
     :header-rows: 1

     * - view
       - contents
       - figures come from
     * - ``whitby_bf.gds``
       - the merged layout, partitions included
       - the top's final GDS
     * - ``whitby_bf.lef``
       - the frozen outline, every signal pin on its edge and layer as above,
         VDD and VSS on the M9 straps, M1 to M7 blocked, M8 blocked along its
         straps
       - the top's final database
     * - ``whitby_bf_<corner>.lib``, ``whitby_bf_shift_<corner>.lib``
       - one cell for the subsystem at SS, TT and FF, functional and scan
         shift mode (estimates)
       - the routed top with extracted wires and the partitions' own views,
         one session a corner and mode, port drivers left out
     * - ``whitby_bf.v``, ``bf_partition.v``
       - the final netlists of both levels
       - the final stage
     * - ``whitby_bf.spef``, ``bf_partition.spef``
       - wires of both levels; the kit's rules hold one model, so each SPEF
         serves every corner
       - extraction of the final databases
     * - ``whitby_bf.<mode>.<corner>.sdc``
       - clocks, clock margins, port drive and load, case analysis and the
         port budgets
       - the project's constraints, with the clock arrivals of the final top
     * - ``whitby_bf.ocv.sdc``, ``whitby_bf.view.sdc``
       - the subsystem's derates, for its netlists or for its Liberty cell
       - the project's constraints
     * - ``bf_partition.lef``, ``bf_partition_<corner>.lib``
       - the partition's abstract (estimates)
       - the final partition

  The budgets count from the clock's arrival at the subsystem's register
  nearest the mean, so the SDC states that arrival as a number for each
  corner, late for setup and early for hold (``clk`` 413.2 and 356.4 ps at
  SS, 253.2 and 219.5 ps at FF). Read one corner's SDC with that corner's
  Liberty view. With the subsystem as one cell, read ``whitby_bf.view.sdc``
  as well: the view's clock-to-output arcs are nominal delays, and the
  derates there bring the view to within 3 ps of the netlists with their SPEF.
  With the netlists flat, read ``whitby_bf.ocv.sdc`` instead, and each
  partition's SPEF into its instance.

  The reset pins are bounded to one ``clk`` period from the pin to the first
  synchroniser stage, counted without clock latency. The Liberty view cannot
  hold that bound, so time the reset wires from the netlists.

  Views marked as estimates rest on the SRAMs' typical-only timing. The port
  paths pass no SRAM.

  .. list-table:: Least port slack in run h1 (netlists flat, ps)
     :header-rows: 1

     * - interface
       - setup SS
       - hold FF
     * - sample bus in
       - +17.2
       - +23.8
     * - beam bus out
       - +163.2
       - +7.9
     * - AXI4-Lite in
       - +411.4
       - +18.3
     * - AXI4-Lite out
       - +562.3
       - +14.7
     * - scan ports, functional mode
       - +111.8
       - +20.4
