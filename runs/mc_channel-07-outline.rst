Partition: outline frozen again at 58% of the mended netlist
============================================================

The mends of the replay tracker, the power control and the scheduler
(runs/rtl-mends-after-1.0.rst) added about 800 cells to the partition. In
the outline frozen at RTL freeze (core 63.83 x 144.18 um, die 64.908 x
145.260 um) the scan netlist and its port buffers (5,434.5 um2) filled 59.1%
of the core, and the placed partition of release 1.1 61.9%. CI's floorplan
check allows the plan's 58% and 3 points at placement, so its floorplan step
failed, and CI with it::

  CHECK utilization FAIL 61.9%: cells 5695 um2 and macros 0 um2 in 9203 um2 (plan 58%, settings 58%, limit 61%)

Placement adds about 2.8 points in this partition: timing-driven global
placement keeps its first repair pass (162.8 um2, +3.0%, mostly inverters
and buffers sized up and Vt swaps), and the port buffers (1,268 BUFx2) go in
after it. Three trials on release 1.1's netlist, each through placement at
4 threads:

==========================================  ============  =============
trial                                       placed        setup, place
==========================================  ============  =============
release 1.1 as built                        61.9%         +40.2 ps
placer keeps only its late repair pass      61.9%         -4.6 ps
placer keeps none of its repairs            61.1%         -138.1 ps
synthesis for area (``-goal area``)         0.4% less cell area at synthesis
core 1193 sites x 539 rows                  60.7%         +24.8 ps
==========================================  ============  =============

Neither the placer nor synthesis gives back the 0.9 points: the content
outgrew the outline. The core is frozen again at 58% of the mended netlist,
1193 sites by 539 rows (64.422 x 145.530 um; die 65.502 x 146.610 um,
9,603.3 um2), in commit 4102d0a. The die is then 1.8% over the
specification's die-area goal of 9,430 um2, which was drawn at 58% of the RTL
at freeze; that goal is listed in signoff/pending as
``mc_channel:goals:die_area_um2``.

Result
------

The partition laid out from an empty build folder at commit 3122656
(8 threads, build R2):

=================  ===========  ===========  ===========
stage              area         setup, SS    hold, FF
=================  ===========  ===========  ===========
placement          5,691 um2    +24.8 ps     -0.0 ps
clock tree         5,842 um2    +39.8 ps     +5.9 ps
global route       5,877 um2    +24.7 ps     +8.5 ps
detailed route     5,877 um2    +43.1 ps     +7.7 ps
=================  ===========  ===========  ===========

Placed utilization 60.7%; 0 router violations. Sign-off in parts on this
layout (``--only size,power,slack,sdc,routing,design``, run part_fig):
setup +59.6 ps at SS and hold +7.7 ps at FF, power 9.187 mW, wire length
294,924 um, each check passed.

The top's floorplan is drawn from the partition's outline, so the top grew
with it: die 577.854 x 260.280 um (150,404 um2), partition pitch 72.576 um
with channels of 7.074 um, core utilization 44.0% at the floorplan.
