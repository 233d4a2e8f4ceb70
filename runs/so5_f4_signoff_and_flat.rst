Runs so5 to so9, f3, l11 and f4: sign-off of both levels and flat timing
========================================================================

``make signoff THREADS=8`` at commit 18a0039 rebuilt both GDS files, ran
sign-off on the partition (so5, about 28 minutes) and on the top (so6, about 33 minutes),
both with ``--record``, and then the project's own checks:

::

  SIGNOFF PASS bf_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS whitby_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition (so5)
     - top (so6)
   * - setup slack, SS
     - +12.4 ps
     - +6.2 ps
   * - hold slack, FF
     - +7.5 ps
     - +8.1 ps
   * - shift mode, SS setup
     - 
     - +6.48 ns
   * - clock latency (mean at SS)
     - 182 ps
     - 398 ps
   * - clock skew
     - 22.8 ps
     - 37.6 ps
   * - port registers about their mean
     - 16.0 ps
     - 20.0 ps
   * - static IR drop
     - 0.72% (5.06 mV)
     - 0.83% (5.82 mV)
   * - power
     - 83.2 mW
     - 375.5 mW with the partitions
   * - coverage, lines and branches
     - 99.6%, 98.8%
     - 99.3%, 97.9%
   * - mutants caught, all and control
     - 96.7%, 90%
     - 96.7%, 80%
   * - DRC and router violations
     - 0 and 0
     - 0 and 0

Flat timing failed (f3)
-----------------------

The first own check after sign-off, flat timing across both levels with each
level's extracted parasitics, missed setup at SS on five top registers:

::

  FLAT SS MISS: setup_wns_clk_ps -9.4: negative
  u_seed_gen.gen_calc[3].u_calc.step_saved[27] -> ... -> u_seed_gen.seed_data[238]/D   -9.440
    launch clock 416.3 ps, capture clock 357.3 ps

The top alone met this path by 1.5 ps and sign-off by 6.2 ps, both with the
partition as its timing view. With the partitions' netlists and parasitics
loaded, the capture branch arrives earlier. Insertion, skew, port spread and
hold were met. The make target stopped after this; scan shift and the reset
simulation of run l10 were not run.

Fix (l11, f4)
-------------

The top's setup repair now aims at a 12 ps margin (commit e9e01c7). The top
ends at +12.6 ps in the flow, and flat timing passes at both corners:

.. list-table::
   :header-rows: 1

   * - flat figure
     - f3 (l10)
     - f4 (l11)
   * - setup, SS
     - -9.4 ps
     - +5.2 ps
   * - hold, FF
     - +8.2 ps
     - +8.2 ps
   * - ``clk`` insertion at SS
     - 
     - 367 to 423 ps (skew 56.2 ps)
   * - ``axi_aclk`` insertion at SS
     - 
     - 394 to 401 ps (skew 6.9 ps)
   * - port spread, top and partition
     - 
     - 17.6 ps and 16.6 ps

Top signed off again (so7)
--------------------------

``signoff run signoff/whitby_bf.toml --record -j 8`` on run l11, about 42
minutes while CI shared the machine:

::

  SIGNOFF PASS whitby_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: setup_slack_ns=0.009818 hold_slack_ns=0.008164 power_mw=375.65 cell_area_um2=2951.3

IR drop 0.83%, clock skew 35.9 ps, port registers within 18.3 ps of their
mean, 0 DRC and router violations. Its levels check took the partition's run
so5, which judged the same partition GDS. On run l11 the scan shift
simulation through all 9 top chains, the four-state reset simulation and the
Vt check (7.8% SLVT at the top, 9.8% in the partition) passed. The mutant check
passed with five survivors noted at the top, each a lost or inverted reset of a
datapath register (``bf_farrow.sv`` lines 43, 44 and 46, ``bf_lane.sv`` line
200, ``bf_recurrence.sv`` line 59); no test was added for them.

One uninterrupted run
---------------------

``make signoff THREADS=14`` then ran at commit 528c517 with nothing to rebuild:
the partition (so8, 28 minutes) and the top (so9, 20 minutes) each ended
SIGNOFF PASS with the same figures as so5 and so7, and flat timing (SS and FF),
scan shift at both levels, the four-state reset simulation and the Vt check
all passed. The target ended with exit 0.
