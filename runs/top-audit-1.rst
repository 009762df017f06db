Top: the SDC audit, tried again
===============================

Run top-signoff-2 stopped the sign-off command's SDC audit after 45 minutes,
at about 1,700 of the top's 10,915 port bits, because its time-out of
180 minutes could not be met. The four checks that read it (clocks, sdc,
exceptions, constrained) are 'tool:' rows. This run tried them again on the
same layout (top-13, ``build/aisne_mc/9_eco.*``), alone::

  signoff run signoff/aisne_mc.toml --only sdc,clocks,exceptions,constrained -j 2 --out build/signoff/audit-1

with ``patience = 8`` in the configuration, so that every time-out was eight
hours. It started at 00:56, at the start of the session, and ran beside the
session's other work (placements and routes at 8 threads, a partition
sign-off at 4).

The command first times each mode and corner (func and shift at SS and TT,
about 25 minutes), then runs one audit session for a mode on one core. The
func session started at 01:35 and searched from each port bit twice, in a
first pass and a second one. Its table (``timing/func/SS/audit.tsv``) shows
the progress:

=========  ======================================  ==================
time       bits done                               rate
=========  ======================================  ==================
02:05      751 of the first pass                   25 a minute
02:28      1,800                                   46 a minute
03:51      9,843                                   97 a minute
04:05      10,872, the first pass ends             about 70 a minute
05:25      2,186 of the second pass                27 a minute
=========  ======================================  ==================

The rate follows the ports: the AHB-Lite and fabric inputs, whose cones are
large, go at 25 to 45 bits a minute, and the DFI read data into the
partitions at about 100. At the second pass's rate the func mode alone
needs about eight hours, and the shift session had not started when the
session ended, so the run gave no verdict. The four checks stay 'tool:'
rows: a whole run of the top needs about a session for each mode's audit,
more than one session holds. The early runs in CI, which audit each bus
once, judge each mode's constraints.
