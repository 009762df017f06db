Top: power grid for the new floorplan
=====================================

The new outline (591.948 x 232.74 um) puts each channel's eight register
files in two abutting rows above its partition, and the ring crosses over
the rows on M6. The grid that the first outline used was a uniform mesh:
M5 and M6 straps every 5.4 um, M7 (0.544 um) every 10.8 um, M8 and M9
(1.6 um) every 21.6 um. Sign-off read 5.35% on VDD and 5.41% on VSS with
it. On the new floorplan the grid study (scripts/grid_study.tcl, as in run
top-14) reads 4.45% and 4.48% with each register file at 5.0 mW, which is
how sign-off now counts them, against 1.8%. Its M6 straps also take 141 of
the 876 M6 tracks over the two rows, where the ring needs 560.

Cause
-----

The register files draw 320 mW in the two rows, 9.7 W/mm2 or 13.9 A/mm2 at
0.7 V (2.9 W/mm2 at the specification's 1.5 mW). The old mesh met them with
one or two thin M5 straps (0.12 um) per file, so the current ran along M5 and
then sideways along M6 to M7 straps whose pitch had no relation to the
columns: 14 of the 64 files had no M7 strap of a net over them. M8 and M9
covered 15% of the area each.

Fix
---

flow/aisne_mc/pdn.tcl now reads the floorplan (column pitch, the two
register-file rows, the gaps between the files of a column) and places the
straps by it. Straps that meet the register files take the kit's power widths
(0.216 um on M5, 0.288 um on M6 and M7), whose via rules draw long cuts that
the study counts as low resistance.

========================  ==================================================
layer                     straps
========================  ==================================================
M1, M2                    rails under every row
M5, core                  0.12 um pairs every 4.896 um (a fifteenth of the
                          column pitch), so every pin channel and gap holds a
                          pair with via stacks down to its rails
M5, register files        three 0.216 um pairs over each file, tapping all
                          18 supply stripes of each net
M6                        three 0.288 um pairs a row, on the thirds of each
                          row (9.36 um)
M7, register files        a 0.288 um pair straight over each of the outer two
                          M5 pairs, so the current goes up the via stacks
M7, core                  one pair in each pin channel, between the pairs and
                          between columns
M7, partitions            six pairs over each partition, so no M6 supply pin
                          carries its current more than about 5 um
M8                        2 um pairs every 6.24 um, 64% metal
M9                        2 um pairs every 6.12 um, a pair centred under each
                          bump column, out to the die's edges
========================  ==================================================

The V6 cut pitch (0.078 um) and the V8 cut pitch (0.114 um) are kept. The
pdn log carries 73 PDN-9520 notes where the long V6 cuts get their own pitch
(0.322 um across a 0.288 um strap, one cut wide). We also tried square cuts
in place of the long ones (``-dont_use_vias`` on the wide-cut rules): the
study read about 0.9 mV more on each rail, so the kit's rules stay.

Bump pitch
----------

Each rail's bumps feed the area 2 x pitch_x x pitch_y, since the two rails
alternate. In the rows a bump therefore carries 13.9 A/mm2 times that area.
With M8, V8 and M9 set to no resistance the study reads 4.69 mV (VDD) and
5.19 mV (VSS), the drop below M8. The rest grows with the current per bump:

=============  ==========  =========  =======  ============  ==========
bumps, um      bumps/rail  area, um2  mA/bump  VDD, VSS      above M8
=============  ==========  =========  =======  ============  ==========
18.36 x 28.08  128         1,031      14.3     7.00, 7.16    2.31, 1.97
21.6 x 26.0    122         1,123      15.6     7.99, 7.46    3.30, 2.27
24.48 x 28.08  96          1,375      19.1     7.97, 8.13    3.28, 2.94
24.48 x 37.44  72          1,833      25.4     9.66, 9.79    4.97, 4.60
36.72 x 28.08  64          2,062      28.6     9.17, 9.59    4.48, 4.40
48.96 x 28.08  48          2,750      38.1     11.20, 11.90  6.51, 6.71
=============  ==========  =========  =======  ============  ==========

(Drops in mV at 5.0 mW a register file, on the floorplan, with M9 aligned
to each bump pitch.) The drop above M8 is 0.14 to 0.21 ohm times the current
per bump. We aim at 1.5% (10.5 mV), to leave sign-off a margin under 1.8%.
Less 5.2 mV below M8 and 0.3 mV for the placed cells, that leaves 5.0 mV,
so at 0.2 ohm a bump may carry 25 mA, or 1,800 um2 per bump. The
specification also keeps each rail's bumps about 37 um apart or closer. We
chose 24.48 x 28.08 um (flow/aisne_mc/settings.mk): 1,375 um2 and 19.1 mA a
bump, each rail's bumps 37.2 um apart on the diagonal, a third of the column
pitch across and the pitch of the register-file rows up the die. Denser bumps
gain little (7.00 mV at 18.36 um), and the grid below M8 then limits.

Results
-------

The study runs as in run top-14 (sheet resistances of the platform, M8 and
M9 at M7's), with cells at their power in top-signoff-2 by name, partitions
at 9.0 mW, and the bumps that scripts/power_sources.tcl makes from each
grid. Figures are per cent of 0.7 V.

================================  ==========  =============  =============
case                              grid        5.0 mW a file  1.5 mW a file
================================  ==========  =============  =============
floorplan                         old         4.45, 4.48     1.34, 1.36
floorplan                         new         1.14, 1.16     0.34, 0.35
placement                         old         4.45, 4.52     1.44, 1.48
placement                         new         1.17, 1.20     0.50, 0.46
newer floorplan, 568.2 x 242.2    new         1.18, 1.26     0.36, 0.38
================================  ==========  =============  =============

(VDD, VSS; the old grid with its bumps at 21.6 x 26 um.) The placement is
the first one of the new die (rows at 159.84 um, pin channels 9.9 um), with
its grid pulled up and built again by this script; 27 mW of its cells match
the power file by name. The newer floorplan has 70.416 um columns; the
script fits it unchanged.

At 5.0 mW the worst points are register files of the upper row
(``g_channel[7].u_read_buffer.g_macro[3]``, 8.2 mV on the placement). At
1.5 mW they are the fabric ports' clock gates and buffers between the
register files of columns 3 to 5 (3.5 mV). With one layer at a time set to
no resistance, VDD at 5.0 mW falls from 7.97 mV to 4.62 (M5), 5.01 (M7),
5.16 (M9), 5.31 (M8) and 6.04 (M6), and by at most 0.34 mV for any via level.

Tracks that the grid takes, where a minimum-width wire on the track would
come closer to a strap or via than the layer's spacing (on the floorplan):

==================================  ==============  ==============
layer, place                        old grid        new grid
==================================  ==============  ==============
M6 over the two rows (876)          141 (16.1%)     78 (8.9%)
M7 over the rows (9,182)            1,281 (14.0%)   1,262 (13.7%)
M7 over the register files (4,176)  547 (13.1%)     824 (19.7%)
M7 over the partition row (9,182)   1,281 (14.0%)   762 (8.3%)
M5 over the register files (5,568)  510 (9.2%)      1,440 (25.9%)
==================================  ==============  ==============

Checks:

- check_power_grid in the flow's pdn stage connects every shape of VDD and
  VSS, on the floorplan, the placement and the newer floorplan.
- Every register file has 54 to 57 via arrays from its M4 pins on each net,
  and every partition 162 from its M6 pins.
- Cut spacing on V2 to V8, computed from the pdn DEF: closest 0.034 um on V4
  and V5 (33 nm needed), 0.046 um on V6 and V7 (45 nm), 0.074 um on V8
  (57 nm). The same count on a grid with the two cut pitches left out finds
  8,240 V6 pairs 34 nm apart, so it does see the fault.

The pdn stage takes 7 s and each study 10 to 20 s (4 threads).

Not checked
-----------

- Sign-off's ir, drc and routing checks on the new grid: there is no routed
  layout of the new die yet. signoff/aisne_mc.power.toml must be made again
  (make signoff/aisne_mc.power.toml) once the top's pdn stage has run with
  the new settings.
- Whether the top routes with the grid's share of M5 and M7 over the
  register files (26% and 20%). We kept three M5 pairs a file rather than
  four, which read 0.1 point better, to leave M5 to the partition's wires.
- The study connects a macro's current to all its pin shapes at once, so it
  sees no resistance along the register files' M4 stripes or the
  partitions' M6 pins. The taps are spaced so that those runs stay short
  (1.4 um and 5.4 um at most).
- Cells that the placement added count 0 W in the study, and the clock
  trees are not built yet.
- The bumps feed one strap each at three points, though a 16 um pad spans
  several M9 straps.
- The track and cut counts come from short scripts of our own that are not
  in the repository; the kit's KLayout deck was not run on the grid.
