Partition sign-off, fourth whole run
====================================

``signoff run signoff/mc_channel.toml --record -j 6`` on the partition
rebuilt by make from a clean build at 8 threads in the frozen outline
(64.908 x 145.260 um), from commit 19ce181. It ran from 06:02 to 06:45.

At 06:11, while the run was in its early checks, an edit to the scan
script (shared by both levels) made the top's make rebuild the partition
from its scan stage. The rebuild wrote the same netlist and Liberty, byte
for byte (compared against copies written at 06:09), so the run's inputs
kept their content. The partition was rebuilt twice more later in the
session from the later scan scripts, again with the same netlist and
Liberty.

::

  PASS  slack        30 of 30 items passed
  PASS  sdc          20 of 20 items passed
  PASS  bench        15 of 15 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  goals        1 of 2 items passed, 0 s
          fail pending/*: nothing fails under the pending row mc_channel:goals: remove the row
  SIGNOFF FAIL mc_channel (not signed off): 26 passed; failed: goals

The die-area goal now passes (9,428.5 um2 against at most 9,430 um2), so
the only failure is the pending row that the outline fix made stale. The
row is removed, and the next whole run is mc_channel-signoff-5.

=========================  =======================  =======================
figure                     mc_channel-signoff-3     mc_channel-signoff-4
=========================  =======================  =======================
die                        64.800 x 145.530 um      64.908 x 145.260 um
setup at SS                +42.4 ps                 +52.1 ps
hold at FF                 +6.9 ps                  +2.4 ps
IR drop, VDD               0.10%                    0.119% (0.834 mV of 0.7 V)
bench                      15 of 15                 15 of 15
mutants                    96.7% and 95%            96.7% and 95%
coverage                   99.3% and 98.2%          99.3% and 98.2%
=========================  =======================  =======================

The two mutant survivors are those of run mc_channel-signoff-3
(rtl/mc_bank_timers.sv line 48 and rtl/mc_request_queue.sv line 270),
which README lists as equivalent by reasoning only.
