Runs
====

One row for each run that decided something; its record, in this folder,
gives the cause, the fix and the report lines. Setup is at SS and hold at FF.
Before the clock tree the figures use ideal clocks; the figure in brackets is
the same on global-route wires. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - mc_channel-01, QUEUE_DEPTH 32
     - placement
     - +23.2 ps
     - 0
     - -1.4 ps
     - none
     - not routed
     - 6,311 um2
   * - mc_channel-01, QUEUE_DEPTH 24
     - placement
     - +41.1 (+34.9) ps
     - 0
     - -0.9 ps
     - none
     - not routed
     - 5,571 um2
   * - mc_channel-02
     - clock tree
     - +38.1 ps
     - 0
     - +5.4 ps
     -
     - not routed
     - 5,719 um2
   * - mc_channel-03
     - detailed route
     - +30.4 ps
     - 0
     - +3.8 ps
     - none
     - 0 router violations
     - 5,809 um2
   * - mc_channel-04
     - fill and GDS
     - +30.4 ps
     - 0
     - +3.8 ps
     - none
     - 0 router violations
     - 5,809 um2
   * - mc_channel-signoff-1
     - whole sign-off (FAIL: gatesim, record)
     - +37.4 ps
     - 0
     - +8.1 ps
     - none
     - 0
     - 5,762 um2
   * - top-00
     - placement
     - -740.7 (-1266) ps
     - -273.6 (-951.7) ns
     - -32.6 ps
     - 45% of the die
     - not routed
     - 16,752 um2
   * - top-01
     - placement
     - -213.1 (-471.5) ps
     - -6.0 (-98.9) ns
     - -32.1 ps
     - 39%
     - not routed
     -
   * - top-02
     - placement
     - -219.9 (-471.8) ps
     - -11.7 (-127.3) ns
     - -32.2 ps
     - 40%
     - not routed
     -
   * - top-03
     - placement
     - -533.4 (-1060.3) ps
     - -33.4 (-285.4) ns
     - -32.0 ps
     -
     - not routed
     -
   * - top-04
     - detailed placement stopped
     -
     -
     -
     -
     - not routed
     -
   * - top-05
     - placement
     - -784.9 (-1333.6) ps
     - -10.7 (-171.1) ns
     - -32.7 ps
     - 34%
     - not routed
     - 15,711 um2
   * - top-06
     - placement
     - -173.9 (-564.4) ps
     - -3.9 (-121.4) ns
     - -32.5 ps
     - 36%
     - not routed
     -
   * - top-07
     - placement
     - -49.1 (-418.2) ps
     - -0.3 (-49.1) ns
     - -30.9 ps
     - 27%
     - not routed
     -
   * - top-08
     - placement
     - -32.2 (-259.9) ps
     - -0.08 (-46.1) ns
     - -30.3 ps
     - 28%
     - not routed
     - 15,839 um2
   * - top-09
     - placement
     - -18.5 (-271.4) ps
     - -0.03 (-26.9) ns
     - -30.1 ps
     - 28%
     - not routed
     - 15,835 um2
   * - mc_channel-signoff-2 (record)
     - whole sign-off (FAIL: record's stale pending row)
     - +37.4 ps
     - 0
     - +8.1 ps
     - none
     - 0
     - 5,762 um2
   * - mc_channel-signoff-2 (final)
     - whole sign-off, PASS
     - +37.4 ps
     - 0
     - +8.1 ps
     - none
     - 0
     - 5,762 um2
   * - top-10, lanes
     - placement
     - +12.6 (-45.5) ps
     - 0 (-1.7) ns
     - -31.2 ps
     - none
     - not routed
     - 15,835 um2
   * - top-10, lanes and reset trees
     - placement
     - +39.3 (-39.9) ps
     - 0 (-0.13) ns
     - -30.9 ps
     - none
     - not routed
     - 15,835 um2
   * - top-11
     - clock trees
     - +10.6 ps
     - 0
     - +4.9 ps
     -
     - not routed
     - 112,292 um2 with macros
   * - top-12
     - detailed route and fault pass
     - +19.2 ps
     - 0
     - +3.0 ps
     - none
     - 0 router violations
     - 112,499 um2 with macros
   * - top-signoff-1
     - whole sign-off of top-12 (FAIL; routing, DRC and others still running)
     - +24.2 ps
     - 0
     - +1.4 ps func, -35.2 ps shift
     - none
     - LVS pass
     - 112,499 um2 with macros
   * - top-13
     - ECO in three rounds on the routed top, routed again and filled
     - +15.5 ps
     - 0
     - +5.1 ps func, +5.1 ps shift
     - none
     - 0 router violations
     - 112,600 um2 with macros
   * - top-14
     - study of the top's static drop (no layout change)
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-signoff-2
     - whole sign-off of top-13 (FAIL: SDC audit stopped; open: size, IR, slew)
     - +25.2 ps
     - 0
     - +3.5 ps func, +4.8 ps shift
     - none
     - DRC, LVS and routing pass
     - 112,600 um2 with macros
   * - flat-timing-shift
     - flat timing of top-13 with port budgets counted from the top's own registers (no layout change)
     - +18.0 ps
     - 0
     - +0.3 ps func, +5.1 ps shift
     - 
     - 
     - 
   * - rtl-reset-recovery
     - RTL change of the partition's reset recovery, bench runs on the simulator (no layout)
     -
     -
     -
     -
     -
     -
   * - top-15 A
     - placement of the 52% outline, channels open
     - -2,412.9 (-3,679.9) ps
     - -292.6 ns
     - -32.1 ps
     - 53% of the die
     - not routed
     - 110,979 um2 with macros
   * - top-15 B
     - placement of the 52% outline, 5.5 um channels under soft blockages
     - -2,654.3 (-3,494.5) ps
     - -1,055.5 ns
     - -31.1 ps
     - 64% of the die
     - not routed
     - 113,528 um2 with macros
   * - top-15 C
     - best placement of the 52% outline, hard blockages, buffers join regions, then the clock tree
     - -742.1 (-1,114.4) ps; -1,365 ps after the tree
     - -273.8 ns
     - -28.8 ps; -260 ps after the tree
     - none at placement
     - not routed
     -
   * - top-15 grid
     - grid study of the new grid on the 52% floorplan and placement (no layout kept)
     -
     -
     -
     -
     -
     -
   * - mc_channel-signoff-3
     - whole sign-off of the partition rebuilt on the new RTL (FAIL: die-area goal by 0.3 um2)
     - +42.4 ps
     - 0
     - +6.9 ps
     - none
     - DRC, LVS and routing pass
     - 5,720 um2
   * - top-16
     - top rebuilt from a clean build at 8 threads; detailed route stopped unsettled at the centre channel's mouth
     - +29.7 ps after the trees; -8.2 ps at global route
     - -13.8 ps at global route
     - +4.4 ps after the trees; -15.4 ps at global route
     - none
     - 94 to 849 router violations, stopped
     - 112,297 um2 with macros
   * - top-17
     - top rebuilt from a clean build with the scan tree's south-strip loads clustered apart; routed clean, ECO done
     - -27.5 ps after the ECO (4 ends at one register file)
     - -47.1 ps
     - +5.0 ps after the ECO
     - none
     - 0 router violations
     - 113,008 um2 with macros
   * - top-18
     - clock stage again: large gates hung by arrival, SLVT selectors; trunk report passes
     - +11.4 ps after the ECO
     - 0
     - +6.5 ps after the ECO
     - none
     - 0 router violations
     -
   * - top-19
     - scan stage again: chains of repeaters, which placement slid to their far ends
     - +0.5 ps after the ECO
     - 0
     - +3.7 ps after the ECO
     - none
     - 0 router violations
     -
   * - top-20
     - repeaters held at their points; hold repair found no room (first try), the route did not settle at the middle channel's mouth (second)
     - -26.7 ps at global route
     - -93.2 ps
     - -3.8 ps at global route
     - none
     - 46 to 120 router violations, stopped
     -
   * - top-audit-2
     - sign-off's SDC audit alone on top-18 with version 1.6d, stopped after an hour at 2,327 of 10,915 port bits
     -
     -
     -
     -
     -
     -
   * - mc_channel-signoff-4
     - whole sign-off of the partition in its frozen outline (FAIL: only the stale goals row)
     - +52.1 ps
     - 0
     - +2.4 ps
     - none
     - DRC, LVS and routing pass
     - 5,725 um2
   * - top-21
     - AHB-Lite register region lifted off the middle channel's mouth; routed clean, ECO done; clk_fab insertion 361.8 ps
     - +33.3 ps after the ECO
     - 0
     - +7.1 ps after the ECO
     - none
     - 0 router violations
     - 21,939 um2
   * - top-22
     - clean rebuild with trees of BUFx12f and BUFx16f alone; hold repair left -43.1 ps at the register files, stopped at global route
     - -5.6 ps at global route
     -
     - -43.1 ps at global route
     - none
     - not routed
     -
   * - top-23
     - both levels rebuilt by make from an empty build at 8 threads, commit dfc123b; a second clean rebuild gives the same files
     - +33.3 ps after the ECO
     - 0
     - +7.1 ps after the ECO
     - none
     - 0 router violations
     - 21,939 um2
   * - top-signoff-3
     - sign-off of top-23 in parts, without the SDC audit: only IR drop and the die-area goal fail
     - +36.4 ps
     - 0
     - +10.5 ps
     - none
     - DRC, LVS and routing pass
     - 21,939 um2
   * - mc_channel-signoff-5
     - whole sign-off of the partition of top-23: SIGNOFF PASS (bench read an uncommitted copy of two bench files)
     - +52.1 ps
     - 0
     - +2.4 ps
     - none
     - DRC, LVS and routing pass
     - 5,725 um2
   * - mc_channel-signoff-6
     - whole sign-off of the partition of top-23 from a checkout of committed files: SIGNOFF PASS
     - +52.1 ps
     - 0
     - +2.4 ps
     - none
     - DRC, LVS and routing pass
     - 5,725 um2
   * - top-23, build A
     - both levels rebuilt by make from an empty build at 8 threads, commit aec75c2 (layout inputs of dfc123b); the trunk report and timing repeat top-23
     - +33.3 ps after the ECO
     - 0
     - +7.1 ps after the ECO
     - none
     - 0 router violations
     - 21,939 um2
   * - mc_channel-signoff-7
     - whole sign-off of the partition of build A, commit aec75c2: SIGNOFF PASS
     - +52.1 ps
     - 0
     - +2.4 ps
     - none
     - DRC, LVS and routing pass
     - 5,725 um2
   * - top-24a
     - clk_fab trunk and a grid with M5 pairs 2.45 um apart and six M6 pairs a row; the ring's outputs missed setup at global route, stopped
     - -48.7 ps at global route
     - -181.0 ps
     - +2.6 ps at global route
     - none; 5,086 gcell edges over the adjusted capacity, against 2,211 in build A
     - not routed
     -
   * - top-24b
     - clk_fab trunk and a grid with M5 pairs 2.45 um apart and an M6 pair at each row's north edge; scan hold and congestion above the partitions, stopped at global route
     - -29.4 ps at global route
     -
     - -28.7 ps at global route
     - none; 4,456 gcell edges over the adjusted capacity
     - not routed
     -
   * - top-25
     - clk_fab's root buffer beside its selector, both levels rebuilt by make from an empty build at 8 threads, commit 2373438; clk_fab insertion 341.7 ps, but sign-off's electrical check fails six scan_mode tree inputs (top-signoff-5), so taken back
     - +25.3 ps after the ECO
     - 0
     - +5.5 ps after the ECO
     - none; 1,710 gcell edges over the adjusted capacity
     - 0 router violations
     - 21,423 um2
   * - top-26
     - clk_fab's root buffer 3 um east of its selector, trial on build A's placement (commit c45ae67, taken back); clk_fab insertion 348.1 ps, but sign-off's electrical check fails the scan_mode tree's root and first level at up to 0.454 ns
     - +25.4 ps after the ECO
     - 0
     - +6.9 ps after the ECO
     - none
     - 0 router violations
     -
   * - top-27 G
     - M6 pair added at each row's north edge and M5 pairs over the register-file rows; the ring's outputs miss setup, stopped at global route
     - -56.3 ps at global route
     -
     - +4.8 ps at global route
     - none
     - not routed
     -
   * - top-27 H1
     - M6 pairs moved to the rows' north edges and M5 pairs over the rows, every cut of the core strap copied
     - +11.3 ps after the ECO
     - 0
     - +5.0 ps after the ECO
     - none
     - 239,206 violations on the supply nets
     -
   * - top-27 H3
     - as H1 with the cuts up to M6, their patches and straps 0.3 um past the rows (commit 768893b, taken back); 1.53% and 1.61% in the grid study, trunk report PASS with clk_fab insertion 347.3 ps
     - +13.5 ps after the ECO
     - 0
     - +5.0 ps after the ECO
     - none
     - 0 router violations
     -
   * - top-signoff-4
     - whole sign-off of build A (layout of top-23), bench of commit c210247: SIGNOFF OPEN, the SDC audit stopped after 47 minutes, IR drop and the die-area goal open
     - +36.4 ps
     - 0
     - +10.5 ps
     - none
     - DRC, LVS and routing pass
     - 21,939 um2
   * - top-signoff-5
     - sign-off of top-25 in parts, without the audit: slack passes, electrical fails six scan_mode tree inputs at up to 0.43 ns, IR drop 3.83% and 3.31%
     - +33.9 ps
     - 0
     - +5.6 ps
     - none
     - DRC, LVS and routing pass
     - 21,423 um2
   * - top-signoff-6
     - sign-off of top-27 H3 in parts (power, ir, electrical, slack, routing): IR drop 1.26% and 1.74% passes, slack and routing pass, electrical fails three loads of a scan_mode tree buffer at 0.37 ns
     - +13.5 ps
     - 0
     - +5.0 ps
     - none
     - routing passes
     -
   * - release-1.0
     - make signoff from a clean checkout of commit 18f1eff, resumed at commit 982868b after the disk filled: partition SIGNOFF PASS, top SIGNOFF OPEN (IR drop, die-area goal and the four audit checks, the audit stopped); layout byte for byte that of build A
     - +36.4 ps
     - 0
     - +10.5 ps
     - none
     - DRC, LVS and routing pass
     - 21,939 um2
   * - mc_channel-06
     - partition of the mended RTL, hold margin 5, 15 and 25 ps, then the early bound of 100 ps on the write data (runs/mc_channel-06-wbuf-hold.rst)
     - +43.5 ps
     - 0
     - +8.8 ps (-3.8, -0.6, -4.5 ps before)
     - none
     - 0 router violations
     - 5,915 um2
   * - top-28 run 1
     - grid H3, scan_mode tree by span, ECO slew loop, clk_fab root buffer east; RTL of release 1.0 (runs/top-28-grid-and-scan-mode.rst)
     - -6.4 ps after the ECO (sign-off +7.3 ps)
     -
     - +5.3 ps after the ECO (sign-off +4.8 ps)
     - none
     - 0 router violations; electrical passes; IR 1.22% and 1.75%
     -
   * - top-28 run 2
     - as run 1 with wider M5 and an M7 pair over every M5 pair on the register files, tree buffers held
     - +30.7 ps after the ECO
     - 0
     - +5.1 ps after the ECO (sign-off -1.0 ps at a clk_fab port)
     - none
     - 0 router violations; electrical passes; IR 1.20% and 1.50% (10.51 mV)
     -
   * - release-1.1 partition
     - make signoff of commit f2227f8 (checkout moved to e85c192 before the top's steps): partition 27 checks pass, record fails on release 1.0's figures in runs/signoff.csv (SIGNOFF FAIL); setup +45.6 ps and hold +7.6 ps in sign-off
     - +40.0 ps (flow)
     - 0
     - +7.6 ps (flow)
     - none
     - DRC, LVS and routing pass
     - 5,934 um2
   * - release-1.1 top
     - the same make signoff: the top's route stage stopped before detailed routing
     - -55.7 ps at global route (floor -40 ps)
     - -1,122.0 ps
     - +1.0 ps at global route
     - none
     - not routed
     -
   * - release-1.1 build T
     - copy of the release's build folder at commit 12c50ac (second setup round on global routes): routed to the ECO stage; flat timing -46.9 ps; sign-off in parts: slack fails (-41.8 ps at SS), electrical, routing and ir pass (1.27% and 1.29%)
     - -33.1 ps after the ECO
     - -80.1 ps
     - +9.3 ps after the ECO
     - none
     - 0 router violations
     -
   * - mc_channel-07
     - partition's outline frozen again at 58% of the mended netlist, 1193 sites by 539 rows; build R2 from an empty folder at commit 3122656 (runs/mc_channel-07-outline.rst)
     - +43.1 ps (flow), +59.6 ps in sign-off
     - 0
     - +7.7 ps (flow and sign-off)
     - none
     - 0 router violations; placed at 60.7%
     - 5,877 um2
   * - mc_channel-signoff-8
     - whole sign-off of build R2's partition: SIGNOFF OPEN, 27 passed, open the die-area goal (runs/mc_channel-signoff-8.rst)
     - +59.6 ps
     - 0
     - +7.7 ps
     - none
     - DRC, LVS, IR 0.097% and 0.108%
     - 5,829.7 um2 (sign-off)
   * - top-29
     - top around the new partition (build R2): stopped at the global-route hold floor, then at the ECO guard, then left 1,308 router violations on VDD at M2 (runs/top-29-new-outline.rst)
     - +16.1 ps after the ECO
     - 0
     - +12.0 ps after the ECO
     - none
     - 1,308 router violations (grid)
     - 114,093 um2
   * - top-30
     - top-29 again from its grid, local M5 pairs clear of the rows' ends; ECO setup recovery took out 7 delay buffers (runs/top-30-grid-halo.rst)
     - +10.2 ps after the ECO; +19.2 ps in sign-off
     - 0
     - +12.0 ps after the ECO; +11.3 ps in sign-off
     - none
     - 0 router violations; trunk report, flat timing, scan shift and views pass
     - 114,032 um2
   * - top-signoff-6
     - whole sign-off of build R2's top at commit 768be27: SIGNOFF FAIL, 21 passed; slack, ir and gatesim failed on inputs corrected since, the SDC audit stopped by hand (runs/top-signoff-6.rst)
     - +19.2 ps
     - 0
     - +11.3 ps
     - none
     - DRC (314 windows), LVS and routing pass
     - 21,498 um2 of cells (sign-off)
   * - top_gatesim, top_ir
     - bench and gate level of build R2's top on the mended bench (commit 452747e): 17 of 17 and 24 of 24; slack and ir on the new bump list (commit 3493625)
     - +19.2 ps (slack 36 of 36)
     -
     -
     -
     - IR 1.35% and 1.76% (9.46 and 12.3 mV)
     -
   * - grid-r2
     - grid study of build R2 at 1.5 and 6.5 mW a register file: VSS 1.96% and 2.09%, worst at clk_fab leaves in the north strip's top rows (runs/top-grid-r2.rst)
     -
     -
     -
     -
     -
     -
   * - top-signoff-7
     - whole sign-off of build R2's top at commit 6c2e7b0, the SDC audit run to its end (12,724 s): SIGNOFF FAIL, 27 passed; record failed on the audit's four figures, missing from runs/signoff.csv; open: levels, goals (runs/top-signoff-7.rst)
     - +19.2 ps
     - 0
     - +11.3 ps
     - none
     - DRC (314 windows), LVS and routing pass; clocks, sdc, exceptions and constrained pass
     - 21,498 um2 of cells (sign-off)
   * - part_bench9
     - the partition's bench, coverage, mutant and gate-level checks on the final bench (commit 739164b): survivors 2 and 102 (runs/mutant-survivors-2.rst)
     -
     -
     -
     -
     -
     -
   * - top-31 (trial)
     - local M5 pairs through the north strip: A routed with 180 M3 violations at the top rail, VSS 11.8 mV in sign-off's ir (v1a_ir); B stopped at global route (runs/top-31-north-strip-trial.rst)
     - A +17.5 ps after the ECO; B -127.6 ps at global route
     -
     - A +10.4 ps; B -43.7 ps
     - none
     - A 180 router violations
     -
   * - mc_channel-signoff-9
     - release 1.3: the partition laid out again from an empty build folder (build R3) and signed off whole: SIGNOFF OPEN, 26 passed, open the die-area goal, lock not applicable in that checkout (runs/mc_channel-signoff-9.rst)
     - +59.6 ps
     - 0
     - +7.7 ps
     - none
     - DRC, LVS, IR 0.097% and 0.108%
     - 5,829.7 um2 (sign-off)
   * - top-r3
     - release 1.3: the top laid out again from an empty build folder (build R3), the same figures as top-30 (runs/release-1.3.rst)
     - +10.2 ps after the ECO
     - 0
     - +12.0 ps after the ECO
     - none
     - 0 router violations; trunk report, flat timing, scan shift and views pass
     - 114,032 um2
   * - top-parts-r3
     - sign-off in parts of build R3's top, every check but the SDC audit's four, bench of commit c8d4dcd: SIGNOFF PARTIAL, 24 passed, open: levels, goals; not run: clocks, sdc, exceptions, constrained (runs/release-1.3.rst)
     - +19.2 ps
     - 0
     - +11.3 ps
     - none
     - DRC (314 windows), LVS and routing pass; IR 1.35% and 1.76%
     - 21,498 um2 of cells (sign-off)
   * - mc_channel-goals-r4
     - the partition's goal against the locked 9,604 um2, on build R4 (equal to build R3): the goal passes at 9,603.2 um2, and the pending row under it fails as covering no miss, so it was taken off (runs/mc_channel-signoff-10.rst)
     -
     -
     -
     -
     -
     -
   * - mc_channel-signoff-10
     - release 1.4: the partition laid out again from an empty build folder (build R4, outputs equal to build R3's) and signed off whole against the goal of 9,604 um2: SIGNOFF PASS, 28 passed, lock applied (runs/mc_channel-signoff-10.rst)
     - +59.6 ps
     - 0
     - +7.7 ps
     - none
     - DRC, LVS, IR 0.097% and 0.108%
     - 5,829.7 um2 (sign-off)
   * - top-r4
     - release 1.4: the top laid out again from an empty build folder (build R4, 11 threads), outputs equal to build R3's (runs/release-1.4.rst)
     - +10.2 ps after the ECO
     - 0
     - +12.0 ps after the ECO
     - none
     - 0 router violations; trunk report, flat timing, scan shift and views pass
     - 114,032 um2
   * - top-signoff-8
     - whole sign-off of build R4's top at commit f75dea0: SIGNOFF OPEN, 29 passed, open: goals (die area); the SDC audit's four, levels and record pass (runs/top-signoff-8.rst)
     - +19.2 ps
     - 0
     - +11.3 ps
     - none
     - DRC (314 windows), LVS and routing pass; IR 1.35% and 1.76%
     - 21,498 um2 of cells (sign-off)
   * - top-audit-1
     - sign-off's SDC audit alone on top-13 with an eight-hour time-out (no verdict in the session)
     -
     -
     -
     -
     -
     -

The top's hold misses before top-11 are the register files' write pins, left
to hold repair after the clock tree. Run top-09 was the better of two
placements that differ only in the partition's views (the other gave
-228.6 ps), so its setup figure is not margin. From top-11 on, the area
column counts the macros and the partitions' outlines as the router's
report does.
