RTL: reset recovery after the timing of commands before a clk_mc reset
=======================================================================

The bench run ``recovery_timing`` programs tXS 1, read, write and write-CRC
latencies of 2, 6 and 2, tRAS 80, tRC 110, tRP 20, tWR 60 and tRFC 150. It
resets clk_mc alone while the channels stream ACTs, WRs and PREs, one cycle
after a REF of channels 2 and 3. On the RTL before this change it failed with
85 violations in the device models (31 tRAS, 34 tRC, 16 tWR, 4 tRFC)::

  gddr6 channel 2 cycle 2066: tRFC violated: PREA 37 cycles after REF, minimum 150
  gddr6 channel 0 cycle 2066: tRAS violated: PREA to bank 8 67 cycles after ACT, minimum 80
  gddr6 channel 0 cycle 2086: tRC violated: REF to bank 0 105 cycles after ACT, minimum 110
  BENCH FAIL recovery_timing: 14 failures, first: device model of channel 0 reported a violation (7 in all)

Cause
-----

The bank timers are reset with the controller, but the device keeps the
timing of the commands sent before the reset. Reset recovery waited only
``cfg_t_xs + 2 * (cfg_read_latency + cfg_write_latency + cfg_wrcrc_latency)``
cycles before PREA, which covers the PHY's late returns and tXS but none of
the rules between commands. With these settings the wait was 21 cycles, and
PREA went out 36 or 37 cycles after the last command before the reset.

Fix
---

``mc_power_control`` now waits for the longest of tRAS, tRC, tRTP, tWR, tRFC,
tXS, tXP, tFAW, tWTRL, tWTRS, tRTW, the read latency and the write-CRC
latency. Nothing leaves the partition after the first edge of the reset, so
each rule counted from the start of the wait also holds from the last
command, the last write burst and the power-down or self-refresh exit at the
reset. tRC is applied before PREA rather than tRC less tRP before REF, which
costs tRP cycles and saves a subtractor. tRRD and tCCD are shorter than the
recovery itself.

A four-bit step walks through the thirteen settings, one a cycle, and a
setting at least as long as what remains of the wait reloads the wait
counter, which shrinks from ten bits to eight. The bank timers, the
scheduler's pick and the other timing loops are unchanged. The new path from
the step through the setting select and the compare to the counter keeps
292 ps of slack at synthesis, so it needs no pipeline register::

  u_power_control.recover_step[1] -> u_power_control.wait_count[1]   +291.6 ps (ideal clock)

A first version of the fix covered only the rules on PREA and REF. With every
other setting short, tFAW at 63 and the last ACTs just before the reset, an
ACT after the recovery then came 61 cycles after the fourth ACT before it,
which is why tFAW, tWTRL, tWTRS and tRTW were added.

The Reset recovery section of the specification gives the rules and the
exact PREA cycle, and the interface notes on a clk_mc reset say what the wait
covers.

Results
-------

=============================================  ====================  ====================
figure                                         before                after
=============================================  ====================  ====================
``recovery_timing``                            FAIL, 85 violations   PASS
PREA after the last command before the reset   36 to 37 cycles       170 to 171 cycles
REF after the last command before the reset    56 to 57 cycles       190 to 191 cycles
PREA after settings at power-up, reset values  184 cycles            130 cycles
the other eleven bench runs                    11 of 11 pass         11 of 11 pass
``read_stream_pct`` (``workload``)             89                    90
partition cells at synthesis                   32,873                32,829
partition registers                            7,215                 7,217
partition cell area                            4,708.5 um2           4,711.5 um2
``mc_power_control`` synthesized alone         225 cells             250 cells
clk_mc by the synthesis estimate               met, 1 ps to spare    met, 0 ps to spare
worst path into the wait counter               +352.9 ps             +291.6 ps
worst path by ideal clocks                     -55.5 ps              -129.7 ps
=============================================  ====================  ====================

The unit grows by 25 cells and 4.1 um2, and the partition by 3.0 um2. The
partition's cell count falls because synthesis builds the untouched logic a
little differently, and so do its worst paths by ideal clocks. They run from
``rst_mc_n`` into the scheduler's batch registers after the change and
through the scheduler's divider before it, none through the changed unit.
Those figures are before any repair and take wires by fan-out alone, and the
synthesis estimate of the layout meets the clock in both. The power-up
recovery is shorter because the latencies are no longer added to tXS (120),
and the throughput window of ``workload`` starts 69 ns earlier.

Each of the thirteen settings was also made the longest in turn, in a copy of
the testbench, with the command that needs it sent just before the reset
(ACT, RD, WR, REF, power-down, self-refresh, four ACTs to other banks) and new
reads and writes right after the recovery. All fifteen cases pass, and the
PREA cycle matched the specification's count in each. Before the change, the
tRAS, tRC, tWR and tRFC cases failed.

Not checked
-----------

- The cases above are not runs of the bench. Its runs make only tRFC
  (``recovery_timing``) and tXS (every other run) the longest rule, so a
  mutant that drops any other setting from the wait would survive.
- The layout was not rebuilt, so the slacks above are synthesis figures.
- The wait reads the settings sent after the reset. A timing register
  changed without a COMMIT before the reset is used as it stands, and the
  specification asks that it be no shorter than the setting that the channel
  ran with.
