Top: the register-file grid and the scan_mode tree
===================================================

Trial H3 of run top-27 brought the top's static drop under sign-off's bar,
but VSS read 12.2 mV against the specification's 11.3 mV (1.8% of 0.63 V),
and sign-off's electrical check failed the scan_mode tree, as in runs
top-25 and top-26. This run takes H3 again, on the RTL of release 1.0, with
two changes for those two faults, in two layouts at 6 threads.

Changes
-------

* Grid: H3 (local M5 pairs between register files, M6 pairs 1 um inside
  each row's north edge). In the second layout also the register files'
  M5 straps widened from 0.216 to 0.312 um and an M7 pair over every M5
  pair, not only the outer two. Run 1's drop map put VSS's worst cell at
  the east end of the upper row's north edge, where VDD read only 6.8 mV;
  a layer study on H3 (one layer's resistance near zero at a time) put most
  of VSS's drop on M5 and M7 over the files. Our grid study on run 1's
  placement read VSS 1.47% before and 1.23% after.
* scan_mode tree: its first level splits any cluster wider or taller than
  50 um, the levels above pair up, and its buffers keep their points through
  placement. The worst first-level net is about 94 um, against up to 344 um.
  The clk_mc selector's two select inputs get repeaters at most 80 um apart.
* ECO: the slew loop reads slews again after each pass, skips a driver
  already at the top of its size ladder, and stops when a pass changes
  nothing. Both layouts ended at the BUFx24s without resizing any of them.
* clk_fab's root buffer 3 um east of its selector (as run top-26).

The partition, rebuilt with the shared scan and place scripts, came out byte
for byte as before.

Results
-------

Sign-off in parts (``--only electrical,ir,slack,routing``, runs parts_1 and
parts_2):

=======================================  ==================  ==================
figure                                   run 1 (no file      run 2 (all
                                         straps, tree held   changes)
                                         only in part)
=======================================  ==================  ==================
first global route                       -39.0, -10.7 ps     -39.7, -20.9 ps
global route after repair                -37.7, +3.9 ps      -8.4, +5.4 ps
detailed route                           -6.4, +3.3 ps       +32.0, +4.1 ps
after the ECO                            -6.4, +5.3 ps       +30.7, +5.1 ps
router violations                        0                   0
electrical                               PASS 13 of 13       PASS 13 of 13
slack, func                              +7.3, +4.8 ps, PASS hold -1.0 ps, FAIL
IR VDD                                   1.22%, 8.56 mV      1.20%, 8.38 mV
IR VSS (11.3 mV)                         1.75%, 12.23 mV     1.50%, 10.51 mV
clk_fab insertion                        343.7 ps            353.3 ps
clk_mc skew                              37.7 ps             73.0 ps
=======================================  ==================  ==================

Run 2's hold miss is three endpoints behind ``fab_rsp_ready[3]`` at
``g_channel[3].u_fabric_port.output_valid``: the ECO repaired hold to 5 ps
on its own extraction, and sign-off read the port about 6 ps lower. The ECO
now repairs to 12 ps (``ECO_HOLD_MARGIN``). VSS's worst cells sit at the row
ends beside the die's west and east edges, where both north corners are VDD
bumps, and placement alone moved that spot by about 2 mV between the runs,
so the margin of 0.8 mV is thin. clk_fab insertion moves by about ±5 ps
around its limit with placement.

Taken into the flow by commits 5a4b6bb (grid) and a2470de (tree, ECO,
clk_fab root buffer, select repeaters, ECO hold margin), and laid out again
with the new RTL in release 1.1.
