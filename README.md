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

**State: not signed off.** The figures of the table below come from the
layout of run top-13 (design and flow of commit d58dad1) and its whole
sign-off run top-signoff-2, unless a row names a later run. Since then the
partition's reset recovery was changed at its cause (commit 07483ee), the
bench gained the run that shows it and sharper checks for mutant survivors,
the top's power grid, scan trees and clock pin buffers were redone, and a
die at 52% was drawn and placed seven times without meeting timing (run
top-15). Both levels were then rebuilt by make from a clean build at 8
threads (commit 47578fc): the partition gives the same DEF and netlist in a
second rebuild, and its whole sign-off run on the new RTL failed only the
die-area goal, by 0.3 um2, since its outline had followed its cell area
(runs/mc_channel-signoff-3.rst); the partition now keeps its frozen outline
(commit 4758874). The top's rebuild reached global route, and its detailed
route did not settle at the middle channel's mouth (runs/top-16-rebuild.rst),
so the layout of run top-13 stays the top's best routed one; no whole run of
the top, whose SDC audit takes about eight hours a mode, was made on a
rebuild. Every miss is in `signoff/pending`.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| sustained row-hit read stream | at least 85% of peak | 90% (89% at the top before the RTL change) | bench run `workload`, mc_channel-signoff-3 |
| QUEUE_DEPTH | 24 to 48, planned 32 | 24, nearest the planned 24,000 cells | runs/mc_channel-01-queue-depth.rst |
| partition cells | about 24,000 (bound 48,000) | 32,829 at synthesis | mc_channel-signoff-3 |
| top cells | bound 170,000 | 85,045 counted by sign-off, 85,088 at synthesis | top-signoff-2 |
| partition setup and hold, extracted, SS and FF | no negative slack | +42.4 ps, +6.9 ps | mc_channel-signoff-3 |
| top setup and hold, extracted | no negative slack | func +25.2 ps at SS, +3.5 ps at FF; shift +223.2 ps and +4.8 ps | top-signoff-2 |
| flat timing across the hierarchy, func | no negative slack | setup +18.3 ps at SS, hold +0.2 ps at FF (boundary paths +321.5 and +26.1 ps) | top-13, `make aisne_mc-flat` |
| flat timing, shift | no negative slack | hold +5.1 ps at FF, +26.1 ps at SS, with port budgets from the top's own registers | top-13, runs/flat-timing-shift.rst |
| partition utilization | 58% | 58.6% at the scan stage | `make mc_channel-targets` |
| top utilization | 52% | 44.6% of the placeable area (miss); a 52.5% die met no timing | `make aisne_mc-targets`, top-15 |
| outline | about 2.5:1, die at most 138,700 um2 | 2.22:1, die 574.29 x 258.93 um, 148,700 um2 (miss) | `make aisne_mc-targets` |
| channels between partitions | at most 12 um | 7.24 um | `make aisne_mc-targets` |
| SLVT share | at most 32% of cells | 0.8% partition, 10.4% top | `make mc_channel-targets`, `make aisne_mc-targets` |
| clk_mc tap arrivals | within 25 ps (plan 20) | 2.4 ps | `make aisne_mc-trunk` on top-13 |
| clk_mc insertion to every sink | at most 600 ps | 522.4 ps top, 437.7 ps partitions | `make aisne_mc-trunk` |
| clk_mc skew | 100 ps block-wide, 80 ps in a partition | 136.2 ps (miss), 10.4 ps | `make aisne_mc-trunk` |
| clk_fab insertion and skew | 350 ps, 80 ps | 373.5 ps (miss), 59.4 ps | `make aisne_mc-trunk` |
| clk_mc flops behind a regional gate | at least 85% | 93.0% (57,720 of 62,080) | `make aisne_mc-trunk` |
| regional gate enables | meet setup | +258.1 ps; other gates +267.7 ps | `make aisne_mc-trunk` |
| static IR drop | 0.2% partition, 1.8% top, each register file at 1.5 mW | 0.10% partition; 5.35% and 5.41% top on the old grid with each register file at 6.5 mW (miss); new grid 1.17% and 1.20% at 5.0 mW and 0.50% and 0.46% at 1.5 mW in our own study on the 52% floorplan | mc_channel-signoff-3, top-signoff-2, top-15 |
| DRC and LVS | clean | partition clean; top DRC (302 of 1,508 windows), LVS and routing clean | mc_channel-signoff-2, top-signoff-2 |
| bench runs on RTL and netlists | all pass | 12 of 12 on RTL; gate level 24 of 24 on the partition; 22 of 22 at the top before recovery_timing | mc_channel-signoff-3, top-signoff-2 |
| coverage | 90% of lines and branches | 99.3% and 98.2% | mc_channel-signoff-3, and CI |
| mutants caught | 85% of all, 70% in control | partition 96.7% and 95%; top 96.7% and 85% | mc_channel-signoff-3, top-signoff-2 |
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
  of the replay and ordering rules, the RTL at full size, and the
  self-checking bench with every run passing, coverage and mutants above
  their bars, in CI.
- Reset recovery after a clk_mc reset alone outlasts every timing rule of the
  commands sent before the reset (runs/rtl-reset-recovery.rst). The device
  model keeps its state through rst_mc_n, and the `recovery_timing` run,
  which failed with 85 device violations before the change, passes.
- Six of the partition's eight mutant survivors are caught by sharper
  checks in `crc_replay`, `modes`, `power` and `random`; the other two, and the
  top's four, change nothing at the ports, shown by reasoning and by trace
  comparison over all twelve runs.
- The partition from RTL to GDS with its abstract, rebuilt on the new RTL:
  whole run mc_channel-signoff-3 (runs/mc_channel-signoff-3.rst).
- The top from RTL to GDS with eight partitions and 64 register files in the
  outline of runs top-12 and top-13, and its scripted ECO; its whole sign-off
  run top-signoff-2 passed slack, DRC, LVS, routing, equivalence, gate-level
  simulation, crossings, mutants and 13 other checks.
- A power grid that follows the floorplan, with straps and via stacks into
  every gap between register files and bumps 37.2 um apart per rail, which
  reads 1.17% and 1.20% in the grid study at sign-off's count of 5.0 mW a
  register file, and 0.50% and 0.46% at the specification's 1.5 mW, on the
  52% floorplan (runs/top-15-grid.rst).
- The scan_mode tree, the scan_mode pin's buffer and repeaters on the scan
  trees' long wires are built in the scan stage, and the clock pins' buffers
  in the clock stage, so the ECO stage keeps only hold buffers and slew
  sizing.
- Flat timing counts port budgets from the top's own registers, as sign-off
  does: shift hold +5.1 ps at FF on top-13 (runs/flat-timing-shift.rst).
- The project's own checks, each seen to fail on a bad input: target check,
  scan shift simulation at both levels, four-state reset simulation, flat
  timing across the hierarchy, and the trunk report.

Open, each in `signoff/pending` with its figure:

- The top's utilization (44.6% against 52%), outline (2.22:1 against about
  2.5:1) and die-area goal (148,700 against 138,700 um2). A die of
  137,610 um2 at 52.5% was placed seven times in three arrangements and met
  no timing, best -742 ps after placement and -1,365 ps setup and -260 ps
  hold after the clock tree, because the channel logic fills 60% to 70% of
  its columns and the buffers between them find no room
  (runs/top-15-floorplan.rst).
- Static IR drop at the top against 1.8%: 5.35% and 5.41% in run
  top-signoff-2 on the old grid; the new grid has not been through sign-off.
- Slew on the scan enable tree's first level (0.3375 ns against 0.32 ns in
  run top-signoff-2); the tree's repeaters are now built in the scan stage,
  and sign-off has not read them yet.
- clocks, sdc, exceptions and constrained at the top: the command's SDC audit
  searches from every port bit. In this session an audit of top-13 alone ran
  the func mode at 25 to 97 bits a minute and went on to a second pass, so a
  whole run needs most of a session with nothing heavy beside it. These stand
  as 'tool:' rows; the early runs in CI judge each mode's constraints.
- clk_mc skew across the block (136.2 ps against 100 ps) and clk_fab
  insertion (373.5 ps against 350 ps) on top-13.

## Known weaknesses

- A stray `dfi_rddata_valid` that arrives in the cycle before a RD is taken
  as that RD's data, and wrong data returns without an error, although the
  interface says that a return with no command outstanding is ignored. A
  scratch bench with stray reads showed it (16 failures in `random` seed 1);
  it is not in the bench, whose twelve runs are the most that sign-off takes,
  and the RTL is not yet changed.
- The top's whole sign-off needs more memory than the machine's 48 GB while
  its mutant proofs run (two processes of about 19 GB beside the command's
  own 10 GB); run top-signoff-2 used 23 GB of swap.
- Two partition survivors (the column timer's reload and a slot release
  counted twice) and the top's four are equivalent by reasoning and trace
  comparison only; the mutant check's proofs of them time out.
- A refresh interval close to tRFC starves traffic (7 of 8 writes unanswered
  in a scratch run with REFRESH 200 and tRFC 150); the specification only
  asks REFRESH to be well above the refresh service time.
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
- CI takes about 40 minutes, over its 20-minute aim. The function step run
  beside the layout steps would bring it near 20 minutes by measurement of
  the layout steps alone, but the two together need about 43 GB and were
  not run to the end, so CI still runs them one after another.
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
  command on each (the top through signoff/aisne_mc.whole.toml, which raises
  every time-out eight times for its SDC audit), then the project's own
  checks: the target check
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
- `make views` writes the hand-off views of both levels into `build/views/`
  from their final databases: GDS, LEF, netlist, Liberty and SPEF at each
  corner, and the SDC of each mode, listed in `build/views/MANIFEST.txt` with
  the database and commit that each came from. It stops, and writes nothing,
  when a database is missing or older than the checkout's inputs.
  `make views-check` reads every view back as chip integration would, one
  line each. `make mc_channel-views` and `make aisne_mc-views-check` and so
  on do one level.
- `make model`: the Murphi models (about eight minutes, outside CI).

The documents are in `doc/`: the specification, the interface, the design
review and the model-checking notes. Run records and the table of runs are in
`runs/`; the sign-off reports' key lines are in runs/mc_channel-signoff-2.rst
and runs/top-signoff-2.rst.
