Top placement: channel regions and channel resets
==================================================

Before this run the top missed setup by far after placement. Its worst
paths were long wires through repeater chains, because the placer spread
every channel's logic over the whole north strip and the reset fan-out came
from one synchronizer at the middle of the die::

  u_reset_sync_mc.sync_stage2 -> g_channel[6].u_entry_tracker.req_addr[16]   -740.7 ps
  u_memory_ready_sync.sync_stage2 -> g_channel[5].u_fabric_port.ready_q     -513.6 ps
  g_channel[3].u_fabric_port.release_q_data[8] -> ...group_many[12]          -406.7 ps

The synthesized netlist kept hierarchical names on registers only, so the
channel logic could not be held in its column.

Changes
-------

- Synthesis builds each channel unit apart (fabric port, crossing FIFOs,
  entry tracker, gate control) and writes the netlist flat with the unit's
  path in every cell name. The partition's synthesis is unchanged.
- The FIFO exceptions in the func constraints find the entries under either
  name (``unit/storage`` inside synthesis, ``unit.storage`` in the flat
  netlist). They cover the same registers as before.
- The floorplan puts each channel's cells into a region over its own column,
  north of its partition, leaving out the channels between columns, the
  ring corridor and a band under the north edge for the port buffers.
- Each channel synchronizes both resets for itself (``mc_reset_sync`` and
  ``mc_sync`` in its generate block). The AHB-Lite registers keep their own.

Results
-------

Setup at SS on placement wires, and on global-route wires in brackets.

========================  =====================  =====================
figure                    before                 after
========================  =====================  =====================
setup WNS                 -740.7 (-1266.0) ps    -213.1 (-471.5) ps
setup TNS                 -273.6 (-951.7) ns     -6.0 (-98.9) ns
failing setup ends        1,940 (5,138)          120 (920)
hold WNS at FF            -32.6 ps               -32.1 ps
global-route overflow     45% of the die         39% of the die
synthesized cells         99,223                 101,257
placed cells              188,660                169,830
========================  =====================  =====================

The worst path is now ``g_channel[0].u_fabric_port.retry_error[1]`` to
``u_ahb_regs.ahb_hrdata[5]`` (-213 ps): 500 ps of wire from channel 0 to the
middle, then the error counter's increment.

All eleven bench runs pass on the changed RTL. The hold misses are the
macros' write pins at FF, left to hold repair after the clock tree.
