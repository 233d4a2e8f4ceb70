Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second review of the plan added cases R2-1
to R2-5, a review of this specification added the rows marked S, and a review
of the signed-off layouts, benches and notes added the rows marked RV. The plan
of the 1.5 GHz grade (release 1.2) came with the risks marked SG, and a review of
that plan, by a reviewer who had only the requirements and the plan, added the
rows marked PR. The plan of the area and power recovery (release 1.3) was
worked through in the same way against the budgets and at mode changes, which
added the rows marked RC. The change of the AXI4-Lite block and the core reset
synchroniser for release 1.4 was worked through edge by edge, in both phases of
``clk`` against ``axi_aclk``, by a reviewer who had only the requirements and
the changed sections, which added the rows marked HR. Every
finding below has been fixed in the plan and the specification as written in
the fix column. The last column names the test or run that covers it; a run
is a plusargs entry of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Seeds sent after the beat put lane 0's first read 6 to 8 cycles after it, so a frame's reads run to about beat+19. Beat k+2 rewrites address k-126 at +17 and +18 while lane 3 still reads it, so delay 126 returns new samples.
     - serious
     - Seeds go one frame ahead into next-frame seed registers, and a frame's first read follows its writes at once (t+4). The integer delay is clamped to 0 to 125, derived in the specification under "Delay limit".
     - run ``test=delay_limit``: user 3 at delays 0, 125 and 126 (clamped) at full rate, against the model
   * - DR-2
     - Beats at 0, 9 and 17: during the third beat's two write cycles, frames 0 and 1 read banks of both parities, so a write by parity group is lost or corrupts a read.
     - serious
     - Each bank is written in whichever of the two cycles after the beat it is not read. No bank is read in two consecutive cycles for beats 8 or more apart.
     - run ``test=drops``: random spacing 8 to 13 and early beats, against the model; RTL assertion that no bank is read and written in one cycle
   * - DR-3
     - Unsigned delays wrap: v0 = 100 and d1 = +1.25 give 130 at partition 3, read as 2.0 and not flagged; a small negative delay reads as 127.94 and clamps to the wrong end.
     - serious
     - Delay is signed 8.16. The seed generator saturates with guard bits and sets SEED_SAT; the lane's adds saturate; a delay below 0 or above 125 is clamped to that end and marks the partial with ``psum_clamp``, which sets STATUS.CLAMP.
     - run ``test=clamp``: delays below 0, above 125 and out of range only in the far partition, with STATUS read and cleared over AXI4-Lite
   * - DR-4
     - Registered ``scan_en`` and ``test_mode`` join the chains and load chain data in shift, and lag the top by two cycles at each mode change.
     - serious
     - ``scan_en`` and ``test_mode`` are static buffered nets, never registered; the scan ports are the chain ends.
     - scan shift simulation through every chain at both levels, entering and leaving shift (``make scan-shift-<level>``)
   * - DR-5
     - In reset no beat or AXI write arrives, so gated registers never see their synchronous reset and valid flags stay unknown; after a mid-traffic reset, beat 0's word still holds three pre-reset samples.
     - serious
     - The clock gate opens while its domain is in reset, valid flags are never gated, the history is cleared by reset, and a word older than the beats since reset reads as zero.
     - runs ``test=core_reset`` and ``test=axi_reset`` against the model; four-state reset simulation (``make reset-xcheck``)
   * - DR-6
     - The seed words (4 x 131 wires) were to run east over the partitions on M7, which runs north-south, and about 575 wires under ``u_part0`` exceed a 20 um strip's tracks.
     - serious
     - Each seed bus is 64 bits wide and carries a word in two beats (4 x 68 wires); the south strip is about 25 um.
     - global route of the top with no overflow (run rv4: 0 overflowed gcell edges after repair, 0 router violations), which the global route stage now requires
   * - DR-7
     - Port registers within 37 ps of the mean arrival cannot hold with a 120 ps skew plan over a 430 um strip, and 300 ps inside a 65,000-cell partition is below what stock trees reach.
     - serious
     - Port registers get balanced branches of their own within 25 ps of their level's mean at SS and FF; insertion is budgeted 200 ps at the top and 350 ps in the partition.
     - sign-off clock check (passed at both levels in runs so5 and so7); flat insertion and skew (run f4: port registers within 17.6 ps at the top and 16.6 ps in the partitions)
   * - DR-8
     - The accumulator split over two stages skips elements.
     - minor
     - S is a single-cycle loop like R and must not be retimed.
     - run ``test=workload`` against the model
   * - DR-9
     - SRAM hold needs about five buffers an input, about 2,900 cells a partition and 2,800 at the top, left out of the estimates.
     - minor
     - The buffers are counted in the sizes and get a band along each macro's pin edge.
     - cell counts after synthesis and after hold repair in the run table
   * - R2-1
     - Two focus points with a dwell of 100 frames, enable writes 40 cycles apart in 16 subsystems: the last starts 75 frames after the first, and the summed beam is wrong in 75 of every 100 frames.
     - serious
     - Each user has a START frame register. A write to it arms the user, and the schedule is applied at the first decided frame F+1 with (F+1 - START) mod 2^32 < 2^31. Software writes the same future frame to all subsystems.
     - runs ``test=traffic`` and ``test=workload``: users armed for one common future frame, and a START in the past
   * - R2-2
     - ``rst_n`` falls just before an edge while a table write loads its port registers; the synchroniser clears at once, some address bits load 0 while the write enable loads 1, and the wrong entry is written.
     - serious
     - Each reset pin drives the D input of a two-flop synchroniser with no asynchronous clear, so assertion is clocked too; the minimum reset lengths include the delay.
     - run ``test=both_resets``: each reset at 12 offsets of a table write, entry read back; sign-off crossings check
   * - R2-3
     - A one-cycle clamp event launched at an ``axi_aclk`` low phase is missed by the AXI block, and at full rate every clamp has the same parity; a one-cycle AXI request is seen twice by the core.
     - serious
     - Core events set sticky bits and a counter in the core domain, which the AXI block reads; a clear is a toggle detected once; table accesses and arms are level request and acknowledge.
     - runs ``test=clamp`` and ``test=delay_limit`` (clamps read over AXI4-Lite), ``test=drops`` and ``test=drop_limit`` (drop count)
   * - R2-4
     - A table read accepted by the AXI block waits behind a seed read when ``rst_n`` is asserted alone; the core drops the request and ``s_axi_rvalid`` never rises.
     - serious
     - The AXI block holds an accepted request stable until the core acknowledges it; a core reset clears only the acknowledge, and the core serves the still pending request after the reset.
     - run ``test=both_resets``: core reset at 12 offsets of a table write, with its normal response
   * - R2-5
     - An AXI reset clears the schedule controls, yet the plan says the datapath keeps running, so the model and the RTL can disagree on the beam.
     - serious
     - One outcome, stated in the specification under "AXI reset". The core holds every user disarmed while it sees the AXI reset, and the next decided frame has every user inactive unless an arm applies there. Tables, sample history and ``beam_valid`` continue.
     - run ``test=axi_reset``: AXI reset alone in mid-traffic
   * - S-1
     - A subsystem whose reset release lands one edge later than another's takes the next beat as frame 0, and its frame count stays one behind, so a common START applies one frame apart.
     - serious
     - The specification states the chip's rule: all 16 ``rst_n`` pins are released from one register, the first beat comes at least 8 cycles later, and a lone core reset of one subsystem needs a reset of all before schedules are armed again.
     - integration rule, not testable in one subsystem
   * - S-2
     - An AXI reset returns the STATUS clear toggle to 0, which the core takes for a clear, so DROP and DROP_COUNT are lost depending on the parity of past clears.
     - serious
     - While the core sees the AXI reset it follows the toggle without acting.
     - run ``test=axi_reset``: registers read back after the AXI reset
   * - S-3
     - An arm written after an AXI reset could be disarmed at the next beat if the reset's effect is latched until then.
     - serious
     - The core sees the AXI reset as a level and holds users disarmed only while it sees it; arms after it act normally.
     - run ``test=axi_reset``: users armed again after the reset
   * - S-4
     - A START arm pending across a core reset is served afterwards and compared with the new frame count, which the plan did not say.
     - minor
     - Stated in the specification as the outcome.
     - run ``test=core_reset``: START pending across the second reset, served at edge m+2
   * - S-5
     - Beats sampled between the top's reset release and edge m+6 were neither accepted nor dropped.
     - minor
     - Beats at edges n+2 to m+5 are ignored and not counted.
     - run ``test=core_reset``: beats at m+5 (ignored) and m+6 (accepted)
   * - S-6
     - "When c reaches the dwell" with DWELL stored as frames minus one never advances at DWELL = 0.
     - minor
     - Each entry serves DWELL+1 frames; the count is compared before it is incremented.
     - runs ``test=workload`` and ``test=traffic``
   * - S-7
     - Partial strobes on a table word had no defined source for the unstrobed bytes.
     - minor
     - Table writes go through a 128-bit staging register whose strobed bytes are updated; word 3 commits the whole register.
     - run ``test=registers``
   * - S-8
     - An address without write data could hold up a read, and a read after a write to a staged word or STATUS does not return the written value.
     - minor
     - A write waits only with both address and data valid; the exceptions are stated.
     - run ``test=registers``
   * - S-9
     - A table write whose response comes just after a beat can already be seen by the seed read of that beat.
     - minor
     - The specification gives a window of response edges (t-2 to t+4) in which either content may be used.
     - run ``test=traffic``: writes kept out of the window
   * - S-10
     - A START written late to some subsystems applies there at a later frame, and no register shows it.
     - minor
     - Sticky STATUS.LATE_START is set when an arm applies at a frame other than its START.
     - run ``test=traffic``: START in the past
   * - S-11
     - The clear of STATUS had no defined edge, and a drop at that edge left DROP_COUNT undefined.
     - minor
     - The specification gives the clear edge and the outcome of an event at it under "Clocks and crossings".
     - run ``test=drops``
   * - S-12
     - With ``LANES`` = 2 the acceptance rule and the timing table no longer hold.
     - minor
     - The value 2 is not implemented; the specification says so.
     - none
   * - S-13
     - The farthest partition clock pin is about 170 um from the top clock pin, not 150 um.
     - minor
     - The clocking plan is restated with 170 um; the 200 ps budget is kept and checked after the clock tree.
     - flat insertion and skew (run f4: ``clk`` 367 to 423 ps at SS)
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
   * - RV-3
     - The clamp step of R2-3 had never been seen to fail on RTL that keeps CLAMP at ``axi_aclk`` edges, and a START write pending in the AXI block when ``rst_n`` is asserted alone was not tested, because the model declined it.
     - minor
     - No RTL change. The specification states the outcome of a pending START (served at edge m+2 against the new frame count, always so for a handshake at edge n or later), and the model predicts it.
     - ``make test-clamp-parity`` (the clamp run fails at its odd-edge step on the patched RTL); run ``test=core_reset``: START presented at edge n-2 of the second reset, beat at m+6, accesses from edge m
   * - RV-4
     - Global route of the top left 8 gcell edges over capacity after repair (run l11), and detailed routing was started anyway. Seven were in the south strip within 6.5 um of the partition row, under the seed pins of ``u_part0`` and ``u_part1``, where cells packed at up to 87%. One was at the foot of the east table column, where M6 is the only horizontal layer. The partition's zero had been read from an absent congestion map.
     - minor
     - A 6.48 um band below the partition row is held at 50% density in global placement, and global route holds back 10% of M6 at the top instead of 25%. The global route stage counts the router's overflow markers, checks them against the congestion map, and fails on any overflow unless the level's settings give an allowance with a reason.
     - run rv4: 0 overflowed edges at global route at both levels, 0 router violations; the stage stopped at 8 edges on the database of run l11
   * - RV-5
     - The flow had no stage after detailed routing. Flat timing of both levels (run f4) read +5.2 ps at SS where the top's own sign-off read +9.8 ps, and nothing acted on flat timing, so a layout change could leave a flat miss that no stage repairs.
     - serious
     - An ECO stage on the routed database of each level repairs setup, hold, slew and capacitance below the ECO margins on extracted wires, routing only the changed nets, and at the top also where flat timing of both levels reads an endpoint of the top below 3 ps. The margins are derived in the specification under "Timing closure". A level with nothing below them passes through with a report that says so.
     - run e1 (both levels pass through; a scratch run with raised margins repaired 338 cells with no router violation); the stage runs in CI and in ``make signoff``
   * - RV-6
     - The README picture showed mostly the M8 and M9 straps, and the partitions as blank boxes, so no reader could see the banks, tables, channels or pin rows.
     - minor
     - ``flow/gds_image.py`` draws each level from its merged GDS with the supply layers above M7 left out and the supply shapes below dimmed (``make images``).
     - ``doc/images/whitby_bf.png`` and ``doc/images/bf_partition.png``
   * - RV-7
     - The integration notes still said that clock insertion and skew were not measured and that the partition's abstract came from the placed partition, so the chip team would place the subsystem from stale figures and views.
     - minor
     - The notes are rewritten from the signed-off layouts, each figure with its run: outline and placement, pins by edge, budgets, measured insertion, skew and clock alignment, the supply grid, IR drop and power, reset and frame alignment, scan, the routed partition's abstract, estimates and the hand-off views.
     - integration notes
   * - RV-9
     - Neither level had spare cells, and the ID register's revision came from constants that synthesis folded into the read logic, so any fix after tape-out, a new revision included, needed new base layers.
     - serious
     - Both levels carry clusters of 14 spare cells (inverters, a buffer, NAND2, NOR2, AOI21, OAI21, AOI22, AO22, a scan flop, spare ties) with their own tie cell, placed in every logic bin, dont_touch and locked, out of the clock trees and scan chains; the place and final stages check them. Each revision bit is a tie-high and tie-low pair with one cell connected. A metal-only ECO stage reconnects spares and revision ties on the routed database. The specification gives the mix, pitch, reach and share under "Spare cells" and "Revision".
     - release 1.1 layouts (partition 71 clusters, 1.65% of cell area; top 33, 1.73%); ``make test-spare-check``; the metal-only rehearsals of a revision change and a partition fix
   * - RV-10
     - The integration notes gave most figures from the earlier layouts (l8, l11, so8, so9, f4) with the release's in an overlay table at their start, so a reader could take a superseded figure, and a refresh meant editing prose.
     - minor
     - The body gives the release's figures in tables with one run for each figure, the overlay table is gone, and the prose refers to the tables instead of repeating numbers.
     - integration notes; figures read from the reports of the release runs
   * - RV-11
     - The flow read no clock slew at TT. In run so11 two focus tables were hung on one register leaf (``clknet_leaf_35_clk``), which took a table port flop's clock slew to 99.1 ps at TT against sign-off's 60 ps, and only sign-off saw it.
     - serious
     - Each memory is hung on a leaf of its own (commit 3bc4e73). The clock stage then times its tree at SS, TT and FF, each corner in a session with only its own Liberty, writes ``clock_slew.rpt``, and stops the flow on a register clock pin above 60 ps at TT, on a corner that did not run or on figures that it cannot read. Slew at SS and FF and at memory and partition clock pins is reported, not judged.
     - run rv11: 56.5 ps (partition) and 56.2 ps (top) at TT on the release 1.0 trees, databases unchanged; ``make test-cts-slew`` (the top's clock stage with two tables on one leaf stops at 96.1 ps at TT), in CI
   * - RV-12
     - The top's sign-off configuration gave all nine scan ports a 100 ps functional budget, while the SDC times chain 8, whose first and last flops are on ``axi_aclk``, with 740 ps against ``axi_aclk``. Sign-off's budgets are per port and mode with no clock and only bound the SDC from below, so the two disagreed without a failure, and the interface listed every scan port on ``clk``.
     - minor
     - The configuration gives ``scan_in[8]`` and ``scan_out[8]`` their own 0.740 ns entries ahead of the 100 ps ones, and the interface lists chain 8's ports on ``axi_aclk``. The SDC is unchanged.
     - run rv12: sign-off's sdc check on the so13 layout passes 21 of 21, with no entry unmatched
   * - RV-14
     - No check read back the partition's LEF in the hand-off folder, so a LEF with a moved or missing pin, another size or other obstructions would have reached the chip unseen.
     - minor
     - ``make handoff-check`` reads the LEF into the partition's final database and compares outline, pins (names, directions, layers, shapes, edges), supply pins and obstructions with that layout and with the abstract in the top's database, and fails on any difference or an unreadable file.
     - run h3: equal at 263 pins in 329 shapes; ``make test-handoff-check`` rejects ``scan_in[3]`` moved, ``psum_valid`` missing, ``SIZE 82.512`` and a file cut short
   * - RV-13
     - At a release the partition's control mutants meet the bar of 14 of 20 with no margin (runs mu1 and r2). Six survive the top-level testbench: extra bank writes in idle cycles (100, 113), the second-difference registers of lanes 2 and 3 loaded outside the frame start (91, 108), lane 0's bank access pipeline without reset (102), and the partial output register clocked in every cycle out of reset and held in reset (112).
     - minor
     - None possible at the top, so the testbench and the RTL are unchanged. Each survivor shows only with seeds two or three edges earlier than the top's seed generator sends them, with a reset shorter than the minimum, on partial outputs outside ``psum_valid``, or on bank addresses that are rewritten before any frame reads them. The partition bench catches 91, 102, 108 and 112. The draw stays at 14 of 20 and the top's at 16 of 20.
     - mutants runs mu3 and mu4; survivor miter mt1 (``tests/survivors/run.sh``): no survivor changes a top output over the 12 runs, and 108 and 91 show once the seeds come two and three edges earlier
   * - SG-1
     - With the partition signed off at both clocks, the top's ``levels`` check and the partitions' power in its drop would read the newest partition report on the same GDS, so the top at 1.35 GHz could read the grade's report, or the top at the grade count each partition at its 1.35 GHz power.
     - serious
     - Each top configuration names the partition's report at its own clock (``report`` under the partition's macro entry).
     - the top runs at each clock, whose ``levels`` and power lines name the partition run at that clock (release 1.2 record)
   * - SG-2
     - 2 x 666.7 = 1,333.4 ps, so an ``axi_aclk`` written as 1,333.3 ps is no longer harmonic with ``clk``: every ``axi_aclk`` to ``clk`` path gets an edge pair 0.1 ps apart, and a goal at 1.3333 ns fails a 1,333.4 ps clock.
     - serious
     - The constraints take both clocks from one number, the ``clk`` period, with ``axi_aclk`` at exactly twice it; the grade's design descriptions are generated from the levels' own with the same pair, and the goals are 0.666667 and 1.333334 ns.
     - ``sdc`` and ``goals`` checks of the grade's runs; ``make grade-designs-check``
   * - SG-3
     - ``smp_valid`` to the capture registers' clock gate used about 386 ps after the 300 ps input delay; at 666.7 ps it has 341.7 ps, and the locked 300 ps does not move with the split.
     - serious
     - The data gate opens on ``ready`` (a beat can be accepted), so ``smp_valid`` reaches register D inputs only; port cycles are unchanged. The path headed the trial's list at -41.4 ps.
     - trial run t1; ``make unit-equiv`` (capture against release 1.1); the grade's top sign-off
   * - SG-4
     - Equivalence proves each netlist equal to the new RTL, but nothing compared the new RTL with release 1.1's, and the locked runs catch 14 of 20 partition control mutants.
     - serious
     - Each changed unit is listed with its method in ``tests/equiv/units.txt`` and proved against a copy of its release 1.1 version generated from the release commit: a miter of both versions from reset, proved by PDR for every reachable state, with outputs compared where they are read.
     - ``make unit-equiv`` in CI and ``make signoff``; ``make test-unit-equiv`` fails on one-gate mutants and on a stale copy
   * - SG-5
     - Mutants are drawn afresh on changed RTL, and with the partition's control share at the bar and the benches locked, one new survivor fails ``--release`` at both clocks.
     - serious
     - The mutants were run on the changed RTL before the plan's review closed. ``signoff run --release`` refuses ``--only``, so they ran as ``--only mutants`` and their control share was read against the release bar; the release runs repeat them. A survivor would be answered by a bench file of the project's own beside the locked benches.
     - runs mu5 and mu6 (partition 18 of 20 with both benches, 14 of 20 by its own bench, as in release 1.1); release run r4
   * - PR-1
     - The flow's exception for the reset pins through the test bypass could take functional paths of the synchronously reset registers with it, or leave the false paths timed.
     - minor
     - The exception is ``-from`` the reset pins ``-through`` the bypass output only, so paths from the synchronisers are kept; it is the flow's alone, as sign-off holds ``test_mode`` at 0 by case analysis. Its reason now says that the path exists only with ``test_mode`` high (scan shift or capture), not in scan shift alone.
     - the grade's top flow (run t2: clock tree stage +2.6 ps with the reset endpoints timed from the synchronisers)
   * - PR-2
     - A layout built at 666.667 ps uses more SLVT, area and power, so the limits that do not depend on the period could fail at 1.35 GHz although a 740.7 ps build met them.
     - serious
     - The specification states that those limits bind the grade's layout at both clocks, and that a miss rebuilds the layouts at 740.7 ps with the grade listed.
     - sign-off at the specification's clocks on the grade's layouts (release 1.2 record)
   * - PR-3
     - The rule for further RTL changes (more than 5% of the period at placement or global route) skipped endpoints of t1 that missed by less, such as the START compare at -21.7 ps.
     - minor
     - None in the RTL: with the reset paths out of repair the top met setup after the clock tree (runs t2 to t4) with the RTL of release 1.1 apart from the capture. Any endpoint below the ECO margin after routing would have started the listed changes.
     - runs t2 to t4; the grade's top sign-off
   * - PR-4
     - ``drop`` and the acceptance counters take ``smp_valid`` and are port registers, outside the capture's branch of the tree.
     - minor
     - None needed: they took ``smp_valid`` in release 1.1 too, and sign-off's clock check holds every register on a port path within 5% of the period (33.3 ps at the grade) of the mean.
     - ``clocks`` check of both levels at both clocks
   * - PR-5
     - The plan's 25 ps window for port registers allows 50 ps between two of them, over 5% of the period if the limit were a spread.
     - minor
     - None: sign-off measures each register against the mean, so 25 ps stays inside 33.3 ps.
     - ``clocks`` check
   * - PR-6
     - The constraints default to 740.7 ps, so a build without the variable would be made at the specification's clock and judged at the grade.
     - minor
     - The Makefile sets ``CLK_PERIOD_PS`` to 666.667 ps for synthesis, the flow, CI and the hand-off, and every sign-off configuration sets its own period; the hand-off has one set of views for each clock.
     - ``make handoff handoff-check`` (both sets)
   * - PR-7
     - A mutant of the data gate's enable changes no port, since ``beat_data`` is read only with ``beat_valid``, so it would survive the locked benches.
     - minor
     - None in the RTL. Such a mutant is an equivalent one at the ports; the unit proof shows which cycles differ. None was drawn in run mu6.
     - run mu6; ``make test-unit-equiv`` (two gate-enable mutants rejected)
   * - PR-8
     - The memories' power is given per macro at 1.35 GHz; at the grade they draw about 11% more, so the grade's drop leaves that out.
     - minor
     - The figures are locked limits and the grade includes them unchanged. The specification states the omission (about 2 mW a partition, 1.8 mW at the top) against the drop's margin.
     - drop figures of the grade's runs (release 1.2 record)
   * - PR-9
     - The opening, "Clocks and crossings", the physical plan, the spare cells' section and the interface gave only the 1.35 GHz clocks, a derived partition outline and a 740 ps period for the spares.
     - minor
     - Each now names the grade, the held outline and the clock period.
     - specification and interface
   * - RV-15
     - The README named release 1.1 by its tag alone, and tags do not travel with the repository: a fresh clone of main has neither v1.0 nor v1.1, so "builds at tag v1.0" could not be followed.
     - minor
     - The README has a table of releases with number, commit, what changed and sign-off runs, and says that each builds from its commit with the same command.
     - README
   * - RV-16
     - Flat timing counted 4,722 drivers without parasitics in release 1.1 (260 in f5) and called a driver loaded only if its own net had another pin, so a driver whose only load was an output port counted as open; and a partition net missing from the partition's SPEF but reaching the top kept its driver annotated from the top's SPEF, so neither count showed it.
     - minor
     - Flat timing lists each unannotated driver with its loads, followed across the partitions (a leaf input or memory pin, or a top output port), fails on any driver with a load, and counts the rest by class. Every signal net of two pins or more in each layout must also have a ``*D_NET`` in the SPEF read.
     - ``make test-flat-annotation`` (in CI) fails on a partition SPEF without ``_00001_`` and without ``psum_clamp`` and passes on the extracted ones; runs f7 and f8: 5,357 unannotated drivers, none with a load (5,026 spare-cell outputs, 13 open ties, 318 unused full-adder outputs), no net missing from a SPEF
   * - RC-1
     - The top's aim of half of release 1.2's 6,376 hold buffers is below what the sample inputs alone need: trial t1 found nine in a row on each of the 513, held in place by the locked 0 ps min input delay from the mean clock arrival against the sign-off's OCV on the capture clock. Moving the capture registers' leaves gains about one buffer inside the 33.3 ps port-register bound, and moving the inputs' clock reference would credit the neighbour with our insertion, which the requirements bound only from above.
     - serious
     - The clock reference of the ports stays the sign-off's mean arrival. The hold census puts every hold cell into a group by the path it serves and counts apart the groups that a locked figure holds: the top's sample inputs (0 ps min delay against the capture clock's OCV) and every memory input (the memories' 50 ps library hold). The aim of half applies to the rest.
     - ``make hold-census`` (in CI), runs hc1 (release 1.2) and hc2
   * - RC-2
     - The partition is one layout in four places. A Vt back-swap that spends the partition run's own slack can leave the flat worst endpoints (the recurrence in ``u_part2``, the far partition's seed registers) negative in the shared layout.
     - serious
     - The leakage stage keeps every endpoint at the ECO margin plus the gap that flat timing read below the level alone, and flat timing runs at both clocks, SS setup and FF hold, before the views are written. Flat timing also times a gate's inputs one at a time, as sign-off does, since the router's model of inputs that switch together read SLVT cells inside the partition instances up to 21 ps slower than sign-off and the partition alone.
     - runs vt1, f9 and f10
   * - RC-3
     - The path that relaxed the top's synthesis has no register between ``rst_n``, the bypass and the sync-reset logic. A register after the multiplexer moves every reset release a cycle, one taken from the synchroniser puts the multiplexer inside the crossing, and a duplicated synchroniser can release its copies a cycle apart.
     - moderate
     - No RTL change. Synthesis reads a constraint of its own that cuts setup paths from the reset pins; its estimate had put a whole ``clk`` period on the port path under the pins' delay bound as it turned to the other clock's registers. The router and sign-off still read the functional constraints, which bound the wire to each synchroniser's first flop.
     - run rs1 (synthesis log of the top at 666.667 ps, met by its estimate with the clock as given)
   * - RC-4
     - Hold repair put off until after routing is credited at global route: a Q to SI hop at -5 ps with an 8 ps estimate error has no buffer there but gets it back on extracted wires, so the count at global route falls while the final one does not.
     - moderate
     - Every trial is judged by the hold cells of the final netlist after repair on extracted wires, counted by the census.
     - runs hx1, sc1 and int1 to int6 (final netlists)
   * - RC-5
     - New partition layouts with the top runs still reading release 1.2's partition reports would pass ``levels`` and the partitions' power against layouts that are no longer the ones handed over.
     - moderate
     - ``make signoff`` runs both partition configurations before the top's, in the same build, and each top configuration names the partition report at its own clock.
     - ``levels`` lines of the release 1.3 sign-off runs
   * - RC-6
     - Release 1.3's top layout left 314 of its 780 pins to the pin placer, which moved them with the new netlist (the beam bus about 30 um west), and its spare clusters followed the new placement (34 against 39), although the release keeps pins and spare clusters.
     - major
     - Frozen pin and spare tables from release 1.2's layouts: every pin placed from its table, the top's spares created from theirs; the floorplan and spare checks fail a pin or spare off its table.
     - ``make test-pin-table``, ``make test-spare-check``, run fp1
   * - RC-7
     - Release 1.3's top built at 05593c0 kept its pins and spares but not its chains: chains 2 and 3 had 4,283 flops with parity 1 and 4,280 with parity 0, against release 1.2's 4,284 with 0 and 4,279 with 1. The stitch split the top's ``clk`` registers other than synchroniser second stages into bands of equal count and put each second stage behind its first, so a chain's length followed the band in which the synchronisers' first stages were placed; they moved from chain 3's band to chain 2's.
     - major
     - A frozen chain table for each level, written from release 1.2's scan shift chain tables, gives each chain its own register count, second stages included; the stitch fills its bands to those counts (a first stage that would overfill a band waits for the next) and stops on a table that the registers cannot fill. The scan shift check and ``make scan-chains-check`` fail a final netlist whose chains differ from the table in own registers, length or parity.
     - ``make scan-chains-check`` (in CI, which fails the top built at 05593c0 on chains 2 and 3), ``make test-scan-shift`` (in CI: a table with two chains changed is refused, and ``tests/scan_bands.tcl``), runs so30 to so33
   * - RC-8
     - Sign-off read the top's worst hold path (``axi_aclk`` to ``clk``) 7.1 ps below the flow, more than the 3 ps margin on extracted wires, so that the top passed hold at sign-off by +1.5 ps only; flat timing's mean ``clk`` arrival was 6.2 ps below sign-off's.
     - moderate
     - Traced: the router's timer on sign-off's SPEF gives sign-off's slack, and on the flow's own extraction reads the ``clk`` trunk 6.3 ps faster to the capture register (two corners loaded, cut resistances and coupling capacitance were ruled out). A top built with the chain table failed hold at sign-off by 1.5 ps on nine such ends. The top's flow now times ``axi_aclk`` to ``clk`` paths with the SDC's 10 ps of hold uncertainty plus the measured 7.1 ps; sign-off reads the SDC's own. The flow's extraction itself is unchanged, and flat timing still reads the trunk lighter.
     - runs xg1 and sp2, so32 and so33
   * - HR-1
     - The core synchroniser's falling-edge second stage is on no scan chain, against full scan. Placed in a chain behind the first stage it would pass its bit on in the same cycle, and at a chain's head it would sample ``scan_in`` at the falling edge at which the tester drives it.
     - moderate
     - Kept out of the chains on purpose, and named in the flow's settings with its reason. The third register follows the first stage, so every chain keeps its length and parity. In ``test_mode`` both bypasses select the pin, so the stage's output reaches no logic that a test observes, and only the flop's own faults go untested. The floorplan check accepts only the registers that the settings name and fails any other flop left plain.
     - the top's floorplan check, ``make scan-chains-check`` and the scan shift check (runs so34 to so37)
   * - HR-2
     - The path from the falling-edge second stage into the AXI4-Lite block has half a ``clk`` period between the two clocks (333.3 ps at the grade), which the sentence in Clocks and crossings did not allow for. Missed, the block sees a core reset one edge late, raises ready at n+1 and meets its handshake at n+3, the fault that the change removes.
     - moderate
     - The specification names the path and its half period. The AXI4-Lite block works out its next state and readies twice, with the reset seen and not, and the view of the reset picks one last, so one multiplexer follows the bypass. Synthesis, which times clocks as ideal, gives the path 90 ps more uncertainty for the clk tree's late end in the west column. Sign-off times it at both clocks, fall to rise, with the pin skew budget and OCV, and the pin skew check takes it in with every other path between the clocks.
     - runs so34 to so37, ps1
   * - HR-3
     - In the phase where n is an ``axi_aclk`` edge, a ready raised at edge n meets its handshake at edge n+2, the core's first edge in reset.
     - minor
     - No fix exists: the core's edges are held by the locked testbench, the first stage may not feed logic, and a ready gated by the second stage within the cycle breaks the 650 ps output budget and the rule that outputs change at ``axi_aclk`` edges. The specification states that such a request counts as accepted before the reset and is served after it with its normal response.
     - ``make axi-handshake`` (``ready_in_core_reset``: rst_n falling 0 to 7 cycles after the request, so both phases, each request's response and data checked)
   * - HR-4
     - With address and data taken apart, a handshake of one channel alone (a master's reset that drops its valids at different times) leaves the block waiting for the other channel, or writing stale data. The two ready flops could also resolve a late-settling second stage apart. A handshake at the block's own reset edge a+2 must not be taken either.
     - minor
     - The two write readies rise and fall together, and the block leaves an accept state only at an edge at which the valids are high with the readies (both valids for a write). The lines are loaded in every accept cycle, and only the load at the handshake is used. A handshake at edge a+2 or later is not taken, as the specification says. The readies are kept as two registers, since one would change chain 8 from its table. Their parting needs the second stage to settle more than half a ``clk`` period late, after the first stage had half a period, the risk that every register fed by a synchroniser takes.
     - ``make axi-handshake`` (``write_at_axi_reset``: valids dropped and lines changed under the reset, every entry read back)
