mc_channel 05: abstract from the routed partition
=================================================

The partition's LEF and Liberty views were written from the placement until
now. They now come from ``8_final.odb``, with the clock tree built and the
wires extracted, so that the top sees the partition's real clock latency and
clock-to-output. Each corner is still written in a session of its own from
the constraints without their ``set_driving_cell`` lines.

The clock-to-output of ``rret_valid`` shows that each view has its own
corner:

.. list-table::
   :header-rows: 1

   * - view
     - rret_valid clock-to-output, smallest load
   * - mc_channel_fast.lib
     - 187 ps
   * - mc_channel_slow.lib
     - 344 ps

The routed stages were built again for this run after the synthesis script
changed, and gave the same ``8_final.def`` (the same SHA-256) as the run that
was signed off. The GDS is now written without timestamps, so that the same
DEF gives the same file. The decks passed again on this GDS
(``--only decks``: lvs 7 of 7, drc 3 of 3, the same 26,633 stock markers).
