Partition sign-off, fifth and sixth whole runs
==============================================

Run mc_channel-signoff-5: ``signoff run signoff/mc_channel.toml -j 6`` on
the partition of run top-23's clean rebuild (the same DEF, netlist and GDS
as in run mc_channel-signoff-4), from 08:51 to 09:37::

  PASS  slack        30 of 30 items passed
  PASS  sdc          20 of 20 items passed
  PASS  bench        15 of 15 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        2 of 2 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS mc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its report's input hashes show that the bench read two testbench files
(``tb/aisne_mc_tb.sv``, ``tb/gddr6_channel_model.sv``) with edits that were
being written in the working copy at the time and are not committed. Its
bench, coverage, mutant and gate-level figures are those of run
mc_channel-signoff-4, which read the committed files, and every other check
reads only the layout, RTL and constraints. Run mc_channel-signoff-6 is the
same run from a checkout of the committed files.

=========================  =======================
figure                     mc_channel-signoff-5
=========================  =======================
setup at SS                +52.1 ps
hold at FF                 +2.4 ps
IR drop, VDD               0.119% (0.834 mV of 0.7 V, limit 0.2%)
die                        9,428.5 um2 (goal at most 9,430)
mutants                    96.7% and 95%
coverage                   99.3% and 98.2%
=========================  =======================

Run mc_channel-signoff-6 is the same command from a checkout of commit
afbc148, whose files are all committed (the report's input hashes match
them), from 10:39 to 11:30, with its own output folder, which then took the
place of run 5's as the partition's report for the top::

  PASS  slack        30 of 30 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        1 of 1 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS mc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal run 5's in every row of the table above.
