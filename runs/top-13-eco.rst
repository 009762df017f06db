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

- A buffer tree on each net that scan_mode drives through one inverter or
  buffer and that has more than 8 loads: the inverted net, 30 loads from
  the north strip down to the clk_mc selector at the south pin, gets four
  BUFx4 buffers, each at the load nearest its cluster's centre.
- A BUFx4 buffer beside each clock pin (clk_mc, clk_fab), ahead of its scan
  selector.
- Delay buffers (BUFx2, L) for every shift-mode hold endpoint under 5 ps
  on the extracted wires: 71 endpoints, of which 32 are the partitions'
  scan inputs, 21 the register files' write data, and 18 scan inputs of the
  top's own flops. A buffer goes in front of the first cell after the scan
  port where the path comes from a port through buffers alone, and in
  front of the endpoint otherwise. Slack is read once on extracted wires,
  and each buffer's effect on estimated wires.

Three tries before this one did not close their route. Each left 10 to 50
violations at the mouth of the centre channel above partitions 3 and 4,
where the clk_mc branch runs: first with the delay buffers at the
partitions' scan inputs, then with a tree buffer that the legalizer had
moved 35 um into that mouth, and last with a buffer on the scan_mode pin,
whose net also runs down to the clk_mc selector. The delay buffers now sit
at the scan ports, the tree buffers at loads in the north strip, and the
scan_mode pin keeps its net.

=======================================  ===============================
step                                     result
=======================================  ===============================
before, extracted, shift                 setup +199.1 ps, hold -50.9 ps (TNS -842.9 ps)
cells added                              4 tree, 2 clock pin, 162 delay buffers
nets routed again                        242, 0 router violations, no fault left
after, extracted, shift                  setup +198.2 ps, hold +3.9 ps
after, extracted, func                   setup +17.2 ps at SS, hold +5.0 ps at FF (was +19.2 and +3.0)
=======================================  ===============================

The figures come from the stage's log and from a timing session on
9_eco.odb with its SPEF at both corners.

Checks on this layout
---------------------

The scan shift simulation passes on the ECO's netlist, 36 of 36 chains
(`make -f tools/scan_shift.mk scan-shift-aisne_mc`).

Trunk report (`make aisne_mc-trunk`), which now follows the clk_mc pin
through its buffer::

  TRUNK tap_spread PASS 2.4 ps, latest channel 2 (limit 25 ps, plan 20 ps)
  TRUNK insertion_clk_mc_top PASS 522.3 ps (limit 600 ps)
  TRUNK insertion_clk_mc_partitions PASS 437.7 ps in g_channel_2_.u_channel (limit 600 ps)
  TRUNK insertion_clk_fab FAIL 373.4 ps (limit 350 ps)
  TRUNK skew_clk_mc FAIL 136.3 ps (limit 100 ps)
  TRUNK skew_partition PASS 10.4 ps in g_channel_5_.u_channel (limit 80 ps, plan 60 ps)
  TRUNK skew_clk_fab PASS 59.3 ps (limit 80 ps)
  TRUNK gated_share PASS 93.0%, 57720 of 62080 registers (limit at least 85%)
  TRUNK enable_setup_regional PASS 425.8 ps at channel 1 (limit 0 ps)
  TRUNK VERDICT FAIL 2 of 10 items

The clock pin buffers add 20 ps to every insertion delay, which takes
clk_fab further over its 350 ps.

Flat timing (`make aisne_mc-flat`)::

  FLAT func slow setup worst 20.6 ps boundary worst 321.6 ps
  FLAT func fast hold worst 0.5 ps boundary worst 26.1 ps
  FLAT shift slow setup worst 198.2 ps boundary worst 5324.3 ps
  FLAT shift fast hold worst -72.9 ps boundary worst 26.1 ps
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

- Slew on scan_mode's own net (the pin drives nine loads across the die,
  0.52 to 0.69 ns at SS in the router's timing) and on the first level of
  the scan enable tree (up to 0.42 ns). A pin buffer on scan_mode did not
  route, as above; these nets need a new route or a tree built before it.
- clk_fab insertion and clk_mc skew, as in top-12.
