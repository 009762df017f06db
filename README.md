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

*The routed and filled top of run top-12, its cells coloured by unit
(`make aisne_mc-picture PICTURE_STAGE=8_final`, reduced by
`make doc/aisne_mc_route.png`): eight partitions along the south edge above
the clk_mc trunk, each channel's eight register files in two rows above its
partition with the ring's corridor between the rows, each channel's fabric
port (green) in the north strip over its own column, its command FIFO
(yellow) between its register files, and the AHB-Lite registers (orange) at
the middle.*

**State: not signed off.** The partition is signed off: SIGNOFF PASS in a
whole run (runs/mc_channel-signoff-2.rst). The top is routed to GDS with its
eight partitions, and its first whole sign-off run (runs/top-signoff-1.rst)
passes lock, design, RTL, equivalence, placement, grid, LVS, macros, power,
bench, coverage, parasitics, corners and gate-level simulation, and fails
size, structure, crossings, IR drop, electrical and shift hold; its last
checks (routing, DRC, mutants, clocks and the SDC checks) were still running
when this README was written. Every miss is in `signoff/pending`.
The figures below come from the design and flow of commit 3f574e6 and the
runs that each row names.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| sustained row-hit read stream | at least 85% of peak | 89% | bench run `workload` in both levels' sign-off |
| QUEUE_DEPTH | 24 to 48, planned 32 | 24, nearest the planned 24,000 cells | runs/mc_channel-01-queue-depth.rst |
| partition cells | about 24,000 (bound 48,000) | 32,873 at synthesis | mc_channel-signoff-2 |
| top cells | about 16,000 (bound 48,000) | 85,045 counted by sign-off, 85,160 at synthesis (miss) | top-signoff-1 |
| partition setup and hold, extracted, SS and FF | no negative slack | +37.4 ps, +8.1 ps | mc_channel-signoff-2 |
| top setup and hold, extracted | no negative slack | func +24.2 ps at SS, +1.4 ps at FF; shift hold -35.2 ps at FF (miss) | top-signoff-1 |
| flat timing across the hierarchy, func | no negative slack | setup +25.0 ps at SS, hold -0.5 ps at FF (boundary paths +321.6 and +26.2 ps) | top-12, `make aisne_mc-flat` |
| flat timing, shift | no negative slack | hold -72.8 ps at FF on the top's scan paths (boundary +25.9 ps) | top-12 |
| partition utilization | 58% | 58.6% at the scan stage | `make mc_channel-targets` |
| top utilization | 52% | 44.6% of the placeable area (miss) | `make aisne_mc-targets` |
| outline | about 2.5:1 | 2.22:1, die 574.29 x 258.93 um (miss) | `make aisne_mc-targets` |
| channels between partitions | at most 12 um | 7.24 um | `make aisne_mc-targets` |
| SLVT share | at most 32% of cells | 0.8% partition, 10.4% top | `make mc_channel-targets`, `make aisne_mc-targets` |
| clk_mc tap arrivals | within 25 ps (plan 20) | 2.4 ps | `make aisne_mc-trunk` on top-12 |
| clk_mc insertion to every sink | at most 600 ps | 502.3 ps top, 417.8 ps partitions | `make aisne_mc-trunk` |
| clk_mc skew | 100 ps block-wide, 80 ps in a partition | 136.2 ps (miss), 10.4 ps | `make aisne_mc-trunk` |
| clk_fab insertion and skew | 350 ps, 80 ps | 353.5 ps (miss), 59.3 ps | `make aisne_mc-trunk` |
| clk_mc flops behind a regional gate | at least 85% | 93.0% (57,720 of 62,080) | `make aisne_mc-trunk` |
| regional gate enables | meet setup | +425.8 ps; other gates +269.6 ps | `make aisne_mc-trunk` |
| static IR drop | 0.3% partition, 1.7% top | 0.10% partition; 5.41% top (miss) | mc_channel-signoff-2, top-signoff-1 |
| DRC and LVS | clean | partition clean; top LVS pass, DRC still running | mc_channel-signoff-2, top-signoff-1 |
| bench runs on RTL and netlists | all pass | 11 of 11 on RTL; gate level 22 of 22 on the partition and 22 of 22 at the top | mc_channel-signoff-2, top-signoff-1 |
| coverage | 90% of lines and branches | 99.2% and 98.1% | mc_channel-signoff-2, and CI |
| mutants caught | 85% of all, 70% in control | 86.7% and 80% | mc_channel-signoff-2 |
| equivalence, routed netlists against RTL | proved | partition 5 of 5, top 6 of 6 | mc_channel-signoff-2, top-signoff-1 |
| scan shift through every chain | all chains | 4 of 4 (partition), 36 of 36 (routed top) | `make -f tools/scan_shift.mk scan-shift` |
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
- The power grid to M9 with bumps as sign-off's sources at the top
  (signoff/aisne_mc.power.toml, written by scripts/power_sources.tcl).
- The project's own checks, each seen to fail on a bad input: target check,
  scan shift simulation at both levels, four-state reset simulation, flat
  timing across the hierarchy, and the trunk report. `make signoff` runs
  them all after both levels' sign-off.

Open, each in `signoff/pending` with its figure:

- The top's size: 85,045 cells against the bound of 48,000. The tags, entry
  state and crossing FIFOs that the plan puts at the top are about 24,800
  registers; from it follow the top's utilization of 44.6% against 52% and
  its outline of 2.22:1 against 2.5:1 (runs/rtl-freeze.rst).
- The top's sign-off items: structure (35 AHB-Lite inputs that the
  register port does not decode and the constant ahb_hresp need [[allow]]
  entries with their reasons), crossings (entries added since the run, not
  rerun), static IR drop of 5.41% against 1.7% at the east column's register
  files, slew up to 1.84 ns on the inverted scan_mode net and no port buffer
  at the two clock pins, and the checks still running at this commit.
- Shift hold on the top's scan paths: -35.2 ps at FF in sign-off (scan ports
  into the partitions' chains) and -72.8 ps in flat timing, for the ECO's
  shift round, whose detailed route did not close in its first run; and
  func hold of -0.5 ps at FF from the fabric ports, in flat timing only.
- clk_mc skew across the block, 136.2 ps against 100 ps, and clk_fab
  insertion, 353.5 ps against 350 ps (runs/top-12-first-route.rst).

## Known weaknesses

- The top's detailed route was run at 10 threads, and its last two faulty
  nets were routed again on the saved checkpoint by the script that the
  route stage now sources. A clean rebuild, at the default 8 threads, has
  not been repeated for the top; for the partition it gives the same final
  DEF and netlist, byte for byte.
- The ECO stage's shift round, which repairs the scan paths' hold, inserted
  its buffers but its detailed route had 30 to 80 violations left after 20
  minutes and was stopped; its func round, with a 5 ps hold margin, padded
  4,893 ends that already met. The signed-off top is the layout before the
  ECO.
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
- At settings other than the reset values, a clk_mc reset that ends sooner
  after the last ACT or WR than tRC, tRAS or tWR could break a DRAM timing
  rule during reset recovery; this is not tested.
- The bench cannot override QUEUE_DEPTH, so the watermark extremes of review
  row R1 run only at the chosen depth of 24.
- CI takes about 40 minutes, over its 20-minute aim: the bench, coverage and
  mutants take about 19 and the two early sign-off runs about 16. Its mutant
  proofs peak near 40 GB.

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
  (`make aisne_mc-trunk`). It takes about four hours on 15 cores.
- `make mc_channel-gds`, `make aisne_mc-gds`: the layout flow to GDS, stage by
  stage (`make aisne_mc-floorplan` and so on); `make mc_channel-abstract`
  writes the partition's LEF and its Liberty for each corner. `build/` may be
  a link to a folder outside the checkout.
- `make model`: the Murphi models (about eight minutes, outside CI).

The documents are in `doc/`: the specification, the interface, the design
review and the model-checking notes. Run records and the table of runs are in
`runs/`; the sign-off reports' key lines are in runs/mc_channel-signoff-2.rst
and runs/top-signoff-1.rst.
