Release 1.2 (build R2)
======================

Release 1.2 lays both levels out again from an empty build folder (build
R2, 8 threads) after the partition's outline was frozen again at 58% of the
mended netlist. The steps ran one by one through the make targets that
``make signoff`` runs (``signoff-STEP``), in one build folder, so that the
partition's figures could go into runs/signoff.csv before its whole
sign-off:

=============================  ========  ==============================================
step                           commit    result
=============================  ========  ==============================================
partition layout               3122656   0 router violations, setup +43.1 ps, hold +7.7 ps
partition sign-off in parts    3122656   size, design, slack, routing, sdc, power, placement,
                                         grid, constrained, exceptions pass
partition whole sign-off       9737387   SIGNOFF OPEN, 27 passed, open: goals
                                         (runs/mc_channel-signoff-8.rst)
top layout (top-29)            936f8cd,  1,308 router violations on VDD (runs/top-29-new-outline.rst)
                               92331de
top layout (top-30)            de2c7a5   0 router violations, setup +10.2 ps, hold +12.0 ps
                                         (runs/top-30-grid-halo.rst)
top sign-off in parts          768be27   electrical, power, size, placement pass; slack
                                         36 of 37 (the stale pending row only)
top whole sign-off             768be27   see runs/top-signoff-6.rst
trunk, targets, scan shift,    768be27   trunk PASS 10 of 10; targets miss the top's
four-state, reset check,                 utilization and outline; scan shift 4 of 4 and
flat timing, views                       36 of 36; four-state and reset check pass; flat
                                         PASS; views 22 of 22
top gate level, fixed bench    452747e   bench 17 of 17, gate level 24 of 24 (top_gatesim)
top slack and ir, new bumps    3493625   slack 36 of 36; ir 2 of 2, 1.35% and 1.76%
                                         of 0.7 V (9.46 and 12.3 mV; VSS over the
                                         specification's 11.3 mV) (top_ir)
=============================  ========  ==============================================

Commits between 3122656 and 452747e change the layout only where the table
says (936f8cd, 92331de and de2c7a5, all in the top's flow settings and
grid); the others change records, the pending list, runs/signoff.csv, the
bump list (5cb1240, written again from build R2's grid) and the bench's
self-refresh monitor (452747e).

CI passed 6 of 6 steps in a clean checkout of commit 936f8cd with an empty
HOME in 27 minutes (function step 1,611 s), with the floorplan check at
60.7%, and again at commit aae9f1d, with the mended bench, in 28 minutes
(function step 1,679 s).
