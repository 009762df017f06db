Flat timing in shift: the port budget reference
===============================================

Flat timing (``make aisne_mc-flat``) links the routed top of run top-13
(``9_eco``) with the partition's routed netlist and SPEF under each of its
eight instances, and reads the committed SDC of each mode in one session a
corner. Its run on top-13 failed shift hold at both corners, at output ports
only::

  FLAT shift slow hold worst -63.7 ps boundary worst 118.7 ps
  FLAT shift fast hold worst -66.4 ps boundary worst 26.1 ps
  FLAT VERDICT FAIL 2 figures negative

The worst path at FF, as the flat session reports it (shortened)::

  192.9 ^ g_channel[1].u_fabric_port.fab_rsp_tag[4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
  234.6 ^ g_channel[1].u_fabric_port.fab_rsp_tag[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
  261.2 v fab_rsp_tag[12] (out)
          data arrival time 261.2
  317.6 ^ g_channel[3].u_write_buffer.g_macro[1].u_sram.u_macro/rclk (fakeregfile_64x64)
   10.0   clock uncertainty
    0.0   output external delay
          data required time 327.6
  -66.4   slack (VIOLATED)

The ten worst ends were all fab_rsp_tag and fab_rsp_error bits, and the
next outputs (ahb_hrdata) missed by up to 36.4 ps. No path inside the
design missed.

Cause
-----

The shift constraints count every port budget from ``at_mean_arrival
scan_clk``, the register nearest the mean clock arrival at the registers.
Sign-off times the top with each partition as a block and the register
files as macros, and leaves the pins of both out of that mean, so it counts
only the top's own 24,826 registers. At FF it took
``u_ahb_regs.settings_register[226]$_SDFFE_PP0P_/CLK`` as the reference and
read +32.1 ps at fab_rsp_tag[12].

Read flat, the same helper also counted the 57,720 registers of the
partitions and the 128 clock pins of the register files. The partitions see
scan_clk 69.6 ps after the top's registers at FF (117.6 ps at SS), so the
mean rose from 239.7 ps to 288.4 ps, and the pin nearest it was a register
file's read clock. Its late arrival of 317.6 ps then set the hold
requirement of every output. The response registers themselves sit early on
the clk_fab tree (192.9 ps), which is why these ports missed first. The miss
came from the script's reference, not from the layout, so the layout needs
no change.

Fix
---

scripts/flat_load.tcl replaces ``at_mean_arrival`` and
``mean_clock_arrival`` each time the SDC sources the helper while it is
read. The replacements take the mean over the top's own rising-edge
registers, leaving out the partitions' registers, memories, macros, clock
gates and cells that drive a clock, and return the register nearest that
mean. Each report now names its reference, for example at FF::

  port budgets on scan_clk count from u_ahb_regs.settings_register[75]$_SDFFE_PP0P_/CLK,
  nearest the mean arrival at the top's 24826 own registers (239.7 ps)

Sign-off's pin at FF, settings_register[226], has a mean arrival 0.65 ps
from it in the flat session. The trunk report reads the same flat design,
so it takes the same reference.

Results
-------

``make aisne_mc-flat`` at THREADS=4, on the same layouts, 153 s:

============  ======  ==================  ==================
mode, corner  check   before              after
============  ======  ==================  ==================
func, SS      setup   +18.3 (+321.5) ps   +18.0 (+321.5) ps
func, SS      hold    +18.1 (+118.7) ps   +17.9 (+118.7) ps
func, FF      setup   +183.0 (+719.6) ps  +183.0 (+719.6) ps
func, FF      hold    +0.2 (+26.1) ps     +0.3 (+26.1) ps
shift, SS     setup   +199.6 (+5325.3)    +199.6 (+5212.6)
shift, SS     hold    -63.7 (+118.7) ps   +26.1 (+93.8) ps
shift, FF     setup   +557.5 (+5656.9)    +557.5 (+5583.8)
shift, FF     hold    -66.4 (+26.1) ps    +5.1 (+26.1) ps
verdict               FAIL                PASS
============  ======  ==================  ==================

The figure in brackets is the worst boundary path. At fab_rsp_tag[12]:

======  ==========  ========  ========
corner  before      after     sign-off
======  ==========  ========  ========
FF      -66.4 ps    +7.7 ps   +32.1 ps
SS      -63.7 ps    +56.2 ps  +94.0 ps
======  ==========  ========  ========

Shift hold at FF is now set inside the top, at the scan inputs of
g_channel[4].u_fabric_port's tag registers (+5.1 ps), where sign-off reads
+4.8 ps. The input ports' hold moved the other way, from +75.0 ps to
+22.2 ps at FF, since their budget now also counts from the earlier
reference.

A new bad input, tests/cases/flat_timing/aisne_mc.shift.sdc, asks the
response outputs to hold 150 ps past the reference. ``make flat-bad-input``
(THREADS=4, 168 s) saw it fail as it should, with the earlier two cases::

  FLAT shift slow hold worst -93.8 ps boundary worst 93.8 ps
  FLAT shift fast hold worst -142.3 ps boundary worst 26.1 ps
  FLAT VERDICT FAIL 2 figures negative
  FLAT func slow setup worst -619.6 ps boundary worst -328.5 ps  (600 ps clk_mc)

What is open
------------

- Flat timing and sign-off differ at fab_rsp_tag[12] by 24 ps at FF and
  38 ps at SS, with reference pins less than 1 ps apart. Flat timing reads
  the flow's SPEF in the router's timer, and sign-off its own extraction in
  OpenSTA. The difference was not traced further.
- The trunk report on the same layouts now reads enable_setup_other at
  +274.9 ps (+267.7 ps before). Its verdict is unchanged: insertion_clk_fab
  (373.5 ps) and skew_clk_mc (136.2 ps) still fail.
- Flat timing runs the slow and fast corners only, as before.
