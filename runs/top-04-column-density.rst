Top placement: write-mask ties and logic joined by connection (failed)
=======================================================================

This run went back to regions of one column each and added two changes
from the congestion report and the netlist:

- Synthesis gave the write masks of all 64 macros one tie cell, so one net
  of 4,096 pins crossed every column. Each macro now gets tie cells of its
  own, eight pins each, named under the macro and placed with its channel.
- Logic between a channel's units carries no path in its name, so it fell
  outside every region and its wires ran out of the column. A cell whose
  every neighbour belongs to one channel now joins that channel; nets of
  more than 32 pins and nets on ports decide nothing. 1,359 cells joined.

Result
------

Detailed placement stopped::

  [ERROR DPL-0036] Detailed placement failed, 9948 sites short: fixed cells,
  blockages and regions leave too few where these cells may stand.

Diagnosis
---------

Global placement had filled each channel region to 80% (1,907 um2 of cells
in 2,400 um2 clear of the macros and their halos) before repair. The
buffers that repair adds to a channel's nets join its group, and with the
joined cells the regions overflowed. The next run gives the columns room in
proportion to their logic and removes the hold multiplexers of the tag
entries.
