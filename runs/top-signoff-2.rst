Top sign-off, second whole run
==============================

``signoff run signoff/aisne_mc.toml --record -j 8`` on the ECO's layout
of run top-13 (``build/aisne_mc/9_eco.def`` and ``.gds``), from the
configuration of commit d58dad1, with the partition's PASS run as its block
report. It started at 20:38, ended at 23:05 and is the first whole run of the
top to end. It wrote its figures to runs/signoff.csv.

The mutants' two proofs took about 19 GB each beside the sign-off process's
own 10 GB, more than the machine's 48 GB, so the run had 64 GB of swap file
beside it and used up to 23 GB of it for about ten minutes.

::

  PASS  lock         2 of 2 items passed
  OPEN  size         1 of 2 items passed
        fail cells: 85045 cells (at most 48000), buffers and ties aside; 32000 planned
  PASS  design       14 of 14 items passed
  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  crossings    10 of 10 items passed
  PASS  placement    4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 6 pins over; worst scan_enable_buffer_0_12321233/A 0.3375 ns (at most 0.32)
  PASS  slack        42 of 42 items passed
  PASS  corners      11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  macros       11 of 11 items passed
  PASS  drc          3 of 3 items passed
  ERROR sdc          0 of 1 items passed
  ERROR exceptions   0 of 1 items passed
  ERROR constrained  0 of 1 items passed
  ERROR clocks       0 of 1 items passed
        error run: openroad exited with -15: no output; see .../timing/func/SS/audit.log
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 5.3504 % (at most 1.7), 37.5 mV at g_channel[7].u_read_buffer.g_macro[1].u_sram.u_macro
        fail drop/VSS: 5.4076 % (at most 1.7), 37.9 mV at g_channel[7].u_read_buffer.g_macro[3].u_sram.u_macro
  PASS  routing      6 of 6 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF FAIL aisne_mc (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions;
    open: size, ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The SDC audit
-------------

The clocks, sdc, exceptions and constrained checks read one audit session
for each mode, which runs a timing search from each of the top's 10,915
port bits in turn. Both sessions started at 21:46 and 21:53 and ran on one
core each. After 45 minutes the shift session had reached 1,660 bits and
the func session 1,763, that is 37 and 46 bits a minute, so each needed
four to five hours in all, past its time-out of 180 minutes (60, tripled by the
run's patience of 3), which would have ended them at 00:46 and 00:53 with
the same failure. The IR drop of VSS and the routing check waited for free
cores behind them, and started once they were stopped. We stopped both sessions at 22:39, so those four checks
report that openroad exited with -15. This is the command's own search,
which an early run does once for each bus and a whole run once for each
bit; it is listed as a 'tool:' row in signoff/pending, and the SDC of each
mode was last judged by the early runs in CI.

The worst slack in each report: func setup +25.2 ps at SS and hold +3.5 ps
at FF; shift setup +223.2 ps at SS and hold +4.8 ps at FF. Mutants: 96.7%
of all (29 of 30) and 85% in control logic (17 of 20). Power 532.0 mW, of
which 487.0 mW is in the macros: 64 register files at 6.5 mW and eight
partitions at 9.0 mW (runs/top-14-grid-study.rst).

What changed since top-signoff-1
--------------------------------

========================  ==========================================  ==========================================
check                     top-signoff-1 (top-12, 8_final)              top-signoff-2 (top-13, 9_eco)
========================  ==========================================  ==========================================
structure                 FAIL, AHB-Lite inputs not listed             PASS, 35 inputs and ahb_hresp under [[allow]]
crossings                 FAIL, 12 crossings without an entry          PASS, 10 of 10
slack                     FAIL, shift hold -35.2 ps at FF              PASS, 42 of 42
electrical                FAIL, slew 1.84 ns, clock pins unbuffered    OPEN, slew 0.3375 ns on 6 pins at SS
ir                        FAIL, 5.35% and 5.41%                        OPEN, 5.35% and 5.41% (grid unchanged)
drc                       not reached                                  PASS, 302 of 1,508 windows
mutants                   not reached                                  PASS, 29 of 30 and 17 of 20
========================  ==========================================  ==========================================

The electrical misses are the inputs of the scan enable tree's first level
(scan_enable_buffer_0_*), 0.3375 ns at SS against 0.32 ns, where the
router's timing reads about 0.30 ns. The mutants' four survivors and the
IR drop are discussed in runs/top-13-eco.rst and runs/top-14-grid-study.rst.
