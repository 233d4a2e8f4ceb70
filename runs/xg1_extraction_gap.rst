Run xg1: the hold gap between the flow and sign-off on the top's clock
=======================================================================

Question
--------

Release 1.3's top built at commit 05593c0 passed hold at sign-off by +1.5 ps (runs so28 and so29),
on a path from ``u_axi.stage[80]`` (``axi_aclk``) to ``u_access.write_data[80]`` (``clk``) that
the flow's final timing reads at +8.65 ps (run sp1). Flat timing's mean ``clk`` arrival at the
top's registers (f11, 343.7 ps at SS) was also 6.2 ps below sign-off's (349.9 ps). Both gaps were
listed as not traced.

What was run
------------

On the top's final database of that build (``build/whitby_bf/final/final.odb``, the layout that
so28 and so29 signed off) and the partition's abstract beside it, in sessions of the router with
one thread, the path was timed at FF in four ways. The scripts are in ``runs/xg1/``.

1. The flow's own extraction, one corner (FF) loaded (``flow_extraction.tcl``).
2. The same with two corners (SS and FF) loaded, since multi-corner sessions are known to mix
   corners in some steps.
3. The same as 1, with every cut layer's resistance set to the values that sign-off's extraction
   sets (V1 to V9); the database already held them for V1 to V8 and 0 for V9, so this changed
   nothing on the path.
4. The router's extraction without the flow's timing option, which kept 143,657 coupling
   capacitors, written to a SPEF and read back (``flow_extraction_coupled.tcl``).
5. No extraction of the flow's: the SPEF that the sign-off run itself extracted from the layout
   (its ``parasitics/FF.spef``) read instead (``signoff_spef.tcl``).

Figures
-------

.. list-table:: The path at FF, in ps
   :header-rows: 1

   * - timing
     - launch clock at ``CLK``
     - data arrival
     - capture clock at ``CLK``
     - slack
   * - 1, flow extraction, FF alone
     - 198.11
     - 252.78
     - 228.09
     - +8.65
   * - 2, flow extraction, SS and FF
     - 198.11
     - 252.78
     - 228.09
     - +8.65
   * - 4, flow extraction with coupling capacitance
     - 198.11
     - 252.78
     - 228.09
     - +8.65
   * - 5, sign-off's SPEF in the router's timer
     - 197.74
     - 251.82
     - 234.39
     - +1.50
   * - sign-off's own report (so29, FF, ``func``)
     - 197.7
     - 251.8
     - 234.3
     - +1.5

With sign-off's parasitics, the router's timer gives sign-off's figures to 0.1 ps, so the timers
agree and the gap lies in the extraction. The launch side and the data path are within 1 ps. The
capture clock's 6.3 ps come from the ``clk`` trunk: the load of ``clkbuf_2_1_0_clk`` is 29.10 fF
in the flow's extraction and 31.97 fF in sign-off's, that of ``clkbuf_1_0_0_clk`` 21.26 and 22.62
fF, and the stage into ``clkbuf_3_0__f_clk`` alone takes 3.4 ps more. The router's extractor, with
coupling capacitance grounded or kept (4 equals 1), reads the long trunk wires lighter than the
extractor that sign-off runs, although both read the platform's rules file.

Flat timing extracts with the flow's extraction too, which accounts for its 6.2 ps lower mean
``clk`` arrival; that was not timed again here.

Conclusion
----------

Cause: the flow's extraction reads the top's ``clk`` trunk about 6 ps faster at the capture
registers than sign-off's extraction does. Loading two corners is not the cause (2 equals 1), nor
are the cut resistances (3) or grounded coupling capacitance (4). The flow's 3 ps hold margin on
extracted wires was set from an earlier gap of 0.7 ps between the flow and sign-off.

What followed: a top built with the frozen chain table (commit 925c18b) read +5.4 ps of hold in the
flow and failed sign-off's slack check at the grade by 1.5 ps on nine ``u_access.write_data`` ends,
all ``axi_aclk`` to ``clk`` (``signoff run --only slack``, run sp2). From commit dd6df50 the top's
flow times that pair of clocks with 17.1 ps of hold uncertainty, the SDC's 10 ps plus the 7.1 ps
measured here, in every stage that reads the port budgets; in the router's timer the path above
then reads +1.55 ps on the flow's extraction. Sign-off reads the SDC's own 10 ps. The flow's
extraction itself is unchanged, and flat timing still reads the trunk lighter than sign-off.
