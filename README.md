# Aisne-MC

Aisne-MC is the GDDR6 memory controller of an inference accelerator. It serves
four GDDR6 devices as eight independent 16-bit channels at 12.8 Gbps, one
32-byte BL16 burst per channel per clk_mc cycle at peak (204.8 GB/s in all),
and is implemented in ASAP7 for 800 MHz on clk_mc at the SS corner (0.63 V,
100 C). One hardened partition, `mc_channel`, is placed eight times in a row
along the south edge of the top, `aisne_mc`, whose north strip holds 64
two-clock register files as write and read buffers, the fabric ports and the
AHB-Lite register port.

![Routed top level](doc/aisne_mc_route.png)

*The routed and filled top after the ECO of run top-23, its cells coloured
by unit (`make aisne_mc-picture PICTURE_STAGE=9_eco`, reduced by
`make doc/aisne_mc_route.png`): eight partitions along the south edge above
the clk_mc trunk, each channel's eight register files in two rows above its
partition with the ring's corridor between the rows, each channel's fabric
port (green) in the north strip over its own column, its command FIFO
(yellow) between its register files, and the AHB-Lite registers (orange) in
the middle channel from the first register-file row up.*

**State: release 1.0 (commit 18f1eff, resumed at commit 982868b) is not
signed off: the partition is, the top is not.** Release 1.0 is `make
signoff` from a clean checkout with an empty build folder
(runs/release-1.0.rst). It rebuilt both levels to GDS at 8 threads with the
layout of run top-23, byte for byte that of build A (run top-signoff-4). The
partition's sign-off gave SIGNOFF PASS. The top's sign-off ended SIGNOFF
OPEN: every check passed but static IR drop, the die-area goal and the four
checks that read the command's SDC audit, which needs more than a session
at the top and was stopped. Of the project's own checks, the top's target
check fails utilization (44.6% against 52%) and outline (2.22:1 against
about 2.5:1), and the trunk report fails clk_fab insertion (361.8 ps against
350 ps); the rest pass, and make's last line reads 9 passed, 2 failed. Every
miss is in `signoff/pending`. Later commits add records and the pending
rows' new attempts only, and two layout trials that were taken back, so
the layout at the head is that of the release.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| sustained row-hit read stream | at least 85% of peak | 90% | bench run `workload`, release 1.0 |
| QUEUE_DEPTH | 24 to 48, planned 32 | 24, nearest the planned 24,000 cells | runs/mc_channel-01-queue-depth.rst |
| partition cells | about 24,000 (bound 48,000) | 32,829 at synthesis | release 1.0 |
| top cells | bound 170,000 | 85,433 counted by sign-off | release 1.0, `size` |
| partition setup and hold, extracted, SS and FF | no negative slack | +52.1 ps, +2.4 ps | release 1.0 |
| top setup and hold, extracted | no negative slack | estimate: func +36.4 ps at SS, +10.5 ps at FF; shift +311.5 ps and +10.5 ps | release 1.0, `slack` 42 of 42 |
| flat timing across the hierarchy, func | no negative slack | estimate: setup +28.3 ps at SS, hold +9.5 ps at FF (boundary paths +295.1 and +21.6 ps) | release 1.0, `make aisne_mc-flat` |
| flat timing, shift | no negative slack | estimate: hold +9.5 ps at FF, +32.8 ps at SS | release 1.0, `make aisne_mc-flat` |
| partition utilization | 58% | 58.6% at the scan stage | `make mc_channel-targets` in release 1.0 |
| top utilization | 52% | 44.6% of the placeable area (miss); a 52.5% die met no timing | `make aisne_mc-targets` in release 1.0, top-15 |
| outline | about 2.5:1, die at most 138,700 um2 | 2.22:1, die 574.29 x 258.93 um, 148,700 um2 (miss) | `make aisne_mc-targets` and `goals` in release 1.0 |
| channels between partitions | at most 12 um | 7.24 um | `make aisne_mc-targets` in release 1.0 |
| SLVT share | at most 32% of cells | 1.3% partition, 9.5% top | `make mc_channel-targets` and `make aisne_mc-targets` in release 1.0 |
| clk_mc tap arrivals | within 25 ps (plan 20) | 1.7 ps | `make aisne_mc-trunk` in release 1.0 |
| clk_mc insertion to every sink | at most 600 ps | 421.8 ps top, 407.4 ps partitions | `make aisne_mc-trunk` in release 1.0 |
| clk_mc skew | 100 ps block-wide, 80 ps in a partition | 50.9 ps, 13.0 ps | `make aisne_mc-trunk` in release 1.0 |
| clk_fab insertion and skew | 350 ps, 80 ps | 361.8 ps (miss), 42.2 ps | `make aisne_mc-trunk` in release 1.0 |
| clk_mc flops behind a regional gate | at least 85% | 93.0% (57,736 of 62,096) | `make aisne_mc-trunk` in release 1.0 |
| regional gate enables | meet setup | +394.3 ps; other gates +349.4 ps | `make aisne_mc-trunk` in release 1.0 |
| static IR drop | 0.2% partition, 1.8% top, each register file at 1.5 mW | 0.119% partition; top 3.58% and 3.39% at sign-off's count (miss), 3.40% and 3.36% in our grid study at 1.5 mW (miss) | release 1.0; grid study on build A, the same layout |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | partition and top pass | release 1.0 |
| DRC and LVS | clean | partition clean; top DRC (302 of 1,508 windows), LVS and routing clean | release 1.0 |
| bench runs on RTL and netlists | all pass | partition 15 of 15 and gate level 24 of 24; top 17 of 17 on RTL and gate level 24 of 24 | release 1.0 |
| coverage | 90% of lines and branches | partition 99.3% and 98.2%; top 99.2% and 98.4% | release 1.0 |
| mutants caught | 85% of all, 70% in control | partition 96.7% and 95%; top 96.7% and 90% | release 1.0 |
| equivalence, routed netlists against RTL | proved | partition 5 of 5, top 6 of 6 | release 1.0 |
| scan shift through every chain | all chains | 4 of 4 (partition), 36 of 36 (top) | scan shift in release 1.0 |
| no unknown control output after reset | none | none, from all-X and two random starts | four-state simulation in release 1.0 |
| hand-off views read back | all | 22 of 22 | `make views-check` in release 1.0 |

Figures marked as estimates rest on the register file's typical-only
timing model (doc/integration.rst, section Estimates).

## RTL freeze

The RTL is frozen at commit 3f574e6 (runs/rtl-freeze.rst), with the reset
recovery change of runs/rtl-reset-recovery.rst since. The outline that both
levels were routed in is:

| item | size |
|---|---|
| partition | 64.908 x 145.260 um |
| top die | 574.29 x 258.93 um (2.22:1), core 569.97 x 254.61 um |
| channels between partitions | 7.236 um, on a pitch of 72.144 um |
| south strip (clk_mc trunk) | 8.0 um |
| gap above the partitions | 8.74 um |
| register file rows | two rows of 28 um with an 8 um corridor for the ring |
| north strip | 28.6 um, with a 3 um band of port buffers under the north edge |

It gives 58.6% in the partition and 44.6% of the top's placeable area, at
2.22:1. A die at 52.5% and 2.35:1 was placed seven times in three
arrangements and met no timing (runs/top-15-floorplan.rst).

## What is closed and what is open

Closed:

- The specification with its interface and design review, the Murphi models
  of the replay and ordering rules, the RTL at full size, and the
  self-checking bench with every run passing, coverage and mutants above
  their bars, in CI.
- Reset recovery after a clk_mc reset alone outlasts every timing rule of the
  commands sent before the reset (runs/rtl-reset-recovery.rst), shown by the
  `recovery_timing` run, which now also catches the lost reset of a bank's
  ACT timer (a mutant survivor of run top-signoff-3).
- The partition from RTL to GDS with its abstract in its frozen outline:
  SIGNOFF PASS in whole runs mc_channel-signoff-6 and -7 and in release
  1.0; every rebuild since gave the same DEF, netlist and GDS, the
  release's included.
- The top from RTL to GDS with eight partitions and 64 register files,
  rebuilt by make from an empty build through its ECO stage at 8 threads,
  in build A and again in release 1.0 with the same DEF, netlist, database
  and GDS byte for byte; builds at 4 and 8 threads of one trial commit also
  agreed (run top-25). The detailed route ends with no violation.
- Release 1.0: `make signoff` from a clean checkout, recorded in
  runs/release-1.0.rst, with the partition signed off and the top's whole
  sign-off run ending SIGNOFF OPEN with every failing item in
  `signoff/pending` (as in run top-signoff-4).
- clk_mc skew 50.9 ps block-wide, taps within 1.7 ps, and the trunk report's
  other items but clk_fab insertion.
- Slew: the scan trees' repeaters are built in chains in the scan stage and
  held at their points, and sign-off's electrical check passes at the top.
- Top timing in sign-off, flat timing at SS and FF in both modes, scan
  shift through all 36 chains and the four-state simulation, each in
  release 1.0.
- The hand-off views of both levels (`make views`), read back 22 of 22
  (`make views-check`) in release 1.0, and the integration notes
  (doc/integration.rst).

Open, each in `signoff/pending` with its figure:

- Static IR drop at the top: 3.58% on VDD and 3.39% on VSS against 1.8%
  (run top-signoff-4), worst at clk_fab tree buffers gathered at the north
  ends of the upper register-file row's pin channels, whose current reaches
  M6 through thin M5 straps and single-cut via stacks. A grid with M5 pairs
  2.45 um apart and an M6 pair along each row's north edge reads 1.49% and
  1.67% in our grid study, but its via stacks congested the gap above the
  partitions, and its route stopped at global route (run top-24). Our grid
  study at the specification's 1.5 mW a register file reads 3.40% and 3.36%
  on the layout of run top-23, so the miss is not how the register files
  are counted. A fourth grid keeps the denser M5 to the register-file rows
  and moves the M6 pairs to each row's north edge instead of adding pairs:
  1.53% and 1.61% in the grid study, a route with no violation at +13.5 ps
  and +5.0 ps, and the trunk report passing (run top-27, trial H3, commit
  768893b). Sign-off's checks in parts on it (run top-signoff-6) read
  1.26% and 1.74% of 0.7 V, which passes sign-off's ir check, though VSS's
  12.2 mV is still over the specification's 11.3 mV; slack and routing
  pass, but
  the electrical check fails three loads of a scan_mode tree buffer whose
  wire is too long for any size of it (0.37 ns), as the same tree failed
  in runs top-25 and top-26. It was taken back until that tree is mended
  and a whole sign-off run judges it.
- The top's utilization (44.6% against 52%), outline (2.22:1 against about
  2.5:1) and die-area goal (148,700 against 138,700 um2). A die of
  137,610 um2 at 52.5% was placed seven times in three arrangements and met
  no timing (runs/top-15-floorplan.rst).
- clocks, sdc, exceptions and constrained at the top: the command's SDC audit
  searches from each of the top's 10,915 port bits in turn, at 44 to 53 bits
  a minute in run top-signoff-4, and needs more than a session
  (runs/top-signoff-4.rst, runs/top-audit-1.rst). These stand as 'tool:'
  rows; the early runs in CI judge each mode's constraints.
- clk_fab insertion, 361.8 ps against 350 ps. With the tree's root buffer
  beside the selector it read 341.7 ps (run top-25), and east of it
  348.1 ps (run top-26), but each time sign-off's electrical check failed
  the scan_mode tree's root and first level at up to 0.45 ns of slew, so
  both changes were taken back. The cause is the ECO's single slew pass,
  which sized the first level up without reading the root's slew again;
  trial H3 carries an ECO that reads it again. A clk_fab trunk along the
  north strip stopped at global route on scan hold (run top-24). Trial H3
  of run top-27 reads 347.3 ps with the clock stage unchanged, a margin of
  2.7 ps that the grid's new placement gave.

## Known weaknesses

- For two clock edges of a power-up reset a domain runs on its start state,
  until its reset synchronizer passes the reset on. The bench and the
  four-state bench hold the design's assertions off over that time, and the
  four-state simulation checks the outputs only after it.
- When an older failed command of a replay list still waits for its replay,
  a later failure of that list is offered about half a cycle later for each
  finished entry between them. The interface exempts this case, and the
  pipeline model leaves the head's lag out.
- The REF after a self-refresh exit comes before new traffic with no cycle
  to spare: it rests on the top raising `pwr_refresh_due` in the cycle after
  `pwr_self_refresh` falls, which the specification states.
- The hit cap bounds runs of consecutive column commands to one bank only.
  A miss can wait for as long as hits to its bank alternate with hits to
  other banks, since each command to another bank lifts the cap.
- The top's whole sign-off needs more memory than the machine's 48 GB while
  its mutant proofs run (processes of about 19 GB each beside the command's
  own 10 GB); run top-signoff-4 had up to 19 GB of swap in use.
- Of the mutant check's six survivors (runs/mutant-survivors.rst), the
  bench now catches the top's lost reset of a bank's ACT timer, which
  sign-off's mutant check no longer lists (run top-signoff-4), and a formal
  proof shows the top's lost reset of the
  tracker's empty flag equivalent. Three stay open because a proof that each
  needs is undecided after 3,000 s: the partition's column timer reload
  (which also rests on the interface's rule that DRAM timings are committed
  only while the channel holds no request), the partition's slot release
  counted twice, and the top's check of read list entry 14. The top's
  repeated rebuild report changes only the release FIFOs' contents and
  timing, which no rule of the interface bounds, and has neither a test nor
  a proof.
- The bench cannot override QUEUE_DEPTH, so the watermark extremes of review
  row R1 run only at the chosen depth of 24.
- Equivalence is proved with scan_en at 0 and the scan outputs left out; 80
  of the partition's 22,084 compare points rest on 20,000 random cycles.
- ASAP7 has no LVS deck: sign-off traces the GDS's metal and vias to the
  cells' pins.
- The scan shift and four-state simulations run without delays, so shift
  hold rests on sign-off's and flat timing alone.
- Flat timing renames the partition instances in copies of the top's
  netlist and SPEF, because the router's SPEF reader finds no instance name
  that holds brackets.
- The data of an error response is undefined at the port, so no test sees
  whether the read buffer was written for it.
- CI took 21 minutes against its 20-minute aim in a clean checkout of
  commit 1dad5f6 with an empty HOME on an otherwise idle machine (function
  step 1,262 s, beside the layout steps in about 7.5 minutes). The function
  step sets the time, and its mutant check waits out two proofs of about
  19 GB each. A first try of that check failed (yosys found no
  mutated.json), most likely because a stopped earlier try of ours still
  wrote into the same folder; it did not recur in the second try.
- clk_fab insertion moved by 15 ps between the placements of runs top-18
  and top-21 with the same clock stage.
- Build A's files could not be compared byte for byte with run top-23's,
  whose builds are gone; its flow timing, trunk report and sign-off figures
  equal run top-23's.
- Run mc_channel-signoff-7 ran in a checkout that had no lock folder beside
  it, so its lock check compared nothing; runs mc_channel-signoff-6 and
  top-signoff-4 and both levels in release 1.0 compared the lock and passed.
- Release 1.0's first part stopped when the machine's disk filled up with
  our own layout trials in other build folders (runs top-26 and top-27).
  It went on with `SIGNOFF_KEEP`, which kept the partition's sign-off
  because every input that its report lists was unchanged. The sign-off
  configuration is not among those inputs: the kept run rests on commits
  18f1eff and 982868b having the same configuration files, which they have
  (the second changes only the Makefile).
- The route stage's repairs take very different courses on small changes:
  trial H2 of run top-27, whose inputs differ from H3's only in some supply
  vias, passed through -1,094 ps of setup and -571 ps of hold in its
  repairs before it ended at +6.9 ps. One trial shows no margin.
- The clk_mc selector's select input hangs at the end of a 210 um wire from
  the scan_mode tree's first level and reads 0.279 ns against 0.32 ns in
  release 1.0 (0.335 ns in run top-26); it needs a repeater.
- Build stamps hash each stage's scripts, settings and inputs but not the
  make recipes, so a change to the ECO's rounds in the Makefile needs the
  stage's checkpoint removed by hand.

## Using the repository

The sign-off command `signoff` (version 1.6 or later) must be installed: it is
the project's sign-off, and nothing here replaces it. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs,
are listed in [tools/README.rst](tools/README.rst).

- `bash .ci/run` is the test command: the bench on the RTL with coverage and
  mutants, which runs beside the rest, the partition through placement with
  its checks, the equivalence proof, early sign-off of both levels and the
  floorplan check.
- `make signoff` builds both levels from the RTL to GDS and runs the sign-off
  command on each (the top through signoff/aisne_mc.whole.toml, which raises
  every time-out eight times for its SDC audit), then the project's own
  checks: the target check
  (`make mc_channel-targets`, `make aisne_mc-targets`), the scan shift
  simulation (`make -f tools/scan_shift.mk scan-shift`), the four-state reset
  simulation (`make -f tools/four_state.mk four-state`), flat timing across
  the hierarchy (`make aisne_mc-flat`) and the trunk report
  (`make aisne_mc-trunk`), and last writes the hand-off views and reads
  them back. The partition's sign-off runs beside the top's layout. The
  top's sign-off alone takes over an hour at `-j 8` before its SDC audit,
  which must be stopped by hand, and needs swap beside the machine's
  48 GB and about 15 GB of disk (runs/release-1.0.rst).
  `make signoff SIGNOFF_KEEP=mc_channel-signoff` goes on after a stop in the
  same build folder: layout stages whose inputs are unchanged by content
  are not run again, and a kept level's earlier sign-off stands while its
  report has a verdict and every input that it lists is unchanged.
- `make mc_channel-gds`, `make aisne_mc-gds`: the layout flow to GDS, stage by
  stage (`make aisne_mc-floorplan` and so on); `make mc_channel-abstract`
  writes the partition's LEF and its Liberty for each corner. `build/` may be
  a link to a folder outside the checkout.
- `make views` writes the hand-off views of both levels into `build/views/`
  from their final databases: GDS, LEF, netlist, Liberty and SPEF at each
  corner, and the SDC of each mode, listed in `build/views/MANIFEST.txt` with
  the database and commit that each came from. It stops, and writes nothing,
  when a database is missing or older than the checkout's inputs.
  `make views-check` reads every view back as chip integration would, one
  line each. `make mc_channel-views` and `make aisne_mc-views-check` and so
  on do one level.
- `make model`: the Murphi models (about eight minutes, outside CI).
- `make mutant-proofs`: the formal proofs of mutant survivors that no test
  catches, and `make mutant-proofs-bad-input` the same proofs on mutants
  that must be refuted (outside CI, runs/mutant-survivors.rst).

The documents are in `doc/`: the specification, the interface, the design
review and the model-checking notes. Run records and the table of runs are in
`runs/`; the sign-off reports' key lines are in runs/release-1.0.rst,
runs/mc_channel-signoff-7.rst and runs/top-signoff-4.rst.
