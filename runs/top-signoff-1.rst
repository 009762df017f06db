Top sign-off, first whole run
=============================

``signoff run signoff/aisne_mc.toml --record -j 2`` on the routed and filled
top of run top-12 (``build/signoff/aisne_mc``), with the partition's PASS
run as its block report. Two earlier starts were lost: the first stopped
because the netlist reader met nets named as their tie cells (fixed in the
final stage, commit a099b81), and the second, at ``-j 3``, was killed for
memory while a CI run went on beside it; the mutants' proofs of this design
take about 13 GB each, and up to 22 GB.

The run took over two and a half hours. The lines below are those that it
had printed when this record was written; the checks not listed were still
running.

::

  PASS  lock         2 of 2 items passed
  OPEN  size         1 of 2 items passed
        fail cells: 85045 cells (at most 48000), buffers and ties aside; 32000 planned
  PASS  design       14 of 14 items passed
  FAIL  structure    4 of 6 items passed
        fail constant_output: 1 constant outputs not listed under [[allow]]: ahb_hresp
        fail unread_input: 35 unread inputs not listed under [[allow]]: ahb_haddr[0], ahb_haddr[10] ...
  PASS  rtl          6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  crossings    9 of 10 items passed
        fail unlisted/func: 12 crossings with no [[crossing]] entry
  PASS  macros       11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 5.3504 % (at most 1.7), 37.5 mV at g_channel[7].u_read_buffer.g_macro[1].u_sram.u_macro (564.052, 178.08)
        fail drop/VSS: 5.4076 % (at most 1.7), 37.9 mV at g_channel[7].u_read_buffer.g_macro[3].u_sram.u_macro (564.052, 214.08)
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 131 pins over; worst _13910_/A 1.842 ns (at most 0.32)
        fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_fab, clk_mc
  FAIL  slack        39 of 42 items passed
        fail hold/shift/FF: -0.035171 ns, scan_in[14] to g_channel[3].u_channel/scan_in[2]; 23 of 30856 endpoints miss
  PASS  corners      11 of 11 items passed
  PASS  gatesim      22 of 22 items passed

The worst slack in each of sign-off's timing reports: func setup +24.2 ps
at SS, func hold +1.4 ps at FF; shift setup +222.6 ps, shift hold -35.2 ps
at FF.

Diagnosis and next steps
------------------------

- structure: the register port decodes address bits 7:2 and ignores hprot
  and hburst, and it never answers with an error, so ahb_hresp is tied to
  OKAY. Both are by the interface; they need [[allow]] entries with that
  reason.
- crossings: the entries were written before the resets were synchronized
  per channel and before the settings word went out through two copies.
  Two rounds of the run's own drafts are now in the configuration, not yet
  run.
- ir: the drop is at the register files of the east column, at 1.5 mW each.
  The macro grid joins their M4 pins to the M5 straps only, and the M5 and
  M6 straps over the macro rows are thin. The grid there and the bump
  pitch have to be designed from this figure, as review row R10 expected.
- electrical: scan_mode's inverted net feeds the clock selectors, so repair
  treats it as a clock and leaves its 131 loads across the die unbuffered;
  it needs a tree like the scan enable's. The clock pins need a buffer
  between port and selector.
- slack: shift hold from the scan ports into the partitions' chains, which
  the flow's func repair does not see; the ECO's shift round is the fix.
