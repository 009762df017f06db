Top: a denser grid at the pin channels and a clk_fab trunk, stopped at global route
====================================================================================

Two misses of run top-23 were worked on the clean rebuild of this session
(build A, commit aec75c2, whose trunk report and timing repeat run top-23
exactly): static IR drop of 3.58% on VDD and 3.39% on VSS against 1.8%, and
clk_fab insertion of 361.8 ps against 350 ps. Both changes were judged at
the clock tree and at global route, and neither route was taken to
detailed routing. The layout of run top-23 stays, and no layout file was
changed in the repository.

Static drop
-----------

The grid study (scripts/grid_study.tcl, as in run top-14) was run on build
A's ECO database with the per-instance power of
``signoff run signoff/aisne_mc.whole.toml --only power,ir`` on that build.
That run's power check then stopped because the partition's block report was
not yet in the build folder, but its power file was complete (438.8 mW). With
each register file at sign-off's 5.0 mW the study reads 3.78% on VDD,
close to sign-off's 3.58%, at the same cells.

The worst cells are fourteen clk_fab tree buffers (BUFx12f and BUFx16f,
20 to 30 uW each) at the north end of one pin channel of channel 4, within
3 x 2 um at y 226 to 228 um. The channel's rows of the upper register-file
row draw 0.63 mW in all. Their current reaches M6 through the channel's
0.12 um M5 straps and single-cut via stacks. With one layer at a time set to
no resistance, VDD reads:

==========================================  ========
layer without resistance                    VDD
==========================================  ========
none                                        3.78%
V1 to V4                                    2.72%
M5                                          1.86%
M6, M7, V5 and V6                           3.06%
==========================================  ========

The grid was then rebuilt on the same database by a scratch copy of the
study that removes the grid and runs a changed flow/aisne_mc/pdn.tcl
(rebuilding the unchanged grid reads 3.78% again):

=====================================================  ============  ============
grid                                                   5.0 mW, VDD   VSS
=====================================================  ============  ============
run top-23                                             3.78%         not run
M6 pairs at a fourth of the row pitch                  2.92%         not run
M6 pairs at a fifth                                    2.23%         not run
M6 pairs at a sixth (six a row)                        1.93%         2.28%
M5 core straps 0.216 um wide                           3.25%         not run
M5 pairs 2.45 um apart                                 2.40%         2.73%
M5 pairs 2.45 um apart, M6 at a fourth                 2.00%         2.08%
M5 pairs 2.45 um apart, M6 at a sixth                  1.45%         1.72%
one M6 pair 1 um inside each row's north edge          2.01%         2.30%
the same, with one more M5 pair in each gap            2.01%         2.29%
the same, with M5 pairs 2.45 um apart                  1.49%         1.67%
=====================================================  ============  ============

The last grid reads 1.34% and 1.47% with each register file at the
specification's 1.5 mW, against 3.40% and 3.36% on the grid of run top-23.

clk_fab insertion
-----------------

clk_fab's selector drives the wire to the builder's root buffer, which the
builder places at the middle of the sinks, about 40 um south of it (56 ps in
the selector at SS). From the root, the tree takes seven levels to the far
ends of the north strip, and some branches double back (a level-2 buffer at
x 485.8 um feeds a level-3 buffer at 428.1 um). Each change below was run
through the clock stage on the placement of build A, and the figures are the
stage's own estimate at SS with derates, which read 403.1 ps for run top-23
against 361.8 ps after routing:

=====================================================  ===================
clock stage                                            clk_fab latency
=====================================================  ===================
run top-23                                             286.2 to 403.1 ps
root buffer moved beside the selector                  276.2 to 386.8 ps
the same, clk_fab's tree of BUFx12f and BUFx16f only   260.8 to 388.7 ps
a trunk of BUFx16f along the north strip to a tap       267.2 to 376.9 ps
above each column, and the builder's tree from each
tap
=====================================================  ===================

The trunk follows the clk_mc trunk: a root beside the selector, buffers at
the halves, the quarters and each column's centre 4 um under the north edge,
and every clk_fab sink moved to the tap of the column that it stands in.

Routes
------

Both routes carried the clk_fab trunk (flow/aisne_mc/clock.tcl) and a new
grid, and were built by make at 8 threads from build A's placement stage on.

========================  ==================  ==================  ==================
figure                    build A (top-23)    top-24a             top-24b
========================  ==================  ==================  ==================
grid                      as top-23           M5 2.45 um, M6 at   M5 2.45 um, an M6
                                              a sixth             pair at each row's
                                                                  north edge
clk_fab at the tree       286.2 to 403.1 ps   270.2 to 373.6 ps   268.1 to 380.6 ps
congested gcell edges     2,211               5,086               4,456
setup, hold, first route  -49.2, -7.8 ps      -44.3, -18.3 ps     -54.3, -15.0 ps
after repair              +3.3, +4.9 ps       -48.7, +2.6 ps      -29.4, -28.7 ps
========================  ==================  ==================  ==================

Congested edges are the gcell edges over the router's adjusted capacity at
the first global route, each with free tracks left.

In top-24a the worst path is the ring's output ``ring_out[341]``, whose
wire took 184.9 ps in one BUFx3 on a detour: the M6 straps over the
register-file rows took the ring's tracks. In top-24b the grid adds only
two M6 pairs, and the ring's outputs improve, but the denser M5 straps'
via stacks close horizontal tracks in the 8.74 um gap above the partitions
(the congestion report's worst edges lie at y 156 to 163 um). Hold repair
there and in the middle of the die then ran out of setup slack
(RSZ-9480). The worst hold paths are scan paths in the middle of the die
(channel 4's command FIFO, the AHB-Lite registers and the ring stage),
whose launch clock arrives up to 78 ps before the capture clock (199 and
277 ps at FF), as the trees below the taps read 36 to 50 ps of skew each
at the clock stage. Both runs stopped at the route stage's floors (setup
-40 ps, hold -20 ps).

Next
----

- Denser M5 only over the register-file rows and their pin channels, as a
  grid of its own there, so that the gap above the partitions keeps its
  tracks; with the row-edge M6 pairs the study gives 1.49% and 1.67%.
- A clk_fab trunk with trees below the taps built to a tighter skew, or the
  root beside the selector alone, which the clock stage put 16 ps earlier
  with no other change.
