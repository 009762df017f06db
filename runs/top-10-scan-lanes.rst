Top placement: scan chains in lanes and trees for the resets
=============================================================

Run top-09 overflowed global routing in 28% of the die, almost all of it
horizontal and over the register files, where only M6 runs east and west.
The nets named in the congestion report were scan links::

  net17546: rebuffer17545/Y @ (185, 181)  ->  g_channel[3].u_command_fifo.storage[8][25]/SI @ (244, 181)
  net19870: rebuffer19869/Y @ (242, 183)  ->  g_channel[2].u_command_fifo.storage[1][14]/SI @ (173, 183)

The scan stage cut each clock domain into as many strips as it has chains
and sorted each half strip by height alone. At the top a strip is half the
die wide, so consecutive flops of a chain lay up to 140 um apart sideways.

Changes
-------

- Each strip is walked in lanes 6 um wide (``SCAN_LANE_WIDTH``), down one
  lane and up the next. The partition keeps its old order, since it does
  not set the lane width.
- The asynchronous resets, ``rst_mc_n`` and ``rst_fab_n``, get buffer trees
  of fanout 6 from their pins, built like the scan enable's. Placement had
  strung their 34 pins on one chain of about 30 buffers.
- Their input delay no longer counts from the clock's mean arrival at the
  registers. That reference took the clock tree's latency, about 550 ps,
  out of their 1000 ps bound once the tree was built.

Results
-------

Figures in brackets are on global-route wires. Setup is at SS, hold at FF,
before the clock tree.

========================  ======================  =====================  =====================
figure                    top-09                  lanes                  lanes and reset trees
========================  ======================  =====================  =====================
setup WNS                 -18.5 (-271.4) ps       +12.6 (-45.5) ps       +39.3 (-39.9) ps
setup TNS                 -0.03 (-26.9) ns        0 (-1.7) ns            0 (-0.13) ns
failing setup ends        5 (464)                 0 (121)                0 (13)
hold WNS at FF            -30.1 ps                -31.2 ps               -30.9 ps
global-route overflow     28% of the die          none                   none
========================  ======================  =====================  =====================

The synthesized netlist is unchanged: 85,160 cells, 24,826 registers,
15,835 um2 with every flop counted as a scan flop, in a core of 568.3 by
253.8 um (44.8% of the top's placeable area).

What remains on global-route wires is the ring (``ring_in`` to the ring
stage) and the write data of the fabric ports into the register files.
