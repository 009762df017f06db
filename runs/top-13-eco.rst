Top: targeted ECO on the routed layout
======================================

The first whole sign-off run of the top (top-signoff-1) failed three items
that the routed layout can fix without a new route: slew up to 1.84 ns on
the inverted scan_mode net, no buffer between the clock pins and their
selectors, and shift hold of -35.2 ps at FF from the scan ports into the
partitions. The ECO stage (flow/eco.tcl, `make aisne_mc-eco`) now makes
these edits on 8_final.odb in the shift constraints and routes only the
nets that they touch. It replaces the earlier repair-wide rounds, whose
shift round added 2,067 hold buffers and whose route did not close.

What the stage does
-------------------

The stage runs the script three times, each round on the last one's
routed and extracted checkpoint:

1. Edits (9_eco_edits): a buffer tree on each net that scan_mode drives
   through one inverter or buffer and that has more than 8 loads (the
   inverted net, 30 loads from the north strip down to the clk_mc selector
   at the south pin, gets four BUFx4 buffers, each at the load nearest its
   cluster's centre); a BUFx4 buffer beside each clock pin, ahead of its
   scan selector; and delay buffers (BUFx2, L) for every shift-mode hold
   endpoint under 5 ps on the extracted wires. Of the 71 endpoints, 32 are
   the partitions' scan inputs, 21 the register files' write data, and 18
   scan inputs of the top's own flops. A delay buffer goes in front of the
   first cell after the scan port where the path comes from a port through
   buffers alone, and in front of the endpoint otherwise. Slack is read
   once on extracted wires, and each buffer's effect on estimated wires.
2. Drive (9_eco_drive): the drivers whose loads see over 224 ps on the
   first round's extracted wires are sized by their worst load's slew (15
   cells, the inverter of scan_mode among them); the scan_mode pin gets a
   BUFx16f buffer; and each load below that pin over 100 um from its driver
   gets a BUFx8 repeater halfway, unless that point lies over a block (12
   repeaters). Estimated wires show none of these slews, and a wider driver
   alone does not mend the far end of a 300 um wire.
3. Final (9_eco): the same sizing again on the second round's wires, for
   the slews that its larger inputs cause upstream (7 cells).

Three earlier tries left 10 to 50 router violations at the mouth of the
centre channel above partitions 3 and 4, where the clk_mc branch runs:
first with the delay buffers at the partitions' scan inputs, then with a
tree buffer that the legalizer had moved 35 um into that mouth, and then
with the scan_mode pin's buffer in the first round. The delay buffers now
sit at the scan ports, the tree buffers at loads in the north strip, the
pin's buffer comes in a round of its own, and no repeater is placed over a
block.

=======================================  ===============================
step                                     result
=======================================  ===============================
before, extracted, shift                 setup +199.1 ps, hold -50.9 ps (TNS -842.9 ps)
round 1                                  4 tree, 2 clock pin and 162 delay buffers; 242 nets routed again
round 2                                  1 pin buffer, 12 repeaters, 15 sized, 1 delay buffer; 46 nets
round 3                                  7 sized; 13 nets
router violations after each round       0, 0, 0
after, extracted, shift                  setup +199.6 ps, hold +5.1 ps
after, extracted, func                   setup +15.5 ps at SS, hold +5.1 ps at FF (was +19.2 and +3.0); no slew over 0.32 ns
=======================================  ===============================

The figures come from the stage's logs and from a timing session on
9_eco.odb with its SPEF at both corners. In that session the highest slews
left are the scan enable tree's first-level inputs, about 0.30 ns at SS.

A run of sign-off's electrical, slack and clocks checks on the first
round's layout (build/signoff/probe_eco, stopped in its clocks check) passed
slack, shift hold included, and the clock pins' buffers, and read slew up
to 0.92 ns at the new tree's inputs, where the router's timing had read
0.52 ns. The second and third rounds answer that.

Checks on this layout
---------------------

All on the final round's layout (9_eco). The scan shift simulation passes,
36 of 36 chains (`make -f tools/scan_shift.mk scan-shift-aisne_mc`).

Trunk report (`make aisne_mc-trunk`), which now follows the clk_mc pin
through its buffer::

  TRUNK tap_spread PASS 2.4 ps, latest channel 2 (limit 25 ps, plan 20 ps)
  TRUNK insertion_clk_mc_top PASS 522.4 ps (limit 600 ps)
  TRUNK insertion_clk_mc_partitions PASS 437.7 ps in g_channel_2_.u_channel (limit 600 ps)
  TRUNK insertion_clk_fab FAIL 373.5 ps (limit 350 ps)
  TRUNK skew_clk_mc FAIL 136.2 ps (limit 100 ps)
  TRUNK skew_partition PASS 10.4 ps in g_channel_1_.u_channel (limit 80 ps, plan 60 ps)
  TRUNK skew_clk_fab PASS 59.4 ps (limit 80 ps)
  TRUNK gated_share PASS 93.0%, 57720 of 62080 registers (limit at least 85%)
  TRUNK enable_setup_regional PASS 258.1 ps at channel 3 (limit 0 ps)
  TRUNK enable_setup_other PASS 267.7 ps (limit 0 ps)
  TRUNK VERDICT FAIL 2 of 10 items

The clock pin buffers add 20 ps to every insertion delay, which takes
clk_fab further over its 350 ps. The regional gate enables' worst slack went
from +425.8 ps to +258.1 ps (channel 3) over the sizing rounds, which sized
up an inverter of channel 4's gate control; it is still met by far.

Flat timing (`make aisne_mc-flat`)::

  FLAT func slow setup worst 18.3 ps boundary worst 321.5 ps
  FLAT func fast hold worst 0.2 ps boundary worst 26.1 ps
  FLAT shift slow setup worst 199.6 ps boundary worst 5325.3 ps
  FLAT shift fast hold worst -66.4 ps boundary worst 26.1 ps
  FLAT VERDICT FAIL 2 figures negative

Func hold is now met in flat timing as well (-0.5 ps before). The shift
misses are at output ports (fab_rsp_tag, fab_rsp_error), whose minimum
output delay the shift constraints count from the mean scan_clk arrival at
the port registers. Flat timing takes that mean over the partitions'
registers too, which see the clock about 100 ps after the top's fabric
registers, so the budget is later than in the top's own timing, where these
ports do not miss. Inside the design no shift path misses hold. The record
of top-12 called these the top's scan paths, which was wrong.

What remains open
-----------------

- The scan enable tree's first level still reads about 0.30 ns of slew at
  SS in the router's timing, which sign-off reads higher: its level-one
  nets are long and would need repeaters, as scan_mode's got.
- clk_fab insertion and clk_mc skew, as in top-12.
