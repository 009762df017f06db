mc_channel 02: clock tree and repair behind it
==============================================

The tree is built on the placed partition (QUEUE_DEPTH 24) with low-Vt
buffers (BUFx4, BUFx8, BUFx12) and a skew bound of 40 ps, which leaves
20 ps of the partition's 60 ps for routing. Clock wires are estimated on
M5, because the platform's default estimate (51 ohm/um) is about 2.7 times
what M5 gives and would make the builder add levels. The constraints are
read again once the tree is built, so that the port budgets count from the
mean clock arrival at the registers.

The tree has 293 buffers over 7,215 sinks, five levels at most, and the
builder reports::

    [INFO CTS-0901]  Latency 197.0 - 205.3 ps, skew 8.3 ps, largest slew at a register 35.3 ps, wire 8214 um
    [WARNING CTS-0927] clk_mc reaches a clock gate or divider 96.7 ps before its last register.

The early arrival at the unit clock gates is expected: a gate sits one level
up in the tree, and its enable check has a whole cycle less its own
latency. It shows as 147 ps of setup "skew" in ``report_clock_skew``,
which is the gating check and not register skew.

Hold at the fast corner fell from -0.9 ps to -26 ps once the clocks were
propagated (9.7 ns TNS over 505 ends), since the skew between registers
and the 5% derates on the clock paths now count. A repair of setup and hold
in one call, with a hold margin of 5 ps, cured it with 985 hold buffers.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS at SS
     - setup TNS
     - hold WNS at FF
     - hold TNS
     - cell area
     - utilization
   * - placed (placement wires)
     - +41.1 ps
     - 0
     - -0.9 ps
     - -0.9 ps
     - 5,571 um2
     - 61%
   * - tree built, before repair
     - +12.5 ps
     - 0
     - -26.1 ps
     - -9,674 ps
     - 5,627 um2
     - 61%
   * - after repair and legalization
     - +38.1 ps
     - 0
     - +5.4 ps
     - 0
     - 5,719 um2
     - 62%

Latency from ``report_clock_latency`` (derates included) is 164 to 207 ps
at SS and 93 to 122 ps at FF, inside the partition's budget of about
200 ps with the late derate. Skew with derates and without CRPR is 43 ps
at SS.

Figures come from ``cts_tree.summary.txt``, ``cts.summary.txt`` and
``cts.clock.txt``. Hold at SS and setup at FF were not reported by the
stage and are left to sign-off.
