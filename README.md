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

*The routed and filled top after the ECO, on the layout of build T of
release 1.1 (`make aisne_mc-picture PICTURE_STAGE=9_eco`, reduced by
`make doc/aisne_mc_route.png`), its cells coloured by unit: eight partitions
along the south edge above the clk_mc trunk, each channel's eight register
files in two rows above its partition with the ring's corridor between the
rows, each channel's fabric port (green) in the north strip over its own
column, its command FIFO (yellow) between its register files, and the
AHB-Lite registers (orange) in the middle channel from the first
register-file row up.*

**State: not signed off.** Release 1.1 lays the mended RTL out again
(runs/release-1.1.rst). The partition's whole sign-off of release 1.1 passed
27 checks and failed only `record`, because runs/signoff.csv still held
release 1.0's figures; with the file brought up to date its whole run was
started again and had not ended at this landing, so the partition is not
signed off either. The top was laid out at commit 12c50ac (build T, a copy
of the release's build folder): routed with no router violation, but setup
misses by 33.1 ps at SS in the flow's report after the ECO, at the AHB-Lite
read data registers. Sign-off in parts on that layout fails `slack` (func
setup -41.8 ps at SS, 8 endpoints, on the same path) and passes `electrical`
13 of 13, `routing` 6 of 6 and `ir` 2 of 2. The top's whole sign-off was not
run on this layout. Every known miss is in `signoff/pending`. The figures
below name the run that gave each; release 1.0 (runs/release-1.0.rst) was
the RTL before the mends of runs/rtl-mends-after-1.0.rst, and its figures no
longer describe the design.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| sustained row-hit read stream | at least 85% of peak | 90% | bench run `workload` in the partition's sign-off of release 1.1 |
| QUEUE_DEPTH | 24 to 48, planned 32 | 24, nearest the planned 24,000 cells | runs/mc_channel-01-queue-depth.rst |
| partition cells | about 24,000 (bound 48,000) | 33,767 at synthesis | release 1.1 |
| top cells | bound 170,000 | 85,233 at synthesis | release 1.1 |
| partition setup and hold, extracted, SS and FF | no negative slack | +45.6 ps, +7.6 ps | partition sign-off, release 1.1 |
| top setup and hold, extracted | no negative slack | estimate: func -41.8 ps at SS in sign-off (8 endpoints, miss); -33.1 ps at SS and +9.3 ps at FF in the flow's report after the ECO | build T of release 1.1 |
| flat timing across the hierarchy, func | no negative slack | estimate: setup -46.9 ps at SS (miss), hold +7.6 ps at FF (boundary paths +394.7 and +17.6 ps) | `make aisne_mc-flat` on build T |
| flat timing, shift | no negative slack | estimate: hold +7.6 ps at FF, +29.4 ps at SS | `make aisne_mc-flat` on build T |
| partition utilization | 58% | 59.7% at the scan stage; 61.9% at placement against the floorplan check's 61% (miss) | `make mc_channel-targets` and CI's floorplan check, release 1.1 |
| top utilization | 52% | 44.6% of the placeable area (miss); a 52.5% die met no timing | `make aisne_mc-targets` on build T, top-15 |
| outline | about 2.5:1, die at most 138,700 um2 | 2.22:1, die 574.29 x 258.93 um, 148,700 um2 (miss) | `make aisne_mc-targets` on build T, `goals` in release 1.0 |
| channels between partitions | at most 12 um | 7.24 um | `make aisne_mc-targets` on build T |
| SLVT share | at most 32% of cells | 3.3% partition, 9.2% top | `make mc_channel-targets` and `make aisne_mc-targets` on build T |
| clk_mc tap arrivals | within 25 ps (plan 20) | 2.1 ps | `make aisne_mc-trunk` on build T |
| clk_mc insertion to every sink | at most 600 ps | 430.8 ps top (register files 405.3 ps), 416.2 ps partitions | `make aisne_mc-trunk` on build T |
| clk_mc skew | 100 ps block-wide, 80 ps in a partition | 71.7 ps, 13.0 ps, register files counted | `make aisne_mc-trunk` on build T |
| clk_fab insertion and skew | 350 ps, 80 ps | 359.5 ps (miss), 77.7 ps, register files counted | `make aisne_mc-trunk` on build T |
| clk_mc flops behind a regional gate | at least 85% | 93.0% (57,600 of 61,960) | `make aisne_mc-trunk` on build T |
| regional gate enables | meet setup | +382.1 ps; other gates +313.6 ps | `make aisne_mc-trunk` on build T |
| static IR drop | 0.2% partition, 1.8% top, each register file at 1.5 mW | 0.112% (0.786 mV) partition; top 1.27% and 1.29% of 0.7 V (8.86 and 9.03 mV, under the specification's 11.3 mV) at sign-off's count | partition sign-off of release 1.1; sign-off's `ir` on build T |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | partition pass; top passes 13 of 13 | partition sign-off of release 1.1; build T |
| DRC and LVS | clean | partition DRC and LVS clean; top routing check 6 of 6 and router 0 violations, the top's DRC and LVS not run | partition sign-off of release 1.1; build T |
| bench runs on RTL and netlists | all pass | partition 15 of 15 and gate level 24 of 24; top 17 of 17 on RTL, gate level not run | partition sign-off of release 1.1; sign-off `--only bench` at commit 85a3386 |
| coverage | 90% of lines and branches | partition 99.6% and 98.9%; top not run | partition sign-off of release 1.1 |
| mutants caught | 85% of all, 70% in control | partition 93.3% and 90%; top not run | partition sign-off of release 1.1 |
| equivalence, routed netlists against RTL | proved | partition 5 of 5; top not run | partition sign-off of release 1.1 |
| scan shift through every chain | all chains | 4 of 4 (partition), 36 of 36 (top) | scan shift on build T |
| no unknown control output after reset | none | none, from all-X and two random starts | four-state simulation on the RTL of commit 85a3386 |
| no synchronous flop or port output on an asynchronously asserted reset | none | none (34 synchronizer first stages) | `make reset-check` on commit 85a3386 |
| hand-off views read back | all | not written for release 1.1 | |

Figures marked as estimates rest on the register file's typical-only
timing model (doc/integration.rst, section Estimates).

## RTL freeze

The RTL is frozen at commit 3f574e6 (runs/rtl-freeze.rst), with the reset
recovery change of runs/rtl-reset-recovery.rst and the mends of
runs/rtl-mends-after-1.0.rst since, which add about 800 cells to the
partition in the same outline. The outline that both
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
  self-checking bench with every run passing on the RTL, in CI.
- Six faults of the partition's RTL and the reset assertion, each with a
  bench case or, for the resets, a structural check that fails before the
  mend and passes after it (runs/rtl-mends-after-1.0.rst): stray CRC returns
  next to a command are ignored, a failed write's replay comes in the
  fourth cycle in a stream of writes, the regional gate waits for every
  timer, req_ready stays low while self-refresh is requested, the hit cap
  acts and lifts with the pick, two rows of one bank at t_ras 0 to 2 no
  longer livelock, and every reset is asserted at an edge of its own clock.
- Reset recovery after a clk_mc reset alone outlasts every timing rule of
  the commands sent before the reset (runs/rtl-reset-recovery.rst).
- The trunk report counts the register files' clock pins as sinks of
  insertion and skew, and a bad input with one late register file fails it.
- The partition laid out again from the mended RTL in its frozen outline:
  27 checks of its whole sign-off in release 1.1 pass, among them slack
  (+45.6 ps and +7.6 ps), electrical, IR drop (0.112%), DRC, LVS, gate
  level 24 of 24, coverage and mutants; its record check failed on the
  stale runs/signoff.csv, which is now brought up to date.
- The top's scan_mode tree's slew: electrical passes 13 of 13 in run top-28
  and on build T.
- The top's static drop: with the register-file grid, sign-off's ir check
  on build T reads 8.86 mV on VDD and 9.03 mV on VSS (1.27% and 1.29% of
  0.7 V), under the specification's 11.3 mV, with each register file at
  its Liberty power.
- The top laid out with the mended RTL to its ECO stage with no router
  violation (build T), the scan shift through all 36 chains, the four-state
  simulation and the reset check.

Open, each in `signoff/pending` with its figure:

- The top's setup at SS: -41.8 ps in sign-off's slack check in parts,
  -33.1 ps in the flow's report after the ECO and -46.9 ps in flat timing, at the AHB-Lite read data registers, whose path
  from `ahb_haddr` starts 400 ps into the cycle and carries hold buffers at
  both ends. Synthesis already estimated clk_fab 84 ps short on that path.
  The top's first setup round on global routes also stopped at -55.7 ps on
  ring outputs in the release's own build, before a second round was added.
- The top's whole sign-off on the layout of release 1.1, and its hand-off
  views, were not run in this session.
- The partition's utilization at placement (61.9% against the floorplan
  check's 61%), which fails CI's floorplan step: the mends added about
  800 cells in an outline that sits at the die-area goal.
- The top's utilization (44.6% against 52%), outline (2.22:1 against about
  2.5:1) and die-area goal (148,700 against 138,700 um2). A die of
  137,610 um2 at 52.5% was placed seven times in three arrangements and met
  no timing (runs/top-15-floorplan.rst).
- clocks, sdc, exceptions and constrained at the top: the command's SDC audit
  searches from each of the top's 10,915 port bits in turn and needed more
  than a session in release 1.0 (runs/top-signoff-4.rst,
  runs/top-audit-1.rst). These stand as 'tool:' rows; the early runs in CI
  judge each mode's constraints.
- clk_fab insertion, 359.5 ps against 350 ps on build T. It moves by about
  5 ps either way with placement (343.7 and 353.3 ps in run top-28).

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
- CI ran in a clean checkout of commit 6b5ba0b with an empty HOME beside
  the partition's sign-off: partition placement (52 s), equivalence (77 s),
  early sign-off (407 s) and the reset check (34 s) passed, and the
  floorplan check failed on the partition's placed utilization (61.9%).
  Its function step was stopped after about 25 minutes, before its mutant
  check ended, to free memory for the sign-off; the same bench passed 17 of
  17 runs in sign-off's `--only lock,design,bench` at commit 85a3386 (494 s).
  CI took 21 minutes in a clean checkout of commit 1dad5f6.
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
  repairs before it ended at +6.9 ps, and release 1.1's top, whose only
  new input was the partition's abstract, stopped at -55.7 ps at global
  route where the same flow had reached -23.5 ps.
- The register-file grid's VSS margin is thin: 10.51 mV against 11.3 mV in
  run top-28, worst at the row ends beside the die's west and east edges,
  and placement alone moved that spot by about 2 mV between two layouts.
- The partition's write-data ports rest on the register files'
  clock-to-output for their early bound of 100 ps (runs/mc_channel-06-wbuf-hold.rst),
  which comes from the kit's typical-only model.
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
  its checks, the equivalence proof, early sign-off of both levels, the
  floorplan check and the reset check (`make reset-check`). The floorplan
  check fails on the partition's placed utilization, a listed miss.
- `make signoff` builds both levels from the RTL to GDS and runs the sign-off
  command on each (the top through signoff/aisne_mc.whole.toml, which raises
  every time-out eight times for its SDC audit), then the project's own
  checks: the target check
  (`make mc_channel-targets`, `make aisne_mc-targets`), the scan shift
  simulation (`make -f tools/scan_shift.mk scan-shift`), the four-state reset
  simulation (`make -f tools/four_state.mk four-state`), flat timing across
  the hierarchy (`make aisne_mc-flat`), the reset check (`make reset-check`)
  and the trunk report
  (`make aisne_mc-trunk`), and last writes the hand-off views and reads
  them back. The partition's sign-off runs beside the top's layout. The
  top's sign-off alone takes over an hour at `-j 8` before its SDC audit,
  which must be stopped by hand, and needs swap beside the machine's
  48 GB and about 15 GB of disk (runs/release-1.0.rst). The partition's
  takes about 77 minutes at `-j 4` (runs/release-1.1.rst).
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
`runs/`; the sign-off reports' key lines are in runs/release-1.1.rst, and
for the RTL before the mends in runs/release-1.0.rst and
runs/top-signoff-4.rst.
