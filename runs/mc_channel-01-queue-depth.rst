mc_channel 01: first synthesis and the queue depth
==================================================

The partition was first synthesized and placed at the plan's QUEUE_DEPTH of
32. It came out well above the plan's 24,000 cells, so we moved the depth to
24, the legal value nearest that size, and checked that the sequential read
stream still clears its goal.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - cells (synthesis)
     - registers
     - cell area, synthesis
     - placed cells
     - setup WNS at SS, placed
     - read stream
   * - 32
     - 37,463
     - 7,941
     - 5,336 um2
     - 41,643
     - +23.2 ps
     - 89% (unit bench of the control core)
   * - 24
     - 32,873
     - 7,215
     - 4,708 um2
     - 36,537
     - +41.1 ps
     - 89% (workload run)

The flops sit mostly in the replay tracker (2,675, two lists of 24 entries
for the latencies in flight) and the request queue (1,708). The queue's age
and dependency matrices grow with the square of the depth, which is most of
the 4,600 cells between the two depths.

At 24 entries the queue sees about 20 requests ahead of the stream, which
still covers PRE, tRP, ACT and tRCD of the next bank (about 22 cycles), so
the read stream loses only the command slots of its row commands and of
refresh. The unit bench of the control core gave 89.58% at 24 and 90.15% at
48, and the top bench's workload run prints ``FIGURE read_stream_pct 89``
at 24.

Still over the plan's booking: 32,873 cells against about 24,000 (the
locked bound is 48,000 with 1.5 times allowed). The outline is derived from
the measured area, so the partition is 63.83 x 144.18 um of core at 58%
instead of about 54 x 122 um.

Figures come from the flow's reports ``synth_results.txt``,
``floorplan.txt`` and ``place.summary.txt`` of each run.
