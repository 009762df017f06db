Partition sign-off, seventh whole run
=====================================

``signoff run signoff/mc_channel.toml -j 4 --out build/signoff/mc_channel``
on build A, the clean rebuild of this session by make at 8 threads from
commit aec75c2, whose layout inputs are those of commit dfc123b. It ran
from 14:18 to 15:20 in a checkout of that commit away from the project's
usual folder, where the lock folder was not beside it, so the lock check
compared nothing (N/A). Its report is the block report that the top's whole
run reads.

::

  PASS  placement    4 of 4 items passed, 31 s
  PASS  lvs          7 of 7 items passed, 164 s
  PASS  equiv        5 of 5 items passed, 611 s
  PASS  slack        30 of 30 items passed, 2319 s
  PASS  bench        15 of 15 items passed, 2995 s
  PASS  ir           2 of 2 items passed, 3158 s
  PASS  gatesim      24 of 24 items passed, 3423 s
  PASS  drc          3 of 3 items passed, 3456 s
  PASS  mutants      2 of 2 items passed, 3686 s
  SIGNOFF PASS mc_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Every figure equals run mc_channel-signoff-6: setup +52.1 ps at SS, hold
+2.4 ps at FF, IR drop 0.119%, power 9.10 mW, coverage 99.3% of lines and
98.2% of branches, mutants 96.7% and 95%, 32,829 cells at synthesis. The
bench was that of commit aec75c2; the bench change of commit c210247 was
judged by the function checks alone (runs/mutant-survivors.rst).
