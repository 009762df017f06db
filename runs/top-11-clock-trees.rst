Top clock trees: the clk_mc trunk, the branch and clk_fab
==========================================================

The top's clock stage is flow/aisne_mc/clock.tcl. It places the clk_mc
trunk as the plan draws it and leaves the rest to the tree builder:

- the scan selectors at their clock pins, each with a buffer beside it for
  scan_clk, whose pin is on the north edge;
- the trunk in the south strip: a root buffer at the clk_mc pin, one buffer
  at each quarter, one between each pair of columns, and the regional gate
  at the centre of each column, all on a double-width, double-spacing rule;
- the branch from the root up the middle channel to the top's own clk_mc
  registers, the enable registers beside the gates and the register files'
  clk_mc pins, which the builder takes from the north end of the channel,
  together with clk_fab.

The figures below are at SS on placement wires, from the clock stage's
report and the trunk report on the same checkpoint.

Three choices were decided by runs of this stage
-------------------------------------------------

The first run hung the register files' clock pins on the nearest leaf of
the register tree, as is usual against a macro tree that runs far ahead.
Here most of their data comes from registers on the same clock, and their
pins need 50 ps of hold, so every data bit got hold buffers: 17,617 of them.
The register files now keep the builder's own trees, which reach them about
100 ps ahead of the registers.

The builder does not balance a gated branch against the free ones. With
every gated net on its list it gave each tag gate (eight registers) a tree
of its own, and the tags arrived 220 ps after the rest of clk_fab. A gate of
16 registers or fewer now drives them without a tree. Hanging these 1,024
small gates one level higher as well loaded the upper levels and made every
register later (clk_fab up to 531 ps), so only the eight settings-copy gates
(161 registers each) are hung two levels up.

The smallest clock gate of the wrapper took 77 ps to drive the partition's
clock pin, so the regional gates are sized up to ICGx4 in the layout.

Results
-------

========================================  ============  ==============
figure                                    limit         this run
========================================  ============  ==============
tap arrival at the regional gates         -             231 to 232 ps
tap spread                                25 ps         about 1 ps
partition clock pins                      -             267 ps
partition registers (pin + 185 ps)        600 ps        452 ps mean
top clk_mc registers, mean                -             450 ps (one delay buffer)
top clk_mc registers, latest              600 ps        558 ps (settings copies)
clk_fab registers and register files      350 ps        284 to 386 ps
clk_fab skew                              80 ps         102 ps with the register files
hold buffers after the tree               -             12,574
setup and hold after repair               -             +10.6 ps, +4.9 ps
========================================  ============  ==============

Open: clk_fab misses its 350 ps insertion limit by about 36 ps at the tag
registers, one gate's delay after the others; the settings copies are the
latest clk_mc registers; and the hold buffers. Traced to their first
load, 6,412 of the 12,574 feed register files or partitions, 476 the tag
registers and the rest repair buffers and other registers.
