Top: whole sign-off of build R2 with the SDC audit run to its end (top-signoff-7)
================================================================================

``signoff run signoff/aisne_mc.whole.toml -j 8`` (version 1.6d, patience 8)
on the top of build R2 (runs/top-30-grid-halo.rst), at commit 6c2e7b0, from
05:04 to 08:52 (13,630 s). The commit takes the four 'tool:' rows of the
SDC audit off the pending list, so that the audit is judged on its own
result. Nothing that the layout reads has changed since build R2 was laid
out (commit de2c7a5). Beside it ran the test command (runs ci-5 and ci-6),
the grid study of run grid-r2, the function checks of the partition (run
part_bench9) and the layouts of trial top-31, each in its own build folder.

Verdict::

  SIGNOFF FAIL aisne_mc (not signed off): 27 passed; failed: record; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults

* ``record`` 16 of 17: "4 figures are not in runs/signoff.csv (--record
  writes them): excepted_endpoints, exceptions, max_delays_ns,
  timed_endpoints". These are the audit's figures, which no earlier run had
  measured, because every earlier audit was stopped by hand. They are now
  in runs/signoff.csv from this run (commit 1535519): 103,324 timed
  endpoints, 22 exceptions over 34,985 endpoints, and max delays of
  1.0 ns. All 13 figures that were recorded match. A whole run takes four
  hours, so the record check was not run again in this session.
* ``levels`` (open): the partition's report says OPEN, for its die-area
  goal.
* ``goals`` (open): the die, 150,404 um2 against 138,700 um2; the read
  stream goal passes at 90%.

The SDC audit
-------------

The audit ran 12,724 s and passed all four checks that read it::

  PASS  exceptions   3 of 3 items passed, 12716 s
        note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/aisne_mc.shift.sdc:62, constraints/aisne_mc.shift.sdc:70
  PASS  clocks       13 of 13 items passed, 12717 s
  PASS  constrained  19 of 19 items passed, 12717 s
        note: timed by set_max_delay alone, with no port budget: rst_fab_n, rst_mc_n
  PASS  sdc          22 of 22 items passed, 12724 s

The two false paths of the shift mode that the note names are the scan
flops' D pins and the partitions' data inputs; the scan shift simulation,
which shifts every chain with the functional inputs unknown, stands for
them, as the shift SDC says. The audit searched from each of 10,913 port
bits in two passes a mode, one process a mode:

=========================  ==============  ==============
pass                       func            shift
=========================  ==============  ==============
first pass                 05:53 to 07:05  05:53 to 07:17
second pass                07:06 to 08:36  07:17 to 07:53
slowest rate               about 60 bits a minute (dfi_rddata, ring ports)
fastest rate               about 310 bits a minute
=========================  ==============  ==============

The routing check waited for the audit's cores and ended last, at
13,630 s.

Key lines
---------

::

  PASS  equiv        6 of 6 items passed, 621 s
  PASS  bench        17 of 17 items passed, 637 s
  PASS  crossings    10 of 10 items passed, 731 s
  PASS  coverage     3 of 3 items passed, 762 s
  PASS  grid         7 of 7 items passed, 1809 s
  PASS  gatesim      24 of 24 items passed, 2602 s
  PASS  power        4 of 4 items passed, 2812 s
  PASS  electrical   13 of 13 items passed, 2871 s
  PASS  slack        36 of 36 items passed, 2875 s
  PASS  mutants      2 of 2 items passed, 3838 s
  PASS  drc          3 of 3 items passed, 4457 s
          note: the deck ran on 314 of the die's 1566 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 10316 s
  PASS  lvs          7 of 7 items passed, 13026 s
  PASS  routing      6 of 6 items passed, 13630 s

From its report: func setup +19.2 ps at SS and hold +11.3 ps at FF, shift
hold +11.3 ps at FF; IR drop 1.35% on VDD (9.46 mV) and 1.76% on VSS
(12.3 mV), over the specification's 11.3 mV (runs/top-grid-r2.rst); clock
slew 46.5 ps of 60 ps; port skew 21.3 ps on clk_fab and 8.8 ps on clk_mc at
SS; worst slew 0.3095 ns of 0.32 ns at a scan_mode tree buffer; power
437.4 mW at TT; lines 99.2% and branches 98.6% covered; equivalence of
5,283 outputs and 24,824 registers' next states with the synthesized
netlist; gate level 24 of 24 from four start states.

The run's bench is that of commit 6c2e7b0. Its mutant check lists
survivors 0, 92, 102 and 109 (96.7% of all, 85% in control), the same as
top-signoff-6. The bench that catches 0 and 109 came later (commits
99329c6 and 5fac132): on it the test command's mutant check counts 30 of
30 and 18 of 20, survivors 92 and 102 (run ci-6,
runs/mutant-survivors-2.rst).
