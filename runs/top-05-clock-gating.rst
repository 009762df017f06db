Top placement: tag clock gates and columns sized to their logic
================================================================

After the failed run before (DPL-0036, regions full), two changes give the
channel columns room:

- Synthesis turns the enables of words of eight bits or more into clock
  gates (``ICGx1``). It gated the 128 tag entries of each fabric port (1,024
  gates, no multiplexer kept). The FIFO entries keep their multiplexers,
  because their paths carry exceptions. The floorplan moves each inferred
  gate's test enable from its tie cell to ``scan_en``, as the RTL gates
  have it, so every gate is open in shift.
- The outline derives the north strip from the channel logic: each column
  must hold one eighth of the top's cells (port buffers excepted) at a
  density of 0.62 outside the macros, their halos, the corridor and the
  port buffer band. The core grows from 240.3 to 248.9 um in height, and
  the top's utilization falls from 51.9% to 46.5%, within the floorplan
  check's limit.

Results
-------

========================  ======================  =====================
figure                    top-02 (last placed)    this run
========================  ======================  =====================
setup WNS                 -219.9 (-471.8) ps      -784.9 (-1333.6) ps
setup TNS                 -11.7 (-127.3) ns       -10.7 (-171.1) ns
failing setup ends        241 (1,179)             96 (1,520)
hold WNS at FF            -32.2 ps                -32.7 ps
global-route overflow     40% of the die          34% of the die
synthesized cells         101,257                 84,670
cell area (scan flops)    16,752 um2              15,711 um2
AO32 cells                16,606                  9,960
channel region fill       80% (before repair)     60% (before repair)
========================  ======================  =====================

Every clk_mc path met. All failing paths but the resets ran inside the
AHB-Lite registers, which had no region and were pulled apart towards the
channels they serve::

  u_ahb_regs.self_refresh_register[6] -> u_ahb_regs.settings_self_refresh[6]   -784.9 ps
  u_ahb_regs.u_status_sync.sync_stage1_q[38] -> ...sync_stage2_q[38]            -572.5 ps
  rst_mc_n -> g_channel[7].u_reset_sync_mc_in_fab (recovery)                    -193.3 ps

The picture showed the registers spread down the channel between columns 0
and 1. The next run gives them a region of their own.

Not checked: the sign-off equivalence of the gated netlist (the proof
treats a clock gate as an enable), and the clock tree that the 1,024 gates
need on clk_fab.
