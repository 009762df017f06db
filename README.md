# Aisne-MC

Aisne-MC is the GDDR6 memory controller of an inference accelerator. It serves
four GDDR6 devices as eight independent 16-bit channels at 12.8 Gbps, one
32-byte BL16 burst per channel per clk_mc cycle at peak (204.8 GB/s in all),
and is implemented in ASAP7 for 800 MHz on clk_mc at the SS corner (0.63 V,
100 C). One hardened partition, `mc_channel`, is placed eight times in a row
along the south edge of the top, `aisne_mc`, whose north strip holds 64
two-clock register files as write and read buffers, the fabric ports and the
AHB-Lite register port.

![Placed top level](doc/aisne_mc_place.png)

*The placed top of run top-09 (`make aisne_mc-picture` reduced by
`make doc/aisne_mc_place.png`): eight partitions along the south edge, each
channel's eight register files in two rows above it with its fabric-side
logic fenced between them, and the register block at the centre.*

**State: not signed off.** The partition is routed to GDS and its first whole
sign-off run passed every layout, timing and deck check but failed gate-level
simulation and the record; gate-level simulation has passed since (22 of 22)
and the record waits for the next whole run. The top is placed only. Figures
below come from the design and flow of commit 7c13863 and the runs they name.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| sustained row-hit read stream | at least 85% of peak | 89% | bench run `workload` (`bench_read_stream_pct`) |
| QUEUE_DEPTH | 24 to 48, planned 32 | 24, nearest the planned 24,000 cells | runs/mc_channel-01-queue-depth.rst |
| partition cells | about 24,000 (bound 48,000 with 1.5 times allowed) | 32,873 at synthesis, 38,001 placed with tree and fill | runs/mc_channel-01, mc_channel-signoff-1 |
| top cells | about 16,000 (bound 32,000 with 1.5 times allowed) | 85,160 at synthesis, 24,826 registers | runs/top-09-rebuilt-partition.rst |
| partition setup and hold, routed and extracted | no negative slack | +37.4 ps at SS, +8.1 ps hold at FF | runs/mc_channel-signoff-1.rst |
| top setup at SS, placed | within about 5% of each period | -18.5 ps (placement wires), -271 ps (global-route wires) | runs/top-09-rebuilt-partition.rst |
| partition utilization | 58% | 58.0% at the floorplan, 63.1% routed with tree and repair | runs/mc_channel-signoff-1.rst |
| top utilization | 52% | 44.8% of the placeable area at the floorplan, 53.5% placed | runs/top-09-rebuilt-partition.rst, floorplan check |
| channels between partitions | at most 12 um | 7.0 um | floorplan check (scripts/check_floorplan.tcl) on run top-09 |
| outline | about 2.5:1 | 568.3 x 253.8 um core (2.24:1) | runs/top-08-settings-copies.rst |
| SLVT share | at most 32% of cells | 4.7% (partition, placed) | flow report place.summary.txt |
| partition clock | 200 ps tree, 60 ps skew | 186 ps latency, 13 ps skew, 26.6 ps slew | runs/mc_channel-signoff-1.rst |
| clk_mc trunk: insertion, skew, taps, gated share | 600 ps, 100 and 80 ps, 25 ps, at least 85% | not built yet | |
| clk_fab insertion and skew | 350 ps, 80 ps | not built yet | |
| static IR drop | 0.3% partition, 1.7% top | 0.10% partition; top not measured | runs/mc_channel-signoff-1.rst |
| partition DRC and LVS | clean | 0 violations, LVS pass | runs/mc_channel-signoff-1.rst |
| bench runs | all pass | 11 of 11; gate-level 22 of 22 on the partition's netlists | `signoff run --only design,bench` and `--only gatesim` |
| coverage | 90% of lines and branches | 99.2% and 98.1% | runs/mc_channel-signoff-1.rst |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 85% | `signoff run --only mutants` |
| equivalence, placed partition against RTL | proved | proved | `make ci-equivalence` |

## What is closed and what is open

Closed: the specification with its interface and design review, the Murphi
models of the replay and ordering rules, the RTL at full size, the
self-checking bench with all runs passing and mutants above the bar,
constraints for both modes at both levels, the flow through placement at both
levels with scan stitched, and the partition through routing, fill and GDS.

Open, each listed in `signoff/pending`:

- The partition has no whole sign-off run that passes yet. Its first failed
  gate-level simulation, which passes since the bench starts its resets with a
  falling edge (`signoff run --only gatesim`, 22 of 22), and the record, which
  the next whole run writes with `--record`.
- The top is about five times its planned cell count: the tags, entry state
  and FIFO storage that the plan puts in the top are about 24,000 registers.
- The top's cross-die wires (the ring and the resets) meet on placement wires
  only by chance of buffering, and global routing overflows in 28% of the die.
- The clk_mc trunk with its regional gates and report, the top's clock trees,
  routing and GDS, the power grid with bumps and IR drop at the top, the flat
  timing across the hierarchy, and the top's whole sign-off run.

## Known weaknesses

- The top's cross-die wires (the ring outputs and the asynchronous resets)
  moved by up to 400 ps between two placements that differed only in the
  partition's views; their placed slack is not margin.
- The top's netlist with inferred clock gates on the tag registers has not
  been through sign-off's equivalence checks.
- Four mutants survive with reasons: a tracker address bit stuck at 1
  (equivalent under legal stimulus), lost resets of the tFAW counters and of
  the tracker's empty flag (no port shows them), and the rebuild walk's
  handled flag (a repeated report is allowed by the interface).
- The data of an error response is undefined at the port, so no test sees
  whether the read buffer was written for it.
- At settings other than the reset values, a clk_mc reset that ends sooner
  after the last ACT or WR than tRC, tRAS or tWR could break a DRAM timing
  rule during reset recovery; this is not tested.
- The bench cannot override QUEUE_DEPTH, so the watermark extremes of review
  row R1 run only at the chosen depth of 24.
- CI takes about an hour, over its 20-minute aim: the mutants take about 18
  minutes and the top's early sign-off about 15.

## Using the repository

The sign-off command `signoff` (version 1.6 or later) must be installed: it is
the project's sign-off, and nothing here replaces it. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs,
are listed in [tools/README.rst](tools/README.rst).

- `bash .ci/run` is the test command: the bench on the RTL with mutants, the
  partition through placement with its checks, the equivalence proof, early
  sign-off of both levels and the floorplan check.
- `make mc_channel-final`, `make aisne_mc-place`: the layout flow, stage by
  stage (`make mc_channel-floorplan` and so on). `build/` may be a link to a
  folder outside the checkout.
- `make model`: the Murphi models (about eight minutes, outside CI).
- `make -f tools/four_state.mk four-state`: the four-state reset check.

The documents are in `doc/`: the specification, the interface, the design
review and the model-checking notes. Run records and the table of runs are in
`runs/`.
