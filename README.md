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

*The routed and filled top after the ECO of run top-13, its cells coloured
by unit (`make aisne_mc-picture PICTURE_STAGE=9_eco`, reduced by
`make doc/aisne_mc_route.png`): eight partitions along the south edge above
the clk_mc trunk, each channel's eight register files in two rows above its
partition with the ring's corridor between the rows, each channel's fabric
port (green) in the north strip over its own column, its command FIFO
(yellow) between its register files, and the AHB-Lite registers (orange) at
the middle.*

**State: not signed off.** The partition is signed off: SIGNOFF PASS in a
whole run (runs/mc_channel-signoff-2.rst). The top is routed to GDS with its
eight partitions and repaired by a scripted ECO, and its second whole
sign-off run (runs/top-signoff-2.rst) is the first to end: SIGNOFF FAIL, with
22 checks passed (among them slack, DRC, LVS, routing, equivalence, gate-level
simulation, crossings and mutants), size, IR drop and slew open, and clocks,
sdc, exceptions and constrained failed because the command's SDC audit, which
needs four to five hours at the top, was stopped. Every miss is in
`signoff/pending`. The figures below come from the design and flow of commit
d58dad1 (layout top-13), whose later commits change documents, the pending
list and one make option, and from the runs that each row names.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| sustained row-hit read stream | at least 85% of peak | 89% | bench run `workload` in both levels' sign-off |
| QUEUE_DEPTH | 24 to 48, planned 32 | 24, nearest the planned 24,000 cells | runs/mc_channel-01-queue-depth.rst |
| partition cells | about 24,000 (bound 48,000) | 32,873 at synthesis | mc_channel-signoff-2 |
| top cells | about 16,000 (bound 48,000) | 85,045 counted by sign-off, 85,088 at synthesis (miss) | top-signoff-2 |
| partition setup and hold, extracted, SS and FF | no negative slack | +37.4 ps, +8.1 ps | mc_channel-signoff-2 |
| top setup and hold, extracted | no negative slack | func +25.2 ps at SS, +3.5 ps at FF; shift +223.2 ps and +4.8 ps | top-signoff-2 |
| flat timing across the hierarchy, func | no negative slack | setup +18.3 ps at SS, hold +0.2 ps at FF (boundary paths +321.5 and +26.1 ps) | top-13, `make aisne_mc-flat` |
| flat timing, shift | no negative slack | hold -66.4 ps at FF at output ports, whose budget flat timing takes from the partitions' later clock (miss); inside the design +26.1 ps at the boundary | top-13 |
| partition utilization | 58% | 58.6% at the scan stage | `make mc_channel-targets` |
| top utilization | 52% | 44.6% of the placeable area (miss) | `make aisne_mc-targets` |
| outline | about 2.5:1 | 2.22:1, die 574.29 x 258.93 um (miss) | `make aisne_mc-targets` |
| channels between partitions | at most 12 um | 7.24 um | `make aisne_mc-targets` |
| SLVT share | at most 32% of cells | 0.8% partition, 10.4% top | `make mc_channel-targets`, `make aisne_mc-targets` |
| clk_mc tap arrivals | within 25 ps (plan 20) | 2.4 ps | `make aisne_mc-trunk` on top-13 |
| clk_mc insertion to every sink | at most 600 ps | 522.4 ps top, 437.7 ps partitions | `make aisne_mc-trunk` |
| clk_mc skew | 100 ps block-wide, 80 ps in a partition | 136.2 ps (miss), 10.4 ps | `make aisne_mc-trunk` |
| clk_fab insertion and skew | 350 ps, 80 ps | 373.5 ps (miss), 59.4 ps | `make aisne_mc-trunk` |
| clk_mc flops behind a regional gate | at least 85% | 93.0% (57,720 of 62,080) | `make aisne_mc-trunk` |
| regional gate enables | meet setup | +258.1 ps; other gates +267.7 ps | `make aisne_mc-trunk` |
| static IR drop | 0.3% partition, 1.7% top, each register file at 1.5 mW | 0.10% partition; 5.35% and 5.41% top with each register file at 6.5 mW (miss; about 3.0% and 3.9% at 1.5 mW in our own study) | mc_channel-signoff-2, top-signoff-2, top-14 |
| DRC and LVS | clean | partition clean; top DRC (302 of 1,508 windows), LVS and routing clean | mc_channel-signoff-2, top-signoff-2 |
| bench runs on RTL and netlists | all pass | 11 of 11 on RTL; gate level 22 of 22 on the partition and 22 of 22 at the top | mc_channel-signoff-2, top-signoff-2 |
| coverage | 90% of lines and branches | 99.2% and 98.1% | mc_channel-signoff-2, and CI |
| mutants caught | 85% of all, 70% in control | partition 86.7% and 80%; top 96.7% and 85% | mc_channel-signoff-2, top-signoff-2 |
| equivalence, routed netlists against RTL | proved | partition 5 of 5, top 6 of 6 | mc_channel-signoff-2, top-signoff-2 |
| scan shift through every chain | all chains | 4 of 4 (partition), 36 of 36 (top after the ECO) | `make -f tools/scan_shift.mk scan-shift` on top-13 |
| no unknown control output after reset | none | none, from all-X and two random starts | `make -f tools/four_state.mk four-state` |

## RTL freeze

The RTL is frozen at commit 3f574e6 (runs/rtl-freeze.rst). The outline that
both levels were routed in is:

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
2.22:1. The top's figures miss the specification's 52% and 2.5:1 because the
top holds 85,160 cells against the plan's 16,000; runs/rtl-freeze.rst
derives why no outline within the channel limit meets both with this
content.

## What is closed and what is open

Closed:

- The specification with its interface and design review, the Murphi models
  of the replay and ordering rules, the RTL at full size, now frozen, and the
  self-checking bench with every run passing, coverage and mutants above
  their bars, in CI.
- The partition from RTL to GDS with its abstract (LEF, and Liberty for each
  corner, each written in a session with that corner alone): **SIGNOFF PASS**
  in a whole run (build/signoff/mc_channel, runs/mc_channel-signoff-2.rst).
- The top from RTL to GDS with eight partitions and 64 register files: scan
  swapped and stitched in lanes, the clk_mc trunk and regional gates built by
  script, the clk_fab and branch trees, routing with no router violation,
  fill, and the GDS merged with the partitions' GDS (runs/top-10 to top-12).
- The top's ECO on the routed layout (flow/eco.tcl, three rounds, runs/top-13):
  a scan_mode tree with its pin buffered and its long wires repeated, buffers
  at the clock pins, delay buffers for shift hold, and drivers sized for slew.
- The top's whole sign-off run (runs/top-signoff-2.rst): slack in both modes,
  DRC, LVS, routing, structure, crossings, equivalence, gate-level simulation,
  mutants, power and 13 other checks pass.
- The power grid to M9 with bumps as sign-off's sources at the top
  (signoff/aisne_mc.power.toml, written by scripts/power_sources.tcl), and a
  study of where its drop comes from (scripts/grid_study.tcl, runs/top-14).
- The project's own checks, each seen to fail on a bad input: target check,
  scan shift simulation at both levels, four-state reset simulation, flat
  timing across the hierarchy, and the trunk report. `make signoff` runs
  them all after both levels' sign-off.

Open, each in `signoff/pending` with its figure:

- The top's size: 85,045 cells against the bound of 48,000. The tags, entry
  state and crossing FIFOs that the plan puts at the top are about 24,800
  registers; from it follow the top's utilization of 44.6% against 52% and
  its outline of 2.22:1 against 2.5:1 (runs/rtl-freeze.rst).
- Static IR drop at the top, 5.35% on VDD and 5.41% on VSS against 1.7%. The
  limits' `macro_mw` is added to each register file's Liberty power, so
  sign-off counts 6.5 mW a file where the specification counts 1.5 mW; the
  limit misstates the requirement there. At 1.5 mW our own study still
  reads about 3.0% and 3.9%, at clk_fab leaf buffers in the register files'
  pin channels, which need straps of their own (runs/top-14-grid-study.rst).
- Slew of 0.3375 ns against 0.32 ns on six inputs of the scan enable tree's
  first level, whose long wires need repeaters as scan_mode's got.
- clocks, sdc, exceptions and constrained at the top: the command's SDC audit
  runs a search from each of the 10,915 port bits, at 37 to 46 a minute, and
  was stopped after 45 minutes, as it would have run past its 180-minute
  time-out. These stand as 'tool:' rows; the early runs in CI judge each
  mode's constraints on the synthesized netlist.
- clk_mc skew across the block, 136.2 ps against 100 ps, and clk_fab
  insertion, 373.5 ps against 350 ps, 20 ps more since the clock pins' buffers
  (runs/top-13-eco.rst).
- Flat timing's shift hold of -66.4 ps at output ports, whose budget it counts
  from a mean clock arrival that includes the partitions' later registers.

## Known weaknesses

- The top's detailed route was run at 10 threads, and its last two faulty
  nets were routed again on the saved checkpoint by the script that the
  route stage now sources. A clean rebuild, at the default 8 threads, has
  not been repeated for the top; for the partition it gives the same final
  DEF and netlist, byte for byte.
- The ECO's rounds are three runs of one script, each on the last one's
  routed checkpoint, and the second and third read slew on extracted wires
  because estimated wires show none of it. Earlier tries that changed nets
  through the mouth of the centre channel above partitions 3 and 4 did not
  route (runs/top-13-eco.rst), so an ECO that adds wires there is at risk.
- The top's whole sign-off needs more memory than the machine's 48 GB while
  its mutant proofs run (two processes of about 19 GB beside the command's
  own 10 GB). Run top-signoff-2 had a 64 GB swap file beside it and used up to
  23 GB of it. The proofs of the top's four surviving mutants then did not
  finish in their time (a note, not a failure).
- The top's four mutant survivors have no better test. By trace comparison
  of every DFI and fabric event in the runs that touch them, three
  (mc_replay_tracker line 108, the reset of its empty flag at line 309, and
  mc_entry_tracker line 123) change nothing at the ports. The fourth, the
  lost reset of mc_bank_timers' activate_count (line 180), behaves better
  than the design: see the reset recovery weakness below, which it exposes.
- The partition's mutant sample differs from run to run. The last run's
  eight survivors have no better test yet: a timer comparison stuck at 1
  (mc_bank_timers, column_next), a precharge-ready bit stuck at 0 in the
  replay row select, a row-hit write bit stuck at 1 in the streak rule, a
  command bit stuck at 0 in the streak length, a tracker compare term stuck
  at 1, the self-refresh term of the wake condition stuck at 0, an issued
  bit stuck at 0 in the occupancy count, and the reset value of
  all_closed_ready inverted.
- Equivalence is proved with scan_en at 0 and the scan outputs left out; 80
  of the partition's 22,084 compare points rest on 20,000 random cycles.
- ASAP7 has no LVS deck: sign-off traces the GDS's metal and vias to the
  cells' pins. Its DRC ran on 36 of the partition's 105 windows.
- The scan shift and four-state simulations run without delays, so shift
  hold rests on sign-off's and flat timing alone.
- Flat timing renames the partition instances in copies of the top's
  netlist and SPEF, because the router's SPEF reader finds no instance name
  that holds brackets.
- The data of an error response is undefined at the port, so no test sees
  whether the read buffer was written for it.
- Reset recovery after a clk_mc reset alone does not honour tRAS, tRC or
  the other per-bank timings of commands sent just before the reset unless
  tXS covers them, which the specification does not require. A scratch run
  with tXS at 1, latencies 2, 6 and 2, and tRC at 100 sent REF 47 cycles after
  an ACT, against tRC 100; with tRAS at 60 the device model also reports
  tRAS. The fix is an ECO of the recovery wait or a rule on the settings
  (tXS at least tRC, as on real parts); the check and the run that show it
  are not in the bench, since they fail on the frozen RTL.
- The bench cannot override QUEUE_DEPTH, so the watermark extremes of review
  row R1 run only at the chosen depth of 24.
- CI takes about 40 minutes, over its 20-minute aim: the bench, coverage and
  mutants take about 19 and the two early sign-off runs about 16. Its mutant
  proofs peak near 40 GB.
- Build stamps hash each stage's scripts, settings and inputs but not the
  make recipes, so a change to the ECO's rounds in the Makefile needs the
  stage's checkpoint removed by hand.

## Using the repository

The sign-off command `signoff` (version 1.6 or later) must be installed: it is
the project's sign-off, and nothing here replaces it. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs,
are listed in [tools/README.rst](tools/README.rst).

- `bash .ci/run` is the test command: the bench on the RTL with coverage and
  mutants, the partition through placement with its checks, the equivalence
  proof, early sign-off of both levels and the floorplan check.
- `make signoff` builds both levels from the RTL to GDS and runs the sign-off
  command on each, then the project's own checks: the target check
  (`make mc_channel-targets`, `make aisne_mc-targets`), the scan shift
  simulation (`make -f tools/scan_shift.mk scan-shift`), the four-state reset
  simulation (`make -f tools/four_state.mk four-state`), flat timing across
  the hierarchy (`make aisne_mc-flat`) and the trunk report
  (`make aisne_mc-trunk`). The top's sign-off alone took 2.5 hours at
  `-j 8`, with its SDC audit stopped (runs/top-signoff-2.rst), and needs
  swap beside the machine's 48 GB.
- `make mc_channel-gds`, `make aisne_mc-gds`: the layout flow to GDS, stage by
  stage (`make aisne_mc-floorplan` and so on); `make mc_channel-abstract`
  writes the partition's LEF and its Liberty for each corner. `build/` may be
  a link to a folder outside the checkout.
- `make model`: the Murphi models (about eight minutes, outside CI).

The documents are in `doc/`: the specification, the interface, the design
review and the model-checking notes. Run records and the table of runs are in
`runs/`; the sign-off reports' key lines are in runs/mc_channel-signoff-2.rst
and runs/top-signoff-2.rst.
