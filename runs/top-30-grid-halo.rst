Top: laid out again with the local M5 pairs clear of the rows' ends (build R2)
==============================================================================

The top of run top-29 laid out again from its grid stage in the same build
folder (build R2, 8 threads, commit de2c7a5), after the local M5 pairs of
the register-file rows were kept at the halo and a margin from each register
file: 90 local pairs (106 on build T). The grid moved placement enough that
the repairs took another course from global route on.

==================  ============  ============  ============
stage               setup, SS     hold, FF      area
==================  ============  ============  ============
placement           +18.5 ps      -31.0 ps      111,540 um2
clock tree          +0.4 ps       +12.8 ps      113,738 um2
global route        -59.9 ps      -13.0 ps      (before repair)
repaired            -28.8 ps      -9.0 ps       113,977 um2
detailed route      -20.7 ps      +8.3 ps       0 router violations
ECO, shift rounds   (shift)       +11.4 ps      716 and 34 delay buffers
ECO, func round     +10.2 ps      +12.0 ps      114,032 um2
==================  ============  ============  ============

The route stage's first hold round on global routes passed through
-457.8 ps of hold on 8,746 endpoints and 40,751 buffers before it ended;
its second setup round left -27.3 ps. Detailed routing closed with no
violation, and the ECO's rounds routed clean too.

The func round's setup recovery (commit e5feb7d) met the same AHB-Lite read
paths as on build T: before it, setup read -21.0 ps at SS from
``ahb_haddr[5]`` to ``u_ahb_regs.ahb_hrdata[19]`` and -16.4 ps to
``ahb_hrdata[17]``. It found 8 endpoints under 20 ps with 12 delay buffers
on their worst paths, took out 7 (hold slack through them 34.6 to 63.8 ps,
delay 11.3 to 16.2 ps), and kept the others, whose hold slack less their
delay and the 3 ps allowance fell under the 12 ps margin. A second pass
took nothing more out. Setup then read +10.6 ps, and +10.2 ps after the
round's hold buffers and routing.

Own checks on this layout (commit 9737387 to 5cb1240, whose changes are
records and the bump list only):

* trunk report: PASS 10 of 10, clk_fab insertion 332.4 ps and skew 53.3 ps,
  clk_mc insertion 429.0 ps (register files 404.9 ps) and 414.9 ps in the
  partitions, clk_mc skew 58.9 ps and 13.8 ps in a partition, taps within
  1.9 ps, gated share 93.0%, enables +340.0 ps (others +267.1 ps);
* flat timing: PASS, func setup +10.3 ps at SS, hold +7.7 ps at FF; shift
  hold +7.7 ps at FF and +26.7 ps at SS;
* target checks: partition 58.6% at the scan stage and SLVT 5.4% (pass);
  top utilization 44.4% and outline 2.22:1 (miss), channels 7.07 um and
  SLVT 9.1% (pass);
* scan shift: 4 of 4 partition chains and 36 of 36 top chains, with the
  broken-chain bad input rejected;
* four-state simulation: pass from all-X and random starts, with its bad
  input rejected; reset check: 0 violations, 34 first stages;
* hand-off views: 22 of 22 read back.

Sign-off in parts (``--only size,placement,slack,power,electrical``, run
top_fig): electrical 13 of 13, power 437.4 mW at TT, func setup +19.2 ps at
SS and hold +11.3 ps at FF. Its slack check failed on one item only, the
pending row ``aisne_mc:slack`` under which nothing failed any more::

  FAIL  slack        36 of 37 items passed, 1973 s
          fail pending/*: nothing fails under the pending row aisne_mc:slack: remove the row

The row was taken off (commit 9405ce7).

Because the die grew, the bump list that sign-off reads was written again
from this grid (commit 5cb1240): the bumps stay centred on the die.
