mc_channel sign-off 1: first whole run on the routed partition
==============================================================

The first whole sign-off of the partition ran on ``8_final.def`` and
``8_final.gds`` from the flow through fill (runs 02 to 04), with
``signoff run signoff/mc_channel.toml --out build/signoff/mc_channel_full -j 4``.
It took 77 minutes, most of it in the gate-level simulations, mutants,
crossings and equivalence. The configuration was not changed: the workload,
the supply feed over the partition's M6 pins and the empty macro list all
stand as committed. The verdict::

    SIGNOFF FAIL mc_channel (not signed off): 25 passed; failed: gatesim, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every layout, timing and deck check passed. The two failures are a
functional one and a missing record.

Gate-level simulation
---------------------

All 22 items fail, the synthesized and the routed netlist alike, so the
layout did not bring them in. Each test is run from random start states
(``seed1`` to ``seed3``) and from all ones::

    FAIL  gatesim      0 of 22 items passed, 3979 s
      fail synth/test=workload: fails from seed2, seed3, ones: %Error: mc_fabric_port.sv:574: Assertion failed in aisne_mc_tb.dut.g_channel[6].u_fabric_port: 'assert' failed.
      fail synth/test=power: fails from seed1, seed2, seed3, ones: BENCH FAIL power: 8 failures, first: channel 0: no REF seen after its self-refresh exit
      fail final/test=workload: fails from seed2, seed3, ones: %Error: mc_fabric_port.sv:574: Assertion failed in aisne_mc_tb.dut.g_channel[6].u_fabric_port: 'assert' failed.

Three causes show in the logs:

- With seed2 and seed3 an assertion of the top's fabric port fires at 1 ns,
  before the bench has applied reset. The assertion is qualified by the
  port's own reset, which comes up random.
- From all ones, the device model flags the DFI outputs in cycle 0
  (``dfi_cmd 15``, ``dfi_cke_n 1`` before ``dfi_init_complete``), again
  before reset.
- The ``power`` test also fails from seed1, where the other tests pass:
  no refresh follows the self-refresh exit on any channel. A register on
  that path probably takes its start value without a reset.

None of these is a layout matter. They go to the owners of the RTL and the
bench.

Record
------

::

    ERROR record       0 of 1 items passed, 0 s
      error run: runs/signoff.csv has no row for mc_channel: run once with --record, and commit it

No run has been recorded yet. The row should be written by a run with
``--record`` once the gate-level simulations pass, and then committed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow (8_final, extracted)
   * - setup WNS, func, SS / TT / FF
     - +37.4 / +137.4 / +173.0 ps
     - +30.4 ps (SS)
   * - hold WNS, func, FF / TT / SS
     - +8.1 / +15.8 / +22.8 ps
     - +3.8 ps (FF)
   * - setup WNS, shift, SS
     - +5.44 ns
     -
   * - TNS
     - 0
     - 0
   * - clock latency at SS, skew, clock slew
     - 186 ps, 13 ps, 26.6 ps
     - 164 to 207 ps
   * - port skew
     - 7.2 ps
     -
   * - placed cells, cell area, utilization
     - 38,001, 5,762 um2, 63.1%
     - 5,809 um2, 63%
   * - router violations, DRC, LVS
     - 0, 0 (26,633 stock markers), pass
     - 0
   * - wire length, vias
     - 271,781 um, 425,472
     - same
   * - power (workload), static IR drop
     - 9.0 mW, 0.10% (0.71 mV) against 0.3%
     -

Not checked here: DRC ran on 36 of the die's 105 windows, which is the
command's own sampling. Equivalence and the RTL check held ``scan_en`` at 0,
and the scan outputs were not compared. Eight mutants survived (listed in the
report), which the mutant check still passes at 86.7%.
