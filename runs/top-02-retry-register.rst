Top placement: retry events registered at the AHB-Lite registers
=================================================================

The worst clk_fab paths of the previous run ran from each channel's
``retry_error`` register across half the die into the error counters and on
to the read data register::

  g_channel[0].u_fabric_port.retry_error[1] -> u_ahb_regs.ahb_hrdata[5]   -213.1 ps

Change
------

``mc_ahb_regs`` takes the sixteen retry events into a register of its own
(``retry_event``) before the counters and the interrupt status add them. A
retry is then counted one clk_fab cycle later, still at least two cycles
before its response can leave the fabric port. All eleven bench runs pass.

Results
-------

========================  =====================  =====================
figure                    before                 after
========================  =====================  =====================
setup WNS                 -213.1 (-471.5) ps     -219.9 (-471.8) ps
setup TNS                 -6.0 (-98.9) ns        -11.7 (-127.3) ns
failing setup ends        120 (920)              241 (1,179)
hold WNS at FF            -32.1 ps               -32.2 ps
global-route overflow     39% of the die         40% of the die
========================  =====================  =====================

The retry paths are gone from the list. The worst clk_fab path is now a
ring output (-59 ps), and the worst overall is the regional gate's enable::

  g_channel[1].u_gate_control.channel_enable -> u_regional_gate.u_icg/ENA  -219.9 ps

``channel_enable`` sat beside its gate in the south strip but also fed the
entry tracker in the north, and the repair tree ran north first and came
back south to the gate (1.3 ns of buffers).
