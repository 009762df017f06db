Top: where the static drop comes from
=====================================

Sign-off read 5.35% on VDD and 5.41% on VSS at the top (top-signoff-1)
against 1.7%. Before the grid is redesigned we wanted to know which part of
it limits, so scripts/grid_study.tcl solves the top's grid with the router's
own drop analysis. It feeds each net at sign-off's bump points
(signoff/aisne_mc.power.toml), takes the platform's wire resistance per
micron at each layer's minimum width and its via resistances (M8 and M9,
which the platform leaves out, take M7's), and each instance's power from a sign-off
run's power/instances.tsv. The register files and the partitions get fixed
powers, as below. It is a design aid, and its figures are not sign-off's.

Run it as::

  make DESIGN=aisne_mc script SCRIPT=scripts/grid_study.tcl STUDY_INPUT=9_eco.odb \
    STUDY_POWER=build/signoff/aisne_mc/power/instances.tsv STUDY_MACRO_W=1.5e-3 \
    STUDY_NETS="VDD VSS" STUDY_DIR=build/grid_study

Register file power
-------------------

Sign-off gave each of the 64 register files 6.50 mW: 5.00 mW from the
kit's Liberty on the workload, plus the 1.5 mW that the limits file adds to
each instance (``macro_mw``). The specification counts each register file at
1.5 mW in all. The register files are 415 mW of the 532 mW that the drop
analysis spreads over the die, and they sit in the north strip.

======================================  ==========  ==========
case (9_eco, both nets)                 VDD drop    VSS drop
======================================  ==========  ==========
sign-off's powers, 6.50 mW a file       5.70%       6.09%
1.5 mW a register file                  3.01%       3.91%
======================================  ==========  ==========

With sign-off's powers the study reads 0.35 and 0.7 points above sign-off's
own figures on the same grid, so it is close but not equal. At 1.5 mW a
register file the worst cells are clk_fab leaf buffers in the register
files' pin channels at y = 227.6 to 227.9 um (x = 449 and 518 um), which
reach the grid over their rails alone, and the drop stays over 1.7%.

Which layer limits
------------------

An earlier pass at the default activity (228 mW, 1.61%) set one layer's
resistance at a time near zero. No layer carries the drop: M7, M8, M9, M5,
M1 and M2 each take 0.2 to 0.25 points of the 1.61%, and every via level
under 0.1. The grid cannot reach 1.7% by widening one layer.

Next
----

- The limit's ``macro_mw`` is added to the Liberty's power, so sign-off
  counts each register file at 6.5 mW, not the specification's 1.5 mW. This
  is listed in signoff/pending.
- The pin channels between the register files need straps of their own down
  to M2, so that cells there do not hang on their rails; the clk_fab leaf
  buffers should not cluster there.
- A new grid means a new route of the top: pdngen's straps are placed
  before the cells.
