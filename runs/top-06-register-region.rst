Top placement: a region for the AHB-Lite registers
===================================================

The AHB-Lite registers serve all eight channels, and in the run before they
had no region: the placer pulled each channel's request, status and
self-refresh bits towards that channel and left the register file's own
paths up to 1.7 ns long.

Change
------

The registers get a region of their own at the middle of the die: the
channel between columns 3 and 4 from the partitions' top edge to the port
buffer band, and the middle 80 um of the ring corridor. Their flops join it
by name, and the logic between them joins it by connection, as a channel's
logic does (500 more cells joined than in the run before). The region is
40% full before repair.

Results
-------

========================  ======================  =====================
figure                    top-05                  this run
========================  ======================  =====================
setup WNS                 -784.9 (-1333.6) ps     -173.9 (-564.4) ps
setup TNS                 -10.7 (-171.1) ns       -3.9 (-121.4) ns
failing setup ends        96 (1,520)              160 (1,101)
hold WNS at FF            -32.7 ps                -32.5 ps
global-route overflow     34% of the die          36% of the die
========================  ======================  =====================

Every clk_mc path meets on placement wires and on global-route wires. What
remains are the wires that cross half the die, which placement buffers with
chains of small buffers (about 2 ps/um) and repairs only for slew::

  u_ring_stage.ring_out[534] -> ring_out[534]                       -173.9 ps
  u_ring_stage.ring_out[98] -> ring_out[98]                          -66.2 ps
  u_ahb_regs.settings[70] -> g_channel[0].u_gate_control (1000 ps)   -74.5 ps
  u_ahb_regs.settings[70] -> g_channel[1].u_gate_control (1000 ps)   -39.0 ps

The ring output of bit 534 has its port buffer 45 um from its pin: the
ring pins span 40 um of the east edge beside the macro rows, where there is
no room for a buffer, so the buffers stand in the corridor. On global-route
wires the same settings and ring paths read -564 and -398 ps, and the resets
into column 7 -65 ps.

The congestion report puts most overflow over the outer macro of each pair
(the first write-buffer macro and the last read-buffer macro of a column),
with the command FIFO's entries, its read multiplexer and the scan links
between them among the nets there. Only M6 runs east to west over a macro.
The worst single spot (940%) is the middle channel at the partitions' top
edge, under the register region, where the settings word leaves for all
columns.
