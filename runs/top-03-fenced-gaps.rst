Top placement: wider regions and a ring region (rejected)
==========================================================

The channel regions were 80% full before any buffer was added, so this run
widened each region by half the channel on either side (all but the middle
one), put the ring stage in a 50 um box at the middle of the corridor, and
gave the regional gate an enable register of its own
(``regional_enable``, beside the gate in the south strip) so that
``channel_enable`` serves only the logic in the north.

Results
-------

========================  =====================  =====================
figure                    before                 after
========================  =====================  =====================
setup WNS                 -219.9 (-471.8) ps     -533.4 (-1060.3) ps
setup TNS                 -11.7 (-127.3) ns      -33.4 (-285.4) ns
failing setup ends        241 (1,179)            342 (1,936)
hold WNS at FF            -32.2 ps               -32.0 ps
========================  =====================  =====================

The regional gate's enable paths met. Three new kinds of path failed::

  u_ahb_regs.settings[20] -> g_channel[1].u_gate_control.settings_copy[20]   -442.7 ps
  u_ring_stage.ring_out[191] -> ring_out[191]                                -254.4 ps
  g_channel[7].u_channel (rret_data) -> g_channel[7].u_read_buffer macro     -339.6 ps

Diagnosis
---------

A region is a fence in the placer: no cell outside the group may stand in
it. A probe box over the middle channel of a placed layout stopped the
detailed placer with DPL-0036 (1,743 sites short). The buffers that
placement puts on wires between the partition, the macros and the ports
belong to no group, so once the channels between columns were fenced they
had to stand far away, and the AHB-Lite registers lost the room they had
used. The ring box fixed the stage at the middle, where both of its wires
are 285 um long; left free, the placer had found better places bit by bit.

The regional enable register is kept. The wider regions and the ring box
are taken back.
