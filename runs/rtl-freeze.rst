RTL freeze
==========

We freeze the RTL at the commit that adds this record. The first pass
through routing and sign-off at both levels called for no RTL change: every
change it needed was in the layout scripts and the constraints. Until the
design is signed off, a change that has a reason in a failing test, a report
or a review still goes into rtl/ itself, with a record in this folder. eco/
is only for changes asked for as an ECO on the signed-off design, made as a
patch on a copy with their own sign-off configuration.

Measured areas
--------------

=======================================  ==================  ==================
figure                                   mc_channel          aisne_mc
=======================================  ==================  ==================
cells at synthesis                       32,873              85,160
registers                                7,215               24,826
cell area at the scan stage              5,291 um2           15,287 um2
port buffers booked                      100 um2             795 um2
register files                           none                64, 14,981 um2
utilization at the scan stage            58.6%               44.6%
target                                   58%                 52%
=======================================  ==================  ==================

The cell counts come from synthesis, the areas and utilizations from the
target check (``make mc_channel-targets``, ``make aisne_mc-targets``) on the
layouts of runs mc_channel-signoff-2 and top-12.
Utilization counts every flop at the size of its scan twin and one buffer at
every port. At the top it is taken over the core less the eight partitions.

Outline
-------

The outline below is the one that both levels were routed in.

=======================================  ======================================
item                                     size
=======================================  ======================================
partition                                64.908 x 145.260 um (core 63.83 x 144.18 um)
top die                                  574.29 x 258.93 um, 2.22:1
top core                                 569.97 x 254.61 um, 2.16 um margin
partition pitch and channel              72.144 um, channels 7.236 um
south strip (trunk)                      8.0 um
north gap above the partitions           8.74 um
macro rows                               2 x 28 um with an 8 um corridor
north strip                              28.6 um, with a 3 um band of port buffers
=======================================  ======================================

The partition meets its 58% and its channel limit. The top misses two
targets of the specification with this outline:

- utilization: 44.6% of the placeable area against 52%;
- aspect ratio: 2.22:1 against about 2.5:1.

Both come from the top's size. The plan booked about 16,000 cells and
6,500 um2 of cells at the top; it has 85,160 cells and 16,080 um2 with port
buffers. The row of partitions and the channel limit fix the width at about
570 um, and the north strip must hold each channel's fabric logic above its
own partition at a density that leaves room for the buffers that placement
adds (0.62). An outline at 2.5:1 and 52% with this content would need
channels of about 9.3 um and a north strip of about 6 um. Each column would
then hold its 2,000 um2 of fabric logic, and the 35% that placement adds, in
about 1,800 um2 outside the pin channels, so most of it would spill into
the channels between partitions, up to 145 um from its register files. We
keep the outline that routes, and list both misses in signoff/pending.
