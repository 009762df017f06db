Partition: hold at the write-data inputs
========================================

The partition rebuilt from the RTL of commit 24346e3 (4 threads) met setup
but missed hold after detailed routing, at the fetch registers behind
``wbuf_rd_data``::

  Startpoint: wbuf_rd_data[167] (input port clocked by clk_mc)
  Endpoint: u_write_path.fetch_data[167]$_DFF_P_
                         95.3   95.3   clock network delay (propagated)
       1    9.1   18.2   12.0  108.3 v input3846/Y (BUFx3_ASAP7_75t_L)
                  46.9   13.5  121.8 v u_write_path.fetch_data[167]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        114.5  114.5   clock network delay (propagated)
                                -3.8   slack (VIOLATED)

The input delay of these ports had an early bound of 0, and their fetch
registers see the clock about 20 ps after the ports' reference, so each
path needs about 30 ps of its own. Global routing read +8.4 ps, and
detailed routing took the rest. Raising the flow's hold margin did not
help, because the setup repair at global route sped the same input buffers
up (to BUFx4 and BUFx6f in SLVT):

==========================  ===========  ===========  ===========  ==========
hold margin                 global route detailed     setup        area
==========================  ===========  ===========  ===========  ==========
5 ps                        +8.4 ps      -3.8 ps      +42.7 ps     5,914 um2
15 ps                       +15.0 ps     -0.6 ps      +38.6 ps
25 ps                       +25.0 ps     -4.5 ps      +27.6 ps     6,207 um2
5 ps, early bound 100 ps    +8.3 ps      +8.8 ps      +43.5 ps     5,915 um2
==========================  ===========  ===========  ===========  ==========

The write data comes straight from the top's register files, whose outputs
change no earlier than their clock-to-output after the edge: 218 ps in the
kit's model, 196 ps with the top's 10% early derate. An early bound of
100 ps on ``wbuf_rd_data`` (func and shift, SDC and sign-off's port budget)
states that, and the flow's hold margin stays at 5 ps (commit 87f2cdb). The
top's sign-off and flat timing check the real boundary from the register
files' own arcs. The last row is the layout of release 1.1, built again
there byte for byte.
