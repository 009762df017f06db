Top: the outline at 52%
=======================

The top was routed in an outline of 574.29 x 258.93 um, 44.6% and 2.22:1
(runs top-12 and top-13). With the content measured at RTL freeze (85,160
cells, 15,835 um2 with every flop at its scan twin and one buffer a port,
64 register files of 14,981 um2), 52% needs a die of at most 138,700 um2.
This run drew that die and placed the top in it seven times, in three
arrangements, each on the partition abstract of run mc_channel-signoff-2 and
the scripts of commit c5cf09c or its working versions, at 8 threads. The
floorplan review (rows F1 to F8 of the design review) came before the first
placement.

None met timing, and the top keeps its routed outline (commit f3d2e15).
Setup is at SS on placement wires, with the figure on the placement's
global route in brackets.

==========================================  ===================  =================  ============================================
arrangement                                 setup WNS            setup TNS          global route
==========================================  ===================  =================  ============================================
A: 8.5 um channels open, regions one        -2,412.9 (-3,679.9)  -292.6 ns          53% of the die over capacity, up to 25 times
pitch wide, ring stage in the east strip                                            the tracks in the channel at (435.5, 122.0)
B: 5.5 um channels under soft blockages,    -2,654.3 (-3,494.5)  -1,055.5 ns        64% of the die over, up to 21 times at
ring repeaters, regions one pitch wide                                              (427.5, 78.7)
B, repair buffers join their region by      -4,016.3             -1,440.9 ns        66% of the die over, up to 18 times at
location                                                                            (498.2, 88.9)
C: hard blockages, regions as wide as the   -2,794.1 (-3,254.7)  -727.9 ns          53% of the die over, up to 7 times in the
partitions, free strips between columns                                             south strip at (246.2, 8.0)
C, placer keeps its netlist, ring stage in  -1,428.5 (-1,697.0)  -636.2 ns          28% of the die over, up to 5.5 times at
the east half                                                                       (387.6, 8.0)
C, and every buffer placed in a region      -742.1 (-1,114.4)    -273.8 ns          no overflow reported
joins it
==========================================  ===================  =================  ============================================

Two more placements of arrangement C stopped in legalization (DPL-0036,
56,184 and 24,709 sites short), when buffers joined a region by their
neighbours alone and long wires then filled the regions of their sources
(the settings copies' regions at 188%).

The last placement went on through the clock tree. After the tree it read
-864.7 ps setup and -160.0 ps hold; repair then ended at -1,365 ps on its
own measure with 456 setup ends, and hold repair put in 3,659 buffers and
left -260 ps, because the rows were packed where 3,965 hold fixes wanted
their cells (RSZ-9481). The top's clk_mc registers saw the clock at
546.7 ps against the partitions' 471.5 ps before any branch delay.

Causes
------

- Over the partition row the top has only M7, north to south, so a cell in a
  channel reaches its logic through that channel alone. Arrangement A let
  the placer fill the channels with glue logic and repair buffers; their
  wires overflowed the channels (run A's worst spot is in the channel
  between partitions 5 and 6).
- The placer keeps cells of no group out of every region, and so does the
  legalizer. With the regions one pitch wide (B), the only free room was
  the south strip, the band under the north edge and the channels, and the
  timing-driven placer's own buffers and the repair buffers were put there,
  up to 150 um from their nets. A partition's wbuf_rd_en went down the west
  edge strip to the south strip and back up to its register files through
  13 buffers.
- Arrangement C left 5.5 um strips between the columns free. Regions then
  fill 60% to 69% of their rows at the scan stage, and the free strips hold
  about 6,400 um2 in all, most of it in the south strip and the band. The
  settings broadcast, the AHB-Lite fan-out and the ring cross several
  regions, and their buffers still went to the south strip until every
  buffer placed in a region joined it (the last row). With that, the
  regions' rows are full enough that hold repair finds no room.
- At 52% the top's free area outside the channels is about 37,000 um2 for
  about 21,000 um2 of cells after repair, 57% on average, but the
  register-heavy channel logic must stay within its column to meet timing,
  which puts 60% to 70% in the columns and leaves too little beside them.

What was not tried: no arrangement was routed, the ring's repeaters were
not fixed in place (the placer moved them all to the east end), and the
channel logic was not split by clock domain. The utilization, the outline
and the die-area goal stay in signoff/pending with these figures.
