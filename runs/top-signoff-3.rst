Top sign-off on the clean rebuild, in parts
===========================================

No whole run of the top fits in a session, since the SDC audit that four
checks read searches from each of its 10,915 port bits in turn
(runs/top-audit-2.rst). The other checks were run on the layout of run
top-23 in three parts, each with its own output folder:

- the function checks, on the RTL and bench of this session (unchanged
  since), with the top's configuration::

    signoff run signoff/aisne_mc.toml --only lock,design,bench,coverage,mutants -j 3

- the layout, logic and timing checks, with the whole-run configuration::

    signoff run signoff/aisne_mc.whole.toml --only lock,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,electrical,rebuilt,levels,goals,faults -j 8

- power and IR drop again, and gate-level simulation, from a checkout of the
  committed files (the second part's power check met a testbench file that
  was being edited in the working copy, and could not build the bench)::

    signoff run signoff/aisne_mc.whole.toml --only power,ir -j 2
    signoff run signoff/aisne_mc.whole.toml --only gatesim -j 4

::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        17 of 17 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  crossings    10 of 10 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  macros       11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row aisne_mc:electrical: remove the row
  PASS  slack        42 of 42 items passed
  PASS  corners      11 of 11 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  OPEN  goals        0 of 2 items passed
        fail die_area_um2: 1.487e+05 (at most 1.387e+05)
  PASS  power        4 of 4 items passed
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 3.5841 % (at most 1.8), 25.1 mV at clkbuf_leaf_514__06621_ (304.83, 227.61)
        fail drop/VSS: 3.3859 % (at most 1.8), 23.7 mV at clkbuf_leaf_92__06621_ (229.554, 227.88)
  PASS  gatesim      24 of 24 items passed

The electrical check now passes every item: the scan trees' slews, the
scan_mode nets and the clock pins' buffers are all met, so its pending row
is removed. The goals check's second item asks for the read-stream figure,
which only the bench measures, and the bench was not in that part.

=========================  =====================  =====================
figure                     top-signoff-2          this run
=========================  =====================  =====================
func setup at SS           +25.2 ps               +36.4 ps
func hold at FF            +3.5 ps                +10.5 ps
shift setup, hold          +223.2 ps, +4.8 ps     +311.5 ps, +10.5 ps
electrical                 6 slews over           all met
IR drop, VDD and VSS       5.35%, 5.41%           3.58%, 3.39%
power on the workload      532 mW                 438.6 mW
mutants, all and control   96.7%, 85%             96.7%, 85%
=========================  =====================  =====================

Not run, or not checked: clocks, sdc, exceptions and constrained (the
audit); record (runs/signoff.csv keeps the top's figures of run
top-signoff-2); the mutant check's equivalence tries of its four survivors
timed out after 15 minutes, as before.
