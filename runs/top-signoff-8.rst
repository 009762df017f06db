Top: whole sign-off of build R4 (top-signoff-8)
===============================================

``signoff run signoff/aisne_mc.whole.toml -j 8 --out build/signoff/aisne_mc``
(version 1.6d, through ``make signoff-aisne_mc-signoff``) on build R4 at
commit f75dea0, from 18:02, in a checkout with the locked limits beside it.
The partition's whole run mc_channel-signoff-10 ran beside it until 18:24
and, from 19:39 to 20:11, the test command (run ci-10). Build R4's top
layout equals build R3's byte for byte (runs/release-1.4.rst).

Verdict::

  SIGNOFF OPEN aisne_mc (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

Key lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 792 s
  PASS  bench        17 of 17 items passed, 1830 s
  PASS  gatesim      24 of 24 items passed, 3422 s
  PASS  coverage     3 of 3 items passed, 3451 s
  PASS  electrical   13 of 13 items passed, 4056 s
  PASS  slack        36 of 36 items passed, 4059 s
  PASS  ir           2 of 2 items passed, 4220 s
  PASS  mutants      2 of 2 items passed, 4604 s
  PASS  drc          3 of 3 items passed, 5286 s
  PASS  exceptions   3 of 3 items passed, 14980 s
  PASS  clocks       13 of 13 items passed, 14981 s
  PASS  constrained  19 of 19 items passed, 14982 s
  PASS  sdc          22 of 22 items passed, 15036 s
  PASS  lvs          7 of 7 items passed, 15349 s
  PASS  routing      6 of 6 items passed, 16312 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        1 of 2 items passed, 0 s
          fail die_area_um2: 1.504e+05 (at most 1.387e+05)
  PASS  record       21 of 21 items passed, 0 s

The SDC audit searched from each port bit in two passes a mode, one
process a mode, from about 19:10; the shift audit ended before 21:58 and
the func audit at 22:14 (clocks, sdc, exceptions and constrained at
14,980 to 15,036 s), about 2,300 s later in the run than in top-signoff-7
(12,724 s), since it started later behind the other checks.

The machine's out-of-memory killer stopped the mutant check's spread proof
at 18:23 (a Yosys process of 21 GB, beside the partition's sign-off), so
the check says in a note that its survivors were not tried for differences
that no output uses. The check passed on its figures; survivors 92 and 102
are those of earlier runs.

Figures from its report, each equal to run top-parts-r3's: func setup
+19.2 ps at SS and hold +11.3 ps at FF; IR drop 1.35% on VDD and 1.76% on
VSS of 0.7 V (9.46 and 12.3 mV, VSS at clkbuf_leaf_142 at 543.0, 255.4 um
in the north strip, over the specification's 11.3 mV); lines 99.2% and
branches 98.6% covered; mutants 100% of all and 90% in control (survivors
92 and 102); DRC on 314 of the die's 1,566 windows. Levels passes on the
partition's SIGNOFF PASS of run mc_channel-signoff-10. Goals is open on
the top's die area alone, the pending row aisne_mc:goals. Record passes
21 of 21, the SDC audit's four figures among them. The exceptions check
names the two false paths of the shift mode, which the scan shift
simulation stands for, as in top-signoff-7. The routing check ended last,
at 16,312 s (22:34).
