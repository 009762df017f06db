Release 1.1: the mended RTL laid out again
==========================================

Release 1.1 lays both levels out again from the mended RTL of
runs/rtl-mends-after-1.0.rst, with the register-file grid and the scan_mode
tree of run top-28. It was started as ``make signoff`` at 8 threads from an
empty build folder, three times, and the third start is the release's
partition. It did not reach the end: the top's layout stopped before
detailed routing, and the top's whole sign-off was not run in this session.

Starts
------

=============  ========  ====================================================
commit         started   how it ended
=============  ========  ====================================================
6d166da        19:16     stopped at 19:46: sign-off's design check, in a CI
                         run beside it, failed the reset synchronizer's
                         simulation-only start value (rtl/tool_switches)
85a3386        19:46     stopped at 20:44: the partition's sign-off failed
                         electrical (port_buffers at ``wbuf_rd_data[193]``,
                         whose port buffer setup repair had taken out); every
                         other check that had ended passed, slack among them
f2227f8        20:52     the partition's sign-off ran to its verdict (below);
                         the top's route stage stopped at global route with
                         setup -55.7 ps against its floor of -40 ps, on ring
                         outputs
=============  ========  ====================================================

The third start's checkout was moved to commit e85c192 at 20:55, before any
step read the changed files: that commit changes only the pending list (the
top's IR row taken off) and CI's floorplan target.

Partition
---------

The partition of commit f2227f8 (REPAIR_KEEP_BUFFERS on, the early bound
of 100 ps on ``wbuf_rd_data``) reads +40.0 ps setup at SS and +7.6 ps hold
at FF in the flow's final report, 5,934 um2, 59.7% at the scan stage in the
target check. Its layout came out byte for byte the same in three builds
(the release's, the trial of the route change below, and the trial before
it).

Its whole sign-off (20:54 to 22:11, ``-j 4``) ended SIGNOFF FAIL with 27
checks passed and one failed::

  PASS  slack        30 of 30 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  record       17 of 20 items passed
        fail cell_area_um2: 5887.6, recorded as 5725.1 (within 115)
        fail synth_cells: 33767, recorded as 32829 (within 657)
        fail wire_length_um: 3.0259e+05, recorded as 2.7425e+05 (within 5.48e+03)
  SIGNOFF FAIL mc_channel (not signed off): 27 passed; failed: record

Setup +45.6 ps at SS and hold +7.6 ps at FF, IR drop 0.112% (0.786 mV),
power 9.21 mW, coverage 99.6% of lines and 98.9% of branches, mutants
93.3% and 90% in control logic, bench 15 of 15 and gate level 24 of 24.
The record check compares the run's figures with runs/signoff.csv, which
still held release 1.0's. Commit 6e61ce9 brings the file to this run's
figures, and a second whole run of the partition, on the same layout, was
started at 22:14; it had not ended when this record was written.

Top
---

The top's first setup round on global routes stopped at -55.7 ps on ring
outputs of the ring stage, whose clock arrives about 95 ps after the mean of
the fabric port registers; the same flow with the partition of commit
85a3386 had reached -23.5 ps and routed at +10.0 ps. Commit 12c50ac adds a
second setup-only round on the repaired routes while setup misses. On a
copy of the release's build folder at that commit (build T), the partition
came out byte for byte the same and the top routed:

==========================  ================  ===================
stage                       setup at SS       hold at FF
==========================  ================  ===================
first global route          -85.6 ps          -36.8 ps
after the first round       -55.7 ps          +1.0 ps
after the second round      -29.7 ps          +0.8 ps
detailed route              -32.0 ps          +2.1 ps
after the ECO               -33.1 ps          +9.3 ps
==========================  ================  ===================

The detailed route ends with no router violation. Seven endpoints miss
setup, the worst at the AHB-Lite read data registers
(``ahb_haddr[6]`` to ``u_ahb_regs.ahb_hrdata[19]``, -33.1 ps): the path
starts 400 ps into the cycle at the port budget and carries two hold
buffers at its input and two at its end, which the hold repair put there
for the port's early bound of 0.

Sign-off in parts on build T (``--only slack,electrical,routing``, run
parts_t1, at commit 12c50ac)::

  PASS  electrical   13 of 13 items passed
  PASS  routing      6 of 6 items passed
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.041782 ns (at least 0), ahb_haddr[6] to u_ahb_regs.ahb_hrdata[19]$_DFFE_PP_/D; 8 of 61808 endpoints miss, by 0.1124 ns in all

Synthesis of the top already estimated clk_fab 84 ps short on this path
(66 ps in a synthesis of the reset change alone, 21 ps before it), so the
reset change most likely lengthened the AHB-Lite read path, which the
layout then could not recover. Sign-off's ir check on build T (run
parts_t1_ir, with the partition's power from its first whole run) passes:
worst drop 8.86 mV on VDD and 9.03 mV on VSS (1.27% and 1.29% of 0.7 V),
under the specification's 11.3 mV.

Own checks on build T
---------------------

================================  ============================================
check                             result
================================  ============================================
trunk report                      FAIL 1 of 10: clk_fab insertion 359.5 ps;
                                  clk_fab skew 77.7 ps and clk_mc skew 71.7 ps
                                  with the register files counted, taps 2.1 ps,
                                  gated share 93.0%
flat timing                       FAIL: func setup -46.9 ps at SS; hold
                                  +7.6 ps at FF; shift passes
target check, partition           PASS 2 of 2: 59.7% at the scan stage, SLVT
                                  3.3%
target check, top                 FAIL 2 of 4: utilization 44.6%, outline
                                  2.22:1 (both listed misses)
scan shift                        PASS: 4 of 4 and 36 of 36 chains, bad input
                                  rejected
four-state simulation             PASS on the RTL of commit 85a3386, bad input
                                  rejected
reset check                       PASS, bad input rejected
floorplan check (CI)              FAIL: partition utilization 61.9% at
                                  placement against 61%
================================  ============================================

Not run
-------

* The top's whole sign-off on the layout of build T, and with it the
  mutant check, coverage and gate-level runs at the top, DRC, LVS and the
  SDC audit.
* The hand-off views of release 1.1.
* ``make signoff`` to its end: its top steps read a layout that the route
  stage did not finish.
