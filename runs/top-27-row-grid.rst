Top: a denser grid over the register-file rows only
====================================================

Static drop at the top is 3.58% on VDD and 3.39% on VSS against 1.8% (run
top-signoff-4), worst at clk_fab tree buffers at the north ends of the
register files' pin channels, whose current reaches M6 through M5 pairs
4.81 um apart. Run top-24 showed that M5 pairs 2.45 um apart everywhere,
with an M6 pair added along each row's north edge, reach 1.49% and 1.67% in
the grid study, but congest the gap above the partitions and take the
ring's M6 tracks. This run keeps the denser M5 to the two register-file
rows and moves M6 pairs instead of adding them. All builds are trials at
4 threads from build A's synthesis. The grid of trial H3 is commit 768893b,
taken back by commit 7adc2c1 until a whole sign-off run has judged it.

The grid
--------

pdngen cannot limit a core grid's straps to part of the core, so a script
that runs after it draws the extra straps. Each new M5 strap sits a quarter
of the pitch east or west of a core pair, wherever a gap between register
files holds it (106 pairs), and spans the two rows and 0.3 um past them. It
takes the via stacks of a core strap of its net that runs through the rows,
moved over to it: the cuts from the rails up to M6 and the generator's M3
and M4 patches that keep each stack's shapes rectangular. The M6 pairs
keep their count and pitch (three a row) but move by 3 um, so that one runs
1 um inside each row's north edge and none crosses the corridor between
the rows.

Grid study
----------

The grid study (as in run top-24) on build A's ECO database, with the
per-instance power of sign-off and each register file at sign-off's 5.0 mW:

=====================================================  ============  ============
grid                                                   VDD           VSS
=====================================================  ============  ============
run top-23 (sign-off: 3.58% and 3.39%)                 3.78%         not run
M6 pairs moved to each row's north edge                2.05%         2.55%
local M5 pairs alone                                   2.41%         2.73%
both (trial H)                                         1.53%         1.61%
both, each register file at 1.5 mW                    1.47%         1.54%
=====================================================  ============  ============

Routes
------

========================  ==================  ==================  ==================  ==================
figure                    build A (top-23)    G                   H1                  H3
========================  ==================  ==================  ==================  ==================
grid                      top-23              M6 pair added at    M6 moved, local     as H1, with the
                                              each row's edge,    M5, every cut       cuts up to M6 and
                                              local M5            copied              their patches, and
                                                                                      straps 0.3 um past
                                                                                      the rows
first global route        -49.2, -7.8 ps      -126.7, -49.3 ps    -59.0, -1.3 ps      -55.6, -15.5 ps
after repair              +3.3, +4.9 ps       -56.3, +4.8 ps      -36.2, +4.6 ps      -25.7, -3.2 ps
detailed route            +33.4, +4.8 ps      not routed          +11.3, +0.4 ps      +13.5, +3.4 ps
after the ECO             +33.3, +7.1 ps                          +11.3, +5.0 ps      +13.5, +5.0 ps
router violations         0                                       239,206             0
========================  ==================  ==================  ==================  ==================

(Setup at SS and hold at FF from the flow's own reports.)

- Trial F (the grid of G with three local pairs between two core pairs and
  clk_fab's root buffer of run top-26) read -189.6 ps and -45.7 ps at the
  first global route, and its hold repair found no room in the packed rows
  for 40 minutes, so it was stopped. In F and G the worst paths are the
  ring's outputs (``u_ring_stage.ring_out``), whose M6 tracks over the rows
  the added pairs took, as in run top-24a.
- H1 copied every cut of the core strap, the M7 to M9 cuts too, which stand
  where M8 and M9 cross, not at the new straps: the router's check found
  187,000 V8 cuts too close or shorted and 50,456 M3 shapes that were not
  rectangles (the generator's patches were missing).
- H2 copied only the cuts from the rails to M6, with the patches. Its route
  passed through a hold repair that left -571 ps before it recovered, and
  ended at +6.9 ps and +7.1 ps with 424 M3 shapes that were not rectangles,
  all at the straps' ends, where a stack was copied without its patch. The
  same grid inputs but the vias thus took the route on a very different
  course, so a single trial of this grid does not show its margin.
- H3 carries the straps 0.3 um past the rows, so that the outer stacks come
  whole, and the router finds no violation.

The trunk report on H3 (``make aisne_mc-trunk``) passes all ten items, and
clk_fab insertion with them, though the clock stage is that of build A:

=====================================  ==================  ==================
figure                                 build A (top-23)    H3
=====================================  ==================  ==================
clk_fab insertion                      361.8 ps            347.3 ps
clk_fab skew                           42.2 ps             45.1 ps
clk_mc skew, block                     50.9 ps             78.2 ps
clk_mc taps                            1.7 ps              1.2 ps
clk_mc insertion, top and partitions   421.8, 407.4 ps     471.6, 407.7 ps
regional enables, other gates          +394.3, +349.4 ps   +378.7, +322.1 ps
=====================================  ==================  ==================

Placement moved with the grid, and the clk_fab tree with it, so the 14.5 ps
gained on clk_fab insertion is not a change aimed at it and has a margin of
only 2.7 ps.

The ECO in trials H also reads the slews again after each pass of sizing
(run top-26). In H2 and H3 its loop sized the same BUFx24 again without
effect, which the loop should skip.

Sign-off in parts
-----------------

Run top-signoff-6 is sign-off's power, ir, electrical, slack and routing
checks alone on H3 (``signoff run signoff/aisne_mc.toml --only
power,ir,electrical,slack,routing -j 3``), with the partition's report of
release 1.0, 22:54 to 23:40::

  PASS  power        4 of 4 items passed, 1287 s
  FAIL  electrical   7 of 13 items passed, 1646 s
        fail slew/func/SS: 3 pins over; worst _12340_/A 0.3717 ns (at most 0.32), _14124_/A 0.3648 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 1648 s
  FAIL  ir           2 of 3 items passed, 2032 s
        fail pending/*: nothing fails under the pending row aisne_mc:ir: remove the row
  PASS  routing      6 of 6 items passed, 2683 s

Static drop reads 1.26% on VDD and 1.74% on VSS against 1.8%, where the
layout of run top-23 reads 3.58% and 3.39%: the grid passes sign-off's IR
check, with 0.06% to spare on VSS. The only failing item of the ir check
is the pending row that it makes unneeded. Sign-off gives the drop in per
cent of 0.7 V, and the specification's budget is 1.8% of 0.63 V, 11.3 mV
(Aisne-MC integration notes, section Power): VDD's 8.8 mV meets it, but
VSS's 12.2 mV does not, so the grid needs more margin on VSS before it
closes the specification's item.

The electrical check fails three loads of the scan_mode tree's first-level
buffer ``scan_mode_tree_buffer_0_32190``, a BUFx24 already, whose wire is
too long for any size of it (0.37 ns). The same tree failed in runs
top-25 and top-26, at other buffers of its first level. Its nets span up
to 210 um, and which of them tips over the limit moves with every layout.

Next
----

- Give the scan_mode tree shorter nets in the scan stage (smaller clusters
  or repeaters on its first level), so that no layout depends on where its
  buffers land, and let the ECO's slew loop skip a driver at the top of its
  ladder.
- Then build the grid of H3 again, judge it with a whole sign-off run, and
  release it.
