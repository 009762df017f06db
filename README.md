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

*The routed and filled top after the ECO, on the layout of build R2 of
release 1.2, which builds R3 and R4 repeat byte for byte (`make aisne_mc-picture PICTURE_STAGE=9_eco`, reduced by
`make doc/aisne_mc_route.png`), its cells coloured by unit: eight partitions
along the south edge above the clk_mc trunk, each channel's eight register
files in two rows above its partition with the ring's corridor between the
rows, each channel's fabric port (green) in the north strip over its own
column, its command FIFO (yellow) between its register files, and the
AHB-Lite registers (orange) in the middle channel from the first
register-file row up.*

**State: the partition is signed off; the top is not.** Release 1.4
(runs/release-1.4.rst) builds both levels again from an empty build folder
(build R4) and runs each level's whole sign-off on it. Nothing that the
layout reads has changed since build R2 of release 1.2 (layout of commit
de2c7a5), and build R4's layouts equal build R3's byte for byte. The
partition's whole sign-off against its locked limits, whose die-area goal
is at most 9,604 um2, ends SIGNOFF PASS (run mc_channel-signoff-10). The
top's whole sign-off ends SIGNOFF OPEN (run top-signoff-8): 29 checks pass, among them the SDC audit's four (clocks, sdc, exceptions, constrained), slack (func setup +19.2 ps at SS, hold +11.3 ps at FF), electrical, ir, DRC, LVS, routing, levels, record, bench 17 of 17 and gate level 24 of 24, and only goals is open, on the top's die area.
The top's VSS drop, 12.3 mV, passes sign-off's 1.8% but is over the
specification's 11.3 mV. The project's own checks pass but for the top's
utilization and outline. Every known miss is in `signoff/pending`. The
figures below name the run that gave each. Both sign-off runs used the
bench of commit f75dea0, which is the final bench; test command run ci-10
at commit fa968c5 passed 6 of 6 steps in a clean worktree with an empty
HOME in 32 minutes beside the top's sign-off (function step 1,927 s).

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| sustained row-hit read stream | at least 85% of peak | 90% | bench run `workload` in run mc_channel-signoff-10 |
| QUEUE_DEPTH | 24 to 48, planned 32 | 24, nearest the planned 24,000 cells | run mc_channel-01 |
| partition cells | about 24,000 (bound 48,000) | 33,767 at synthesis | mc_channel-signoff-10 |
| top cells | bound 170,000 | 85,254 at synthesis | top-signoff-8 |
| partition setup and hold, extracted, SS and FF | no negative slack | +59.6 ps, +7.7 ps | mc_channel-signoff-10 |
| top setup and hold, extracted | no negative slack | estimate: func +19.2 ps at SS, +11.3 ps at FF | top-signoff-8 |
| flat timing across the hierarchy, func | no negative slack | estimate: setup +10.3 ps at SS, hold +7.7 ps at FF (boundary paths +338.5 and +23.2 ps) | `make aisne_mc-flat` on build R4 |
| flat timing, shift | no negative slack | estimate: hold +7.7 ps at FF, +26.7 ps at SS | `make aisne_mc-flat` on build R4 |
| partition utilization | 58% | 58.6% at the scan stage, 60.7% at placement (floorplan check limit 61%) | `make mc_channel-targets` on build R4; CI |
| partition die | at most 9,604 um2 | 9,603.2 um2 | mc_channel-signoff-10 |
| top utilization | 52% | 44.4% of the placeable area (miss); a 52.5% die met no timing | `make aisne_mc-targets` on build R4; top-15 |
| outline | about 2.5:1, die at most 138,700 um2 | 2.22:1, die 577.854 x 260.280 um, 150,404 um2 (miss) | `make aisne_mc-targets` and top-signoff-8 |
| channels between partitions | at most 12 um | 7.07 um | `make aisne_mc-targets` on build R4 |
| SLVT share | at most 32% of cells | 5.4% partition, 9.1% top | `make mc_channel-targets` and `make aisne_mc-targets` on build R4 |
| clk_mc tap arrivals | within 25 ps (plan 20) | 1.9 ps | `make aisne_mc-trunk` on build R4 |
| clk_mc insertion to every sink | at most 600 ps | 429.0 ps top (register files 404.9 ps), 414.9 ps partitions | `make aisne_mc-trunk` on build R4 |
| clk_mc skew | 100 ps block-wide, 80 ps in a partition | 58.9 ps, 13.8 ps, register files counted | `make aisne_mc-trunk` on build R4 |
| clk_fab insertion and skew | 350 ps, 80 ps | 332.4 ps, 53.3 ps, register files counted | `make aisne_mc-trunk` on build R4 |
| clk_mc flops behind a regional gate | at least 85% | 93.0% (57,600 of 61,960) | `make aisne_mc-trunk` on build R4 |
| regional gate enables | meet setup | +340.0 ps; other gates +267.1 ps | `make aisne_mc-trunk` on build R4 |
| static IR drop | 0.2% partition, 1.8% top, each register file at 1.5 mW | partition 0.097% and 0.108%; top 1.35% on VDD and 1.76% on VSS of 0.7 V at sign-off's count (9.46 and 12.3 mV): VSS over the specification's 11.3 mV (miss) | mc_channel-signoff-10; top-signoff-8 |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | partition 13 of 13; top 13 of 13 | mc_channel-signoff-10; top-signoff-8 |
| DRC and LVS | clean | partition DRC and LVS pass; top DRC (314 of 1,566 windows) and LVS pass, router 0 violations | mc_channel-signoff-10; top-signoff-8 |
| top constraints (SDC audit: clocks, sdc, exceptions, constrained) | pass | pass, 13, 22, 3 and 19 items | top-signoff-8 |
| bench runs on RTL and netlists | all pass | partition 15 of 15 and gate level 24 of 24; top 17 of 17 and gate level 24 of 24 | mc_channel-signoff-10; top-signoff-8 |
| coverage | 90% of lines and branches | partition 99.6% and 98.9%; top 99.2% and 98.6% | mc_channel-signoff-10; top-signoff-8 |
| mutants caught | 85% of all, 70% in control | partition 96.7% and 95% (survivors 2 and 102); top 100% and 90% (survivors 92 and 102) | mc_channel-signoff-10; top-signoff-8 |
| equivalence, routed netlists against RTL | proved | partition 5 of 5; top 6 of 6 | mc_channel-signoff-10; top-signoff-8 |
| scan shift through every chain | all chains | 4 of 4 (partition), 36 of 36 (top) | scan shift on build R4 |
| no unknown control output after reset | none | none, from all-X and two random starts | four-state simulation in release 1.4 |
| no synchronous flop or port output on an asynchronously asserted reset | none | none (34 synchronizer first stages) | `make reset-check` in release 1.4; CI |
| hand-off views read back | all | 22 of 22 | `make views views-check` on build R4 |

Figures marked as estimates rest on the register file's typical-only
timing model (doc/integration.rst, section Estimates).

## RTL freeze

The RTL is frozen at commit 3f574e6 (runs/rtl-freeze.rst), with the reset
recovery change of runs/rtl-reset-recovery.rst and the mends of
runs/rtl-mends-after-1.0.rst since. The mends added about 800 cells to the
partition, so its outline was frozen again at 58% of the mended netlist
(runs/mc_channel-07-outline.rst). The outline that both levels were routed
in is:

| item | size |
|---|---|
| partition | 65.502 x 146.610 um (core 64.422 x 145.530 um) |
| top die | 577.854 x 260.280 um (2.22:1), core 573.53 x 255.96 um |
| channels between partitions | 7.074 um, on a pitch of 72.576 um |
| south strip (clk_mc trunk) | 8.0 um |
| gap above the partitions | 9.55 um |
| register file rows | two rows of 28 um with an 8 um corridor for the ring |
| north strip | 27.8 um, with a 3 um band of port buffers under the north edge |

It gives 58.6% in the partition and 44.4% of the top's placeable area, at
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
  acts and lifts with the pick, two requests to two rows of one bank are
  served at t_ras 0 to 2, and every reset is asserted at an edge of its own
  clock. The bench also judges read replays in a stream of reads, and a
  channel woken after its gate closed while a bank rule still ran.
- Reset recovery after a clk_mc reset alone outlasts every timing rule of
  the commands sent before the reset (runs/rtl-reset-recovery.rst).
- The trunk report counts the register files' clock pins as sinks of
  insertion and skew, and a bad input with one late register file fails it.
- The partition, signed off in its outline of 65.502 x 146.610 um: its
  whole sign-off ends SIGNOFF PASS with the die area at 9,603.2 um2 against
  the goal of 9,604 um2 (run mc_channel-signoff-10), and CI's floorplan
  check reads 60.7% at placement.
- The top's setup at the AHB-Lite read data registers: the ECO's func round
  takes out delay buffers that setup can't afford and hold can spare
  (runs/top-30-grid-halo.rst); sign-off's slack reads +19.2 ps at SS and
  +11.3 ps at FF (run top-signoff-8), and flat timing +10.3 ps and +7.7 ps.
- clk_fab insertion: 332.4 ps on builds R2 to R4, and the whole trunk
  report passes.
- The top's whole sign-off on build R4 (run top-signoff-8): SIGNOFF OPEN, 29 passed, with only its die-area goal open: slack, electrical, ir, DRC, LVS, routing, the SDC audit's four checks run to their end, levels on the partition's PASS, and record.
- Four mutant survivors of the mended RTL now have bench checks that catch
  them (runs/mutant-survivors-2.rst).
- The top laid out to its ECO stage with no router violation (builds R2
  to R4), the scan shift through all 36 chains, the four-state simulation, the reset
  check, flat timing and the hand-off views (22 of 22).

Open, each in `signoff/pending` with its figure:

- The top's static drop on VSS: 12.3 mV (1.76% of 0.7 V) against the
  specification's 11.3 mV, at clk_fab leaf buffers gathered in the north
  strip's top rows (runs top_ir and top-signoff-7); sign-off's 1.8% passes.
  VDD reads 9.46 mV. The register files' count is not the cause (run
  grid-r2, runs/top-grid-r2.rst). Local M5 pairs through the north strip
  took the north-east spot to 11.8 mV in a trial, with the worst cell
  moved to the north-west corner, and their layout did not yet route
  cleanly (runs/top-31-north-strip-trial.rst).
- The top's utilization (44.4% against 52%), outline (2.22:1 against about
  2.5:1) and die-area goal (150,404 against 138,700 um2). A die of
  137,610 um2 at 52.5% was placed seven times in three arrangements and met
  no timing (runs/top-15-floorplan.rst).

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
- The bench cannot override QUEUE_DEPTH, so the watermark extremes of review
  row R1 run only at the chosen depth of 24.
- Equivalence is proved with scan_en at 0 and the scan outputs left out; 32
  of the partition's 22,087 compare points rest on 20,000 random cycles
  (run mc_channel-signoff-10).
- ASAP7 has no LVS deck: sign-off traces the GDS's metal and vias to the
  cells' pins.
- The scan shift and four-state simulations run without delays, so shift
  hold rests on sign-off's and flat timing alone.
- Flat timing renames the partition instances in copies of the top's
  netlist and SPEF, because the router's SPEF reader finds no instance name
  that holds brackets.
- The data of an error response is undefined at the port, so no test sees
  whether the read buffer was written for it.
- CI takes about 30 minutes, over the 20-minute aim: run ci-10 took 32
  minutes beside the top's whole sign-off (function step 1,927 s). In that
  run the machine's out-of-memory killer stopped the mutant check's spread
  proof, so its survivors were not tried for differences that no output
  uses; the check passed on its figures and said so in a note. The same
  happened in the top's whole sign-off (run top-signoff-8), beside the
  partition's sign-off.
- clk_fab insertion moved by 15 ps between the placements of runs top-18
  and top-21 with the same clock stage.
- The route stage's repairs take very different courses on small changes.
  In build R2 a change to the register-file grid alone took the first hold
  round on global routes through -457.8 ps of hold on 8,746 endpoints
  (runs/top-30-grid-halo.rst), where the same flow had ended at -23.2 ps
  (runs/top-29-new-outline.rst). Earlier:
  trial H2 of run top-27, whose inputs differ from H3's only in some supply
  vias, passed through -1,094 ps of setup and -571 ps of hold in its
  repairs before it ended at +6.9 ps, and release 1.1's top, whose only
  new input was the partition's abstract, stopped at -55.7 ps at global
  route where the same flow had reached -23.5 ps.
- Of the mutant check's survivors on the mended RTL
  (runs/mutant-survivors-2.rst), the bench now catches four, each seen to
  fail with the mutant applied by hand: the partition's bank write-hit
  summary (12) and conflict pair (103), and the top's hit cap across
  replays (0) and held-slot count (109). A formal proof shows the top's
  lost reset of the tracker's empty flag (92) equivalent. Two partition
  survivors stay open because a proof that each needs is undecided after
  3,000 s (runs/mutant-survivors.rst): the column timer reload (2), which
  also rests on the interface's rule that DRAM timings are committed only
  while the channel holds no request, and the slot release counted twice
  (102), which a probe of every bench run never saw differ. The top's
  repeated rebuild report (102) changes only the release FIFOs' contents
  and timing, which no rule of the interface bounds, and has neither a
  test nor a proof. Slot 23's source of the write-hit summary cannot be
  reached at the queue depth of 24.
- Sign-off reads its pending list and its bump list when a run starts, so
  a change to either during a run is not seen by it.
- Read replays are judged only where every condition of the interface
  holds in the fourth cycle; about one failed read in eight misses a rule
  there (mostly tCCDL) and is not judged, and no case reaches a failed read
  in write drain or a read that fails twice in a stream.
- The wake-up case covers a gate closed from power-down only, with tRAS,
  tRC and tWR outlasting power-down entry; a gate closed from the idle
  state or self-refresh, and the group and channel rules (tFAW, tWTR,
  tRTW, tRRD, tCCD), are not exercised. The bench sees the gate's closure
  only as pwr_idle in STATUS.
- The top's ECO adds about 750 delay buffers for shift hold, because the
  flow repairs hold to 5 ps and the ECO to 12 ps; in run top-29 it took
  3,403, over the earlier guard of 1,000 endpoints, which is now 3,000.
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
  floorplan check and the reset check (`make reset-check`).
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
  top's sign-off takes about 3 hours 50 minutes at `-j 8`, of which its SDC
  audit, one process a mode, takes 3 hours 30 minutes (run top-signoff-7),
  and it needs swap beside the machine's 48 GB and about 15 GB of disk
  (runs/release-1.0.rst). The partition's layout takes about 4 minutes, its
  sign-off 80 to 145 minutes at `-j 4`, and the top's layout about 2 hours
  20 minutes at 8 threads (runs/release-1.3.rst).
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
`runs/`; the sign-off reports' key lines are in runs/release-1.4.rst,
runs/mc_channel-signoff-10.rst and runs/top-signoff-8.rst, and for the RTL
before the mends in runs/release-1.0.rst and runs/top-signoff-4.rst.
