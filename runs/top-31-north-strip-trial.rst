Top: local M5 pairs through the north strip (trial, top-31)
===========================================================

Run grid-r2 (runs/top-grid-r2.rst) put build R2's VSS miss on clk_fab leaf
buffers in the north strip's top rows, above the strip's only M6 VSS strap
and between core M5 straps 4.8 um apart. The register-file rows already
have two more M5 pairs between each two core pairs
(flow/aisne_mc/pdn_straps.tcl). This trial runs those pairs on up through
the north strip. It was laid out in a build folder of its own, from build
R2's synthesis and floorplan, at 6 threads, and is not taken in: the
layout that this session signs off is build R2's.

Grid study first
----------------

A scratch copy of the grid study added only the new part of the straps
(from the rows' top to the core's top) to build R2's routed database, with
run top_ir's powers and 6.5 mW a register file:

======================  ==========  ==========
case                    VDD drop    VSS drop
======================  ==========  ==========
build R2                1.68%       2.09%
with north-strip pairs  1.68%       1.46%
======================  ==========  ==========

Layouts
-------

Trial A set the pairs' top to the core's top edge (258.12 um). It routed
to the ECO stage at setup +17.5 ps and hold +10.4 ps, but with 180
router violations, all "Rect Only" on M3 at y = 258.10 to 258.14 um: the
core's VSS straps end at 258.143 um, and their via stacks at the top rail
carry an M3 patch up to 258.137 um, which the copied stacks left out
because it reached past the new straps' end.

Trial B ended each net's new straps where its core straps end, so that the
stacks came with their patches. Its route stage started from setup
-80.1 ps on global routes (trial A: -48.1 ps; build R2: -59.9 ps), and its
repairs stopped at the stage's floor::

  Error: route.tcl, 59 global route leaves setup -127.58 ps and hold -43.67 ps: not routing in detail

Its worst path at that point goes from a partition's ``pwr_self_refresh``
through five repair buffers to the register port's status synchronizer.
This is the spread of the route stage's repairs that the README lists as
a weakness, and it was not chased further in this session.

Sign-off's drop on trial A
--------------------------

``signoff run signoff/aisne_mc.toml --only ir -j 4`` on trial A's ECO
database (run v1a_ir), against run top_ir on build R2::

  v1a_ir  drop/VDD 1.3803 % (at most 1.8), 9.66 mV at clkbuf_leaf_3__06603_ (16.146, 229.77)
  v1a_ir  drop/VSS 1.6821 % (at most 1.8), 11.8 mV at clkbuf_leaf_23__06603_ (43.956, 255.42)
  top_ir  drop/VSS 1.7616 % (at most 1.8), 12.3 mV at clkbuf_leaf_142__06603_ (543.024, 255.42)

The north-east spot is cured, but the worst VSS cell moves to the same
kind of clk_fab leaf at the strip's top row in the north-west corner
(x = 44.0 um), where no new pair stands, since the pairs go only where a
gap between register files holds them, and 11.8 mV is still over the
specification's 11.3 mV.

Next
----

Pairs outside the register files' gaps at the strip's top (the columns'
outer edges), or clock buffers kept out of the strip's top rows, and a
layout whose route stage reaches detailed routing. Until then the item
stays open as ``top_ir_budget``.
