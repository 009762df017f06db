top 00: first placement of the top
====================================

The top was synthesized with the partition as a black box from its placed
abstract, floorplanned from the partition outline and the macro pairs, and
placed. It is far from closure.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - plan
   * - cells (synthesis)
     - 99,223, with 24,396 registers and 10,912 port buffers
     - 16,000 (locked bound 32,000, 1.5 times allowed)
   * - standard-cell area
     - 16,752 um2
     - about 6,500 um2
   * - die
     - 572.6 x 244.6 um
     - about 486 x 194 um
   * - setup WNS / TNS at SS, placement wires
     - -741 ps / -274 ns
     - within about 5% of the period
   * - setup WNS / TNS at SS, global-route wires
     - -1,266 ps / -952 ns
     -
   * - hold at FF
     - -32.6 ps / -37.7 ns
     -
   * - global route
     - 45% of the die over capacity, up to 373%
     - no overflow

Cause of the size: the top keeps per entry a tag (8 flops), and per channel
128 entries of each of free list, queued, outstanding and error state and a
16-entry command FIFO of 31 bits. Per channel that is about 2,550 registers
(the tags alone 1,024), and every enabled register brings a hold multiplexer
(16,000 AO32 cells). The plan's booking of the top had counted its registers
at the partition's cell size.

Cause of the timing: the failing paths are long wires through repeater
chains. Synthesis flattens the top, so only registers keep their channel's
name; the combinational cells of each channel's fabric port spread across
the die instead of staying in the channel's column under its pins and
macros. An attempt with placement regions per column failed in detailed
placement because the unnamed cells could not be assigned.

Next: keep each channel's hierarchy in synthesis so that its cells can be
fenced into its column, infer clock gates for the wide enabled registers,
and read the remaining paths. The size stays listed against the locked
bound.

Figures come from the flow's reports ``synth_results.txt``,
``floorplan.txt``, ``place.summary.txt`` and ``place_routed.summary.txt``.
