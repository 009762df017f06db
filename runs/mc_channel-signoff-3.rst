Partition sign-off, third whole run
===================================

``signoff run signoff/mc_channel.toml --record -j 4`` on the partition
rebuilt by make from a clean build at 8 threads, on the RTL of commit 07483ee
(reset recovery) and the bench of commit 0e0f1ad, from the configuration of
commit 9b0ad65. It ran from a separate checkout whose ``build`` led to the
new build, from 04:08 to 05:33, and wrote its figures to runs/signoff.csv.
A second clean rebuild of the partition at 8 threads gave the same
``5_place``, ``6_cts``, ``7_route`` and ``8_final`` DEF and the same final
netlist, byte for byte.

::

  PASS  equiv        5 of 5 items passed
  PASS  slack        30 of 30 items passed
  PASS  sdc          20 of 20 items passed
  PASS  bench        15 of 15 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  goals        0 of 1 items passed
          fail die_area_um2: 9430.3 (at most 9430)
  SIGNOFF FAIL mc_channel (not signed off): 26 passed; failed: goals

=========================  =======================  =======================
figure                     mc_channel-signoff-2     mc_channel-signoff-3
=========================  =======================  =======================
cells at synthesis         32,873                   32,829
die                        64.908 x 145.260 um      64.800 x 145.530 um
setup at SS                +37.4 ps                 +42.4 ps
hold at FF                 +8.1 ps                  +6.9 ps
IR drop                    0.10% (limit 0.3%)       0.10% (limit 0.2%)
bench                      14 of 14                 15 of 15, recovery_timing in
mutants                    86.7% and 80%            96.7% and 95%
coverage                   99.2% and 98.1%          99.3% and 98.2%
read_stream_pct            89                       90
=========================  =======================  =======================

Every check passes but the new die-area goal. The flow draws the partition's
outline from its own cell area (CORE_UTILIZATION and CORE_ASPECT), and the
changed recovery logic moved the netlist enough to give a die of 64.8 x
145.53 um, 1.8 um2 over the outline frozen at RTL freeze. The fix is to give
the partition its frozen outline in its settings, which the top then also
sees through the abstract; the rebuild of the top in this session already
read the new abstract. The survivors are the column timer's reload and a
slot release counted twice, which the command proved equivalent this time.
