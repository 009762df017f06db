mc_channel 04: fill and GDS
===========================

The first run of the final stage stopped at filler placement::

    [ERROR DPL-0050] No fillers found for LVTN.

The rows hold cells of all three threshold flavours, and the placer fills a
gap only with a filler of the flavour's implant. The fill list had the
regular-Vt fillers alone. We added FILLER and FILLERxp5 of the L and SL
flavours, and the rerun placed 121,181 fillers. Decap cells stay out of the
list, because placed after routing they can break spacing to wires.

After fill, ``check_power_grid`` finds every shape of VDD and VSS connected
(PSM-0040), ``check_antennas`` finds nothing, and the extracted timing is
unchanged (setup +30.4 ps at SS, hold +3.8 ps at FF).

The GDS is streamed from ``8_final.def`` with the kit's layer map and the
kit's cell GDS merged in by name (848 cells, no empty one). Signal pins are
on M3 and M5 (datatype 251, labels on datatype 2) and the supply pins on M6.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - fillers
     - setup WNS at SS
     - hold WNS at FF
   * - fill with R fillers only
     - stopped (DPL-0050)
     - 0
     -
     -
   * - fill with R, L and SL fillers
     - 8_final.odb, .def, .v and .gds
     - 121,181
     - +30.4 ps
     - +3.8 ps
