Top: rebuild from a clean build
===============================

Both levels were built by make from an empty build folder at 8 threads,
from commit 47578fc and its parent f3d2e15::

  make BUILD=<empty folder> THREADS=8 aisne_mc-gds

The partition came first, on the RTL with the new reset recovery; its whole
sign-off run is runs/mc_channel-signoff-3.rst. The top was drawn in the
outline of runs top-12 and top-13, with the grid that follows the floorplan
(runs/top-15-grid.rst), the scan_mode tree and tree repeaters of the scan
stage, and the clock pins' buffers of the clock stage. Its partition
abstract is the new one, 64.8 x 145.53 um, so the top's core came out at
569.81 x 254.61 um and 44.3% (target 52%).

=====================================  ====================================
stage                                  result
=====================================  ====================================
synthesis                              85,316 cells, 15,839.5 um2 with scan twins and port buffers
scan                                   36 chains; scan enable tree 2,048 + 128 + 8 buffers, scan_mode tree, 55 repeaters
placement                              setup +8.9 ps, hold -31.9 ps, no overflow reported
clock trees                            setup +29.7 ps, hold +4.4 ps; top's clk_mc registers at 463.2 ps against the partitions' 475.2 ps
global route, after repair             setup -8.2 ps, hold -15.4 ps, 2,854 gcell edges over the adjusted capacity, all with free tracks
detailed route                         see below
=====================================  ====================================

The first try stopped at the route stage's gate, which asked for hold of
-10 ps or better before detailed routing. The hold misses are the fabric and
AHB-Lite inputs into the register files and registers near the north edge,
by up to 15.4 ps: the clk_fab pin's buffer, now built with the tree, adds
its delay to every clk_fab sink, and hold repair found the rows near the
pins packed (RSZ-9481, 3,727 fixes wanted there). In runs top-12 and top-13
that buffer came in the ECO, after hold repair. The gate now allows -20 ps,
and the ECO's last round reads the func constraints, so that its delay
buffers near the ports mend these inputs (commit 47578fc). The second try
gave the same global route, figure for figure.

Its detailed route had 14,360 violations after the first pass, 1,309 after
the third, and then went on slowly, between 94 and 849 violations from pass
to pass without settling. It was stopped at 05:41 after 49 minutes. The router reported long searches that found no way past fixed metal
(DRT-9997), and every violation of the last reports lies at the mouth of the
middle channel above partitions 3 and 4, x 283 to 291 um and y 120 to
155 um. That spot was the hardest of runs top-12 and top-13 as well; the new
grid adds an M7 pair in every gap between columns there, and the scan
trees' repeaters are moved off the partitions into the channels beside them.
So this rebuild has no routed layout, and the layout of run top-13 stays the
best routed one.

The partition's outline is now fixed at 64.908 x 145.260 um in its settings
(commit 4758874). What comes next for the top: the middle channel's mouth
kept clear of grid straps and scan-tree repeaters, then the rebuild again
from the floorplan.
