Top placement: settings copies half-way out and a ring buffer strip
====================================================================

On global-route wires the run before failed on two kinds of wire that
cross half the die:

- the settings word, from the AHB-Lite registers at the middle to the
  settings copy of every channel, bounded to 1000 ps (-418 ps to column 0);
- the ring outputs (-241 ps), whose port buffers stood in the corridor up
  to 45 um from their pins, because the ring pins lie beside the macro rows
  and the outer macros stood 1 um from the core edge.

Changes
-------

- ``mc_ahb_regs`` sends the settings word out through two copies, one for
  channels 0 to 3 and one for channels 4 to 7. A copy follows the word a
  clk_fab cycle later, in the cycle in which the requests rise, and the
  channel takes it only after its request has passed the synchronizer, so
  the copies hold as the word does. The SDC bound of 1000 ps from the
  settings registers (``u_ahb_regs.settings*``) now covers the copies; no
  bound changed. All eleven bench runs pass, with read streaming at 89%.
- The floorplan puts each copy in a 16 um box of the ring corridor, over the
  channel between columns 1 and 2 and between columns 5 and 6, about 140 um
  from the middle and at most 110 um from the columns it feeds.
- The outer macro pairs of columns 0 and 7 stand 4 um from the core edge in
  place of 1 um, which leaves a strip for the ring's port buffers.

Results
-------

========================  ======================  =====================
figure                    top-07                  this run
========================  ======================  =====================
setup WNS                 -49.1 (-418.2) ps       -32.2 (-259.9) ps
setup TNS                 -0.3 (-49.1) ns         -0.08 (-46.1) ns
failing setup ends        27 (886)                9 (729)
worst clk_mc setup        +54.1 (+45.0) ps        +140.9 (+87.6) ps
worst clk_fab setup       -49.1 (-241) ps         -32.2 (-259.9) ps
settings crossing         +146.0 (-418.2) ps      +373.1 (+179.1) ps
hold WNS at FF            -30.9 ps                -30.3 ps
global-route overflow     27%, worst 435%         28%, worst 355%
summed gcell overflow     41,932                  46,781
synthesized cells         84,670                  85,282
cell area (scan flops)    15,711 um2              15,839 um2
core                      568.3 x 253.3 um        568.3 x 253.8 um
========================  ======================  =====================

On placement wires nine ring outputs fail, by 32 ps at most, which is
within 5% of the clk_fab period; every other path meets. On global-route
wires the settings crossing now meets with 179 ps to spare, and what fails
is the ring (inputs and outputs, up to -260 ps) and the asynchronous
assertion of ``rst_mc_n`` into column 0's synchronizers (-66 ps against the
1000 ps bound).

The hold misses (-30 ps at FF) are the macros' write pins, which need
50 ps of hold and get their buffers after the clock tree.
