======================
Aisne-MC design review
======================

The plan was reviewed before design work, against the requirements and the
plan alone. Rows R1 to R12 and S1 to S5 are faults shown with a failing case,
worked by reading and arithmetic, and row S6 records a change of the response
order. Each fix is built into the Aisne-MC specification and the Aisne-MC
interface, and no requirement was eased. The last column names
the bench run, model or flow report that covers the row. Runs that come later
in the flow are marked "run planned" until they have a result.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Read and write modes deadlock. A single write to A below the high
       watermark is never served in read mode, and a later read of A waits
       behind it. Writes held by reads keep a drain from ending. A watermark
       above QUEUE_DEPTH never starts a drain.
     - serious
     - A drain also starts when a write is queued and no read is eligible, or
       when the oldest write reaches an age limit, and ends when no write is
       eligible. Batch minimums apply only while their mode has eligible work.
       Watermarks are clamped to QUEUE_DEPTH.
     - ``modes`` (lone write then read of its address, the reverse,
       watermarks at 0 and above the depth), Murphi pipeline model. The bench
       runs the default depth of 24. Depth 48 is not run, because the bench
       overrides no parameter.
   * - R2
     - Read-buffer credits were pulses into the partition. Sent while its
       gate was closed they were lost, and after a few idle periods no read
       could be sent.
     - serious
     - Read-buffer entries are taken at acceptance on clk_fab, like
       write-buffer entries, and the request carries its entry. The partition
       needs no credits.
     - ``backpressure`` (read bursts with ``fab_rsp_ready`` low across gate
       closure, then traffic)
   * - R3
     - Write completions were unbounded. With ``fab_rsp_ready`` low and writes
       arriving, entries were freed at CRC pass and completions piled up past
       any FIFO.
     - serious
     - An entry returns to its free list only when its response has been
       accepted, so at most 64 responses of each kind are pending and the
       release FIFO never fills.
     - ``backpressure`` (long response back-pressure under write traffic)
   * - R4
     - A reset of one domain lost state. A clk_fab reset refilled the free
       lists while the channel held entries, so data were overwritten and
       entries freed twice, and unread read-buffer entries were lost. A clk_mc
       reset of a gated channel never reached its synchronous-reset flops.
     - serious
     - The clk_mc side keeps the vector of held entries and rebuilds the
       clk_fab free lists from it before new requests are accepted. Responses
       from before a clk_fab reset are dropped. After a clk_mc reset every
       entry handed out is answered with an error. Regional gates stay open
       during a clk_mc reset.
     - ``reset_mc``, ``reset_fab`` (each in mid-traffic, with a gated
       channel, and a request in the first cycle after the reset)
   * - R5
     - ``pwr_idle`` rose while a request sat in the boundary registers. The
       gate closed with the request taken, and the frozen DFI register
       repeated its command until the next refresh.
     - serious
     - ``pwr_idle`` needs ``req_ready`` low for three cycles with the input
       register empty. The top's request register counts as pending, and the
       gate opens whenever ``pwr_idle`` falls.
     - ``power`` (a request in each cycle around power-down entry), Murphi
       pipeline model
   * - R6
     - Replay had no limit. A stuck EDC lane replayed every command forever,
       held every entry, and no response came back.
     - serious
     - A programmable retry limit ends the command with an error response,
       frees its entries, counts it and raises the interrupt.
     - ``retry_limit`` (permanent fault on one lane), Murphi message model
   * - R7
     - A sequential read stream reached about 83%. Row hits always won, so
       the PRE and ACT for the next bank went out after the last hit and
       exposed tRP and tRCD every 256 bursts, on top of refresh. A loop over
       rows already open hides this.
     - serious
     - A PRE or ACT for the oldest request whose bank holds no pending hit
       goes ahead of hits to other banks, which leaves about 89% after refresh
       at QUEUE_DEPTH 32. At the chosen depth of 24 the estimate is 88% to
       89%. The throughput run streams across many rows.
     - ``workload`` (``FIGURE read_stream_pct``, goal 85)
   * - R8
     - The top's cells were booked at the partition's 0.16 um2 a cell. Its
       registers (scan flops of 0.36 um2) and the macros' hold buffers take
       the top to 54% to 58%, over its 52%.
     - serious
     - The top is booked from its registers, port buffers and hold buffers
       (about 6,500 um2), and boundary signals are registered on the
       partition's side only. The die grows to about 486 x 194 um.
     - cell and area count at first synthesis (runs mc_channel-01 and
       top-00: the top came out at 16,752 um2 of cells, so R8 still holds
       and the die is derived from measured areas), floorplan check script
       (53.5% placed in run top-09); RTL freeze not declared yet
   * - R9
     - The ring was planned on M4 and M6 across the macro rows, which block
       M1 to M4 over their outline and leave about 83 M4 tracks.
     - serious
     - The ring runs on M2 and M4 in a corridor between the macro rows and on
       M6 over the macros.
     - global route congestion maps of the top's placements (runs top-06 to
       top-09: overflow falls from 45% to 28% of the die; not closed)
   * - R10
     - The macros put about 3.4 W/mm2 in the north strip (96 mW in about
       486 x 60 um), which reads about 2.7% drop at a 50 um bump pitch, over
       the top's share.
     - serious
     - The limit is split as 1.7% at the top and 0.3% in a partition. Bump
       pitch (about 37 um a rail or closer) and M8 and M9 strap width are set
       from the first floorplan's drop.
     - sign-off ir of the partition (0.119% in run mc_channel-signoff-7);
       the top's drop with bumps: 3.58% and 3.39% in run top-signoff-4 and
       release 1.0, with the grid study of run top-24; 1.20% and 1.50%
       (10.51 mV) in sign-off's ir check on the register-file grid of run
       top-28, taken into the flow for release 1.1
   * - R11
     - The write-CRC decision was counted from the partition's input
       register, one cycle after the pins, which allowed five cycles.
     - minor
     - The four cycles count from the block's ``dfi_wrcrc_valid`` port, and
       the top has no register on DFI signals.
     - ``crc_replay`` (cycle count from ``dfi_wrcrc_valid`` to the replayed
       command on ``dfi_cmd``), Murphi pipeline model
   * - R12
     - Block-wide clk_mc skew was not allocated. 25 ps between taps plus
       80 ps in a partition is 105 ps, over 100 ps, before the top's own
       registers.
     - minor
     - Taps within 20 ps, 60 ps in a partition, and the top's branch within
       15 ps of the partitions' mean, 95 ps in all.
     - trunk report (run planned), flat timing hold at SS and FF (run
       planned)

Second review
=============

The changes below came after the plan's first fixes and were reviewed in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Mode starvation from turnaround timers. Just after a switch, tRTW or
       tWTRL makes every request of the new mode ineligible, so the mode looks
       empty and the channel switches back before serving anything, again and
       again.
     - serious
     - Mode rules count requests free of address dependencies and ignore bank
       timers. After a switch the mode holds until one column command of its
       kind has been sent, and only then do the watermarks and the minimum
       batch apply.
     - ``modes`` (mode changes under turnaround timers), Murphi pipeline
       model
   * - S2
     - A failed write with a queue full of dependent reads. Every queued read
       waits for the write to its address, the queue has no entry for the
       replay, and the mode rules see no eligible work of either kind, so the
       channel stops.
     - serious
     - The replay tracker offers the failed command to the scheduler directly,
       without a queue entry. It counts as pending work of its kind, can
       request its own PRE and ACT and goes before every younger request to
       its address.
     - ``modes`` (failed write behind a full queue of dependent reads),
       ``crc_replay``, Murphi message model
   * - S3
     - A clk_mc reset forgets open rows and reads in flight. The partition
       then sends ACT to an open bank, commands to a device in power-down or
       self-refresh, and matches read data and write CRCs of old commands to
       new ones.
     - serious
     - Reset recovery holds ``dfi_cke_n`` low, waits tXS plus twice the sum
       of the read, write and write-CRC latencies while discarding returns,
       then sends PREA and REF before taking requests.
     - ``reset_mc`` (mid-traffic, with open rows, and with a channel in
       self-refresh), device model timing checks
   * - S4
     - The refresh timer runs in self-refresh. Refresh requests build up
       against a channel that cannot take them, and after the exit the first
       REF can come a whole interval late.
     - serious
     - The top stops the timer while ``pwr_self_refresh`` is high and raises
       ``pwr_refresh_due`` at once when it falls.
     - ``power`` (self-refresh entry and exit, REF spacing checked by the
       device model)
   * - S5
     - Settings are lost across a reset of one domain. After a clk_mc reset a
       channel runs on reset values or on nothing. After a clk_fab reset the
       registers read reset values while the channels run on older ones.
     - serious
     - ``cfg_valid`` holds the partition until settings arrive. After a
       clk_mc reset the clk_fab side resends the settings with
       ``fab_req_ready`` low until they are acknowledged. After a clk_fab reset
       each channel keeps its settings and COMMIT loaded reads 0 until software
       commits.
     - ``reset_mc``, ``reset_fab``, ``regs``
   * - S6
     - Responses in completion order would need a completion queue of 128
       entries per channel, and order adds nothing because every response
       carries its tag.
     - change
     - Each finished entry is answered exactly once, and the order among
       finished entries is free.
     - every run's scoreboard, which matches responses by tag, and
       ``backpressure``

Changes made with the RTL
=========================

The RTL brought the changes below. Each is built into the Aisne-MC
specification and the Aisne-MC interface. They have not yet had a review like
the plan's, so the table gives the case that each one answers rather than a
reviewed failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Row
     - Case
     - Severity
     - Change
     - Covered by
   * - C1
     - The planned QUEUE_DEPTH of 32 came out well above the partition's
       estimate of 24,000 cells.
     - change
     - QUEUE_DEPTH is 24, the lowest legal depth. The throughput estimate
       drops from about 89% to 88% to 89%.
     - ``workload`` (``FIGURE read_stream_pct`` 89), cell count at first
       synthesis (run mc_channel-01: 32,873 cells at 24 against 37,463 at
       32)
   * - C2
     - An issued command leaves the queue, so a younger request to its
       address that arrives later has no queue entry to wait for.
     - change
     - A new request that meets a listed command to its address, with a
       write on either side, waits at the partition input. An issued entry
       with a younger dependent keeps its queue slot until the tracker is done
       with it.
     - ``crc_replay``, ``random`` (same-address traffic)
   * - C3
     - An owed-refresh count is never used when every refresh is served at
       once.
     - change
     - No owed count is kept. REFRESH must exceed the service time of a
       refresh, and overlapping requests merge.
     - ``power``, REF spacing checked by the device model in every run
   * - C4
     - A division in the minimum batch would sit in the pick loop.
     - change
     - The minimums come from counts of pending requests and tRTW + tWTRS,
       through a serial divider refreshed every 10 cycles, and are latched at
       each mode switch.
     - ``modes``
   * - C5
     - A short clk_mc reset can end on the clk_fab side before the cleared
       ``cfg_valid`` has crossed, so the fabric port could accept on stale
       settings.
     - change
     - ``fab_req_ready`` also waits five clk_fab cycles after a clk_mc reset
       ends.
     - ``reset_mc``

Floorplan review at 52%
=======================

The top's floorplan was drawn again for a die of at most 138,700 um2 at
about 2.5:1. Before its first placement, the Floorplan section of the
specification was reviewed against the requirements alone, with the kit's
layer, cell and register-file data, by working cases in numbers. Rows F1 to
F8 are its faults, as they stood in the first draft (rows at 157.68 um, a
2.26 um gap, 6 um pin channels, the ring stage in the gaps between columns,
column regions reaching down the channels). The cases that passed included
the outline and utilization, the channel width, pins on track, the fabric
and partition pin counts, the DFI buffers in the south strip, the clk_mc
trunk's reach (about 400 ps of 600) and M7 over the partition row, which
neither the trunk nor the ring uses. The fixes went into the floorplan that
run top-15 placed seven times; it met no timing, so the layout keeps the
routed outline, and the runs named below refer to those placements
(run top-15).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A ring register in a western gap cannot meet its output budget of
       470 ps (1,000 - 500 - 30): from gap 0 its 516 um output wire takes
       about 256 ps, which leaves 118 ps for clock insertion against about
       163 ps for the shortest clk_fab path there. Only the gaps east of the
       middle and the east strip work, and they held less than the region
       gave.
     - serious
     - The ring runs west to east and its register stage sits on the output
       side, in the east edge strip beside partition 7 and the rows
       (900 um2 for about 200 um2 of flops).
     - run planned: pass-through paths in the timing report after the clock
       tree, with the ring registers' insertion delay
   * - F2
     - The 6 um pin channels were full. Above the upper write pair's data
       pins 272 to 288 nets cross northward, against 166 M3 and 125 M5
       tracks, 93 to 99% before any cell, and M6 over the rows, the only way
       around, is mostly the ring's.
     - serious
     - Pin channels of 10 um, taken from the span between the pairs
       (17.47 to 9.47 um): 485 vertical tracks, 59% for 288 nets.
     - run planned: global-route congestion of the first placement, by
       layer, in the pin channels; the router's pin access at the 64
       register files
   * - F3
     - The 2.26 um gap above the partitions could not carry the east-west
       wires of logic placed in the channels beside the partitions: 110 nets
       to half of the 221 control pins against 82 M4 and M6 tracks (134%),
       beside the jogs to the data pins.
     - serious
     - The channels hold only buffers and clock trees. The gap is 7.02 um
       (146 M4 and 109 M6 tracks), taken from a south strip of 5.4 um and
       the north strip.
     - run planned: global-route congestion in the gap
   * - F4
     - The area figures did not add up: eight columns of 1,800 um2 and a
       ring region of 2,530 um2 exceed the 15,835 um2 given for all cells.
     - minor
     - The section gives the cells by unit after the scan swap and states
       the ring region and its content apart.
     - floorplan report, region areas in the floorplan log
   * - F5
     - The AHB-Lite box in the north strip appeared to overlap the regions of
       columns 3 and 4.
     - minor
     - The text states that columns 3 and 4 end at the box; the script
       cuts their regions there.
     - region areas in the floorplan log (3,210 um2 in columns 3 and 4)
   * - F6
     - clk_fab registers placed at the foot of a channel reach about 347 ps
       of insertion, at the limit of 350 ps.
     - minor
     - No column logic in the channels beside the partitions (F3).
     - trunk report on the routed outline: 346.6 ps in run top-18 and
       361.8 ps in run top-23, whose latest sinks are ungated fabric-port
       registers at the ends of the north strip; 341.7 ps in run top-25,
       with the tree's root buffer beside the clk_fab selector, but that
       layout failed sign-off's slew check at the scan_mode tree and was
       taken back (run top-signoff-5); 348.1 ps with the buffer east of
       the selector, failing the same check (run top-26); 361.8 ps in
       release 1.0; 343.7 and 353.3 ps with the mended scan_mode tree (run
       top-28), 359.5 ps with the register files counted on build T of
       release 1.1; 332.4 ps on build R2 of release 1.2, where the trunk
       report passes every item; closed on that layout, and it still moves
       with placement
   * - F7
     - Utilization stands over the targets before the clock tree and repair
       buffers (58.6% and 52.4% against 58% and 52%).
     - minor
     - None: the die-area goal needs at least 52.0% at the top, and the
       targets are read within 2 points at the scan stage, as the target
       check does.
     - target check
   * - F8
     - The block holds about 348,000 cells against the 208,000 of the
       requirements, at the smallest queue depth.
     - minor
     - The Floorplan section states the size and its causes.
     - synthesis cell counts (the record of the RTL freeze)
