Release 1.4 (build R4)
======================

Release 1.4 signs the partition off against its locked die-area goal of
at most 9,604 um2 and runs the top's whole sign-off on the current commit.
It builds both levels again from an empty build folder (build R4), since
build R3's folders were lost with the machine that held them. Nothing that
the layout reads has changed since build R2 (partition at commit 3122656,
top at commit de2c7a5). The steps of ``make signoff`` were run one by one
in a checkout of commit ed8217d, then f75dea0 (the partition's die-area row
taken off the pending list), with the locked limits beside it, so that the
partition's sign-off could run beside the top's layout and the top's beside
the partition's last hour. The layouts ran at 14 threads (partition) and
11 threads (top) in place of make's default of 8: both came out byte for
byte equal to build R3's, which ran at 8.

=========================  ============  =============================================
step                       time          result
=========================  ============  =============================================
partition layout           16:51-16:53   outputs equal to build R3's
partition goal run         16:56-16:57   goal passes at 9,603.2 um2, the row under it
                                         fails as covering no miss (mc_channel-goals-r4)
partition whole sign-off   16:57-18:24   SIGNOFF PASS, 28 passed
                                         (runs/mc_channel-signoff-10.rst)
top layout                 16:56-17:53   outputs equal to build R3's; 0 router
                                         violations, after the ECO setup +10.2 ps and
                                         hold +12.0 ps
top whole sign-off         18:02-22:34   SIGNOFF OPEN, 29 passed, open: goals (top die
                                         area); runs/top-signoff-8.rst
target check, partition    18:13         PASS: 58.6%, SLVT 5.4%
target check, top          18:13         FAIL: utilization 44.4%, outline 2.22:1;
                                         channels 7.07 um and SLVT 9.1% pass
scan shift                 18:13-18:14   4 of 4 and 36 of 36; broken chain rejected
four-state simulation      18:14         PASS from all-X and two random starts;
                                         missing reset rejected
reset check                18:14         PASS, 0 violations, 34 synchronizer first
                                         stages; bad input rejected
flat timing                18:14-18:15   PASS: func setup +10.3 ps at SS, hold
                                         +7.7 ps at FF; shift hold +7.7 ps
trunk report               18:15-18:16   PASS 10 of 10 (clk_fab 332.4 ps, clk_mc skew
                                         58.9 ps, register files counted)
views                      18:16-18:19   22 of 22 read back
=========================  ============  =============================================

The own checks ran at 4 threads beside the two sign-off runs. Every figure
equals build R3's in runs/release-1.3.rst. The start of the SHA-256 of
build R4's outputs, equal to build R3's:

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

Test command run ci-10 at commit fa968c5, in a clean worktree with an
empty HOME, beside the top's sign-off from 19:39 to 20:11: 6 of 6 steps
passed (function step 1,927 s). The machine's out-of-memory killer stopped
the mutant check's spread proof in it, and in the top's sign-off at 18:23;
both checks passed on their figures with a note (runs/top-signoff-8.rst).
