Partition sign-off: PASS
========================

Two whole runs of ``signoff run signoff/mc_channel.toml -j 4`` on the same
layout (commit e25fe67 for the design and flow of the partition; later
commits changed only the top's scripts, the scan stage's lanes, which the
partition does not use, and the pending list).

- The first, with ``--record`` (``build/signoff/mc_channel_rec``, 89 min),
  passed 26 checks and failed the record alone: it wrote runs/signoff.csv,
  but the pending list still held a row for the record, with nothing left
  under it. A run before it had been stopped after 8 minutes, because the
  partition's GDS had not been built (``make mc_channel-gds``).
- The second (``build/signoff/mc_channel``, 78 min), with the row removed,
  gave SIGNOFF PASS. Its report is the one that the top names as the
  partition's.

Report lines
------------

::

  PASS  slack        30 of 30 items passed
        setup/func/SS  0.037362 ns, u_scheduler.divide_step[0] to u_scheduler.divide_sum[16]
        hold/func/SS   0.022808 ns, wbuf_rd_data[182] to u_write_path.fetch_data[182]
  PASS  clocks       10 of 10 items passed
        port_skew/func/SS/clk_mc  0.0072391 ns (at most 0.0625); slew/func/TT 26.625 ps (at most 60)
  PASS  ir           drop/VSS 0.10086 % (at most 0.3); drop/VDD 0.097857 %
  PASS  coverage     lines 99.245 %, 789 of 795; branches 98.071 %, 305 of 311
  PASS  mutants      all 86.667 %, 26 of 30 caught; control 80 %, 16 of 20 caught
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS mc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Notes that the run printed, and what they leave out:

- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- Equivalence compared with scan_en at 0 and left the scan outputs out; 80
  of 22,084 compare points rest on 20,000 random cycles, not a proof.
- DRC ran on 36 of the die's 105 windows.
- The mutant sample differs from run to run. This run's eight survivors are
  listed in the README's weaknesses; none has a better test yet.
