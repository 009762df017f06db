Top sign-off, fourth whole run: SIGNOFF OPEN
============================================

``signoff run signoff/aisne_mc.whole.toml --record -j 8`` on build A, the
clean rebuild by make of this session at 8 threads from commit aec75c2,
whose layout is that of run top-23, with the bench of commit c210247 and
the partition's run mc_channel-signoff-7 as its block report. It ran from
15:22 to 17:40 in a checkout of commit c210247, with the lock folder beside
it, and wrote its figures to runs/signoff.csv. It is the first whole run of
the top whose every failing item stands in signoff/pending.

::

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  rtl          6 of 6 items passed
  PASS  crossings    10 of 10 items passed
  PASS  bench        17 of 17 items passed
  PASS  coverage     3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  PASS  macros       11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  corners      11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  OPEN  sdc          0 of 1 items passed
  OPEN  exceptions   0 of 1 items passed
  OPEN  clocks       0 of 1 items passed
  OPEN  constrained  0 of 1 items passed
        error run: openroad exited with -15: no output; see .../timing/func/SS/audit.log
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 3.5841 % (at most 1.8), 25.1 mV at clkbuf_leaf_514__06621_ (304.83, 227.61)
        fail drop/VSS: 3.3859 % (at most 1.8), 23.7 mV at clkbuf_leaf_92__06621_ (229.554, 227.88)
  PASS  routing      6 of 6 items passed
  PASS  levels       1 of 1 items passed
  OPEN  goals        1 of 2 items passed
        fail die_area_um2: 1.487e+05 (at most 1.387e+05)
  SIGNOFF OPEN aisne_mc (not signed off): 23 passed; open: ir, clocks, sdc, constrained, exceptions, goals;
    not applicable: frozen, antenna, rebuilt, faults, record

Figures: func setup +36.4 ps at SS and hold +10.5 ps at FF; shift setup
+311.5 ps and hold +10.5 ps; power 438.6 mW on the workload; coverage
99.2% of lines and 98.4% of branches; mutants 96.7% of all and 90% in
control logic, with three survivors (0, 92 and 103; survivor 90 of run
top-signoff-3 is now caught by the bench, runs/mutant-survivors.rst); DRC
on 302 of the die's 1,508 windows and routing with no violation; read
stream 90% of peak.

The SDC audit
-------------

The audit sessions of func and shift started at 16:26 and 16:30, once the
timing sessions were done. Each searched from one port bit at a time:
2,486 bits in func after 47 minutes and 1,900 in shift after 43, that is 53
and 44 bits a minute, so the first passes alone need 3.4 and 4.1 hours of
the 10,915 bits, and the second passes (27 bits a minute in run top-audit-1)
take the audit past a session's eight hours at any patience. The IR drop
and routing checks waited for cores behind the two sessions. Once every
other check had ended, we stopped both sessions at 17:12, and the four
checks that read the audit report that openroad exited with -15. They are
covered by their 'tool:' rows in signoff/pending. The whole run took
2 h 17 min. Up to 19 GB of swap were in use during its mutant check,
while a mutant check of the bench change also ran for about 25 minutes.
