Top placement: the same scripts on rebuilt partition abstracts
===============================================================

These two runs repeat top-08 through ``make aisne_mc-place`` and
``make aisne_mc-picture`` with no change to the top's design or settings
(two comments were reworded). The partition was rebuilt in between, because
the synthesis script had changed and the partition's own abstract script
had moved on, and its views were written twice within a few minutes. Each
run of the top therefore synthesized against slightly different views of
the partition.

Results
-------

========================  =====================  =====================  =====================
figure                    top-08                 first rebuild          second rebuild
========================  =====================  =====================  =====================
setup WNS                 -32.2 (-259.9) ps      -228.6 (-627.6) ps     -18.5 (-271.4) ps
setup TNS                 -0.08 (-46.1) ns       -1.6 (-54.3) ns        -0.03 (-26.9) ns
failing setup ends        9 (729)                23 (1,102)             5 (464)
worst clk_mc setup        +140.9 (+87.6) ps      +82.5 (+61.6) ps       +89.7 (+22.0) ps
settings crossing         +373.1 (+179.1) ps     +233.5 (+98.2) ps      +260.2 (+70.2) ps
worst clk_fab setup       -32.2 (-259.9) ps      -208.3 (-521.5) ps     -18.5 (-271.4) ps
asynchronous resets       +187.3 (-66.1) ps      -228.6 (-627.6) ps     +151.0 (-26.2) ps
hold WNS at FF            -30.3 ps               -29.4 ps               -30.1 ps
global-route overflow     28%, worst 355%        28%, worst 365%        28%, worst 368%
synthesized cells         85,282                 not kept               85,160
========================  =====================  =====================  =====================

The second rebuild is the layout now in the build folder. Every path inside
a column, and the settings crossing, meets in all three. What moves from
run to run are the wires that cross half the die:

- ``rst_mc_n`` to the reset synchronizers of columns 6 and 7, bounded to
  1000 ps as an asynchronous reset, which in the first rebuild missed by
  229 ps: one net of 34 reset pins across the die, which placement buffered
  as a chain of some 30 buffers;
- the ring outputs, whose worst was -208 ps in the first rebuild and
  -18.5 ps in the second.

These nets moved by up to 400 ps between placements that differ only in the
partition's views, so their figures are luck of the buffering, not margin.
The placement stage repairs them only for slew and capacitance. They need
timing repair on the placed wires, or buffer trees that the floorplan
builds for the reset and ring nets.
