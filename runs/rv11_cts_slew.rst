Run rv11: clock slew check in the clock stage
=============================================

In run so11 the top failed sign-off's clocks check with one flop's clock slew
at 99.1 ps at TT, against sign-off's limit of 60 ps for ASAP7 at the registers'
clock pins at the typical corner. Two focus tables had been hung on one
register leaf (``clknet_leaf_35_clk``). The flow repairs at SS and FF and never
read a clock slew at TT, so only sign-off saw it. Commit 3bc4e73 gives each
memory a leaf of its own. This run adds a check to the clock stage that would
have stopped the flow there.

The check
---------

After ``cts.tcl`` the stage times its tree once more in three sessions, one for
each of SS, TT and FF, each with only that corner's Liberty loaded, and reads
the slew at every clock pin that the tree reaches on the placement estimate of
the wires. ``flow/check_clock_slew.py`` writes ``clock_slew.rpt`` in the stage
folder and fails the stage on a register clock pin above 60 ps at TT, a
session that ended early, or figures that it cannot read. Figures at SS and
FF, and at memory and partition clock pins, are reported but not judged,
because the limit covers register clock pins at TT only. The sessions only
read ``cts.odb``, so the check is no input of later stages, and global route
waits for it.

The release trees
-----------------

``make final-bf_partition drt-whitby_bf THREADS=3`` at commit cfaa5f7 on a copy
of the release 1.0 build ran only the check at both levels, about 9 s a level.
No stage database was rebuilt, and ``cts.odb`` and ``cts.def`` of both levels
are byte for byte those of the release build. A separate rebuild of the top's
clock stage from the release ``stitch.odb`` with the unchanged ``cts.tcl`` at
THREADS=3 (72 s) also gave ``cts.odb``, ``cts.def`` and ``cts.v`` byte for byte
as released, although the release was built at 14 threads.

::

  corner clock     kind        pins  worst ps  result                  pin
  SS     clk       register    7708      73.4  not judged, 344 above   g_lane[3].u_lane.u_farrow.g_component[0].u_value.result[6]$_SDFF_PP0_/CLK
  TT     clk       register    7708      56.5  pass                    g_lane[3].u_lane.u_farrow.g_component[0].u_value.result[6]$_SDFF_PP0_/CLK
  TT     clk       memory         8      45.5  not judged              g_bank[2].u_port.u_bank.u_ram/clk
  FF     clk       register    7708      48.7  not judged              g_lane[3].u_lane.u_farrow.g_component[0].u_value.result[6]$_SDFF_PP0_/CLK
  CLOCK SLEW PASS bf_partition: worst register clock pin at TT clk 56.5 ps, bound 60 ps

  SS     clk       register    3419      70.4  not judged, 3 above     gen_table[3].u_table_port.address_q[7]$_DFF_P_/CLK
  TT     clk       register    3419      56.2  pass                    gen_table[3].u_table_port.address_q[7]$_DFF_P_/CLK
  TT     clk       memory         4      80.2  not judged, 1 above     gen_table[3].u_table_port.u_table.u_ram/clk
  TT     clk       block          4      22.7  not judged              u_part3/clk
  TT     axi_aclk  register     462      34.6  pass                    u_axi.start[13]$_SDFFE_PP0P_/CLK
  FF     clk       register    3419      49.7  not judged              gen_table[3].u_table_port.address_q[7]$_DFF_P_/CLK
  CLOCK SLEW PASS whitby_bf: worst register clock pin at TT clk 56.2 ps, axi_aclk 34.6 ps, bound 60 ps

The check counts 3,881 register clock pins at the top, as sign-off did in
so11.

The check fails on the tree of so11
-----------------------------------

``tests/patches/cts_two_memories_one_leaf.patch`` takes the fix of 3bc4e73 out
of a copy of ``cts.tcl``. ``make test-cts-slew`` rebuilds the top's clock
stage from the release ``stitch.odb`` in ``build/test_cts_slew`` with that
copy, checks that two tables share a leaf, and passes only if the clock slew
check then fails on a table port register at TT and on nothing else. It also
gives the check a TT figures file cut before its last line, one with an
unreadable slew and a missing one, and each must fail. At commit a3a2edd with
THREADS=3 it passed in 110 s (two earlier runs of the same target 94 and 98 s),
so it was added to ``make ci``. It was not timed at THREADS=8.

::

  CTS gen_table\[1\].u_table_port.u_table.u_ram on clknet_leaf_35_clk, 51.4 um from its driver
  CTS gen_table\[3\].u_table_port.u_table.u_ram on clknet_leaf_35_clk, 53.9 um from its driver
  TT     clk       register    3419      96.1  fail                    gen_table[3].u_table_port.address_q[5]$_DFF_P_/CLK
  TT     clk       memory         4     113.5  not judged, 2 above     gen_table[1].u_table_port.u_table.u_ram/clk
  MISS: TT clk: 96.1 ps at gen_table[3].u_table_port.address_q[5]$_DFF_P_/CLK, above 60 ps
  CLOCK SLEW FAIL whitby_bf: 1 misses; worst register clock pin at TT: clk 96.1 ps, axi_aclk 34.4 ps
  the clock slew check rejected two tables on one leaf, as it must (108 s)
  the clock slew check rejected figures cut short, unreadable and missing, as it must

The leaf and the failing flop are those of so11. With the bound set to 50 ps
in a scratch edit of ``clock_slew.tcl``, ``make grt-whitby_bf`` stopped at the
partition's clock stage with 13 misses and exit 2, before any global route.

Before and after
----------------

Worst register clock pin at TT, in ps:

.. list-table::
   :header-rows: 1

   * - tree
     - check in the clock stage (placement estimate)
     - sign-off (final layout, extracted)
   * - partition, release
     - 56.5
     - 52.4 (so12)
   * - top, release (one table a leaf)
     - 56.2
     - 45.7 (so13)
   * - top, two tables on one leaf
     - 96.1, stage fails
     - 99.1 (so11)

The estimate reads the release trees 4.1 and 10.5 ps above sign-off, and the
tree of so11 3.0 ps below it. The check therefore leaves 3.5 to 3.8 ps of
margin where sign-off leaves 7.6 and 14.3 ps, and it is not pessimistic in
every case.

Not checked
-----------

- At SS, 344 register clock pins of the partition (up to 73.4 ps) and 3 of the
  top (up to 70.4 ps) are above 60 ps in the estimate. The limit is set at TT,
  so they are reported and not judged.
- Memory clock pins are not judged. The clock pin of ``gen_table[3]`` reads
  80.2 ps at TT in the estimate, which is within the memory's own Liberty
  limit of 227 ps. The flop on the same leaf is the top's worst register.
- The clock pins of the clock gates (``ICGx1``) are not read, only the
  registers behind them.
- The specification does not state the clock slew limit itself. The value
  60 ps is sign-off's default for ASAP7, which the locked limits do not
  change, and the check holds its own copy of it in ``clock_slew.tcl``.
- ``make ci`` as a whole was not run with the new target.
