Top: clk_fab's root buffer east of its selector
===============================================

Run top-25 put clk_fab's root buffer 2 um below its selector and closed
clk_fab insertion (341.7 ps), but sign-off's electrical check then failed six
inputs of the scan_mode tree's first level (run top-signoff-5). This run
puts the buffer 3 um east of the selector instead, in the selector's own
row, away from the port buffers and the scan_mode tree's root, which stand
west of it. It is a trial on build A's placement at 3 threads (build E,
19:03 to 19:23). The change is commit c45ae67, taken back by commit
4646930.

=====================================  ==================  ==================
figure                                 build A (top-23)    this run
=====================================  ==================  ==================
clk_fab latency at the clock stage     286.2 to 403.1 ps   277.7 to 389.5 ps
first global route                     -49.2, -7.8 ps      -45.1, -7.1 ps
global route after repair              +3.3, +4.9 ps       -23.7, +5.1 ps
detailed route                         +33.4, +4.8 ps      +25.2, +6.9 ps
after the ECO                          +33.3, +7.1 ps      +25.4, +6.9 ps
clk_fab insertion, routed              361.8 ps            348.1 ps
clk_fab skew                           42.2 ps             49.0 ps
clk_mc skew, taps                      50.9, 1.7 ps        52.5, 2.1 ps
trunk report                           one miss            PASS, ten items
=====================================  ==================  ==================

(Setup at SS and hold at FF from the flow's own reports, clock figures from
``make aisne_mc-trunk``.)

Sign-off's electrical check alone on this layout
(``signoff run signoff/aisne_mc.toml --only electrical``, run partsE)
failed again, in every mode and corner::

  fail slew/func/SS: 6 pins over; worst scan_mode_tree_buffer_0_02187/A 0.4542 ns (at most 0.32),
    scan_mode_tree_buffer_0_12188/A 0.4408 ns (at most 0.32)

The six pins are the four inputs of the scan_mode tree's first level, the
output of its root inverter ``_12150_`` and the clk_mc selector's select
input ``_12154_/A1`` (0.335 ns at SS). The root is an INVx4 in build A and an
INVx2 here, as repair after the clock tree sized it. The ECO's slew round
then sized two first-level buffers up (BUFx10 to BUFx24 and BUFx16f) for
their own loads, which added to the root's load, and the round did not read
the root's slew again. The selector's select input hangs at the end of a
210 um wire from one of those buffers, and reads 0.279 ns in build A, so
it is close to the limit in either layout.

The same pins failed in run top-signoff-5, so the failure there most likely
came from the ECO's single slew pass rather than from where the root buffer
stood. Trial H of run top-27 carries an ECO that reads the slews again after
each pass of sizing. The select input's long wire is a weakness of the
scan_mode tree in every layout so far: its driver is already a BUFx24, and
no size of it shortens the wire.
