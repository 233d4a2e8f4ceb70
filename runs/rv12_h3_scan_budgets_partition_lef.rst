Runs rv12 and h3: scan port budgets, and the partition's LEF read back
======================================================================

Both runs read the release 1.0 layouts (so12 and so13) from a copy of that
build, with the commits of this record on top. Neither changed a layout.

Run rv12: scan port budgets of the top
--------------------------------------

The top's sign-off configuration gave every ``scan_in`` and ``scan_out`` port
a functional budget of 100 ps, chain 8 included, while the functional SDC
times chain 8 against ``axi_aclk`` with 740 ps each way. The budgets of
sign-off are per port and per mode, in ns, with no clock, and bind the SDC's
``-max`` from below, so the 740 ps passed the 100 ps floor and the two files
disagreed without a failure.

Chain 8 is on ``axi_aclk`` from end to end. Its first flop is
``u_axi_reset.first_n`` and its last ``u_axi.dwell[42]`` (stitch order of the
top), and the flat read-back of h2 and h3 ends the ``scan_in[8]`` and
``scan_out[8]`` paths there with ``axi_aclk`` at both ends. Chains 0 to 7 start
in ``u_part0`` and end in the top's ``clk`` registers (``u_seed_gen.select_data[29]``
is the last of chain 7). The specification puts chain 8 on the ``axi_aclk``
registers, and the shift SDC times its ports on ``axi_aclk`` too, but the
interface listed all nine scan ports on ``clk``.

Fix (2a7472d, 999d11b). The configuration has its own entries for
``scan_in[8]`` and ``scan_out[8]`` at 0.740 ns in the functional mode, ahead of
the 100 ps entries of the other scan ports, since the first entry that matches
binds. The interface lists ``scan_in[8]`` and ``scan_out[8]`` on ``axi_aclk``
and the other scan ports on ``clk``. The SDC is unchanged.

``signoff run signoff/whitby_bf.toml --only sdc -j 3 -v --out build/signoff_rv12/sdc``
on the release layout, 909 s:

::

  PASS  sdc          21 of 21 items passed, 909 s
          pass input_delay/func: holds at 3 corners
          pass output_delay/func: holds at 3 corners
          pass unmatched: 0 tighter limits bind nothing (optional = true where only some variants have it)
  SIGNOFF PARTIAL whitby_bf (not signed off): 1 passed; not run: lock, design, ...

The ``unmatched`` item shows that both new entries bind a port. The other
timing checks (slack, clocks, electrical, constrained, exceptions) were not
run, since the SDC and the layout are those of so13.

Run h3: the partition's hand-off LEF read back
----------------------------------------------

No check read the partition's LEF in the hand-off folder. ``make
handoff-check`` now reads it into the partition's final database and compares
it with that layout and with the ``bf_partition`` master that the top's final
database holds (``flow/handoff_lef.tcl``, ``flow/check_handoff_lef.py``). It
compares the outline, every pin shape with its direction, use, layer and edge,
the edge and layer that the partition's settings give each pin, the supply
pins, and the obstructions, which must cover the whole outline on exactly the
layers that the layout occupies. A file that the LEF reader rejects stops the
session, and the target fails.

``make test-handoff-check THREADS=3`` at 999d11b on the release build passed
in 264 s, of which the read-back took 191 s:

::

  HANDOFF GDS PASS
  size 82.08 181.44
  pins 263 with 329 shapes
  signal_pins 261
  supply_pins_VDD 34 on M6
  supply_pins_VSS 34 on M6
  obstructions LVTN LVTP M1 M2 M3 M4 M5 M6 RVTN RVTP SLVTN SLVTP
  HANDOFF LEF PASS
  HANDOFF CHECK func SS, TT, FF: PASS   HANDOFF CHECK shift SS, TT, FF: PASS

The port slacks equal those of h2 (setup +28.1 ps at SS on the sample bus and
hold +11.1 ps at FF on the beam bus, flat netlists), and the rewritten hand-off
SDC files equal the release's byte for byte.

The top's database marks the partition's ``clk`` pin as a clock pin, where the
LEF says ``USE SIGNAL``. The check reads that one use as a signal, and it is
the only difference that it accepts.

The test then read four broken copies of the LEF, and each failed:

.. list-table::
   :header-rows: 1

   * - copy
     - miss reported
   * - ``scan_in[3]`` moved 0.96 um along the west edge
     - against the final layout, only in the hand-off LEF: scan_in[3] INPUT SIGNAL M4 0.000 3.504 0.084 3.528 west
   * - ``psum_valid`` removed
     - pin psum_valid of the final layout is missing from the LEF
   * - ``SIZE 82.512 BY 181.44``
     - the LEF is 82.512 by 181.440 um, the final layout 82.080 by 181.440 um
   * - the file cut after 20,000 bytes
     - the LEF reader rejected it, and the session ended in an error

Not checked
-----------

- The LEF check compares the LEF with the two databases only, and not with
  the partition's GDS.
- Antenna figures are not in the LEF, as the kit has none.
- Run rv12 judged the sdc check alone.
