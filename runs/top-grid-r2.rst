Top: where build R2's VSS drop comes from (grid-r2)
===================================================

Sign-off's ir check passes on build R2 at 1.35% on VDD and 1.76% on VSS of
0.7 V (run top_ir), but 12.3 mV on VSS is over the specification's budget
of 11.3 mV for the top (1.8% of 0.63 V). The specification counts each
register file at 1.5 mW and sign-off at its Liberty power, so we first
asked whether the count explains the miss. The grid study
(scripts/grid_study.tcl, a design aid whose figures are not sign-off's) ran
on build R2's ECO database with run top_ir's instance powers, once with
each register file at 1.5 mW and once at sign-off's 6.5 mW::

  make DESIGN=aisne_mc THREADS=2 script SCRIPT=scripts/grid_study.tcl STUDY_INPUT=9_eco.odb \
    STUDY_POWER=<top_ir>/power/instances.tsv STUDY_MACRO_W=1.5e-3 \
    STUDY_NETS="VDD VSS" STUDY_DIR=build/grid_study_r2_1p5

=======================  ==============  ==============  ===================
case                     VDD drop        VSS drop        worst VSS cell
=======================  ==============  ==============  ===================
study, 1.5 mW a file     1.34%           1.96% (13.7 mV) clkbuf_leaf_140
study, 6.5 mW a file     1.68%           2.09% (14.7 mV) clkbuf_leaf_140
sign-off (top_ir)        1.35%           1.76% (12.3 mV) a clk_fab leaf buffer
=======================  ==============  ==============  ===================

The study reads about 0.3 points above sign-off on VSS, as it did on
earlier grids. The count of the register files moves VSS by 0.13 points
only, so the miss is not theirs: at the specification's count sign-off
would read about 11.4 mV, still over 11.3 mV.

The worst cells are clk_fab leaf buffers in the two top rows of channel
7's north strip. A script on the database lists eleven of them within
15 um (x = 530.6 to 549.0 um, y = 255.15 and 255.42 um), BUFx12f and
BUFx8, each driving five or six ICGx8DC clock gates (or 35 flops) whose
centroid lies 2 to 17 um to the south::

  clkbuf_leaf_140__06603_ BUFx12f_ASAP7_75t_SL at 541.57 255.15 drives 6 sinks centroid 542.4 243.4
  clkbuf_leaf_143__06603_ BUFx12f_ASAP7_75t_SL at 542.43 255.42 drives 6 sinks centroid 541.9 252.0
  clkbuf_leaf_142__06603_ BUFx12f_ASAP7_75t_SL at 542.54 255.15 drives 6 sinks centroid 542.4 248.5
  clkbuf_leaf_404__06603_ BUFx12f_ASAP7_75t_SL at 540.49 255.42 drives 35 sinks centroid 541.8 239.0

Their VSS current reaches the grid over 0.12 um M5 straps 4.8 um apart and
the strip's only M6 VSS strap, at y = 253.0 um, 2.4 um to the south; the
first M7 VSS strap stands at x = 544.2 um.

Two cures are open for the next layout, and neither was tried here,
because either changes the layout that the whole sign-off of this session
judges:

* keep the clock tree's buffers out of the strip's top rows, so that the
  leaves stand beside their clock gates, or
* run local M5 pairs up to the die's north edge in each channel's
  fabric-side column, as the register-file rows have them.

The item stays open as ``top_ir_budget`` in signoff/pending.
