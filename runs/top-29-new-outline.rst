Top: first layout around the partition's new outline
====================================================

The top laid out from an empty build folder (build R2, 8 threads) around
the partition of runs/mc_channel-07-outline.rst, whose die is 0.594 um wider
and 1.35 um taller. The floorplan is drawn from the partition, so the die
grew to 577.854 x 260.280 um (150,404 um2): partition pitch 72.576 um,
channels 7.074 um, register-file rows at y 166.32 and 202.32 um, core
utilization 44.0% at the floorplan.

==================  ============  ============  ============
stage               setup, SS     hold, FF      area
==================  ============  ============  ============
placement           +18.7 ps      -31.0 ps      111,540 um2
clock tree          +2.0 ps       +4.9 ps       113,670 um2
global route        -40.5 ps      -11.2 ps      (before repair)
repaired            -12.5 ps      -22.7 ps      113,828 um2
detailed route      +22.8 ps      -9.0 ps
ECO, func round     +16.1 ps      +12.0 ps      114,093 um2
==================  ============  ============  ============

Three stops on the way, each mended in the flow:

1. **Hold floor at global route** (commit 936f8cd). The first hold round
   on global routes ended at -23.2 ps: the fabric write data into the
   register files, whose 50 ps hold time stands behind a clock 56 ps later
   than the ports' reference, kept five delay buffers each where the rows
   were packed (RSZ-9481), and the second setup round's own hold passes
   were taken back (RSZ-9930). The stage stopped at -22.7 ps against its
   floor of -20 ps. These are port inputs, which the ECO's func round
   mends near the pins; the floor is now -30 ps.
2. **ECO guard** (commit 92331de). The first ECO round (shift) found 2,751
   hold endpoints under its 12 ps margin, where build T had 131: 221 below
   0, 323 from 0 to 5 ps, 1,263 from 5 to 10 ps and 944 from 10 to 12 ps,
   nearly all scan inputs in clk_fab, which the flow repairs only to 5 ps.
   The guard of 1,000 stopped the stage; it is now 3,000. The round then
   added 3,403 delay buffers in 12 passes and left one scan input at
   -25.2 ps, which the second round mended (65 buffers, hold +9.7 ps in
   shift).
3. **Router violations on VDD** (commit de2c7a5). The detailed route left
   1,308 violations, all on VDD at M2 (1,090 end-of-line keep-outs and 218
   spacings), in five columns at x 129.9, 202.4, 275.0, 347.6 and
   420.2 um from y 166 to 230 um. A local M5 pair of the register-file
   grid stood 0.95 um from a register file, inside its 1 um halo, where the
   rows and their rails end, and its copied via stack put M2 shapes 30 nm
   past the rails' ends. With the old column pitch of 72.144 um no pair
   fell there. A pair now fits a gap only at the halo and its margin from
   each register file: 90 local pairs, where build T had 106.

The func round's setup recovery (commit e5feb7d) found no endpoint under
20 ps on this layout, so it took nothing out. The trunk report on this
layout passed all ten items: clk_fab insertion 338.0 ps and skew 49.5 ps,
clk_mc skew 63.8 ps, taps within 1.0 ps.

The layout was not signed off, since its router violations needed a new
grid; run top-30 lays the top out again from its grid.
