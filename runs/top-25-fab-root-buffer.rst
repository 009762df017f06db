Top: clk_fab's root buffer beside its selector
==============================================

Run top-24 showed that clk_fab's selector (OA222x2, SLVT) drove the 40 um
wire down to the tree's root buffer, which the tree builder puts at the
middle of the sinks, and took 56 ps at SS to do it. flow/aisne_mc/clock.tcl
now moves that root buffer 2 um below the selector once the trees are built,
so that the selector drives one pin and the BUFx16f the wire (commit
2373438, taken back by commit 161319b). Nothing else changed. At the clock stage the selector's output
then arrives at 65.9 ps instead of 84.2 ps, and clk_fab's latency reads
276.2 to 386.8 ps against 286.2 to 403.1 ps.

A trial build at 4 threads from build A's placement, and then a clean build
by make from an empty build folder at 8 threads (build C, 16:32 to 16:55),
gave the same top DEF, netlist and GDS, byte for byte. The partition's files
are those of build A.

=====================================  ==================  ==================
figure                                 run top-23          this run
=====================================  ==================  ==================
setup, hold at the clock stage         +0.4, +14.2 ps      +7.4, +5.0 ps
first global route                     -49.2, -7.8 ps      -36.2, -2.8 ps
congested gcell edges there            2,211               1,710
global route after repair              +3.3, +4.9 ps       -18.6, +5.0 ps
detailed route                         +33.4, +4.8 ps      +25.3, +5.6 ps
router violations                      0                   0
after the ECO                          +33.3, +7.1 ps      +25.3, +5.5 ps
clk_fab insertion, routed              361.8 ps            341.7 ps
clk_fab skew                           42.2 ps             43.3 ps
clk_mc skew, block                     50.9 ps             49.2 ps
clk_mc taps                            1.7 ps              1.7 ps
clk_mc insertion, top and partitions   421.8, 407.4 ps     420.7, 408.5 ps
gated share                            93.0%               93.0%
regional enables, other gates          +394.3, +349.4 ps   +397.1, +349.6 ps
SLVT share of the top's cells          9.5%                13.4%
=====================================  ==================  ==================

(Setup at SS and hold at FF from the flow's own reports; clock figures from
``make aisne_mc-trunk``, whose verdict is now PASS on all ten items, and the
SLVT share from ``make aisne_mc-targets``.) Setup repair after the trees
took a different course and swapped more cells to SLVT, which stays far
under the limit of 32%.

The project's own scripts on this layout:

- flat timing (``make aisne_mc-flat``): PASS; func setup +23.3 ps at SS and
  hold +6.1 ps at FF, shift hold +1.5 ps at FF and +32.8 ps at SS;
- scan shift: 4 of 4 chains in the partition and 36 of 36 at the top, and
  the broken chain rejected;
- four-state reset simulation: PASS from all-X and two random starts, and
  the missing reset rejected;
- targets: channels 7.24 um and SLVT shares of 1.3% and 13.4% pass;
  utilization (44.6%) and outline (2.22:1) fail as before.

Shift hold in flat timing fell from +9.5 ps to +1.5 ps, and still passes.

Sign-off in parts on this layout (run top-signoff-5) passed slack, 42 of
42 items, but failed the electrical check, which run top-signoff-4 passes
on the layout of run top-23::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 6 pins over; worst scan_mode_tree_buffer_0_02187/A 0.4319 ns (at most 0.32),
          scan_mode_tree_buffer_0_12188/A 0.4193 ns (at most 0.32)

Those are inputs of the scan_mode tree's first level, whose root stands
4 um west of the clk_fab selector (281.988, 256.5), next to where clk_fab's
root buffer now stands. The root and the first level's cells moved by less
than 4 um between the two layouts, and the nets' routes and the ECO's view
of their slews were not compared in this session, so the cause is not
traced. The change was taken back (commit
161319b), and the layout stays that of run top-23, whose whole run is
top-signoff-4. A next try should keep the root buffer clear of the
scan_mode root, for example under the selector's other side, and judge the
scan_mode tree's slews with sign-off's extraction before routing the rest.
