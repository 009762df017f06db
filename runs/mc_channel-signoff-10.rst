Partition: whole sign-off against the die-area goal of 9,604 um2 (mc_channel-signoff-10)
========================================================================================

The partition's locked limits now give its die-area goal as at most
9,604 um2, the outline frozen again at 58% of the mended RTL (65.502 x
146.610 um); every other limit is unchanged (commit ed8217d). The layout
did not change. Build R4 laid the partition out again from an empty build
folder at 14 threads (16:51 to 16:53) in a checkout with the locked limits
beside it; its outputs equal build R3's byte for byte:

====================  ================
file                  SHA-256 (start)
====================  ================
8_final.def           6df735acecc5a9fd
8_final.gds           309b0f4cbb607f2b
8_final.v             d0aa6a6fe16a9357
====================  ================

Goal run (mc_channel-goals-r4)
------------------------------

``signoff run signoff/mc_channel.toml --only size,placement,goals`` at
commit ed8217d, with the pending row of the old goal still listed::

  PASS  placement    4 of 4 items passed, 17 s
  PASS  size         2 of 2 items passed, 18 s
  FAIL  goals        1 of 2 items passed, 0 s
          fail pending/die_area_um2: nothing fails under the pending row mc_channel:goals:die_area_um2: remove the row
  figures: synth_cells=33767 die_area_um2=9603.2 core_area_um2=9375.3 cell_area_um2=5829.7

The goal's item passes (``die_area_um2 pass 9603.2 (at most 9604)`` in
its report), and sign-off fails the row that no longer covers a miss, so
the row was taken off (commit f75dea0). A first try with ``--only goals``
and with ``--only design,structure,goals`` measured no die area, which
the placement check reports.

Whole run
---------

``signoff run signoff/mc_channel.toml -j 4 --out build/signoff/mc_channel``
(version 1.6d) at commit f75dea0, from 16:57 to 18:24, beside the top's
layout (11 threads) and, from 18:02, the top's whole sign-off. The lock
check applied. Verdict::

  SIGNOFF PASS mc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Key lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        5 of 5 items passed, 795 s
  PASS  electrical   13 of 13 items passed, 2934 s
  PASS  slack        30 of 30 items passed, 2935 s
  PASS  bench        15 of 15 items passed, 3062 s
  PASS  ir           2 of 2 items passed, 3151 s
  PASS  sdc          20 of 20 items passed, 3597 s
  PASS  coverage     3 of 3 items passed, 4684 s
  PASS  drc          3 of 3 items passed, 4761 s
  PASS  gatesim      24 of 24 items passed, 4853 s
  PASS  rtl          6 of 6 items passed, 5011 s
  PASS  mutants      2 of 2 items passed, 5106 s
  PASS  goals        1 of 1 items passed, 0 s
          die_area_um2 pass 9603.2 (at most 9604)
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_stream_start_ns=893 bench_stream_end_ns=6593 bench_read_stream_pct=90 bench_idle_start_ns=9041 bench_idle_end_ns=10541 bench_idle_power_down_pct=95 synth_cells=33767 die_area_um2=9603.2 core_area_um2=9375.3 cell_area_um2=5829.7 wire_length_um=2.9492e+05 power_mw=9.1872 period_ns=1.25 setup_slack_ns=0.059643 hold_slack_ns=0.0077 timed_endpoints=30008 exceptions=2 excepted_endpoints=0

Figures from its report, each equal to run mc_channel-signoff-9's: setup
+59.6 ps at SS and hold +7.7 ps at FF (func); IR drop 0.097% on VDD and
0.108% on VSS (limit 0.2%); lines 99.553% and branches 98.867% covered;
mutants 96.7% of all (29 of 30, 2 proved equivalent) and 95% in control
(19 of 20), survivors 2 (``start > decremented`` in mc_bank_timers) and
102 (``issued[8]`` in mc_request_queue); gate level 24 of 24; bench 15 of
15, with the read-stream replay and wake-up cases. The DRC deck ran on 36
of the die's 105 windows.
