Runs so10 to so13, r1 and r2: clean sign-off and release bars
=============================================================

Each run started from a fresh clone of the repository with an empty ``build/``
folder. One script built both levels to GDS (``make gds-bf_partition
abstract-bf_partition gds-whitby_bf THREADS=14``), then ran ``make signoff
THREADS=6`` (sign-off with ``--record`` at both levels and the project's own
checks) and ``make release THREADS=6`` (``signoff run --release`` at both
levels, each into ``build/signoff_release/<level>``) side by side on the same
layouts, and last ``make handoff handoff-check``.

First run at ef6c34c: so10, so11 and r1
---------------------------------------

Synthesis and both layouts took 490 s from the empty folder. The ECO stage
found nothing below its margins at either level and passed both routed
databases through, and global route ended with no overflow at either level.
The partition passed every check, as sign-off and at the release bars:

::

  SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (so10)
  SIGNOFF PASS bf_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           (r1, --release)
  PASS  mutants      2 of 2 items passed
        96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent, 1 set aside)
        70 % (at least 70), 14 of 20 caught (4 others proved equivalent, 1 set aside)                     (r1, top-level testbench alone)

The top failed one check, the same in both runs:

::

  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 99.139 ps (at most 60), gen_table[3].u_table_port.address_q[5]$_DFF_P_/CLK; 1 of 3881 pins over
        fail slew/shift/TT: 99.139 ps (at most 60), gen_table[3].u_table_port.address_q[5]$_DFF_P_/CLK; 1 of 3881 pins over
  SIGNOFF FAIL whitby_bf (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record   (so11)

Every other check of the top passed in so11, with setup +7.6 ps, hold +5.3 ps
(shift mode at FF), IR drop 0.83%, 375.6 mW, DRC on 194 of 968 windows and LVS
clean, and mutants at 29 of 30 and 16 of 20.

Diagnosis. The clock stage takes the memories' clock pins off before the tree
is built and hangs each on the nearest register leaf afterwards. On the layout
that the zero-overflow floorplan of run rv4 gives, the nearest leaf of two
focus tables was the same one, ``clknet_leaf_35_clk``, which also clocks one
flop of the table port. A session on the final database at TT read that net
at 61.9 fF (two 25 fF memory pins), with 47 ps at its buffer, 98 ps at the flop
and 114 ps at the far memory pin. Sign-off judges the registers' clock pins
only. The flow judges no clock slew at TT, so no stage saw it, and the earlier
``signoff --only slack,electrical`` run on rv4 left the clock group out.

Fix (3bc4e73). Each memory goes to the nearest leaf that has no memory yet. On
a scratch build the partition came out byte for byte as before (its eight
banks were already on eight leaves), and the top put its four tables on four
leaves. The worst register clock pin at TT then read 46 ps, and a sign-off run
of the clocks, slack, electrical and corners groups on that layout passed.
Both runs were stopped once the top had failed; the release run of the top and
the make targets after sign-off did not finish.
