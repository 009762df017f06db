Top: repeaters held at their points, and the middle channel's mouth again
========================================================================

Run top-19's repeater chains slid along their wires in global placement.
This run keeps each repeater's point as an instance property and puts it
back after global placement (flow/place.tcl). Two tries, both rebuilt from
the scan stage at 8 threads in build C.

First try: points on the straight line
---------------------------------------

The chains' first repeaters from the scan_mode and scan enable roots, at the
middle of the north edge, stood within 5 um of the edge, in the band of
port buffers. Hold repair at global route then reported 2,903 endpoints and
rows packed where 3,432 fixes wanted their cells, and left
-36.3 ps at the AHB-Lite registers' inputs, below the route stage's floor of
-20 ps. The try was stopped before its detailed route.

Second try: points on a path that leaves the driver upright
-----------------------------------------------------------

The chain now runs down from its driver first and then across at the load's
height, which keeps the first repeaters out of the edge band.

=================================  ==================
step                               second try
=================================  ==================
clock trees                        +5.4 ps, +12.6 ps
global route after repair          -26.7 ps, -3.8 ps
detailed route                     13,764, 3,541, ... 68, 120, 66, 60, 46, 47, 117: stopped
=================================  ==================

Every violation of the last passes lay at the mouth of the middle channel,
x 280 to 295 um and y 150 to 160 um, the spot of run top-16. A count of the
cells in x 278 to 296 um and y 140 to 168 um on the global-route checkpoint
gave 703, against 622 in run top-18, whose route settled: 216 repair buffers
(163), 58 hold buffers (23), and the AHB-Lite status synchronizers and
settings registers, whose region began at the partitions' north edge. The
mouth also carries the buses between partitions 3 and 4 and their register
files.

Fix (run top-21): the AHB-Lite register region starts at the first macro
row, so that the gap above the partitions is left to the partitions' wires
and to repair.
