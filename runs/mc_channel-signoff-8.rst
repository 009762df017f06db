Partition: whole sign-off in the new outline (mc_channel-signoff-8)
===================================================================

``make signoff-mc_channel-signoff`` (``signoff run signoff/mc_channel.toml
-j 4``, version 1.6d) on the partition of build R2: laid out from an empty
build folder at commit 3122656 (runs/mc_channel-07-outline.rst), sign-off
at commit 9737387, whose runs/signoff.csv holds the figures of sign-off's
checks in parts on the same layout. 00:06 to 01:27.

Verdict::

  SIGNOFF OPEN mc_channel (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The one open item is the die-area goal, listed in signoff/pending::

  OPEN  goals        0 of 1 items passed, 0 s
          fail die_area_um2: 9603.2 (at most 9430)

Key lines::

  PASS  slack        30 of 30 items passed, 896 s
  PASS  electrical   13 of 13 items passed, 894 s
  PASS  sdc          20 of 20 items passed, 3076 s
  PASS  equiv        5 of 5 items passed, 3513 s
  PASS  bench        15 of 15 items passed, 3575 s
  PASS  coverage     3 of 3 items passed, 4218 s
  PASS  ir           2 of 2 items passed, 4304 s
  PASS  drc          3 of 3 items passed, 4456 s
  PASS  gatesim      24 of 24 items passed, 4470 s
  PASS  rtl          6 of 6 items passed, 4567 s
  PASS  mutants      2 of 2 items passed, 4682 s
  PASS  record       20 of 20 items passed, 0 s
  figures: synth_cells=33767 die_area_um2=9603.2 core_area_um2=9375.3 cell_area_um2=5829.7 wire_length_um=2.9492e+05 power_mw=9.1872 period_ns=1.25 setup_slack_ns=0.059643 hold_slack_ns=0.0077 timed_endpoints=30008 exceptions=2 excepted_endpoints=0

Figures from its report: setup +59.6 ps at SS and hold +7.7 ps at FF
(func); IR drop 0.097% on VDD and 0.108% on VSS (limit 0.2%); lines 99.6%
and branches 98.9% covered; mutants 93.3% of all (28 of 30, 2 proved
equivalent) and 90% in control (18 of 20); gate level 24 of 24 from four
start states. The mutant check's survivors are 2 (``start > decremented``
in mc_bank_timers), 12 (a bit of ``bank_write_hit_next``), 102 and 103
(both in mc_request_queue). Survivors 2 and 102 are the mutations that
runs/mutant-survivors.rst treats as partition survivors 2 and 104, whose
proofs stay undecided; 12 and 103 are not among those it treats, and have
neither a test nor a proof yet. The DRC
deck ran on 36 of the die's 105 windows.
