Top: chains of scan tree repeaters
==================================

Run top-18 left five scan tree repeaters with up to 412.9 ps of slew at SS
(limit 320). One repeater halfway on a wire of 200 to 250 um leaves two
stretches of over 100 um. This run rebuilt the top from its scan stage at 6
threads in build C, with the clock stage of run top-18 and the scan stage of
commit 49fa6bb, in which each far load gets a chain of evenly spaced
repeaters, so that no stretch is longer than SCAN_REPEAT_DISTANCE (80 um).

=================================  ==================
step                               this run
=================================  ==================
repeaters at the scan stage        53, in chains of up to 3
global route after repair          -19.4 ps, -5.9 ps
detailed route                     0 violations
after the ECO                      +0.5 ps, +3.7 ps
slew misses at SS (routed)         6, worst 409.1 ps
=================================  ==================

The chains were right at the scan stage (``scan_repeat_43`` at 340, 250 um,
the first of three towards a selector input 229 um east of the scan_mode
root), but on the routed top the same repeater stood at 500, 229 um, 10 um
from the far load. Global placement in the placement stage moves the
repeaters like any other cell, and a chain of two-pin buffers costs no more
wire wherever its buffers sit along the line, so the chains slid towards
their far ends. The scan_mode root then drove 833 um of wire, and its far
repeaters read 409.1, 399.8, 352.8, 344.8 and 333.4 ps. The clk_mc selector
at the south pin read 320.2 ps on its scan_mode input, which comes straight
from the root.

Fix (run top-20): each repeater keeps its point as an instance property,
and the placement stage puts it back there after global placement, before
legalization.
