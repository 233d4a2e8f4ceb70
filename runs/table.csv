run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
s1,da33d0f,bf_partition,synthesis,-70.9,-5201,,,,8135,35919,ideal clocks and fan-out wires; the synthesis estimate of the layout meets 740.7 ps by 3 ps; SLVT 9.7%
s1,53d4b3a,whitby_bf,synthesis,-70.0,-2478,,,,7283,10909,partitions as black boxes; counts include 4 partitions and 4 tables; SLVT 3.3%
p1,10b82ab,bf_partition,placement,-23.5,-102.3,16.1,0,,9014,35919,utilisation 62.9%; die 82.08 x 181.44 um
p1,10b82ab,whitby_bf,placement,-89.8,-483.2,-10.1,0,,67467,10909,utilisation 73.7% with partitions and tables; die 434.59 x 213.84 um
p2,5223c2a,bf_partition,placement,-23.5,-102.3,16.1,0,,9014,35919,unchanged netlist
p2,5223c2a,whitby_bf,placement,-14.0,-33.3,-10.1,0,,67502,10913,dwell count increment and seed saturation flags registered
l1,working tree,bf_partition,final,36.0,0.0,-43.1,0,0,6496.6,42076,timed without wires: extraction reached timing only with -for_timing; figures not valid
l2,86bfa15,bf_partition,cts,7.8,0.0,8.0,,,6426.7,41083,estimates by the extraction rules; register latency 175-196 ps at SS; skew 24.5 ps with the banks
l2,86bfa15,bf_partition,grt,4.1,0.0,8.1,0,,6477.5,41671,no antenna violations
l2,86bfa15,bf_partition,drt,3.6,0.0,10.1,0,0,6534.2,42402,repair on extracted wires; fill
l2,86bfa15,bf_partition,final,3.6,0.0,10.1,0,0,6534.2,42402,timed afresh; latency 173-193 ps at SS; 8 chains of 963-964; sign-off slack and clocks items met (setup 8.3 ps; hold 10.2 ps)
l3,working tree,whitby_bf,final,-165.0,-2665.1,8.2,7,0,3313.9,24786,axi_aclk tree at 130 ps against 400 ps for clk; hold padding broke setup
l4,working tree,whitby_bf,final,-173.8,-1562.6,1.3,4,0,3004.6,20807,axi_aclk root delayed by 18 buffers to 404 ps
l5,working tree,whitby_bf,cts,-188.7,-1917.2,-61.3,,,2588.8,15983,repair at high effort; hold repair stopped at its buffer limit (RSZ-0508); placement read -144.5 on the scan outputs
l5,working tree,whitby_bf,final,-116.0,-299.1,8.4,1,0,3025.0,21001,6 failing ends: scan_out[3:7] (370 ps budget against a 440 um return) and one clock-gate enable
l6,86bfa15,whitby_bf,final,-20.6,-77.3,8.2,11,0,2877.6,19214,top SDC now gives the scan ports the whole period; 4 ends fail with test_mode at 0 (clock gate enable of u_capture -20.6 and seed_data[43] -20.4); sign-off: clocks met; setup -24.4 (func SS); hold -44.9 (shift; rst_n into u_core_reset)
f1,1826d19,both levels flat,final,-24.3,-47.2,8.2,,,,,"flat timing of runs l2 and l6: clk insertion 411-464 ps at SS (skew 53.4), axi_aclk 433-440 ps; port spread 18.2 ps top, 10.8 ps partition"
l7,74fa0d0,whitby_bf,final,4.1,0.0,8.8,,0,2934.1,20493,"scan ports in the functional mode at 100 ps, since sign-off needs a positive budget"
f2,9a83b25,both levels flat,final,3.6,0.0,7.4,,,,,"flat timing of runs l2 and l7, both corners pass: clk insertion 354-409 ps at SS (skew 55.8), axi_aclk 381-388 ps; port spread 23.0 ps top, 10.8 ps partition"
l8,59f5e89,bf_partition,grt,5.9,0.0,8.2,0,,6468.1,41648,port buffers (207 in; 52 out) put in after stitching
l8,59f5e89,bf_partition,final,8.3,0.0,8.2,0,0,6468.1,41648,routed; latency 176-200 ps at SS; utilisation 65.7%
so3,59f5e89,bf_partition,signoff,12.4,0.0,7.5,,0,6468.1,,"whole sign-off run: SIGNOFF PASS; IR within 1%, power 83.2 mW"
ir1,dceccde,whitby_bf,grid,,,,,,,,"top grid trials on run l7's database with the sign-off solver: 3.32% before, 0.80% VDD and 0.83% VSS with the new grid"
l9,dceccde,whitby_bf,grt,10.8,0.0,8.1,6,,2939.7,20312,port buffers (598 in; 179 out); new top grid; hold from the reset pins repaired up to the test bypass
l9,dceccde,whitby_bf,final,3.5,0.0,8.4,,0,2984.7,20878,"routed; clk latency 371-408 ps at SS, axi_aclk 394-401 ps; port registers within 21.4 ps"
so4,dceccde,whitby_bf,signoff,10.6,0.0,7.6,,0,2984.7,20878,"whole sign-off run: FAIL on equiv and rtl (configuration) and levels (partition GDS merged again); IR 0.53% without the partitions' power; shift hold met"
l10,18a0039,whitby_bf,grt,5.2,0.0,8.2,5,,2901.2,19893,chains enter the partitions first and end in the top's registers from east to west
l10,18a0039,whitby_bf,final,1.5,0.0,8.7,,0,2946.6,20473,"routed; clk latency 366-406 ps at SS (skew 40.0), axi_aclk 395-401 ps; port registers within 21.3 ps"
so5,18a0039,bf_partition,signoff,12.4,0.0,7.5,,0,6468.1,,"whole sign-off run by make signoff, on the partition's current GDS: SIGNOFF PASS; IR 0.72%"
so6,18a0039,whitby_bf,signoff,6.2,0.0,8.1,,0,2946.6,,"whole sign-off run by make signoff on run l10: SIGNOFF PASS; IR 0.83%; power 375.5 mW with the partitions"
f3,18a0039,both levels flat,final,-9.4,-31.1,8.2,,,,,"flat timing of runs l8 and l10: 5 seed generator registers miss at SS; insertion, skew and port spread met"
l11,e9e01c7,whitby_bf,grt,7.9,0.0,8.2,8,,2909.0,19976,setup repaired to a 12 ps margin
l11,e9e01c7,whitby_bf,final,12.6,0.0,8.7,,0,2951.3,20509,"routed; clk latency 367-405 ps at SS (skew 38.1); port registers within 20.4 ps"
f4,e9e01c7,both levels flat,final,5.2,0.0,8.2,,,,,"flat timing of runs l8 and l11, both corners pass: clk insertion 367-423 ps at SS (skew 56.2), axi_aclk 394-401 ps; port spread 17.6 ps top, 16.6 ps partition"
so7,e9e01c7,whitby_bf,signoff,9.8,0.0,8.2,,0,2951.3,,"whole sign-off run on run l11: SIGNOFF PASS; IR 0.83%; power 375.7 mW with the partitions"
so8,528c517,bf_partition,signoff,12.4,0.0,7.5,,0,6468.1,,"make signoff, one uninterrupted run: SIGNOFF PASS, figures as so5"
so9,528c517,whitby_bf,signoff,9.8,0.0,8.2,,0,2951.3,,"make signoff, same run: SIGNOFF PASS, figures as so7; flat timing, scan shift, reset and Vt checks passed; exit 0"
e1,9433e0f,bf_partition,eco,8.3,0.0,8.2,0,0,6468.1,41648,"ECO stage on the layout of l8: nothing below the margins (setup 3 ps, hold 6 ps), database passed through"
e1,9433e0f,whitby_bf,eco,12.6,0.0,8.7,8,0,2951.3,20509,"ECO stage on the layout of l11: nothing below the margins (setup 5 ps, hold 5 ps), no flat endpoint below 3 ps, database passed through; a scratch run with raised margins repaired 338 cells"
mu1,e288e64,bf_partition,mutants,,,,,,,,"mutants check as the release judges it (top-level testbench alone): all 29 of 30, control 14 of 20 (bar 14)"
mu2,e288e64,whitby_bf,mutants,,,,,,,,"mutants check as the release judges it: all 29 of 30, control 16 of 20"
rv4,bc37536,bf_partition,grt,5.9,0.0,8.2,0,,6468.1,41648,"layout of l8 rebuilt under the overflow check: 0 overflowed edges, final as l8"
rv4,bc37536,whitby_bf,grt,13.3,0.0,8.1,0,,2901.4,19953,"band below the partition row and M6 at 10% in global route; 0 overflowed edges, none in the first route either"
rv4,bc37536,whitby_bf,final,12.4,0.0,8.9,,0,2943.1,20476,"routed; clk latency 345-397 ps at SS (skew 52.7); port registers within 19.1 ps"
rv4,bc37536,both levels flat,final,5.2,0.0,8.2,,,,,"flat timing of run rv4, both corners pass: clk insertion 334-419 ps at SS (skew 85.2), axi_aclk 367-371 ps; port spread 19.1 ps top, 16.6 ps partition"
rv4,bc37536,whitby_bf,signoff,7.6,0.0,5.3,,,2943.1,,"signoff --only slack,electrical on run rv4: both groups pass (PARTIAL); worst hold in the shift mode at FF through the AXI reset bypass"
h1,68ed373,whitby_bf,handoff,17.2,0.0,7.9,,,,,"hand-off views read back: least port slack +17.2 ps setup at SS and +7.9 ps hold at FF with the netlists flat; the Liberty view within 2.7 ps of them; flat with the project SDC equals f4"
so10,ef6c34c,bf_partition,signoff,12.4,0.0,7.5,0,0,6468.1,41648,"clean make signoff: SIGNOFF PASS; release run r1 of the partition also passed (control mutants 14 of 20 by the top-level testbench alone)"
so11,ef6c34c,whitby_bf,signoff,7.6,0.0,5.3,0,0,2943.1,20476,"clean make signoff: SIGNOFF FAIL on clocks only, one flop's clock slew 99.1 ps at TT (limit 60), two tables on one clock leaf"
so12,3bc4e73,bf_partition,signoff,12.4,0.0,7.5,0,0,6468.1,41648,"clean make signoff after the one-memory-a-leaf fix: SIGNOFF PASS, layout identical to l8"
so13,3bc4e73,whitby_bf,signoff,23.3,0.0,7.9,0,0,2894.8,19879,"same run: SIGNOFF PASS (29 checks with levels); IR 0.83%; 375.5 mW; clock slew 45.7 ps; own checks pass"
r2,3bc4e73,both levels,release,,,,,,,,"signoff run --release on so12/so13 layouts: SIGNOFF PASS at both levels (29 and 30 checks)"
f5,3bc4e73,both levels flat,final,5.2,0.0,8.2,,,,,"flat timing of so12/so13 layouts: clk insertion 334-397 ps at SS (skew 62.9), axi_aclk 365-369 ps; port spread 21.9 ps top, 16.6 ps partition"
h2,3bc4e73,whitby_bf,handoff,28.1,0.0,11.1,,,,,"make handoff and handoff-check from the clean run: every mode and corner passes; view against flat netlists within 2.8 ps"
rv11,cfaa5f7,bf_partition,cts,,,,,,,,"clock slew check of the release tree, placement estimate: worst register clock pin 56.5 ps at TT (sign-off so12 52.4), 73.4 ps at SS, 48.7 ps at FF; CLOCK SLEW PASS; cts.odb unchanged"
rv11,cfaa5f7,whitby_bf,cts,,,,,,,,"same check: 56.2 ps at TT (sign-off so13 45.7), 70.4 ps SS, 49.7 ps FF; table clock pin 80.2 ps at TT not judged; test-cts-slew with two tables on one leaf: 96.1 ps at TT (so11 99.1), CLOCK SLEW FAIL as required, 94 to 110 s at THREADS=3"
rv12,999d11b,whitby_bf,signoff,,,,,,,,"signoff --only sdc on the so13 layout with chain 8's ports at 740 ps in the configuration: sdc passes (21 of 21), no entry unmatched (PARTIAL)"
h3,999d11b,whitby_bf,handoff,28.1,0.0,11.1,,,,,"make test-handoff-check on the release build: every mode and corner passes as in h2; partition LEF equal to its final layout and the top's abstract (263 pins, 329 shapes, M1-M6 and Vt layers obstructed); four broken LEFs rejected"
mu3,40d72d0,bf_partition,mutants,,,,,,,,"mutants check as the release judges it (top-level testbench alone): all 29 of 30, control 14 of 20 (bar 14); the six survivors cannot show at the top ports"
mu4,40d72d0,whitby_bf,mutants,,,,,,,,"mutants check as the release judges it: all 29 of 30, control 16 of 20; top-level testbench unchanged (12 runs, 4.85 s in fn3)"
mt1,78da8e4,bf_partition,mutants,,,,,,,,"survivor miter (tests/survivors/run.sh): no survivor changes a top output over the 12 runs; 108 and 91 show with seeds 2 and 3 edges early"
me1,6191eee,bf_partition,signoff,11.9,0.0,10.1,0,0,6670.1,43947,"release 1.1 partition rebuilt on this branch, signoff --record -j 4: SIGNOFF PASS (28 checks), 34 min; the reference for the top rehearsal's levels check"
me2,6191eee,bf_partition,metal eco,11.9,0.0,10.1,0,0,6670.1,43947,"rehearsal clamp_collision: 11 cells (10 spares), 34 pins, 19 nets (10 new), no other DEF entry changed, stage 78 s; SIGNOFF PASS (30 checks, frozen 0 cells moved or resized, 19 nets rerouted, equiv and rtl against the patched RTL), 35 min"
me3,6191eee,whitby_bf,metal eco,29.8,0.0,7.9,0,0,2948.7,20465,"rehearsal revision_02 (0x01 to 0x02): 4 revision ties, 4 pins, 4 nets, no other DEF entry changed, stage 159 s; SIGNOFF PASS (31 checks with levels, frozen with clock_tree, 2 nets rerouted), 67 min"
so14,72d2da2,bf_partition,signoff,11.9,0.0,10.1,0,0,6670.1,43947,"release 1.1 from a clean clone: SIGNOFF PASS (28 checks); 71 spare clusters, 1065 cells, 1.65% of cell area; IR 0.72%; 83.49 mW"
so15,72d2da2,whitby_bf,signoff,29.8,0.0,7.9,0,0,2948.7,20465,"same run: SIGNOFF PASS (29 checks with levels); 33 spare clusters, 495 cells, 1.73%; revision tie pairs; IR 0.83%; 376.26 mW; clock slew 52.6 ps; own checks pass"
r3,72d2da2,both levels,release,,,,,,,,"signoff run --release on so14/so15 layouts: SIGNOFF PASS at both levels (29 and 30 checks); mutants 29/30 and 14/20 (partition), 29/30 and 16/20 (top)"
f6,72d2da2,both levels flat,final,6.5,0.0,8.4,,,,,"flat timing of so14/so15 layouts: clk insertion 339-397 ps at SS (skew 58.4), axi_aclk 362-367 ps; port spread 20.3 ps top, 5.5 ps partition"
h4,72d2da2,whitby_bf,handoff,31.6,0.0,15.5,,,,,"make handoff and handoff-check from the clean run: every mode and corner passes, partition LEF read back equal; view against flat netlists within 1.9 ps"
t1,f2a6c61,bf_partition,final,3.4,0.0,11.0,0,0,6753.1,44863,"trial at 666.667 ps with release 1.1 RTL: outline held at 82.08 x 181.44 um (start 62.6%); clock stage +15.0 ps"
t1,f2a6c61,whitby_bf,final,-75.0,-9181.1,8.7,0,0,2999.8,21065,"trial at 666.667 ps: worst endpoints false (reset pins through the test bypass, test_mode free in the flow); functional mode: 43 endpoints, worst -48.7 ps (combiner totals), capture gate -41.4 ps"
t2,f46095f,bf_partition,final,7.1,0.0,10.5,0,0,6735.5,44446,"capture gate on ready, bypass out of setup repair, scan ports 60/40, memories on leaf buffers of their own; clock slew 29.9 ps at TT"
t2,f46095f,whitby_bf,grt,2.6,0.0,-22.2,3,,2673.9,17407,"clock stage met setup; global route 3 edges over capacity west of the east table column"
t3,7b78422,bf_partition,final,3.7,0.0,10.7,0,0,6758.1,44862,"spare reach aim 80%: 80 clusters"
t3,7b78422,whitby_bf,grt,0.5,0.0,-39.5,1,,2692.6,17567,"band at 50% west of the east table column; 1 edge at its foot"
t4,1e3811a,bf_partition,final,14.5,0.0,10.8,0,0,6755.4,44787,"partition repair margins 6 ps and 8 ps (ECO)"
t4,1e3811a,whitby_bf,grt,2.1,0.0,-49.0,1,,2708.7,17765,"band taken below the column; 1 edge in the channel between the columns"
t5,,whitby_bf,grt,4.2,0.0,-46.9,1,,2693.2,17508,"working tree on af6da18: channel between the columns at 55%; 1 edge under the east column"
t6,,whitby_bf,grt,4.2,0.0,-46.9,1,,2693.2,17508,"working tree: M6 at 5% at global route; no change"
t7,,whitby_bf,grt,3.6,0.0,-21.1,1,,2706.7,17588,"working tree: strip south of the columns at 55%; 1 edge on M2 at the east column's foot"
t8,,whitby_bf,grt,3.6,0.0,-21.1,1,,2706.7,17588,"working tree: M2 to M4 at 20% at global route; 1 vertical edge at the east column's pin edge"
t9,ec45512,whitby_bf,final,17.1,0.0,8.1,0,0,2973.1,20680,"M5 at 15% at global route: 0 overflow, 0 router violations; flat ahead of the ECO 0 endpoints below the margins"
mu5,7b78422,bf_partition,mutants,,,,,,,,"signoff run --only mutants on the changed RTL before the plan's review closed: 29 of 30, control 18 of 20 (14 of 20 by the top-level testbench alone, the release bar)"
mu6,7b78422,whitby_bf,mutants,,,,,,,,"same on the top: 29 of 30, control 16 of 20; the one capture mutant drawn was caught by test=drops"
b11,794ca0f,both levels,final,,,,0,0,,,"release 1.1 rebuilt from its commit: 43,947 and 20,465 cells, 6,670.1 and 2,948.7 um2 as in so14 and so15; 5,171 and 6,368 hold buffers"
so16,aa8de49,bf_partition,signoff,46.0,0.0,10.5,0,0,6755.4,44787,"release 1.2 from a clean clone, 740.7 ps: SIGNOFF PASS (27 checks); IR 0.72%; 84.01 mW; 80 spare clusters; clock slew 34.9 ps"
so17,aa8de49,bf_partition,signoff,16.4,0.0,10.5,0,0,6755.4,44787,"same layout at the 1.5 GHz grade (666.667 ps): SIGNOFF PASS (27 checks); IR 0.77%; 91.00 mW"
so18,aa8de49,whitby_bf,signoff,93.8,0.0,7.5,0,0,2973.1,20680,"same run, 740.7 ps: SIGNOFF PASS (28 checks with levels from so16); IR 0.84%; 379.58 mW; 39 spare clusters"
so19,aa8de49,whitby_bf,signoff,19.7,0.0,7.5,0,0,2973.1,20680,"same layout at the grade: SIGNOFF PASS (28 checks with levels from so17; period goals 0.666667 and 1.333334 ns); IR 0.91%; 410.54 mW"
f7,aa8de49,both levels flat,final,11.2,0.0,8.1,,,,,"flat timing at the grade: clk insertion 338-384 ps at SS (skew 46.0), axi_aclk 368.3-372.1 ps; 5,357 unannotated drivers, none loaded"
f8,aa8de49,both levels flat,final,85.2,0.0,8.1,,,,,"flat timing at 740.7 ps on the same layouts"
me7,ce2e171,bf_partition,rehearsal signoff,16.4,0.0,9.9,0,0,,,"clamp_collision rehearsal at the grade with the release records: SIGNOFF PASS (29 checks) with frozen 12/12, equiv 6/6, record 15/15"
r4,aa8de49,both levels,release,,,,,,,,"signoff run --release on so16 to so19 layouts: SIGNOFF PASS for all four configurations (partition 28 checks at each clock, top 30 with lock and levels); mutants 29/30 and 14/20 (partition), 29/30 and 16/20 (top)"
h5,aa8de49,whitby_bf,handoff,17.0,0.0,7.3,,,,,"make handoff handoff-check, two sets (740.7 ps and grade): every mode and corner PASS at both clocks, GDS and LEF PASS; least flat port setup +91.1 ps (740.7) and +17.0 ps (grade)"
hc1,818a916,bf_partition,hold census,,,14.5,,,353.6,4339,"hold cells of release 1.2 by path: sample 65, scan hops 1694, partition pins 196 (seed ports), inside units 2384 (1804 on memory inputs); needed by the check 2422, margin 989, estimate 928; all at FF; 0.52 mW at 740.7 ps"
hc1,818a916,whitby_bf,hold census,,,11.9,,,547.0,6376,"hold cells by path: sample 2633 (512 smp_data ports, mostly 5 each), AXI 121, scan hops 1222, partition pins 69, inside units 2324 (751 on table inputs), resets 7; needed by the check 4576, margin 983, estimate 817; 2.21 mW (8.0% of the top's cells) at 740.7 ps"
rs1,76bc5cf,whitby_bf,synthesis,-27.3,-48,,,,7327,11166,"ideal clocks and fan-out wires; the synthesis estimate meets 666.667 ps by 7.5 ps with the clock as given (release 1.2: -116.8 ps and a relaxed clock); SLVT 3.1%"
rs1,76bc5cf,whitby_bf,cts,1.2,0.0,-2.4,,,2684.5,17469,"rs1 netlist on release 1.2's partition abstract; 3,553 hold buffers; SLVT 2.8%"
rs1,76bc5cf,whitby_bf,grt,-16.4,-73.5,6.7,1,,2909.3,20107,"stage failed on one gcell edge over capacity east of the east table column; setup repair reached +18 ps and was taken back for hold; 5,877 hold buffers; SLVT 3.1%"
hx1,517db2f,bf_partition,final,9.2,0.0,6.0,0,0,6547.0,42204,"delay cells for hold, BUFx2 to BUFx4 barred, -3 ps before routing and 3 ps after; 1,846 hold cells (release 1.2: 4,339)"
hx1,517db2f,whitby_bf,final,15.6,0.0,7.5,0,0,2824.3,18730,"as above on release 1.2's top netlist; 4,378 hold cells (6,376)"
hx2,517db2f,bf_partition,final,9.2,0.0,6.0,0,0,6547.2,42042,"hx1 with BUFx5 and BUFx6f barred as well; 1,684 hold cells, 327 of them BUFx8"
hx2,517db2f,whitby_bf,final,16.9,0.0,7.5,0,0,2870.0,18320,"4,107 hold cells, 1,668 of them BUFx8; area above hx1, not kept"
sc1,7b77d81,bf_partition,final,13.7,0.0,11.0,0,0,6673.4,43537,"scan restitch after the tree alone: 7,436 of 7,700 hops on one leaf; 3,179 hold cells, 215 on scan hops (1,743)"
sc1,7b77d81,whitby_bf,final,13.5,0.0,9.0,0,0,2886.0,19733,"3,602 of 3,872 hops on one leaf; 5,498 hold cells, 203 on scan hops (1,256)"
int1,e9a7dd8,whitby_bf,final,12.7,0.0,8.2,0,0,2808.4,18550,"hx1 with the top netlist of run rs1"
int2,a512db2,bf_partition,final,12.7,0.0,9.6,0,0,6523.8,41743,"hx1 and the scan restitch; 1,301 hold cells"
int2,a512db2,whitby_bf,grt,18.8,0.0,6.0,2,,2581.4,16505,"two M6 edges one track over capacity between the table columns; stage stopped"
int4,4ae5aab,whitby_bf,final,9.0,0.0,4.5,0,0,2661.1,17077,"table channel and south strip at 45%; 2,955 hold cells, 1,551 outside the groups counted apart"
int5,8799168,whitby_bf,final,-159.8,-476.0,5.4,0,0,2671.6,16757,"global route's slew repair put five HB1xp67 in a row on a seed generator wire; not kept"
int6,09dcf97,bf_partition,final,8.9,0.0,10.3,0,0,6509.4,41967,"leakage stage 2,531 of 4,584 SLVT to LVT (SLVT 4.9%); 1,534 hold cells, 739 outside the memory inputs"
int6,09dcf97,whitby_bf,final,25.3,0.0,7.5,0,0,2583.1,16741,"714 of 815 SLVT to LVT (0.6%); 2,919 hold cells, 1,409 outside the sample and memory inputs; flat +9.0 / +7.5 ps"
so20,a427603,bf_partition,signoff,44.0,0.0,10.0,0,0,6509.4,41967,"SIGNOFF PASS (28 checks) at 740.7 ps from a fresh clone; power 83.48 mW, IR 0.72%, clock slew 33.2 ps, goals on cell area and power pass"
so21,a427603,bf_partition,signoff,13.6,0.0,10.0,0,0,6509.4,41967,"SIGNOFF PASS (28 checks) at 666.667 ps; power 90.41 mW, IR 0.77%"
so22,a427603,whitby_bf,signoff,100.8,0.0,7.0,0,0,2583.1,16741,"SIGNOFF PASS (29 checks with levels naming so20) at 740.7 ps; power 374.92 mW with the partitions, IR 0.83%"
so23,a427603,whitby_bf,signoff,26.7,0.0,7.0,0,0,2583.1,16741,"SIGNOFF PASS (29 checks with levels naming so21) at 666.667 ps; power 405.38 mW, IR 0.90%"
r5,a427603,both levels,release,,,,,,,,"signoff run --release on so20 to so23 layouts: SIGNOFF PASS for all four (partition 29 checks, top 30, lock included); mutants 29/30 and 14/20 (partition), 29/30 and 16/20 (top)"
f9,a427603,both levels flat,final,9.0,0.0,7.5,,,,,"flat timing at 666.667 ps, inputs timed apart: SS setup +9.0 ps, FF hold +7.5 ps; clk insertion 356.2 to 416.0 ps at SS, skew 59.8 ps; 5,294 unannotated drivers, none loaded"
f10,a427603,both levels flat,final,83.0,0.0,7.5,,,,,"flat timing at 740.7 ps on the same layouts"
h6,a427603,whitby_bf,handoff,,,,,,,,"make handoff handoff-check, both sets: every mode and corner PASS, GDS and LEF PASS"
hc2,a427603,bf_partition,hold census,,,,,,108.2,1534,"sample 41, scan hops 142, partition pins 112, memory inputs 795 (counted apart), inside units 444; 739 outside the groups counted apart (release 1.2: 2,535)"
hc2,a427603,whitby_bf,hold census,,,,,,202.6,2919,"sample 1,112 and memory inputs 398 (counted apart), AXI 100, scan hops 159, partition pins 72, inside units 1,073, other 5; 1,409 outside (2,992)"
me8,a427603,bf_partition,rehearsal signoff,,,,0,0,,,"clamp_collision rehearsal at the grade on release 1.3's layout with the so20/so21 records: SIGNOFF PASS (30 checks) with frozen 12/12, equiv 6/6, record 15/15"
me9,a427603,bf_partition,rehearsal signoff,44.0,,,0,0,6509.4,,"clamp_collision rehearsal at 740.7 ps on release 1.3's layout: SIGNOFF PASS (30 checks) with frozen 12/12, equiv 6/6, record 15/15 (release 1.2's run me5 was killed for memory)"
fp1,7487779,bf_partition,final,8.9,0.0,10.3,0,0,6509.4,41967,"pins from the frozen table; final netlist and DEF byte-identical to release 1.3's (so20, so21)"
fp1,7487779,whitby_bf,final,25.9,0.0,7.1,0,0,2623.5,17259,"780 pins at release 1.2's places (314 had moved); 41 spare clusters (39 from the frozen table, 2 by reach) against 34; 3,225 hold cells, 1,500 outside the groups counted apart (aim 1,496), 119 on beam_data outputs by the estimate (CI dry run census)"
so24,7487779,whitby_bf,signoff,97.5,0.0,6.9,0,0,2623.5,17259,"SIGNOFF FAIL at 740.7 ps: 28 passed, levels failed (partition GDS merged again, its date differs from the GDS that so20 judged); power 40.94 mW leaves the partitions out; --only levels passed with release 1.3's partition GDS"
so25,7487779,whitby_bf,signoff,23.5,0.0,6.9,0,0,2623.5,17259,"SIGNOFF FAIL at 666.667 ps: 28 passed, levels failed as so24; power 43.65 mW leaves the partitions out; --only levels passed with release 1.3's partition GDS"
me10,7487779,whitby_bf,rehearsal signoff,23.5,,6.9,0,0,2623.5,,"revision_02 rehearsal at the grade on fp1's top: SIGNOFF FAIL, 30 passed (frozen 11/11, equiv 6/6, record 16/16 against so25's figures), levels failed as so24; --only levels passed with release 1.3's partition GDS"
fp2,8552fd6,bf_partition,final,8.9,0.0,10.3,0,0,6509.4,41967,"extracted_hold_ends all; final netlist and DEF byte-identical to release 1.3's and fp1's"
fp2,8552fd6,whitby_bf,final,25.8,0.0,5.8,0,0,2526.6,15582,"hold padding on extracted wires only below the 3 ps margin: 51 cells at routing and 99 at the ECO stage against 1,827; 1,548 hold cells, 524 outside the groups counted apart (fp1 3,225 and 1,500); SLVT 84 cells"
sp1,8552fd6,whitby_bf,signoff slack,21.6,,1.5,,,,,"--only slack at 666.667 ps on fp2's top: PASS 36/36; worst hold u_axi.stage[80] (axi_aclk) to u_access.write_data[80] (clk), 7.1 ps below the flow's +8.65 ps"
so26,05593c0,bf_partition,signoff,44.0,0.0,10.0,0,0,6509.4,41967,"SIGNOFF PASS (28 checks) at 740.7 ps from a fresh clone; layout byte-identical to so20's; power 83.48 mW, IR 0.72%, clock slew 33.2 ps, goals pass"
so27,05593c0,bf_partition,signoff,13.6,0.0,10.0,0,0,6509.4,41967,"SIGNOFF PASS (28 checks) at 666.667 ps; power 90.41 mW, IR 0.77%"
so28,05593c0,whitby_bf,signoff,95.6,0.0,1.5,0,0,2526.6,15582,"SIGNOFF PASS (29 checks with levels naming so26) at 740.7 ps; pins and spares at release 1.2's places; power 374.69 mW with the partitions, IR 0.83%; port registers 16.6 ps from the mean; worst hold axi_aclk to clk"
so29,05593c0,whitby_bf,signoff,21.6,0.0,1.5,0,0,2526.6,15582,"SIGNOFF PASS (29 checks with levels naming so27) at 666.667 ps; power 405.12 mW, IR 0.90%"
f11,05593c0,both levels flat,final,9.0,0.0,2.7,,,,,"flat timing at 666.667 ps: SS setup +9.0 ps, FF hold +2.7 ps (sample inputs); clk insertion 326.2 to 375.4 ps at SS, skew 49.1 ps; 5,398 unannotated drivers, none loaded"
f12,05593c0,both levels flat,final,83.0,0.0,2.7,,,,,"flat timing at 740.7 ps on the same layouts; top clk port registers 16.0 ps from the mean at SS"
h7,05593c0,whitby_bf,handoff,,,,,,,,"make handoff handoff-check, both sets: every mode and corner PASS, GDS and LEF PASS"
hc3,05593c0,bf_partition,hold census,,,,,,108.2,1534,"the same layout as hc2: 739 outside the groups counted apart (release 1.2: 2,535)"
hc3,05593c0,whitby_bf,hold census,,,,,,122.7,1548,"sample 553 and memory inputs 471 (counted apart), AXI 62, scan hops 98, partition pins 0, inside units 360, other 4; 524 outside (2,992)"
r6,05593c0,both levels,release,,,,,,,,"signoff run --release on so26 to so29 layouts: SIGNOFF PASS for all four (partition 29 checks, top 30, lock included); mutants 29/30 and 14/20 (partition), 29/30 and 16/20 (top); the top's pair was run again after the disk filled"
me11,05593c0,whitby_bf,rehearsal signoff,21.6,,1.5,0,0,2526.6,,"revision_02 rehearsal at the grade on release 1.3's top: SIGNOFF PASS (31 checks) with frozen 11/11, equiv 6/6, levels naming so27, record 16/16 against so29; run again after the disk filled"
xg1,05593c0,whitby_bf,hold gap,,,1.5,,,,,"the top's worst sign-off hold path at FF in the router's timer: +8.65 ps on its own extraction (one or two corners, coupling kept or grounded), +1.50 ps on sign-off's SPEF; capture clock 228.09 against 234.39 ps, the clk trunk read lighter by the flow's extraction"
sp2,925c18b,whitby_bf,signoff slack,28.0,,-1.5,,,,,"--only slack at 666.667 ps on the top built with the chain table (clean run stopped): FAIL, hold -1.5 ps on 9 of 9,075 ends, all u_axi.stage to u_access.write_data (axi_aclk to clk), which the flow read at +5.4 ps or more"
sp3,dd6df50,whitby_bf,signoff slack,25.6,,0.7,,,,,"--only slack at 666.667 ps on the clean run's top (rel17) before its full sign-off: PASS; worst hold u_seed_gen.seed_data[23] to gen_south[0].u_south_port.seed_data[23] (clk to clk, unshared trunk branches), which the flow reads at +5.84 ps; u_axi.stage to u_access.write_data ends now +4.7 ps or more"
so30,dd6df50,bf_partition,signoff,44.0,0.0,10.0,0,0,6509.4,41967,"SIGNOFF PASS (28 checks) at 740.7 ps from a fresh clone; layout byte-identical to so26's; power 83.48 mW, IR 0.72%, clock slew 33.2 ps, goals pass"
so31,dd6df50,bf_partition,signoff,13.6,0.0,10.0,0,0,6509.4,41967,"SIGNOFF PASS (28 checks) at 666.667 ps; power 90.41 mW, IR 0.77%"
so32,dd6df50,whitby_bf,signoff,99.6,0.0,0.7,0,0,2531.0,15630,"SIGNOFF PASS (29 checks with levels naming so30) at 740.7 ps; every scan chain at release 1.2's length and parity; power 374.75 mW with the partitions, IR 0.83%; port registers 21.7 ps from the mean; worst hold u_seed_gen.seed_data[23] to gen_south[0].u_south_port.seed_data[23]"
so33,dd6df50,whitby_bf,signoff,25.6,0.0,0.7,0,0,2531.0,15630,"SIGNOFF PASS (29 checks with levels naming so31) at 666.667 ps; power 405.18 mW, IR 0.90%"
f13,dd6df50,both levels flat,final,9.0,0.0,3.1,,,,,"flat timing at 666.667 ps: SS setup +9.0 ps, FF hold +3.1 ps (sample inputs); clk insertion 324.8 to 375.6 ps at SS, skew 50.8 ps; 5,397 unannotated drivers, none loaded"
f14,dd6df50,both levels flat,final,83.0,0.0,3.1,,,,,"flat timing at 740.7 ps on the same layouts; top clk port registers 18.3 ps from the mean at SS"
h8,dd6df50,whitby_bf,handoff,,,,,,,,"make handoff handoff-check, both sets: every mode and corner PASS, GDS and LEF PASS"
hc4,dd6df50,bf_partition,hold census,,,,,,108.2,1534,"the same layout as hc3: 739 outside the groups counted apart (release 1.2: 2,535)"
hc4,dd6df50,whitby_bf,hold census,,,,,,129.1,1604,"sample 543 and memory inputs 544 (counted apart), AXI 63, scan hops 92, partition pins 0, inside units 359, other 3; 517 outside (2,992)"
r7,dd6df50,both levels,release,,,,,,,,"signoff run --release on so30 to so33 layouts: SIGNOFF PASS for all four (partition 29 checks, top 30, lock and record included); mutants 29/30 and 14/20 (partition), 29/30 and 16/20 (top)"
me12,dd6df50,whitby_bf,rehearsal signoff,25.6,,0.7,0,0,2531.0,,"revision_02 rehearsal at the grade on release 1.3's top: SIGNOFF PASS (31 checks) with frozen 11/11, equiv 6/6, levels naming so31, record 16/16 against so33"
ab1,c63f361,whitby_bf,rtl bench,,,,,,,,"tb/axi_reset_handshake_tb.sv on release 1.3's RTL: both cases FAIL (entry B written at an AXI reset; handshakes at n+3 of a core reset); on 9a95cb6 both PASS"
ck1,9a95cb6,whitby_bf,cts and grt,-31.4,,,1,,,,"half-cycle path u_core_reset.second_n to u_axi.state[3] at global route with the 20 ps budget; clk tree 89 ps late at the stage; handshake loads deepened the tree to 17 levels (mean 435 ps at SS)"
gx1,9a95cb6,whitby_bf,signoff slack,15.8,0.0,-0.8,0,,2526.3,15544,"flow +3.0 ps hold, sign-off -0.76 ps at FF (u_seed_gen.seed_data[127]); router extraction reads 2,400 ends 0.60 ps high on average, worst 6.2 ps; then shift FF -3.2 ps through the test bypass"
sp7,9a95cb6,whitby_bf,signoff slack,17.7,0.0,6.8,0,,2577.5,16225,"slack, power, clocks PASS at both clocks on the layout of 9a95cb6 (development build); power 375.31 and 405.81 mW"
so34,9a95cb6,bf_partition,signoff,44.0,0.0,10.0,0,0,6509.4,41967,"SIGNOFF PASS (28 checks) at 740.7 ps; release 1.3's layout byte for byte; power 83.48 mW, IR 0.72%"
so35,9a95cb6,bf_partition,signoff,13.6,0.0,10.0,0,0,6509.4,41967,"SIGNOFF PASS (28 checks) at 666.667 ps; power 90.41 mW, IR 0.77%"
so36,9a95cb6,whitby_bf,signoff,61.5,0.0,6.8,0,0,2577.5,16225,"SIGNOFF PASS (29 checks with levels naming so34) at 740.7 ps; power 375.31 mW, IR 0.83%"
so37,9a95cb6,whitby_bf,signoff,17.7,0.0,6.8,0,0,2577.5,16225,"SIGNOFF PASS (29 checks with levels naming so35) at 666.667 ps; power 405.81 mW, IR 0.90%"
f15,9a95cb6,both levels flat,final,13.6,0.0,5.6,,,,,"flat timing at 666.667 ps on OpenROAD's extraction: clk insertion 367.7 to 423.8 ps at SS, skew 56.2 ps; top mean 387.9 ps (sign-off 387.8)"
f16,9a95cb6,both levels flat,final,61.6,0.0,5.6,,,,,"flat timing at 740.7 ps on the same layouts; top clk port registers 19.9 ps from the mean at SS"
ps1,9a95cb6,whitby_bf,pin skew,,,,,,,,"PASS against 20 ps: axi_aclk early at most 36.4 ps and late 54.6 ps at FF; 44.6 ps early at SS at the grade (half-cycle reset path)"
hc5,9a95cb6,bf_partition,hold census,,,,,,108.2,1534,"the same layout as hc4: 739 outside the groups counted apart"
hc5,9a95cb6,whitby_bf,hold census,,,,,,,2214,"sample 589 and memory inputs 398 (counted apart), AXI 58, scan hops 167, partition pins 0, inside units 994, other 8; 1,227 outside"
h9,9a95cb6,whitby_bf,handoff,,,,,,,,"make handoff handoff-check, both sets: every mode and corner PASS, GDS and LEF PASS"
r8,9a95cb6,both levels,release,,,,,,,,"signoff run --release on so34 to so37 layouts: SIGNOFF PASS for all four (partition 29 checks, top 30); mutants 29/30 and 14/20 (partition), 28/30 and 16/20 (top; survivor bf_axi_regs.sv:351 read_load, killed by the bench's read_held case)"
me13,9a95cb6,whitby_bf,rehearsal signoff,17.7,,6.8,0,0,2577.5,,"revision_02 rehearsal at the grade on release 1.4's top: SIGNOFF PASS (31 checks) with frozen 11/11, equiv 6/6, levels naming so35, record 16/16 against so37"
