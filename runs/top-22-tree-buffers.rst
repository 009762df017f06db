Top: clock trees without BUFx8, stopped at global route
=======================================================

A clean rebuild by make at 8 threads (build 2) from commit b29eef6, whose
top trees use BUFx12f and BUFx16f only, to bring clk_fab insertion under
350 ps (run top-21 read 361.8 ps).

The floorplan, scan and placement stages gave the same DEF as run top-21,
byte for byte, so the placement stage repeats exactly. After the trees the
flow read setup +1.6 ps and hold +6.5 ps. At global route, before repair,
hold was -33.7 ps, and hold repair added 231 buffers and stopped with
-43.1 ps left at the write data of the register files
(``g_channel[4].u_read_buffer.g_macro[3]``, ``wdata_in[3]``), reporting
that it could not repair all hold checks and moving other cells so that setup fell from +9.2 to -5.6 ps.
That is below the route stage's floor of -20 ps, so the run was stopped
before its detailed route.

The builder gives the register files a tree of their own, which reaches
them ahead of the registers because their data pins need 50 ps of hold and
much of their data comes from registers on the same clock. With larger
buffers only, that tree reached them earlier still, and the read buffers'
write data from the partitions needed more delay than their pin channels
have room for. BUFx8 is back in the trees (commit dfc123b), and clk_fab
insertion stays a listed miss with runs top-18, top-21 and this one as its
attempts:

===============================  ================  =====================
attempt                          run               clk_fab insertion
===============================  ================  =====================
SLVT selectors                   top-18            346.6 ps, routed
same, on another placement       top-21            361.8 ps, routed
trees of BUFx12f and BUFx16f     top-22            351.1 ps after the trees
                                                   (trial in build E);
                                                   hold not repairable
===============================  ================  =====================
