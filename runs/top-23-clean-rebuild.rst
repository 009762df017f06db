Top: clean rebuild of both levels
=================================

Both levels were built by make from an empty build folder at 8 threads, from
commit dfc123b, which returns BUFx8 to the top's trees after run top-22::

  make THREADS=8 aisne_mc-gds

A second build from another empty folder, at the same commit and thread
count, gave the same partition and top DEF, netlist, SPEF and GDS at every
stage that was compared (``5_place``, ``7_route``, ``8_final``, ``9_eco``
and ``9_eco.gds``), byte for byte, and so did run top-21's build of the same
files. The partition's DEF, netlist and GDS are also those of this morning's
rebuild. No step was run by hand on a saved checkpoint.

=================================  ==================
step                               result
=================================  ==================
synthesis                          85,433 cells, as sign-off counts them
placement, setup (global route)    -29.6 (-95.1) ps
clock trees                        +0.4 ps, +14.2 ps
global route after repair          +3.3 ps, +4.9 ps
detailed route                     0 violations after five passes
route stage, extracted             +33.4 ps, +4.8 ps
after the ECO                      +33.3 ps, +7.1 ps, no slew miss
=================================  ==================

The project's own checks on this layout
---------------------------------------

Target check (``make mc_channel-targets``, ``make aisne_mc-targets``)::

  CHECK utilization PASS 58.6% at the scan stage, the band 56% to 60% (target 58%)
  CHECK slvt_share PASS 1.3%: 503 of 37722 standard cells in 8_final.def
  CHECK utilization FAIL 44.6% at the scan stage, below the band 50% to 54% (target 52%)
  CHECK outline FAIL die 574.29 x 258.93 um, core 569.97 x 254.61 um, width to height 2.22:1 (target 2.5:1, 2.25 to 2.75)
  CHECK channels PASS 8 partitions, 7 channels, widest 7.24 um (limit 12 um)
  CHECK slvt_share PASS 9.5%: 14877 of 156519 standard cells in 9_eco.def (limit 32%)

Flat timing (``make aisne_mc-flat``), each partition's routed netlist and
SPEF at its instance::

  FLAT func slow setup worst 28.3 ps boundary worst 295.1 ps
  FLAT func fast hold worst 9.5 ps boundary worst 21.6 ps
  FLAT shift slow hold worst 32.8 ps boundary worst 61.1 ps
  FLAT shift fast hold worst 9.5 ps boundary worst 11.1 ps
  FLAT VERDICT PASS

Trunk report (``make aisne_mc-trunk``)::

  TRUNK tap_spread PASS 1.7 ps, latest channel 2 (limit 25 ps, plan 20 ps)
  TRUNK insertion_clk_mc_top PASS 421.8 ps (limit 600 ps)
  TRUNK insertion_clk_mc_partitions PASS 407.4 ps in g_channel_5_.u_channel (limit 600 ps)
  TRUNK insertion_clk_fab FAIL 361.8 ps (limit 350 ps)
  TRUNK skew_clk_mc PASS 50.9 ps (limit 100 ps)
  TRUNK skew_partition PASS 13.0 ps in g_channel_0_.u_channel (limit 80 ps, plan 60 ps)
  TRUNK branch_offset INFO -6.0 ps (plan within 15 ps, no limit)
  TRUNK skew_clk_fab PASS 42.2 ps (limit 80 ps)
  TRUNK gated_share PASS 93.0%, 57736 of 62096 registers (limit at least 85%)
  TRUNK enable_setup_regional PASS 394.3 ps at channel 2 (limit 0 ps)
  TRUNK enable_setup_other PASS 349.4 ps (limit 0 ps)
  TRUNK VERDICT FAIL 1 of 10 items

Scan shift (``make -f tools/scan_shift.mk scan-shift scan-shift-bad-input``):
4 of 4 partition chains and 36 of 36 top chains pass (chains 32 and 33 are
10,215 flops long, 34 and 35 are 2,164), and the chain with two links
swapped fails. Four-state simulation (``make -f tools/four_state.mk
four-state four-state-bad``): FOUR STATE PASS, and the copy without the
reset of ``dfi_cke_n`` fails.

Hand-off views (``make views views-check``): 22 of 22 views of both levels
read back, with the top's shift SDC accepting one timer warning only (the
partitions' held reset pins in shift); an SDC naming a missing port fails.

Grid study on this layout, each register file at the specification's
1.5 mW (scripts/grid_study.tcl with the power of the sign-off run below)::

  VDD  Percentage drop  : 3.40 %
  VSS  Percentage drop  : 3.36 %

It still misses 1.8%, so the top's drop is not a question of how the
register files are counted.
