Top: the SDC audit with sign-off 1.6d
=====================================

Sign-off's notes for version 1.6d ask for every 'tool:' row to be tried
again. The four checks that read the SDC audit (clocks, sdc, exceptions,
constrained) were run alone on the routed layout of run top-18 (build B),
with the top's whole-run configuration (patience 8)::

  signoff run signoff/aisne_mc.whole.toml --only clocks,sdc,exceptions,constrained -j 2 --out <folder>

It started at 07:03. The timing sessions of both modes and three corners
took until 07:31, and the func mode's audit then searched from one port bit
at a time (``timing/func/SS/audit.tsv``):

=========  ======================  ==========
time       port bits searched      rate
=========  ======================  ==========
07:47      693 of 10,915           43 a minute
07:49      765                     72 a minute
08:06      1,998                   73 a minute
08:10      2,327                   about 60 a minute
=========  ======================  ==========

That is the rate of run top-audit-1 with version 1.3. At it, the func
mode's first pass alone takes about three hours, and with its second pass
and the shift mode the audit needs more than a session. The run was
stopped at 08:10 to free its core for the layout runs, and the four rows
stay 'tool:' rows with this run as their latest evidence.
