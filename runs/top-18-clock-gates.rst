Top: large clock gates hung by arrival, SLVT clock selectors
============================================================

Run top-17 left clk_mc skew at 106.2 ps (limit 100) and clk_fab insertion
at 353.4 ps (limit 350) on the routed top. This run rebuilt the top from its
clock stage, on the placement of run top-17, at 6 threads in a separate
build folder (build B), with the clock stage of commit 2fcfcae.

Cause
-----

A trace of the clk_mc network after the trees (flat design, partition SPEF
at each instance) showed the top's latest clk_mc registers all behind the
eight settings gates of ``u_gate_control``: each gate hung two levels above
a leaf, at 389 ps, and the tree below it added four levels, so its 158
settings copies saw the clock at about 545 ps against 435 to 470 ps for the
rest. clk_fab's latest registers are ungated ones at the west end of the
north strip; its scan selector (OA222x2, RVT) took 64 ps at SS, the slowest
cell on the path.

Fix
---

- The clock stage now hangs each large gate's clock pin by arrival: it
  climbs its tree one level at a time while that brings the mean arrival at
  its registers nearer the mean at the root's ungated registers (33 levels
  over the eight settings gates). The fixed two levels are gone.
- Both clock selectors take the SLVT flavour of their cell.

=============================  ==================  ==================
trunk report, routed           run top-17          this run
=============================  ==================  ==================
clk_mc top registers           404.9 to 511.1 ps   369.2 to 427.1 ps
clk_mc skew, block-wide        106.2 ps            57.9 ps (limit 100)
clk_mc partitions' insertion   437.0 ps            407.7 ps
clk_fab insertion              353.4 ps            346.6 ps (limit 350)
clk_fab skew                   53.1 ps             47.9 ps
gated share                    93.0%               93.0%
regional gate enables          +415.4 ps           +429.4 ps
verdict                        FAIL 2 of 10        PASS
=============================  ==================  ==================

The flow's timing on the routed and extracted top: setup +11.3 ps and hold
-0.7 ps after the route stage, +11.4 ps and +6.5 ps after the ECO. The
four setup misses of run top-17 at one register file's write data are gone
with the new tree. Five scan tree repeaters still read up to 412.9 ps of
slew at SS (limit 320); run top-19 takes that on. clk_fab insertion passes
with 3.4 ps to spare, which is thin.
