Top placement: no channel logic beside the macros
==================================================

The congestion report of the run before put most of the overflow over the
outer macro of each pair, where only M6 runs east to west. The picture
showed the command FIFO and parts of the fabric port in the pin channels
and beside the outer macros, with the nets between them and the entry
tracker in the middle of the column crossing the macros.

Changes
-------

- In the macro rows a channel region now covers only the space between the
  column's two macro pairs (15.5 um). The band above the partition and the
  north strip keep the full column width. The pin channels are left to the
  macros' own wires, tie cells and buffers.
- The write-mask tie cells no longer join the channel regions, so they
  stand in the pin channels beside the pins they drive.
- The outline counts only the room that the regions now have. The north
  strip grows by 4.3 um (core 568.3 x 253.3 um, top utilization 44.8%), and
  the regions are 63% full before repair.

Results
-------

========================  ======================  =====================
figure                    top-06                  this run
========================  ======================  =====================
setup WNS                 -173.9 (-564.4) ps      -49.1 (-418.2) ps
setup TNS                 -3.9 (-121.4) ns        -0.3 (-49.1) ns
failing setup ends        160 (1,101)             27 (886)
hold WNS at FF            -32.5 ps                -30.9 ps
global-route overflow     36%, worst 940%         27%, worst 435%
summed gcell overflow     88,615                  41,932
========================  ======================  =====================

On placement wires the top now meets both clocks within 5%: every clk_mc
path meets, and the worst clk_fab paths are ring outputs (-49 ps) and the
AHB-Lite read data from ``ahb_haddr`` (-29 ps). On global-route wires every
clk_mc path still meets; the settings word crossing to columns 0 and 7
(-418 ps against its 1000 ps bound) and the ring outputs (-241 ps) fail.
The overflow is spread more evenly; its largest bins lie over the middle
of the die and over the read pairs of column 1.
