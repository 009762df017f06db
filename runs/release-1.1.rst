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

PARTITION_VERDICT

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

TOP_PARTS

Own checks on build T
---------------------

OWN_CHECKS

Not run
-------

* The top's whole sign-off on the layout of build T, and with it the
  mutant check, coverage and gate-level runs at the top, DRC, LVS and the
  SDC audit.
* The hand-off views of release 1.1.
* ``make signoff`` to its end: its top steps read a layout that the route
  stage did not finish.
