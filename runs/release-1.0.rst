Release 1.0
===========

Release 1.0 is ``make signoff`` from a clean checkout of commit 18f1eff with
an empty build folder (build R, a link to a folder outside the checkout), at
8 threads. It rebuilt both levels from the RTL to GDS, the ECO included,
then ran the sign-off command on each level and the project's own checks.
Its layout is that of run top-23: the top's DEF, netlist, database and GDS
and the partition's abstract are byte for byte those of build A (run
top-signoff-4), which was built the same way from commit aec75c2.

The run had two parts:

- 19:02 to 22:01 at commit 18f1eff. Both layouts were built (19:02 to
  20:40, the partition's sign-off beside the top's layout) and the
  partition's sign-off ended with SIGNOFF PASS (19:04 to 20:40). The top's
  sign-off started at 20:40. At 22:00 the machine's disk filled up, mostly
  with our own layout trials of runs top-26 and top-27 in other build
  folders, and the top's sign-off stopped without a verdict when its SDC
  audit could not write; every later step failed on the full disk.
- From 22:03 at commit 982868b, which only adds ``SIGNOFF_KEEP`` to make,
  as ``make signoff SIGNOFF_KEEP=mc_channel-signoff`` in the same build
  folder. make found both layouts up to date by content and rebuilt
  nothing. The partition's sign-off was kept: its report holds SIGNOFF
  PASS, and all 35 inputs that it lists had the content it was run on.
  The top's sign-off and every later step ran again.

The verdicts
------------

========================  ============  ==============================================
step                      verdict       figures
========================  ============  ==============================================
partition layout          pass          both levels built by make, 19:02 to 20:40
partition sign-off        SIGNOFF PASS  28 passed, 19:04 to 20:40 (kept in part two)
top layout                pass          GDS merged with the partitions
top sign-off              SIGNOFF OPEN  24 passed; open: ir, clocks, sdc, constrained,
                                        exceptions, goals; 22:03 to 23:40
targets, partition        pass          utilization 58.6%, SLVT 1.3%
targets, top              fail          utilization 44.6% and outline 2.22:1 miss;
                                        channels 7.24 um and SLVT 9.5% pass
scan shift                pass          4 of 4 and 36 of 36 chains, bad chain rejected
four-state simulation     pass          missing reset rejected
flat timing               pass          func +28.3 ps and +9.5 ps, shift hold +9.5 ps
trunk report              fail          clk_fab insertion 361.8 ps (350); nine pass
views                     pass          22 of 22 read back (VIEWS VERDICT PASS)
========================  ============  ==============================================

The top's sign-off, part two::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 493 s
  PASS  bench        17 of 17 items passed, 693 s
  PASS  coverage     3 of 3 items passed, 1626 s
  PASS  lvs          7 of 7 items passed, 1854 s
  PASS  gatesim      24 of 24 items passed, 2411 s
  PASS  electrical   13 of 13 items passed, 3185 s
  PASS  slack        42 of 42 items passed, 3188 s
  PASS  mutants      2 of 2 items passed, 3228 s
  PASS  power        4 of 4 items passed, 3495 s
  PASS  drc          3 of 3 items passed, 4148 s
  OPEN  sdc          0 of 1 items passed, 4967 s
  OPEN  exceptions   0 of 1 items passed, 4967 s
  OPEN  clocks       0 of 1 items passed, 4967 s
  OPEN  constrained  0 of 1 items passed, 4967 s
  OPEN  ir           0 of 2 items passed, 5365 s
        fail drop/VDD: 3.5841 % (at most 1.8), 25.1 mV at clkbuf_leaf_514__06621_ (304.83, 227.61)
        fail drop/VSS: 3.3859 % (at most 1.8), 23.7 mV at clkbuf_leaf_92__06621_ (229.554, 227.88)
  PASS  routing      6 of 6 items passed, 5834 s
  OPEN  goals        1 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN aisne_mc (not signed off): 24 passed; open: ir, clocks, sdc, constrained, exceptions, goals;
    not applicable: frozen, antenna, rebuilt, faults

Every figure equals build A's (runs top-signoff-4 and mc_channel-signoff-7),
as the layouts are the same: top func setup +36.4 ps at SS and hold
+10.5 ps at FF, shift setup +311.5 ps and hold +10.5 ps; power 438.6 mW;
coverage 99.2% of lines and 98.4% of branches; mutants 96.7% and 90%; DRC
and routing with no violation; read stream 90% of peak. The partition:
setup +52.1 ps, hold +2.4 ps, IR drop 0.119%, coverage 99.3% and 98.2%,
mutants 96.7% and 95%. The record check compares the run with
runs/signoff.csv, which holds run top-signoff-4's figures, and passes.

The SDC audit
-------------

The top's SDC audit searched from one port bit at a time again. Its func
session started at 22:57 and its shift session at 23:02, once the timing
sessions were done, and they went at 102 and 101 bits a minute between
23:12 and 23:17, faster than the 53 and 44 of run top-signoff-4, when a
mutant check of a bench change ran beside them. At 23:26 they had searched
2,731 and 1,832 of the 10,915 bits. As in run top-signoff-4, the ir and
routing checks waited for cores behind the two sessions, and every other
check had ended, so we stopped both sessions at 23:26, and the four checks
that read the audit report that openroad exited. At the better rate the
first passes alone take about 1.8 hours a mode, and the second passes more,
so the audit still needs more than the rest of a session; the four checks
stay 'tool:' rows in signoff/pending.

make's last line was ``9 passed, 2 failed``: the top's target check and the
trunk report, whose misses stand in signoff/pending as top_utilization,
top_outline and clk_fab_insertion. The views were written in part two, so
their manifest names commit 982868b, and the build stamps of every database
matched that checkout's inputs.

Duration and what was not checked
---------------------------------

Part one took 2 h 59 min and part two 1 h 41 min (22:03 to 23:44). Without the stop, the
release would have taken about 3 h 20 min: 1 h 38 min to the partition's
verdict, with the top's layout beside it, about 1 h 40 min for the top's
sign-off up to the audit's stop, and about 5 minutes for the project's own
checks and the views.

Not checked in this release: the SDC audit's four checks at the top (tool),
antennas (the kit has none), a rebuilt Liberty ([[rebuilt]] lists none) and
planted faults ([[fault]] lists none). The kept partition run is judged by
the inputs that its report lists, not by its configuration files, which
are the same in both commits.
