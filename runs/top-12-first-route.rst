Top: first route to GDS
=======================

The top went from its clock trees (top-11) through routing, fill and GDS on
the scripts of commit 905258c, all stages at 8 threads but the route, which
ran at 10.

The first detailed route stopped at once on DRT-0073, no access point on
19,817 pins of the register files and partitions. The floorplan had placed
them with ``place_macro -exact`` at computed positions, off the tracks of
their pin layers. The floorplan now puts the partitions on a 0.432 um grid
(sites, M3 and M5), the macro rows on a 2.16 um grid (rows and M4) and each
register file so that its pin column lies on an M5 track; the channels
grow from 7.0 to 7.236 um.

The second route
----------------

=========================================  ==================================
step                                       result
=========================================  ==================================
global route, before repair                setup -32.8 ps, hold -14.5 ps; 3,258 gcell edges over the adjusted capacity, all with free tracks
global route, after repair                 setup -24.4 ps (8 ends), hold +4.8 ps
detailed route                             88 minutes, ended with one short on M5 beside partition 4's north edge
extraction                                 refused: net15532 and net17236 touch (RCX-0577)
pass over the last faults                  2 nets routed again in 55 s, 0 violations
extracted, SS and FF                       setup +19.2 ps, hold +3.0 ps, 0 failing ends
fill                                       846,854 filler cells
=========================================  ==================================

The pass over the last faults (flow/route_faults.tcl) was written after this
route had ended. It was run on the saved checkpoint with the tail of
flow/route.tcl, which now sources it after every detailed route, so a clean
rebuild takes the same steps in one stage. The partition, rebuilt from
scratch with the current scripts at 4 threads, gives the same final DEF and
netlist, byte for byte, as the layout it was signed off on.

Checks on this layout
---------------------

Flat timing (``make aisne_mc-flat``), with each partition's routed netlist
and SPEF at its instance::

  FLAT func slow setup worst 25.0 ps boundary worst 321.6 ps
  FLAT func slow hold worst 23.5 ps boundary worst 118.9 ps
  FLAT func fast setup worst 182.0 ps boundary worst 719.3 ps
  FLAT func fast hold worst -0.5 ps boundary worst 26.2 ps
  FLAT shift slow setup worst 199.1 ps boundary worst 5324.2 ps
  FLAT shift slow hold worst -68.9 ps boundary worst 74.0 ps
  FLAT shift fast setup worst 557.3 ps boundary worst 5656.8 ps
  FLAT shift fast hold worst -72.8 ps boundary worst 25.9 ps

Trunk report (``make aisne_mc-trunk``)::

  TRUNK tap_spread PASS 2.4 ps, latest channel 2 (limit 25 ps, plan 20 ps)
  TRUNK insertion_clk_mc_top PASS 502.3 ps (limit 600 ps)
  TRUNK insertion_clk_mc_partitions PASS 417.8 ps in g_channel_2_.u_channel (limit 600 ps)
  TRUNK insertion_clk_fab FAIL 353.5 ps (limit 350 ps)
  TRUNK skew_clk_mc FAIL 136.2 ps (limit 100 ps)
  TRUNK skew_partition PASS 10.4 ps in g_channel_1_.u_channel (limit 80 ps, plan 60 ps)
  TRUNK branch_offset INFO -7.7 ps (plan within 15 ps, no limit)
  TRUNK skew_clk_fab PASS 59.3 ps (limit 80 ps)
  TRUNK gated_share PASS 93.0%, 57720 of 62080 registers (limit at least 85%)
  TRUNK enable_setup_regional PASS 425.8 ps at channel 1 (limit 0 ps)
  TRUNK enable_setup_other PASS 269.6 ps (limit 0 ps)
  TRUNK VERDICT FAIL 2 of 10 items

Target check (``make aisne_mc-targets``)::

  CHECK utilization FAIL 44.6% at the scan stage, below the band 50% to 54% (target 52%)
  CHECK outline FAIL die 574.29 x 258.93 um, width to height 2.22:1 (target 2.5:1, 2.25 to 2.75)
  CHECK channels PASS 8 partitions, 7 channels, widest 7.24 um (limit 12 um)
  CHECK slvt_share PASS 10.4%: 15487 of 149130 standard cells (limit 32%)

What fails, and why
-------------------

- Shift hold on the top's scan paths, -72.8 ps at FF: the flow repairs hold
  in func only. The ECO stage's second round repairs it in shift; its first
  run inserted the buffers, but its detailed route still had 30 to 80
  violations after 20 minutes and was stopped.
- clk_mc skew across the block, 136 ps: the settings copies behind their
  gates are the latest registers at the top (527 ps) and the partitions'
  earliest registers see the clock at about 390 ps.
- clk_fab insertion, 353.5 ps: the tag registers sit one gate's delay behind
  the rest of the tree.
- func hold at FF, -0.5 ps in flat timing, from the fabric ports into the
  fabric port's address stage (``fab_req_addr`` to ``stage_addr``) and into
  the write buffers' data pins, where the top's own timing read +3.0 ps.
  Its 0.4 to 0.5 ps are within the extraction's difference between the two
  sessions, but a miss is a miss: the ECO's func round, with its 5 ps hold
  margin, covers it.
