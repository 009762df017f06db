Top: the middle channel's mouth cleared, first routed rebuild
=============================================================

Run top-16 stopped with its detailed route swinging between 94 and 849
violations, all at the mouth of the middle channel (x 283 to 291 um, y 120
to 155 um). This run rebuilt the top by make from an empty build at 8
threads, from commit 6eca576, on the partition rebuilt in the frozen outline
(run mc_channel-signoff-4).

Cause
-----

The scan stage's tree report and a probe of the scan checkpoint showed 36
tree buffers and repeaters of the scan enable tree inside the partition row,
31 of them in channels. The first level of the tree clusters its loads by
count along the die's width, so each cluster held the regional gate and its
enable register of a column in the south strip (y 8 um) together with
settings registers and partition pins at the north edge of the partitions
(y 155 um). Its buffer landed at the cluster's centre, over a partition at
y 107 um, and the repeaters of its long wires were moved sideways into the
nearest channel. The AHB-Lite settings registers lie at the middle of the
die, so nine repeaters went into the middle channel at y 131 um, exactly
where the router did not settle.

Fix
---

The first level of the scan trees now clusters loads south of the
partitions apart from the rest (commit 6eca576). Tree cells in the partition
row fell from 36 to 2, and the repeaters from 44 to 28.

==================================  ==================  ==================
step                                run top-16          this run
==================================  ==================  ==================
scan tree cells in partition row    36                  2
placement, setup (global route)     +8.9 ps             +12.3 (-58.2) ps
clock trees, setup and hold         +29.7, +4.4 ps      +4.3, +9.9 ps
global route after repair           -8.2, -15.4 ps      -16.3, +0.8 ps
detailed route                      94 to 849, stopped  0 violations in 5 min
final, extracted                    none                -27.3, +3.2 ps
after the ECO                       none                -27.5, +5.0 ps
==================================  ==================  ==================

The whole flow took about 40 minutes, 10 of them in the route stage.

What is left
------------

- Setup at SS misses by up to 27.5 ps at four ends, all the write data of
  one register file (channel 2, write buffer bank 2) from
  ``fab_req_wdata[687..696]``. Each path carries eight buffers from hold
  repair, which the register file's 50 ps hold time at FF asks for.
- Slew at SS of up to 475.6 ps against 320 ps at the inputs of seven scan
  tree repeaters: one repeater halfway on a wire of over 200 um leaves
  stretches of more than 100 um.
- The trunk report on this layout (``make aisne_mc-trunk``) reads clk_mc
  skew 106.2 ps (limit 100) and clk_fab insertion 353.4 ps (limit 350); the
  settings copies behind their gates are again the latest top registers.

The next runs, top-18 and top-19, take these on in the clock stage and the
scan stage.
