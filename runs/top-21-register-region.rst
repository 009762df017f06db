Top: the AHB-Lite registers lifted off the middle channel's mouth
=================================================================

Rebuilt from the floorplan at 8 threads in build C, from the files of
commit 1d10469: the AHB-Lite register region starts at the first macro row,
and the scan trees' repeaters keep their points (run top-20).

=================================  ==================
step                               this run
=================================  ==================
placement, setup (global route)    -29.6 (-95.1) ps, the ring stage's paths
clock trees                        +0.4 ps, +14.2 ps
global route after repair          +3.3 ps, +4.9 ps
detailed route                     544, 353, 52, 1, 0 violations
route stage, extracted             +33.4 ps, +4.8 ps
after the ECO                      +33.3 ps, +7.1 ps, no slew miss
=================================  ==================

The route settled in five passes. The trunk report (``make aisne_mc-trunk``)
on this layout::

  TRUNK tap_spread PASS 1.7 ps, latest channel 2 (limit 25 ps, plan 20 ps)
  TRUNK insertion_clk_mc_top PASS 421.8 ps (limit 600 ps)
  TRUNK insertion_clk_mc_partitions PASS 407.4 ps in g_channel_5_.u_channel (limit 600 ps)
  TRUNK insertion_clk_fab FAIL 361.8 ps (limit 350 ps)
  TRUNK skew_clk_mc PASS 50.9 ps (limit 100 ps)
  TRUNK skew_clk_fab PASS 42.2 ps (limit 80 ps)
  TRUNK VERDICT FAIL 1 of 10 items

clk_fab insertion passed by 3.4 ps in run top-18 and misses by 11.8 ps
here, on another placement. Its latest path runs through seven buffers
after the selector; the two BUFx8 stages were the slowest (52 ps at the
second level driving two long branches, 38 ps at a leaf of 23 registers),
and one branch has two leaf buffers in series. A trial of the clock stage
with BUFx12f and BUFx16f alone, on a placement of the same files (build E,
4 threads), gave 351.1 ps after the trees against 383.9 ps with BUFx8
(estimated wires; the routed top reads about 20 ps less than the estimate),
clk_fab skew 42.6 ps and clk_mc skew 54.4 ps. The top's tree now uses those
two buffers only (commit b29eef6), and the next run is a clean rebuild.
