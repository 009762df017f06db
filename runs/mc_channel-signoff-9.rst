Partition: whole sign-off in release 1.3 (mc_channel-signoff-9)
===============================================================

``make signoff`` from an empty build folder (build R3, 8 threads) started
at commit da35703. Its checkout was moved to commit 05d581a in the run's
first minutes (a bench comment and the text of a pending row), and the
report's list of inputs matches 05d581a. It laid the partition out in four
minutes (09:19 to 09:23) and ran
``signoff run signoff/mc_channel.toml -j 4`` (version 1.6d) on it from
09:23 to 11:46, beside the top's layout and two bench trials. Nothing that
the layout reads has changed since build R2 (commit 3122656), and every
figure below equals run mc_channel-signoff-8's. The checkout had no lock
folder beside it, so the lock check did not apply; ``signoff lock`` in the
same checkout passed later (2 of 2 locked files equal).

Verdict::

  SIGNOFF OPEN mc_channel (not signed off): 26 passed; open: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The one open item is the die-area goal, listed in signoff/pending::

  OPEN  goals        0 of 1 items passed, 0 s
          fail die_area_um2: 9603.2 (at most 9430)

Key lines::

  PASS  slack        30 of 30 items passed, 1668 s
  PASS  electrical   13 of 13 items passed, 1618 s
  PASS  sdc          20 of 20 items passed, 5940 s
  PASS  equiv        5 of 5 items passed, 1604 s
  PASS  bench        15 of 15 items passed, 6735 s
  PASS  coverage     3 of 3 items passed, 6655 s
  PASS  ir           2 of 2 items passed, 5523 s
  PASS  drc          3 of 3 items passed, 8200 s
  PASS  gatesim      24 of 24 items passed, 8266 s
  PASS  rtl          6 of 6 items passed, 8400 s
  PASS  mutants      2 of 2 items passed, 8553 s
  PASS  record       20 of 20 items passed, 0 s
  figures: synth_cells=33767 die_area_um2=9603.2 core_area_um2=9375.3 cell_area_um2=5829.7 wire_length_um=2.9492e+05 power_mw=9.1872 period_ns=1.25 setup_slack_ns=0.059643 hold_slack_ns=0.0077 timed_endpoints=30008 exceptions=2 excepted_endpoints=0

Figures from its report: setup +59.6 ps at SS and hold +7.7 ps at FF
(func); IR drop 0.097% on VDD and 0.108% on VSS (limit 0.2%); lines
99.553% and branches 98.867% covered; mutants 96.7% of all (29 of 30, 2
proved equivalent) and 95% in control (19 of 20); gate level 24 of 24. The
survivors are 2 (``start > decremented`` in mc_bank_timers) and 102
(``issued[8]`` in mc_request_queue), whose proofs stay undecided (run
record of the mutant survivors after the RTL mends). The DRC deck ran on
36 of the die's 105 windows.

The bench was that of commit 05d581a, before the read-stream replay case
of commit 4537f83.

Start of the layout outputs' SHA-256, for later rebuilds:

====================  ================
file                  SHA-256 (start)
====================  ================
8_final.def           6df735acecc5a9fd
8_final.gds           309b0f4cbb607f2b
8_final.v             d0aa6a6fe16a9357
====================  ================
