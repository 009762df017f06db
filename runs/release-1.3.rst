Release 1.3 (build R3)
======================

Release 1.3 builds both levels again from an empty build folder (build R3)
with ``make signoff THREADS=8``, after the build folders of release 1.2
were lost with the machine they were on. Nothing that the layout reads has
changed since build R2 (partition at commit 3122656, top at commit
de2c7a5); the commits since change the bench, the records and the text of
pending rows. The run started at commit da35703, and its checkout was moved
to commit 05d581a in the partition's first sign-off minutes (a bench
comment and a pending row's text), then to commit c8d4dcd (the read-stream
replay case) before the top's sign-off in parts. No layout input differs
between these commits.

=========================  ============  =============================================
step                       time          result
=========================  ============  =============================================
partition layout           09:19-09:23   0 router violations
partition whole sign-off   09:23-11:46   SIGNOFF OPEN, 26 passed, open: goals
                                         (runs/mc_channel-signoff-9.rst)
top layout                 09:23-11:46   0 router violations; after the ECO setup
                                         +10.2 ps, hold +12.0 ps (as run top-30)
top whole sign-off         11:46-11:48   stopped by hand: about four hours, past the
                                         time left for the release
target check, partition    11:48-11:49   PASS: 58.6%, SLVT 5.4%
target check, top          11:48-11:49   FAIL: utilization 44.4%, outline 2.22:1;
                                         channels 7.07 um and SLVT 9.1% pass
scan shift                 11:48-11:49   4 of 4 and 36 of 36; broken chain rejected
four-state simulation      11:48-11:49   PASS from all-X and two random starts;
                                         missing reset rejected
reset check                11:48-11:49   PASS, 0 violations, 34 synchronizer first
                                         stages; bad input rejected
flat timing                11:49-11:51   PASS: func setup +10.3 ps at SS, hold
                                         +7.7 ps at FF; shift hold +7.7 ps
trunk report               11:51-11:53   PASS 10 of 10 (clk_fab 332.4 ps, clk_mc skew
                                         58.9 ps, register files counted)
views                      11:53-11:56   22 of 22 read back
top sign-off in parts      11:48-14:36   SIGNOFF PARTIAL, 24 passed; open: levels,
                                         goals; not run: the audit's four (run top-parts-r3)
=========================  ============  =============================================

make's last line was ``10 passed, 2 failed``: the top's target check and
the top's whole sign-off, stopped by hand.

Every figure of the table equals build R2's in runs/release-1.2.rst, and
the partition's sign-off figures equal run mc_channel-signoff-8's to the
last digit. Build R2's files are gone, so the two builds could not be
compared byte for byte. The start of the SHA-256 of build R3's outputs, for
later rebuilds:

=======================  ================
file                     SHA-256 (start)
=======================  ================
mc_channel/8_final.def   6df735acecc5a9fd
mc_channel/8_final.gds   309b0f4cbb607f2b
mc_channel/8_final.v     d0aa6a6fe16a9357
aisne_mc/9_eco.def       40c7f14b8b5e48c0
aisne_mc/9_eco.gds       cb64a87a12508f5e
aisne_mc/9_eco.v         de4dd02b0067131b
=======================  ================

Top sign-off in parts
---------------------

``signoff run signoff/aisne_mc.whole.toml --only`` with every check but
clocks, sdc, exceptions and constrained, which read the SDC audit, ``-j 8``,
version 1.6d, on build R3 at commit c8d4dcd. The checkout had the locked
limits beside it, so the lock check ran. Beside it ran two bench trials
and, from 13:38, the test command (run ci-9).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 113 s
  PASS  design       14 of 14 items passed, 135 s
  PASS  structure    7 of 7 items passed, 145 s
  PASS  rtl          6 of 6 items passed, 1189 s
  PASS  placement    4 of 4 items passed, 1231 s
  PASS  equiv        6 of 6 items passed, 1283 s
  PASS  grid         7 of 7 items passed, 1514 s
  PASS  coverage     3 of 3 items passed, 2431 s
  PASS  crossings    10 of 10 items passed, 2628 s
  PASS  bench        17 of 17 items passed, 3182 s
  PASS  parasitics   3 of 3 items passed, 5654 s
  PASS  electrical   13 of 13 items passed, 5666 s
  PASS  slack        36 of 36 items passed, 5674 s
  PASS  corners      11 of 11 items passed, 5675 s
  PASS  gatesim      24 of 24 items passed, 5684 s
  PASS  power        4 of 4 items passed, 5686 s
  PASS  macros       11 of 11 items passed, 5716 s
  PASS  lvs          7 of 7 items passed, 6281 s
  PASS  mutants      2 of 2 items passed, 6297 s
  PASS  ir           2 of 2 items passed, 7281 s
  PASS  routing      6 of 6 items passed, 9041 s
  PASS  drc          3 of 3 items passed, 9435 s
  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        1 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PARTIAL aisne_mc (not signed off): 24 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults; not run: clocks, sdc, constrained, exceptions

Figures from its report: func setup +19.2 ps at SS and hold +11.3 ps at FF;
IR drop 1.35% on VDD and 1.76% on VSS of 0.7 V (9.46 and 12.3 mV, VSS at
clkbuf_leaf_142 at 543.0, 255.4 um in the north strip, over the
specification's 11.3 mV); lines 99.2% and branches 98.6% covered; mutants
100% of all and 90% in control (survivors 92 and 102); DRC on 314 of the
die's 1,566 windows. Levels is open because the partition's report says
OPEN, and goals on the die area, both pending rows. Every recorded figure
is within 2% of runs/signoff.csv.

The test command (run ci-9) at commit a4db3e0, whose bench adds the
wake-up case, ran in a clean worktree with an empty HOME beside this run
and passed 6 of 6 steps (function step 2,920 s, with bench 17 of 17,
coverage 99.2% and 98.6%, mutants 100% and 90%, survivors 92 and 102).

Not checked in this release: the top's SDC audit and the four checks that
read it (last run in top-signoff-7, on the same layout, where all four
passed), antennas (the kit has none), a rebuilt Liberty ([[rebuilt]] lists
none) and planted faults ([[fault]] lists none).
