=======================
Aisne-MC specification
=======================

Aisne-MC is the GDDR6 memory controller of our inference accelerator. It serves
four GDDR6 devices as eight independent 16-bit channels at 12.8 Gbps. At peak
each channel moves one 32-byte BL16 burst per clk_mc cycle, which is 25.6 GB/s
a channel and 204.8 GB/s for the block. We build it in ASAP7 and sign it off at
800 MHz on clk_mc at the SS corner (0.63 V, 100 C).

The block is a top with eight copies of one hardened partition, one per
channel. The partition holds everything that runs on the memory clock and
talks to the PHY. The top holds the fabric ports, the data buffers, the
register port, the clock gates and the pass-through stage of the NoC ring. The
PHY sits outside the block behind a DFI-style port per channel.

What is seen at the ports and registers is specified in the Aisne-MC
interface. The faults found in the plan, and their fixes, are kept in the
Aisne-MC design review.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Name or value
   * - Top level
     - ``aisne_mc``
   * - Partition
     - ``mc_channel``, eight instances ``g_channel[c].u_channel``, with no
       parameter override at the top
   * - Sizing parameter
     - ``QUEUE_DEPTH`` of ``mc_channel``, legal 24 to 48, planned 32, set to
       24 as the module default (section Floorplan)
   * - Clocks (SDC names)
     - ``clk_mc`` 1.25 ns, ``clk_fab`` 1.0 ns, ``scan_clk`` 10 ns
   * - Modes
     - ``func`` and ``shift``
   * - Resets
     - ``rst_mc_n`` and ``rst_fab_n``, active low
   * - Test ports
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[35:0]``,
       ``scan_out[35:0]``

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Source and use
   * - clk_mc
     - 1.25 ns
     - 800 MHz from the PHY PLL. Drives the partitions and the memory side of
       the top.
   * - clk_fab
     - 1.0 ns
     - 1.0 GHz NoC clock, asynchronous to clk_mc. Drives the fabric ports,
       AHB-Lite, the fabric side of the SRAM macros and the ring stage.
   * - scan_clk
     - 10 ns
     - 100 MHz, used in scan shift only.

In ``func`` both functional clocks run. In ``shift`` the top's
``mc_clock_mux`` at each clock root selects scan_clk (``scan_mode`` high), and
``scan_en`` shifts the chains and holds all clock gates open through their test
enable. The partition receives both clocks on its one ``clk_mc`` port. Its
SDC names the clock ``clk_mc`` in ``func`` and ``scan_clk`` in ``shift``. The
same limits then bind at both levels under the same names.

Each reset pin is sampled by a two-flop ``mc_reset_sync`` in each clock
domain, so every reset inside the block, the partition's ``rst_mc_n``
included, is asserted and released at an edge of its own clock. All other
flops have a synchronous active-low reset, and no flop has an asynchronous
one, because the ASAP7 scan flops have none. Data
registers (data pipelines, the ring stage, macro contents) have no reset. In
``scan_mode`` the reset synchronizers hold their outputs released.

Partition
=========

``mc_channel`` holds one channel. Its clock and its DFI ports sit on its south
edge and the other ports sit on its north edge, toward the top. The partition
registers all inputs on its side and drives all outputs from its registers, so
the top drives the partition from registers or macro outputs in the channel's
column and adds no second stage.

The units below are listed in pipeline order.

Request queue
-------------

``mc_request_queue`` holds QUEUE_DEPTH entries. An entry holds the burst
address, the buffer index, the write bit, its row of an age matrix, a row-hit
bit and its same-address dependency bits. The queue tracks 16 banks in four
bank groups with the open row of each bank, and updates the row-hit bits of a
bank's entries on each ACT, PRE and PREA.

* A request enters from the partition's input register in the cycle after its
  transfer. A second register behind it catches a request that cannot enter at
  once. ``req_ready`` is registered from the cycle before: it is high only after a
  cycle in which at most QUEUE_DEPTH - 4 slots were taken, the second register
  was left empty and the channel was in normal operation or a refresh while
  ``cfg_self_refresh`` was clear (sections Power-down and Self-refresh).
* A request whose address (all 24 bits equal) matches a command in the replay
  tracker, with a write on either side, waits in the input register until that
  command is done. ``req_ready`` then falls, and later requests wait behind it.
* At entry, the dependency bits mark the older queued requests to the same
  address, with a write on either side. Two reads of one address are not
  ordered.
* An entry leaves the queue in the cycle after its RD or WR is sent, and the
  replay tracker holds the command from then on. An entry that has a younger
  dependent request keeps its slot until the tracker is done with it, so the
  dependency stays in the queue. Such held slots count as taken.

Bank timers
-----------

``mc_bank_timers`` keeps registered readiness for each bank, each bank group
and the channel: tRCD, tRP, tRAS, tRC, tCCDL, tCCDS, tRRDL, tRRDS, tFAW, tWTRL,
tWTRS, tRTW, tWR, tRTP, tRFC, tXP and tXS. The pick reads only
registered timer outputs.

The counters are loaded from the command register, one cycle after the pick,
with the rule minus two. In the cycle between, the command on DFI masks the
rules that it starts, so a rule of n cycles gives a gap of exactly n. Two
consequences are visible on DFI. An ACT or PRE blocks its bank in the next
cycle whatever the settings, so a tRCD or tRP of 1 acts as 2. REF waits for
tRC after the last ACT as well as for tRP after the PREA.

The one-cycle pick
------------------

``mc_scheduler`` picks one command every clk_mc cycle. In one cycle it forms
eligibility across all entries and then selects the winner oldest first. The
path from the registered timers through eligibility and the oldest-first select
to the command register and the timer loads fits one cycle. To keep it there,
every per-entry field that the winner drives is precomputed and selected by an
AND-OR tree from the one-hot winner. The command register drives ``dfi_cmd``,
``dfi_bank``, ``dfi_row`` and ``dfi_column`` directly.

A request's next command is an ACT when its bank is closed, a PRE when its bank
holds another row, and its RD or WR when its row is open (a row hit). A
candidate is eligible when its kind matches the current mode, it has no
same-address dependency, the timing rules of its next command are met, and,
for a column command, the replay tracker has room for its kind. In each cycle
the pick takes the first of the following that exists:

#. The PREA, REF or SRE of a running reset-recovery, refresh or self-refresh
   sequence. While such a sequence runs, nothing else is picked.
#. The replayed command offered by the tracker, if it is of the current kind:
   its RD or WR when its row is open, else its PRE or ACT.
#. A PRE or ACT for the oldest request of the current kind whose bank holds no
   dependency-free row hit of that kind, and which is not the bank of a
   waiting replay.
   It goes ahead of row hits to other banks.
#. The oldest row hit of the current kind, unless its bank has reached the hit
   cap.

A replayed command thus goes ahead of every queued request.

Read and write modes
--------------------

Reads and writes are served in modes, so that the data bus turns around
rarely. After reset the channel is in read mode. In the mode rules below a
request is pending when it is queued and free of address dependencies,
whatever its bank timers say, and a replay offered by the tracker is pending
work of its kind. A request held only by its bank's timers is therefore still
work of its mode. The counts are registered outside the pick loop.

Read mode switches to write drain when a write is pending and either no read is
pending, or the mode has started, its minimum batch is met and one of the
following holds:

* the pending writes reach the high watermark (``cfg_wm_high``)
* the write age reaches ``cfg_write_age``

The write age counts, in units of 4 cycles, the time spent in read mode with a
write pending. It restarts from 0 in write drain and whenever no write is
pending. With ``cfg_write_age`` 0 a pending write drains as soon as the read
batch is met.

Write drain switches back to read mode when a read is pending and either no
write is pending, or the mode has started, its minimum batch is met and the
pending writes have fallen to the low watermark (``cfg_wm_low``). With no read
pending the channel stays in write drain, which costs nothing. Both watermarks
are clamped to QUEUE_DEPTH, and a setting above the depth acts as the depth.
A read age bounds the wait of reads in the same way. It counts, in units of 4
cycles, the time spent in write drain with a read pending, and restarts in
read mode and whenever no read is pending. Once the drain has started and its
minimum batch is met, a read age at ``cfg_write_age`` ends it, so a steady
stream of writes above the low watermark cannot hold reads back without bound.
The two ages share the one setting.

A mode has started when one column command of its kind has been sent since the
switch. A mode with no pending work gives way at once, so the hold applies
only while the mode has work. Without the hold the turnaround timers (tRTW,
tWTRL) would make the new mode look empty for several cycles and the channel
could switch back before it had served anything.

Minimum batch
-------------

Each mode lasts at least the batch length that keeps turnaround time under a
programmed fraction of service time. We follow the persistence-aware scheduling
of "FIRM: Fair and High-Performance Memory Control for Persistent Memory
Systems", section 4.4. There the read and write batch groups are sized so that
their service times stand in the ratio of the read and write demand and the
two turnarounds take at most a fraction mu of their sum. Solving those two
conditions gives a minimum length for each mode.

With one request source per channel, each kind forms one batch group. We take
the service time of a kind as proportional to its count of pending requests,
so the minimum lengths are

.. math::

   L_{read} = \left\lfloor K \cdot \frac{N_{read}}{N_{read} + N_{write}}
   \right\rfloor,
   \qquad
   L_{write} = K - L_{read},
   \qquad
   K = R \cdot (t_{RTW} + t_{WTRS})

with the following terms:

* ``R`` is ``cfg_turnaround_ratio``, the inverse of mu (reset value 4). With
  ``R`` 0 the minimum batch is off.
* ``t_RTW + t_WTRS`` is the read-to-write plus the write-to-read turnaround
  (20 cycles at reset, so ``K`` is 80).
* ``N_read`` and ``N_write`` are the pending reads and writes as counted for
  the mode rules.

The fraction is formed by a serial divider to eight bits, which refreshes both
minimums every 10 cycles. Each minimum is latched when its mode begins, and the
mode counts its column commands from there. The minimum is met when that count
reaches the latched value. A column command takes at least one cycle, so a
mode that meets its minimum has lasted at least as many cycles. The divider
and the latch keep the division out of the pick loop, and a value up to 10
cycles old only shifts the split between the modes.

Row commands, row hits and the hit cap
--------------------------------------

Row hits are batched within a mode, oldest first. A PRE or ACT for the oldest
request whose bank holds no dependency-free row hit of the mode goes ahead of
row hits to other banks, so tRP and tRCD are hidden behind the stream. A PRE is
never sent to a bank while a pending request of the mode hits its open row,
unless the bank has reached the hit cap. A row hit that waits for an address
dependency does not hold the row open, because the request that it waits for
may belong to the other mode.

``cfg_hit_cap`` limits consecutive column commands to one bank while any other
request of the current mode waits (a miss in any bank, or a hit in another
bank). When the cap is reached, that bank's hits are no longer eligible and
the bank may be precharged for a waiting miss. The cap lifts when a column
command goes to another bank, when the bank is precharged, or when nothing
else waits. The cap acts from the pick that follows the column command
reaching it, and it lifts from the pick that follows the command or the
change in waiting work that ends it. A value of 0 turns the cap off, and a stream of hits to one row can
then hold a miss to another row of that bank for as long as the stream lasts.
A sequential stream changes bank group with each burst, and the cap does not
affect it.

A replay's column command counts in its bank's streak like any other. The
pick sends a replay ahead of the cap (section The one-cycle pick), so a replay
can take a streak past the cap, and the queued hits of that bank then wait for
the cap to lift. A replay that waits is not other work for the cap, which
counts queued requests only.

Refresh
-------

``mc_gate_control`` in the top raises ``pwr_refresh_due`` at the end of every
refresh interval (register REFRESH, 1,520 cycles at reset) and holds it until
``pwr_refresh_done``. The partition serves it at once and never postpones it.
The last ACT or column command before the refresh can reach DFI two cycles
after ``pwr_refresh_due`` rises. The partition then
leaves power-down if needed, sends PREA as soon as tRAS, tWR and tRTP allow for
all open banks, waits tRP and sends REF with ``pwr_refresh_done`` in the same
cycle. Traffic resumes after tRFC.

No owed count is kept. The service takes at most tXP plus the largest of
tRAS + tRP, tWR + tRP, tRTP + tRP and tRC, plus a few cycles. REFRESH must be
at least tRFC plus tRCD plus twice the service time. The service time does
not depend on tRFC, because the regional gate closes only after every timer
has run out (section Idle and the regional gate). An interval that ends while the level is still high merges with
it. While ``pwr_self_refresh`` is high the timer stops and
``pwr_refresh_due`` stays low. When it falls the top raises
``pwr_refresh_due`` at once.

Write and read paths
--------------------

``mc_write_path`` receives ``wr_issue`` and ``wr_issue_index`` in the cycle
that a WR is on the DFI command outputs. The index waits
``cfg_write_latency - 5`` cycles in a delay line and then loads the strobe
register, so ``wbuf_rd_en`` is high ``cfg_write_latency - 4`` cycles after the
WR. The data reach the fetch register two cycles after the strobe, then pass
the DBI register and the output register, and the CRC is formed between those
two. The path is thus 5 cycles deep, and the burst leaves on
``dfi_wrdata_en`` exactly ``cfg_write_latency`` cycles after the WR for every
legal latency (6 to 31). The CRC of what was sent goes to the tracker as
``wr_crc_sent`` in the cycle of ``dfi_wrdata_en``.

``mc_read_path`` registers the DFI read inputs, computes the CRC per lane over
data and DBI as received and compares it with ``dfi_rdcrc`` into the check
register. DBI is then removed on the way into ``rret_data``. The path gives the
tracker one ``rd_check_valid`` pulse per returned burst, in return order, and
loads ``rret_data`` one cycle later, aligned with the tracker's
``rret_valid``.

Each path gates its own data registers through ``mc_clock_gate``. The write
path's gate passes one edge for each data stage that a burst has to load. The
read path's gate is enabled by ``dfi_rddata_valid`` straight from the port and
by the two stage valids after it, because the input register must catch a
burst in its own cycle and no read issue is known there.

Replay tracker
--------------

``mc_replay_tracker`` lists the sent RD and WR commands in order until their
CRC is checked. Write CRCs return in write order and read data in read order,
so it keeps one list of 24 entries for each kind and matches each return
against the oldest unchecked entry of its kind whose command was on DFI
before the cycle in which the return was on the port. A return with no such
entry is ignored. A write stays listed for
``cfg_write_latency + cfg_wrcrc_latency + 3`` cycles (21 at reset) and a read
for ``cfg_read_latency + 3`` (15). The scheduler holds column commands of a
kind while more than 22 of that kind are listed, a count that leaves out the
command on DFI, so the list can fill its 24 entries. At the reset
latencies a column command can still go in every cycle. With longer latencies
the column rate of that kind drops.

* A read whose CRC matches is finished. The tracker pulses ``rret_valid`` with
  ``rret_error`` 0, and the read path writes the data to the read-buffer entry
  at ``rret_index`` in that cycle.
* A write whose CRC matches is finished. The tracker pulses
  ``wbuf_release_valid`` with ``wbuf_release_error`` 0.
* A mismatch makes the command a replay. A failed read is sent again as a new
  RD, and a failed write as a new WR whose data the write path reads again from
  the same write-buffer entry.
* A command that fails after ``cfg_retry_limit`` replays ends with
  ``rret_error`` or ``wbuf_release_error`` set. With a limit of 0 the first
  failure ends it.

A failed command is offered to the scheduler directly, without a queue
entry, one command at a time and oldest first within its list. It is offered
in the cycle after its result unless an older failed command of its list
still waits, and it leaves the list when the pick takes it. The
offer prefers the kind of the current mode. It counts as pending work of its
kind in the mode rules, may request its own PRE and ACT, and goes before any
younger request to its address, because those wait in the queue or at the
input until the tracker is done with it.

The write-CRC decision reaches the pick at most four clk_mc cycles after
``dfi_wrcrc_valid`` at the block's port. The top adds no register on DFI
signals. With the CRC on the port in cycle t, the count runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - t+1
     - capture in the partition's input register
   * - t+2
     - compare with ``wr_crc_sent`` (registered)
   * - t+3
     - decision in the tracker's state register
   * - t+4
     - the pick has used the decision, and the replayed WR (or the PRE or ACT
       it needs) is on ``dfi_cmd`` when its timing rules allow

A replay is offered within these four cycles unless an earlier failed command
of its kind still waits for its own replay. A failed read counts the same way
from its ``dfi_rddata_valid``: input register, check register, decision, pick.

Same-address rules
------------------

Same-address order is kept where a write is involved, in two places. A queued
request is not eligible while an older request to its address, with a write on
either side, is queued or holds its slot for it (section Request queue). A new
request whose address matches a listed command, with a write on either side,
waits at the partition input until that command is done. A write therefore
reaches the device only after all earlier reads of its address have returned
checked data, and a read only after all earlier writes to its address have
passed their CRC or ended. Two reads of one address are not ordered and may
reach the device in either order, which is harmless because no write can come
between them. The same holds for a replayed read and a younger read of its
address.

Power-down
----------

``mc_power_control`` counts idle cycles. A cycle is idle when the queue, the
replay tracker, both data paths and the input registers are empty, no
``req_valid`` was seen in the previous cycle, no refresh is due, no
self-refresh is requested and no command is sent. After ``cfg_pd_idle`` idle
cycles the channel enters power-down when ``cfg_pd_enable`` is set, and
otherwise an idle state that only lowers ``req_ready``, so that its gate can
still close. Power-down entry is a NOP with ``dfi_cke_n`` rising and needs no
precharge. Any work (``req_valid`` seen, a request in the input registers, a
due refresh, a self-refresh request, a listed command) ends either state.
Power-down ends with ``dfi_cke_n`` falling, and the next command follows after
tXP.

Self-refresh
------------

When ``cfg_self_refresh`` is set the partition finishes the requests already
in its queue and the commands in the tracker, leaves power-down if needed,
sends PREA, waits tRP and sends SRE with ``dfi_cke_n`` rising. If
``cfg_self_refresh`` is first high at the partition's input in cycle n,
``req_ready`` is low from cycle n + 2 until the cycle after
``pwr_self_refresh`` falls, also while a refresh or a power-down exit runs
during the drain. A request that transfers in cycle n or n + 1 is served
before the SRE, and SRE is sent only with the queue, the replay tracker, both
data paths and the input registers empty. ``pwr_self_refresh`` is high from the SRE until tXS after the exit.
When ``cfg_self_refresh`` is cleared the partition lowers ``dfi_cke_n``, waits
tXS and lowers ``pwr_self_refresh``. The top then raises
``pwr_refresh_due`` at once, and the partition refreshes before new traffic.
Requests that arrive in the top during self-refresh wait there and keep the
regional gate open.

Idle and the regional gate
--------------------------

``pwr_idle`` tells the top that the partition's clock may stop. It is high only
when all of the following hold:

* the channel is in power-down, the idle state or self-refresh, and no refresh
  is due
* the queue, the replay tracker, both data paths and the input registers are
  empty, so all write CRCs have returned
* ``req_ready`` has been low for three cycles with the input registers empty,
  and no ``req_valid`` was seen in the previous cycle
* the DFI outputs show no command
* every timer of ``mc_bank_timers`` has run out (the bank, bank-group and
  channel timers, tRFC, tXP and tXS among them)

The first condition keeps the gate from closing before the idle count has run
out, because a stopped clock would never finish that count. The timer
condition keeps a closed gate from freezing a timer that still runs, which
would delay the next REF or the first command after the gate opens. After a
REF in an idle channel, ``pwr_idle`` therefore rises tRFC + 1 cycles after it
at the earliest. The partition
lowers ``pwr_idle`` one cycle after its input register sees ``req_valid`` and
raises ``req_ready`` again one cycle after that.

``mc_gate_control`` opens the partition's gate on a pending request (command
FIFO not empty or the top's request register valid), on ``pwr_refresh_due``,
during a settings transfer, during clk_mc reset and 7 cycles after it, whenever
``pwr_idle`` is low, and while ``CTRL.gate_enable`` is clear. ``scan_en`` opens
it through the gate's test enable. The gate closes only when none of those
holds.

Top
===

Per channel, the top holds the following units:

* ``mc_fabric_port`` (clk_fab) keeps free lists of 64 write-buffer and 64
  read-buffer entries. ``fab_req_ready`` is registered and needs a free entry of
  both kinds and room for three more commands in the command FIFO. The port
  writes ``fab_req_wdata`` straight into the write-buffer macros at the edge
  that accepts the request, and pushes the write bit, address and index into
  ``mc_command_fifo`` one edge later. It keeps the tag with the entry.
  Releases come back through two release FIFOs into a done vector. Responses
  are picked round robin over groups of eight entries, and round robin within
  the chosen group, so at most 131 responses go ahead of a finished entry from
  the cycle that its release reaches the done vector: 127 picks of the round
  robins and 4 already held in the pick register, the tag table and the output
  register. The pick
  goes through a two-entry tag
  table into the output register, and ``fab_rsp_rdata`` comes straight from the
  read-buffer macro outputs. An entry returns to its free list only when its
  response has been accepted.
* ``mc_command_fifo`` is an asynchronous FIFO of 16 entries with Gray pointers
  from clk_fab to clk_mc. The same module, 8 entries deep and reversed, carries
  the write and read releases from clk_mc to clk_fab. Its reader is the faster
  clock and at most 64 entries of a kind are handed out, so a release FIFO does
  not fill. Either reset flushes both halves.
* ``mc_write_buffer`` holds 64 entries of 256 bits in four ``mc_sram_64x64``,
  written on clk_fab and read on clk_mc through ``wbuf_rd_``. An entry is kept
  until its write's CRC passes or its retries end.
* ``mc_read_buffer`` holds 64 entries of 256 bits in four macros, written on
  clk_mc at the entry that the request carries and read on clk_fab for the
  response. Because entries are taken at acceptance, the partition needs no
  credits, and a stopped partition clock loses nothing. A release from the
  partition counts, and writes the read buffer, only after an edge that passed
  its gate, because its outputs hold while the gate is closed.
* ``mc_entry_tracker`` (ungated clk_mc) holds the top's request register in
  front of the partition, the vectors of the entries that the channel holds,
  the pushes into the release FIFOs and the walk that rebuilds the free lists
  after a clk_fab reset.
* ``mc_gate_control`` (ungated clk_mc) holds the refresh interval timer, the
  regional gate with its enable register beside it, and the clk_mc copy of the
  settings (162 bits) that drives the partition's ``cfg_`` inputs. The copy is
  behind a clock gate of its own that opens only to load it.

Once for the block, the top holds these:

* ``mc_ahb_regs`` (clk_fab) holds the configuration and status registers,
  passes settings to each channel by a request and acknowledge handshake and
  drives ``fab_irq``.
* ``mc_ring_stage`` is the 560-bit pass-through register on clk_fab.
* ``mc_clock_mux`` selects scan_clk at each clock root in shift, and
  ``mc_reset_sync`` synchronizes each reset into each domain.

The SRAMs, clock gates and synchronizers sit behind wrappers
(``mc_sram_64x64`` around the kit's ``fakeregfile_64x64``, ``mc_clock_gate``
around an ICG with test enable, ``mc_sync``). The macro has its own simulation
model in the repository because the kit's model has other pins.

Responses are answered in any order among finished entries. The plan answered
them in completion order, which would have needed a completion queue of 128
entries per channel. Since each response carries its tag, order adds nothing,
and we dropped it. The pick must still reach every finished entry under any
pattern of traffic and back-pressure.

GDDR6 timing set
================

Timing rules are counted in clk_mc cycles from one command to the next, and
all values are programmable through the registers. The reset values below
are those loaded at power-up.

.. list-table::
   :header-rows: 1
   :widths: 18 42 12 14 14

   * - Setting
     - Rule
     - Bits
     - Reset (cycles)
     - Reset (ns)
   * - tRCD
     - ACT to RD or WR, same bank
     - 6
     - 10
     - 12.5
   * - tRP
     - PRE or PREA to ACT, REF or SRE
     - 6
     - 10
     - 12.5
   * - tRAS
     - ACT to PRE, same bank
     - 7
     - 23
     - 28.75
   * - tRC
     - ACT to ACT, same bank
     - 7
     - 33
     - 41.25
   * - tCCDL
     - column to column, same bank group
     - 3
     - 2
     - 2.5
   * - tCCDS
     - column to column, other bank group
     - 3
     - 1
     - 1.25
   * - tRRDL
     - ACT to ACT, same bank group
     - 4
     - 4
     - 5.0
   * - tRRDS
     - ACT to ACT, other bank group
     - 4
     - 3
     - 3.75
   * - tFAW
     - window holding at most four ACTs
     - 6
     - 24
     - 30.0
   * - tWTRL
     - WR to RD, same bank group
     - 5
     - 14
     - 17.5
   * - tWTRS
     - WR to RD, other bank group
     - 5
     - 12
     - 15.0
   * - tRTW
     - RD to WR, any bank
     - 5
     - 8
     - 10.0
   * - tWR
     - WR to PRE, same bank
     - 6
     - 16
     - 20.0
   * - tRTP
     - RD to PRE, same bank
     - 4
     - 3
     - 3.75
   * - tRFC
     - REF to any command
     - 8
     - 96
     - 120.0
   * - tXP
     - power-down exit to next command
     - 5
     - 6
     - 7.5
   * - tXS
     - self-refresh exit to next command
     - 8
     - 120
     - 150.0
   * - Read latency
     - RD to its ``dfi_rddata_valid``
     - 5
     - 12
     - 15.0
   * - Write latency
     - WR to its ``dfi_wrdata_en`` (legal 6 to 31)
     - 5
     - 8
     - 10.0
   * - Write-CRC latency
     - ``dfi_wrdata_en`` to its ``dfi_wrcrc_valid``
     - 5
     - 10
     - 12.5
   * - Refresh interval
     - ``pwr_refresh_due`` period
     - 11
     - 1,520
     - 1,900

tRRDS and tCCDS apply between bank groups. Set above tRRDL or tCCDL, they may
also space commands within a group, up to their own value.

Data-bus inversion and CRC
==========================

A burst is 16 beats of two byte lanes. Beat b (0 to 15), lane l (0 or 1) and
bit k (0 to 7) is data bit ``16*b + 8*l + k`` on ``dfi_wrdata`` and
``dfi_rddata``. Byte j = ``2*b + l`` has the DBI bit j of ``dfi_wrdata_dbi_n``
or ``dfi_rddata_dbi_n``, which is active low (0 means that byte j is inverted on
the wire).

With ``cfg_dbi_enable`` set, the write path sends a byte that has more than
four 0 bits inverted, with its DBI bit 0, and any other byte as it is, with its
DBI bit 1 (DBI DC). With DBI off, all DBI bits are 1 and the data go as they
are. On read with DBI on, a byte whose DBI bit is 0 is inverted back. With DBI
off the read DBI bits are ignored for data, but they still enter the CRC.

The CRC-8 of lane l uses the polynomial x^8 + x^2 + x + 1 (0x07), an initial
value of 0x00, no final XOR and no reflection. It runs over 144 bits as on the
wire, after inversion, fed MSB first. For each beat b from 0 to 15 it takes
bits k = 7 down to 0 of lane l and then the DBI bit of byte ``2*b + l``. One
step for input bit m is ``fb = crc[7] ^ m`` followed by
``crc = {crc[6:0], 1'b0} ^ (fb ? 8'h07 : 8'h00)``. The CRC byte of lane l sits
in bits ``[8*l+7:8*l]`` of ``dfi_wrcrc`` and ``dfi_rdcrc``.

Reset of one domain
===================

A reset of one clock domain alone stops the ports behind it from accepting a
transfer and flushes both halves of each crossing FIFO. Neither reset touches
the DRAM or the PHY. The table gives what happens to each piece of state.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - ``rst_mc_n`` alone
     - ``rst_fab_n`` alone
   * - Fabric port
     - ``fab_req_ready`` low from the cycle that the clk_fab side sees the
       reset until the automatic settings transfer after it has completed,
       and for at least five clk_fab cycles after the clk_fab side sees the
       reset end.
     - ``fab_req_ready`` low until the free lists are rebuilt.
   * - Command FIFO, request register
     - Flushed. Requests in them are lost and answered with an error.
     - Flushed. Requests in them are lost and their entries are reported
       free.
   * - Request queue, tracker, data paths
     - Cleared. Reads and writes in flight are dropped. Read data and write
       CRCs that arrive later are discarded by reset recovery.
     - Untouched. The requests that the channel holds are completed in the DRAM.
   * - Release FIFOs
     - Flushed.
     - Flushed. An entry released during the reset is reported free by the
       rebuild.
   * - Write buffer, read buffer
     - Contents kept (no reset). Entries return through the error responses.
     - Contents kept. Writes held by the channel still read their data.
   * - Free lists, tags, done vector
     - Kept. Every entry handed out and not yet answered is answered once with
       ``fab_rsp_error`` set, except a response already on ``fab_rsp_`` when
       the reset was seen, which completes as it is.
     - Reset. With the tags lost, responses of requests accepted before the
       reset are dropped and their entries freed.
   * - Held-entry vectors (clk_mc)
     - Cleared.
     - Kept. After the reset they drive the rebuild of the free lists.
   * - Settings
     - The clk_mc copy returns to reset values with ``cfg_valid`` low. The
       clk_fab side sends the current register contents to any channel that
       holds no settings. A transfer to a channel still in reset completes
       after the reset ends, which also covers power-up in either order of the
       two resets.
     - Registers return to reset values and ``COMMIT.loaded`` reads 0. Each
       channel keeps the settings it holds until software commits new ones.
   * - Refresh
     - Timer restarts. No refresh is sent while the reset is held, and reset
       recovery refreshes once.
     - Never stops.
   * - Regional gates
     - Held open during the reset and 7 clk_mc cycles after it.
     - Unchanged (clk_mc logic).
   * - DRAM
     - Keeps its contents, except at addresses with a write in flight, which
       are undefined. Open rows, power-down and self-refresh are left by
       recovery.
     - Untouched.

Reset recovery
--------------

After a clk_mc reset the partition waits for ``cfg_valid`` and for
``dfi_init_complete``. It holds ``dfi_cke_n`` low from the first edge at which
it sees its reset (the third clk_mc edge after ``rst_mc_n`` falls), which ends any power-down or self-refresh in the device. The bank timers
restart from zero with the reset, but the device still holds the timing of the
commands sent before it. The partition therefore sends nothing until the
longest of the settings below has passed, while it discards each
``dfi_rddata_valid`` and ``dfi_wrcrc_valid`` that arrives (the tracker is empty,
so nothing matches them).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - What it covers
   * - tRAS
     - PREA after an ACT
   * - tRC
     - REF after an ACT
   * - tRTP
     - PREA after a RD
   * - tWR
     - PREA after a WR
   * - tRFC
     - PREA after a REF
   * - tXS
     - PREA after the self-refresh exit at the reset
   * - tXP
     - PREA after the power-down exit at the reset
   * - tFAW
     - ACTs after the reset, against the last four ACTs before it
   * - tWTRL, tWTRS
     - the first RD after a WR
   * - tRTW
     - the first WR after a RD
   * - Read latency
     - the last read data that the PHY returns
   * - Write-CRC latency
     - the last write CRC that the PHY returns

No command, write burst or read leaves the partition after the first edge of
the reset, so every rule counted from the start of the wait is also met from
the last command before the reset. tWR then also holds after the last write
burst, and the two latencies bound the last returns. REF follows PREA by at
least tRP, so waiting tRC before PREA gives REF tRP more than it needs and
saves a subtraction. tRRD and tCCD need no place in the table, because the
first ACT comes at least 22 cycles after the last command before the reset.

The wait takes one setting a cycle in the order of the table, and each one
restarts it when it is longer than what remains. With r0 to r12 the settings
in that order, PREA goes out ``5 + max(12, r0, r1 + 1, ..., r12 + 12)`` cycles
after the first cycle in which the partition's ``cfg_valid`` and
``dfi_init_complete`` inputs are both high, which is at most 17 cycles more
than the largest setting. The partition then waits tRP, sends REF, waits tRFC
and only then raises ``req_ready``.

The wait reads the settings sent after the reset, which are the contents of
the registers at that time. Timing registers that were changed without a
COMMIT before the reset must therefore not be shorter than the settings that
the channel ran with. The command FIFO is flushed, and the fabric port accepts
nothing until the settings have been resent, so no request from before the
reset reaches the partition.

The refresh timer does not run while ``rst_mc_n`` is held. A reset held longer
than about eight refresh intervals (about 15 us at the reset interval) leaves
the device unrefreshed beyond its allowance, and its contents are then lost.

Rebuild after a clk_fab reset
-----------------------------

An entry counts as held from the cycle that its request transfers into the
partition until its release. While the clk_fab reset is seen on the clk_mc side,
releases clear held bits but push nothing, because the release FIFOs are held
in reset. After the reset the clk_fab side raises a rebuild request. The clk_mc
side then walks the 64 entries of each kind, reports each entry that is not
held as free, and sends an end marker, all through the release path. Entries
still held come back later by their normal release, which the clk_fab side
frees without a response. A release during the walk can report an entry that
the walk reports again. Both reports arrive before the marker, and the clk_fab
side hands out no entry before both markers have arrived, so the second report
only sets a free bit that is already set. ``fab_req_ready`` rises when both
markers have arrived and the request and done handshake has closed.

Derived sizes and margins
=========================

The figures in this section are estimates, from the plan or counted from the
RTL. Measured figures replace them in the runs record as each stage completes.

Floorplan
---------

The partition estimate is 24,000 cells at 0.16 um2 a cell, which is 3,840 um2
of cells. At 58% utilization it needs 6,620 um2, about 54 x 122 um.
QUEUE_DEPTH is set to 24, the lowest legal depth, because it comes nearest
that estimate. The queue's pair matrices and the pick grow with the square of
the depth, and the planned 32 came out well above the estimate. The top is booked from
its own content rather than from the partition's cell size:

* 64 macros of 8.36 x 28 um, 14,980 um2
* about 6,500 um2 of cells, mostly registers (scan flops of 0.36 um2), port
  buffers and the macros' hold buffers

The eight partitions sit in one row along the south edge, above an 8 um south
strip, with 7 um channels between them (the limit is 12 um). That row is
8 x 54 + 7 x 7 = 481 um wide. The north strip above it is about 64 um high and
holds two rows of 28 um macros with a corridor of about 8 um between them. The
die is then about 486 x 194 um, 2.5:1. The top's area outside the partitions is
about 94,300 - 52,700 = 41,600 um2, so its 21,480 um2 of content reach 52%.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Estimate
   * - Partition
     - 24,000 cells, 3,840 um2 of cells, 6,620 um2 at 58%, about 54 x 122 um
   * - Top content
     - 64 macros (14,980 um2) and about 6,500 um2 of cells
   * - Die
     - about 486 x 194 um (2.5:1), 52% at the top
   * - Partition row
     - eight partitions above an 8 um south strip, 7 um channels
   * - North strip
     - about 64 um, two macro rows and a corridor of about 8 um

Each channel's eight macros sit in the north strip directly above its
partition, in two rows of four, turned so that pairs face each other across a
pin channel that holds their data registers. The fabric-side logic of the
channel sits beside them, under its fabric pins. Read and write data thus run
straight north to south through each channel's column, about 61 um wide.
The AHB-Lite registers take the middle channel from the first macro row up,
and the middle of the ring corridor. The gap above the partitions is left to
the partitions' buses and to repair buffers: with the registers reaching
down to the partitions' north edge, the router did not settle at the middle
channel's mouth (run top-20).

The partition has 733 signal pins on its 54 um north edge. Of its 446 inputs,
256 carry write-buffer data, and of its 287 outputs, 264 carry the read return.
Over that edge M5 gives about 1,120 tracks at its 48 nm pitch and M3 about
1,500 at 36 nm, so the pins take less than a third of the vertical tracks. The
south edge holds the channel's 641 DFI pins and the clock.

Partitions route M1 to M6 and have their supply pins on M6. The top routes
signals up to M7 and carries power on M8 and M9. M7 is vertical in ASAP7, so
over the partition row it carries only north-south wires, and nothing of the
top runs east-west over a partition. The macros block M1 to M4 over their
outline, so the ring segment runs in the corridor on M2 and M4 and over the
macros on M6. Its pins are on the west and east edges at the corridor's
height, and its register stage sits at the centre of the strip. The clk_mc
trunk runs east-west in the south strip on M6 with double width and double
spacing.

Outline at 52%
~~~~~~~~~~~~~~

The routed outline (die 577.854 x 260.280 um, each partition 65.502 x
146.610 um at 58% of the mended netlist) gives the top 44.4% and 2.22:1,
against 52% and about 2.5:1. The partition's die, 9,603.2 um2, meets its
goal of at most 9,604 um2, which is that outline (run
mc_channel-signoff-10). At RTL freeze the top was measured at 85,160 cells and 15,835 um2 with
every flop at its scan twin and a buffer at every port, which at 52% needs a
die of at most 138,700 um2. We drew that die, 568.188 x 242.19 um (2.35:1),
with abutting macro rows, 10 um pin channels, the ring over the rows,
channels of 5.5 um closed to placement and column regions as wide as the
partitions, after a review of its own (rows F1 to F8 of the design review).
Seven placements of three arrangements did not meet timing: the best read
-742 ps after placement and -1,365 ps setup and -260 ps hold, with 10,600
hold ends, after the clock tree, because the regions of channel logic fill
about two thirds of their rows, and the buffers of the wires between them
and the cells of no region have only the narrow strips between the columns.
Run top-15 gives each arrangement's figures and
cause. The layout keeps the outline above, and the top's utilization,
outline and die-area goal stay open.

Clocks
------

The clk_mc trunk is a balanced binary tree in the south strip from the south
pin to eight taps, one under the centre of each partition. At each tap a
regional gate in the top drives the partition's ``clk_mc`` port. Equal branch
lengths and identical partitions keep the taps together. A separate branch from
the root runs up the centre channel to the top's own clk_mc registers in the
north strip.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Budget at SS
     - clk_mc
     - clk_fab
   * - Trunk or tree to tap
     - about 200 ps
     - about 250 ps to every sink
   * - Regional gate
     - about 40 ps
     -
   * - Partition tree
     - about 200 ps
     -
   * - Insertion limit
     - 600 ps
     - 350 ps
   * - Skew
     - taps within 20 ps, 60 ps in a partition, top branch within 15 ps of the
       partitions' mean
     - 80 ps

The clk_mc insertion adds up to about 440 ps, which leaves 160 ps under the
limit. Block-wide skew is 20 + 60 + 15 = 95 ps against the 100 ps target, and
the 20 ps between taps also meets the 25 ps of the trunk target.

The gate enable is launched by a register at full tree depth, about 440 ps, and
captured at the gate, which sees the clock at about 200 ps. That costs about
240 ps of the 1.25 ns cycle, so the enable register sits beside its gate and
drives it directly. Boundary paths between the top's branch and a partition
carry 5% OCV on about 440 ps of clock that is not common to both sides. Flat
timing at SS and FF judges their hold.

At least 85% of the clk_mc flops at both levels must sit behind a regional
gate. All partition flops do. The top's clk_mc flops are ungated, so the top
may hold at most 15/85 of the partitions' clk_mc flop count. Counted from the
RTL at QUEUE_DEPTH 24, each partition has about 7,200 flops (queue about
1,700, replay tracker about 2,700, data paths about 1,900, timers, scheduler,
settings and boundary registers about 900). Each channel's top clk_mc logic has
about 550 (settings copy 162, request register and held-entry vectors about
170, release FIFO storage and pointers about 180, command FIFO read side,
refresh timer and gate control). The settings copy has its own clock gate but
sits beside the regional gate, so we count it as ungated. That is about 93%
gated, and the trunk report gives the measured share.

SLVT cells are limited to 32% of the cells at each level. Synthesis starts
without SLVT and uses it only on paths that miss at SS. We expect them in the
pick loop and the CRC trees.

Ports
-----

Port budgets apply in ``func`` only and are counted from the mean clock arrival
at the port registers. The top adds no register on DFI signals. A DFI path
runs from the block's pin through top buffers into the partition's own
register.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 18 30

   * - Port group
     - Period
     - External delay
     - Left inside (after uncertainty)
     - Path inside
   * - ``dfi_`` in and out
     - 1.25 ns
     - 0.5 ns
     - 0.71 ns
     - buffers across the 8 um south strip to a partition register
   * - ``fab_`` and ``ahb_``
     - 1.0 ns
     - 0.4 ns
     - 0.57 ns
     - north pin to a register in the channel's column
   * - ``ring_``
     - 1.0 ns
     - 0.5 ns
     - 0.47 ns
     - about 243 um from an edge pin to the stage at the strip's centre

Power
-----

The static drop limit is 2% of 0.63 V per rail, 12.6 mV. The drops of the two
levels add, so we split the limit as 1.8% (11.3 mV) at the top and 0.2%
(1.3 mV) inside a partition, which measured 0.10%. The specification counts
each SRAM macro at 1.5 mW. Sign-off counts each register file at its Liberty
power, about 5.0 mW on the workload, which is stricter, so the top's grid is
sized at 5.0 mW and the project's grid study gives the figure at 1.5 mW.

Flip-chip bumps feed M9 in a checkerboard of VDD and VSS on a 24.48 x
28.08 um grid with 16 um pads, so each rail's nearest bumps stand 37.2 um
apart. The register files draw about 13.9 A/mm2 at 5.0 mW in their rows.
With the drop that the grid study measures per ampere above M8, and 5.2 mV
left for the grid below it, a bump may carry at most 25 mA, or serve at most
1,800 um2; this grid gives each 1,375 um2 and 19.1 mA.

The grid follows the floorplan. M8 and M9 carry power only, in 2 um straps
about 6 um apart. Over each register file three M5 pairs tap every M4
supply pin, with an M7 pair over the outer two; each gap between register
files, pin channels included, has its own M5 pair and M7 pair, so the rails
there reach the grid over their own via stacks. M6 has three pairs a macro
row, which leaves nine tenths of its tracks over the rows to the ring, and
six M7 pairs over each partition tap its M6 supply pins. The grid record of
run top-15 gives the study's figures.

Throughput
----------

The goal is 85% of peak on sustained row-hit read streaming. A sequential
stream walks bank groups fastest, then columns, then banks, and each run of
256 bursts opens new rows in four banks. That costs 8 row commands (four PRE and
four ACT), each of which takes a command slot, or 256 of 264 slots (97.0%).
Refresh costs about 123 of each 1,520 cycles (the last read's tRTP, tRP, tRFC
and the next tRCD make 119 cycles, plus the PREA, REF and ACT slots and the
restart), or 91.9%. Together that is about 89% if the row commands stay
hidden.

The depth sets whether they stay hidden. The next rows' requests must be
visible early enough for PRE, tRP, ACT and tRCD, about 22 cycles ahead of
their first read, and the fourth bank of a run opens 9 cycles after the first
because of tRRDS. At QUEUE_DEPTH 24, ``req_ready`` admits requests while at
most 20 slots are taken, so the queue holds about 20 to 22 requests of the
stream. Those take 28 to 30 cycles to serve together with the 8 row-command
slots, which covers the first banks of the next run but leaves the last one a
few cycles short. Hits to the banks already open fill part of that gap. We
therefore expect up to about 4 lost slots a run, 256 of 264 to 268 slots, and
about 88% to 89% in all. This is an estimate with a small margin over the
goal, and the workload run measures it.

The read buffer bounds the rest. An entry lives for the queue wait plus about
30 cycles of fixed latency (FIFO crossing, boundary registers, read latency,
read path, release crossing, response), so at 88% about 27 entries are outside
the queue and about 21 inside, 48 of 64.

Verification
============

The reference model ``mc_reference_model`` is written from this specification
and states what each accepted request must return. The self-checking top-level
testbench ``aisne_mc_tb`` models the PHY and the devices of all channels
(``gddr6_channel_model``), checks all timing and protocol rules of the
Aisne-MC interface, applies and removes DBI and computes CRC on its own, and
injects CRC errors. It is written from this specification and the Aisne-MC
interface, never reaches inside the design and prints ``BENCH PASS`` as its
last line.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it checks
   * - ``workload``
     - sequential row-hit read stream across many rows on all channels,
       printing ``FIGURE read_stream_pct N`` (goal 85), and the activity for
       power
   * - ``random`` seed 1
     - mixed random traffic at the reset settings against the reference model
   * - ``random`` seed 2
     - the same with DBI off and other latencies and timings
   * - ``crc_replay``
     - injected read and write CRC errors, same-address order across replays,
       the four-cycle write-CRC decision, the hit cap across write replays
       in streams of writes, and the replay in the fourth cycle after a
       failed write CRC in a stream of writes and after a failed read return
       in a stream of reads
   * - ``retry_limit``
     - a permanent fault on one lane, error responses, ``ERROR_COUNT``,
       ``IRQ_STATUS`` and ``fab_irq``
   * - ``backpressure``
     - ``fab_rsp_ready`` held low under read and write traffic, across gate
       closure, then released
   * - ``power``
     - power-down, self-refresh during traffic, gating, a request in each
       cycle around power-down entry, and a read that wakes a gated channel
       after an access with a long tRAS, tRC or tWR, whose PRE, ACT and RD
       must follow the power-down exit without waiting out those rules again
   * - ``reset_mc``
     - ``rst_mc_n`` alone in mid-traffic, with a gated channel and with a
       channel in self-refresh, and a request in the first cycle after it
   * - ``reset_fab``
     - ``rst_fab_n`` alone in mid-traffic, and a request and an AHB access in
       the first cycle after it
   * - ``regs``
     - reset values and access of all registers, COMMIT during traffic, and
       the ring's one-cycle latency
   * - ``modes``
     - a lone write then a read of its address and the reverse, watermarks at
       their extremes, mode changes under turnaround timers, a failed write
       behind a queue of dependent reads, the hit cap, two rows of one bank
       at short tRAS, same-address order for a pair in the lowest queue
       slots under other traffic, no PRE while a write hits the open row in
       every slot layout, and the number of requests that an idle queue
       admits after held slots are freed
   * - ``recovery_timing``
     - a clk_mc reset during row-miss and write streams and during a refresh
       just after shorter timings were committed: reset recovery keeps every
       timing rule of the commands sent before the reset, and the data
       written before it survives

Each run also checks, throughout, that each accepted request is answered
once with the data that the reference model gives, and that no DFI
rule is broken.

Before the RTL of the queue, scheduler and tracker, two Murphi models check the
replay and ordering rules at the smallest size at which requests collide (two
requests to one address, one to another, one bank, a retry limit of 1):

* The message model covers requests, commands, data and CRC returns, replays
  and releases between queue, tracker, device and fabric port, and treats any
  message that a state does not expect as an error.
* The pipeline model follows the pick, the tracker and the power control cycle
  by cycle, with all their tables and only the stalls and bypasses stated here.

Both check ownership of entries, data, order and deadlock. ``make model`` runs
them outside CI. A model that runs past five minutes is cut down, and this
section then says what it leaves out. Each counterexample becomes a bench
case.

Sign-off is the ``signoff`` command at each level against the targets above,
together with our own scripts for scan shift, four-state reset, flat timing,
the floorplan check and the trunk report.
