Top sign-off of run top-25, in parts
====================================

The checks of signoff/aisne_mc.whole.toml but the SDC audit and the
function checks that do not read the layout (coverage, mutants), on build
C of run top-25 (commit 2373438), with the partition's run
mc_channel-signoff-7 as its block report (the partition's files are those
of build A, byte for byte)::

  signoff run signoff/aisne_mc.whole.toml --only lock,size,design,bench,equiv,rtl,structure,crossings,placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,electrical,levels,goals,gatesim,frozen,antenna,rebuilt,faults -j 8

It started at 16:59, beside the end of run top-signoff-4 and a CI run.

::

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    10 of 10 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  macros       11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 6 pins over; worst scan_mode_tree_buffer_0_02187/A 0.4319 ns (at most 0.32),
          scan_mode_tree_buffer_0_12188/A 0.4193 ns (at most 0.32)
        fail slew/shift/SS: 6 pins over; worst scan_mode_tree_buffer_0_02187/A 0.4319 ns (at most 0.32)
  PASS  slack        42 of 42 items passed
  PASS  corners      11 of 11 items passed
  PASS  power        4 of 4 items passed
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 3.8319 % (at most 1.8), 26.8 mV at clkbuf_leaf_516__06621_ (304.83, 227.61)
        fail drop/VSS: 3.309 % (at most 1.8), 23.2 mV at clkbuf_5_17__f__06621_ (304.56, 227.88)

  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  levels       1 of 1 items passed
  OPEN  goals        1 of 2 items passed
        fail die_area_um2: 1.487e+05 (at most 1.387e+05)
  SIGNOFF FAIL aisne_mc (not signed off): 20 passed; failed: electrical; open: ir, goals;
    not run: coverage, mutants, clocks, sdc, constrained, exceptions, record

It ended at 18:24. Figures: func setup +33.9 ps at SS and hold +5.6 ps at
FF, shift setup +266.6 ps and hold +5.6 ps; power 438.7 mW; cell area
21,423 um2. The electrical failure is new against run top-signoff-4 on the
layout of run top-23, and made us take the layout change back
(runs/top-25-fab-root-buffer.rst). The drop sits at the same pin channel
as before.
