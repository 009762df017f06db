mc_channel 03: global and detailed routing
==========================================

Global routing runs with a capacity adjustment of 0.25 on M2 to M6, the
clock on M4 to M6, and no permission to leave overflow, so that any overflow
stops the stage. The first route left only soft overflow against the
adjusted capacity::

    [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.

Timing on the global routes dropped setup at SS to +0.5 ps and hold at FF to
-0.6 ps. A second repair of setup and hold on global-route wires, followed
by an incremental global route, brought them to +25.2 ps and +8.6 ps with
238 buffers, 645 resizes and 340 hold buffers. The incremental route ended
without congestion markers, so there is no overflow at the gate before
detailed routing. The stage stops before detailed routing if setup at SS is
below -15 ps or hold at FF below -2 ps.

The kit's technology LEF has no antenna rules, so ``check_antennas`` is run
on global and on detailed routes as a check that must stay at zero, and it
does (ANT-0002 and ANT-0001: 0). Detailed routing on M2 to M6 converged in
six iterations::

    [INFO DRT-0199]   Number of violations = 3846.
    [INFO DRT-0199]   Number of violations = 927.
    [INFO DRT-0199]   Number of violations = 334.
    [INFO DRT-0199]   Number of violations = 141.
    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0199]   Number of violations = 0.

Wire length is 271,781 um (M2 42,847, M3 85,359, M4 48,664, M5 77,248, M6
17,662, nothing on M1 or above M6) with 425,472 vias.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS at SS
     - hold WNS at FF
     - TNS
     - overflow
     - router violations
     - cell area
   * - after the tree (placement wires)
     - +38.1 ps
     - +5.4 ps
     - 0
     -
     -
     - 5,719 um2
   * - first global route
     - +0.5 ps
     - -0.6 ps
     - hold -1.0 ps
     - 0 (11 soft edges)
     -
     - 5,719 um2
   * - after repair on global routes
     - +25.2 ps
     - +8.6 ps
     - 0
     - 0
     -
     - 5,809 um2
   * - detailed route, extracted
     - +30.4 ps
     - +3.8 ps
     - 0
     - 0
     - 0
     - 5,809 um2

The extracted figures use the kit's extraction rules for both corners,
read from one SPEF. Latency after routing is 164 to 207 ps at SS and 93 to
122 ps at FF, with 43 ps of skew (derates included, no CRPR) at SS. The
whole stage took about 1.5 minutes on six threads.
