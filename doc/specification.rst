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
     - ``QUEUE_DEPTH`` of ``mc_channel``, legal 24 to 48, planned 32 and set
       as the module default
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

Both resets are asserted asynchronously at the top and released through
``mc_reset_sync`` into each domain. All other flops have a synchronous
active-low reset, because the ASAP7 scan flops have no asynchronous one. Data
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
  transfer. ``req_ready`` is low while the queue is full.
* An entry leaves the queue in the cycle that its RD or WR is sent. From then on
  the replay tracker holds it.
* At entry, the dependency bits mark all older queued requests to the same
  address (all 24 bits equal) and the commands in the replay tracker that
  still blocks it under the same-address rules below.

Bank timers
-----------

``mc_bank_timers`` keeps registered readiness for each bank, each bank group
and the channel: tRCD, tRP, tRAS, tRC, tCCDL, tCCDS, tRRDL, tRRDS, tFAW, tWTRL,
tWTRS, tRTW, tWR, tRTP, tRFC, tXP and tXS. The pick reads only
registered timer outputs.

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
for a column command, the replay tracker has a free slot. In each cycle the
pick takes the first of the following that exists:

#. A step of the refresh, power-down or self-refresh sequence that is
   running. No ACT, RD or WR is picked while refresh or self-refresh entry is
   pending.
#. The next command of the oldest replayed command of the current kind.
#. A PRE or ACT for the oldest request of the current kind whose bank holds no
   older row hit. It goes ahead of row hits to other banks.
#. The oldest row hit of the current kind, unless its bank has reached the hit
   cap.
#. The oldest eligible command of the current kind.

A replayed command counts as older than any queued request.

Read and write modes
--------------------

Reads and writes are served in modes, so that the data bus turns around
rarely. After reset the channel is in read mode. In the mode rules below a
request counts, and is called eligible, when it is free of address
dependencies, whatever its bank timers say. Replayed commands count as work of
their kind. A request held only by its bank's timers is therefore still work of
its mode.

Write drain starts when any of the following holds:

* the queued writes reach the high watermark (``cfg_wm_high``)
* a write is queued and no read is eligible
* the oldest queued write has waited at least ``4 * cfg_write_age`` cycles
  (with ``cfg_write_age`` 0, as soon as a write is queued)

Write drain ends, and read mode resumes, when the queued writes fall to the
low watermark (``cfg_wm_low``) or when no write is eligible. Both watermarks are
clamped to QUEUE_DEPTH, and a setting above the depth acts as the depth.

After a switch the new mode holds until one column command of its kind has
been sent, or until it has no eligible work at all. Only then do the
watermarks and the minimum batch below apply. Without this rule the turnaround
timers (tRTW, tWTRL) would make the new mode look empty for several cycles and
the channel could switch back before it had served anything.

Minimum batch
-------------

Each mode lasts at least the batch length that keeps turnaround time under a
programmed fraction of service time. We follow the persistence-aware scheduling
of "FIRM: Fair and High-Performance Memory Control for Persistent Memory
Systems", section 4.4. There the read and write batch groups are sized so that
their service times stand in the ratio of the read and write demand and the
two turnarounds take at most a fraction mu of their sum. Solving those two
conditions gives a minimum length for each mode.

With one request source per channel, each kind forms one batch group,
and the minimum lengths in clk_mc cycles are

.. math::

   L_{read} = R \cdot T_{turn} \cdot \frac{S_{read}}{S_{read} + S_{write}},
   \qquad
   L_{write} = R \cdot T_{turn} \cdot \frac{S_{write}}{S_{read} + S_{write}}

with the following terms:

* ``R`` is ``cfg_turnaround_ratio``, the inverse of mu (reset value 4). With
  ``R`` 0 the minimum batch is off.
* ``T_turn`` is ``cfg_t_rtw + cfg_t_wtrl``, the read-to-write plus the
  write-to-read turnaround (22 cycles at reset).
* ``S_read`` and ``S_write`` are the estimated service times of the counted
  reads and writes.

We estimate a service time from the queue's row-hit bits as
``S = H + M * (cfg_t_rp + cfg_t_rcd + 1)``, where ``H`` counts the requests of
that kind whose row is open and ``M`` the others, with replayed commands
counted as misses. A hit costs one data-bus slot and a miss costs a precharge,
an activate and its slot. FIRM takes the largest per-bank sum. We take the sum
over all banks, which is never smaller. The estimate thus errs toward longer
modes and fewer turnarounds, and it needs no per-bank adders. ``H`` and ``M``
are population counts over the queue, registered outside the pick loop.

Both estimates are latched when the new mode sends its first column command,
and the mode's cycle count starts there. The minimum is met when
``count * (S_read + S_write) >= R * T_turn * S_mode``, compared by
multiplication without a divider. The comparison is registered and acts one
cycle late, which is harmless because it gates only the end of a mode. The
minimum applies only while the mode has eligible work. With an empty mode the
channel switches at once.

Row commands, row hits and the hit cap
--------------------------------------

Row hits are batched within a mode, oldest first. A PRE or ACT for the oldest
request whose bank holds no older queued row hit goes ahead of row hits to
other banks, so tRP and tRCD are hidden behind the stream. A PRE is never sent
to a bank while a request older than the one it serves hits that bank's open
row. Row hits younger than a waiting miss do not hold the row open, and a
stream of hits cannot starve a request to another row of the same bank.

``cfg_hit_cap`` limits consecutive column commands to one bank while another
bank has a waiting request of the current mode. When the cap is reached, that
bank's hits lose priority until a command to another bank has been sent. A
value of 0 turns the cap off. A sequential stream changes bank group with each
burst, and the cap does not affect it.

Refresh
-------

``mc_gate_control`` in the top raises ``pwr_refresh_due`` at the end of every
refresh interval (register REFRESH, 1,520 cycles at reset) and holds it until
``pwr_refresh_done``. The partition serves it at once. From the cycle it sees
the level, it sends no new ACT or column command. It leaves power-down if
needed, sends PREA as soon as tRAS, tWR and tRTP allow for all open banks,
waits tRP and sends REF with ``pwr_refresh_done`` in the same cycle. Traffic
resumes after tRFC.

An interval that ends while ``pwr_refresh_due`` is still high adds one owed
refresh, and the level stays high until all owed refreshes are done. The owed
count saturates at 8. The device allows no more than nine intervals between
two REF commands outside self-refresh. While ``pwr_self_refresh`` is high the
timer stops and ``pwr_refresh_due`` stays low. When it falls the top raises
``pwr_refresh_due`` at once.

Write and read paths
--------------------

``mc_write_path`` receives ``wr_issue`` and ``wr_issue_index`` in the cycle
that a WR is on the DFI command outputs. It launches the write-buffer read
``cfg_write_latency - 5`` cycles later. The data reach its input register two
cycles after the strobe, then pass a DBI stage, a CRC stage and the output
register, so the burst leaves on ``dfi_wrdata_en`` exactly
``cfg_write_latency`` cycles after the WR. The strobe can leave one cycle after
the WR at the earliest, which sets the lowest legal write latency at 6. The CRC
of what was sent goes
to the tracker as ``wr_crc_sent`` in the cycle of ``dfi_wrdata_en``.

``mc_read_path`` registers the DFI read inputs, computes the CRC per lane over
data and DBI as received, compares it with ``dfi_rdcrc`` and removes DBI. It
gives the tracker one ``rd_check_valid`` pulse per returned burst, in return
order, and loads ``rret_data`` one cycle later, aligned with the tracker's
``rret_valid``.

Each path gates its own data registers through ``mc_clock_gate``. The write
path's gate is enabled while any write is in flight. The read path's gate is
enabled while any read is in flight or read data arrive.

Replay tracker
--------------

``mc_replay_tracker`` lists the sent RD and WR commands in order until their
CRC is checked. Write CRCs return in write order and read data in read order,
so each kind is matched against its own oldest entry. The list has 32 slots.
At the reset latencies a write stays listed for 22 cycles (8 to its data, 10
to its CRC and 4 to decide), and 32 slots cover a column command in each cycle.
With longer programmed latencies the scheduler holds column commands while the
list is full.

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

A replayed command is offered to the scheduler directly, without a queue
entry. It counts as pending work of its kind in the mode rules, may request its
own PRE and ACT, and goes before any younger request to its address.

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

Same-address rules
------------------

The queue keeps same-address order. A queued request is not eligible while any
of the following exists for its address:

* an older queued request
* a write that awaits its CRC, or its replay
* a read that was sent earlier and awaits its CRC, or its replay (this holds
  a queued write only)

A write therefore reaches the device only after all earlier reads of its
address have returned checked data, and a read only after all earlier writes
to its address have passed their CRC or ended. Two reads of one address are kept
in order on DFI but do not wait for each other's CRC. A replay goes ahead of
any younger queued request to its address. A younger read of that address may
already have been sent, which is harmless because no write can come between
the two reads.

Power-down
----------

``mc_power_control`` enters power-down after ``cfg_pd_idle`` idle cycles when
``cfg_pd_enable`` is set. A cycle is idle when the queue, the replay tracker
and both data paths are empty, nothing is due, no self-refresh is requested
and no command is sent. Entry is a NOP with ``dfi_cke_n`` rising and needs no
precharge. Any work (a request at the input register, a due refresh, a
self-refresh request) ends power-down with ``dfi_cke_n`` falling, and the next
command follows after tXP.

Self-refresh
------------

When ``cfg_self_refresh`` is set the partition lowers ``req_ready``, finishes
the requests already in its queue and the commands in the tracker, leaves
power-down if needed, sends PREA, waits tRP and sends SRE with ``dfi_cke_n``
rising. ``pwr_self_refresh`` is high from the SRE until tXS after the exit.
When ``cfg_self_refresh`` is cleared the partition lowers ``dfi_cke_n``, waits
tXS and lowers ``pwr_self_refresh``. The top then raises
``pwr_refresh_due`` at once, and the partition refreshes before new traffic.
Requests that arrive in the top during self-refresh wait there and keep the
regional gate open.

Idle and the regional gate
--------------------------

``pwr_idle`` tells the top that the partition's clock may stop. It is high only
when all of the following hold:

* the queue, the replay tracker and both data paths are empty, and all write
  CRCs have returned
* ``req_ready`` has been low for three cycles with the input register empty
* the DFI outputs show no command
* with ``cfg_pd_enable`` set, the channel is in power-down or self-refresh

The partition lowers ``req_ready`` itself when it has been idle for a cycle,
and raises it again, with ``pwr_idle`` falling, as soon as its input register
sees ``req_valid``. The last condition keeps the gate from closing before the
idle count of power-down has run out, because a stopped clock would never
finish that count.

``mc_gate_control`` opens the partition's gate on a pending request (command
FIFO not empty or the top's request register valid), on ``pwr_refresh_due``,
during a settings transfer, on ``scan_en``, during clk_mc reset and a few
cycles after it, and whenever ``pwr_idle`` is low. It closes the gate only when
``pwr_idle`` is high, ``CTRL.gate_enable`` is set and none of those holds.

Top
===

Per channel, the top holds the following units:

* ``mc_fabric_port`` (clk_fab) keeps free lists of 64 write-buffer and 64
  read-buffer entries and accepts a request only with a free entry of its kind.
  It stores the tag with the entry, writes write data into the write buffer and
  pushes the write bit, address and index into ``mc_command_fifo``. Releases
  come back through two release FIFOs into a done vector, and each finished
  entry is answered once on ``fab_rsp_``. An entry returns to its free list only
  when its response has been accepted.
* ``mc_command_fifo`` is an asynchronous FIFO of eight entries with Gray
  pointers from clk_fab to clk_mc. The same module, reversed, carries the write
  and read releases from clk_mc to clk_fab. Either reset flushes both halves.
* ``mc_write_buffer`` holds 64 entries of 256 bits in four ``mc_sram_64x64``,
  written on clk_fab and read on clk_mc through ``wbuf_rd_``. An entry is kept
  until its write's CRC passes or its retries end.
* ``mc_read_buffer`` holds 64 entries of 256 bits in four macros, written on
  clk_mc at the entry that the request carries and read on clk_fab for the
  response. Because entries are taken at acceptance, the partition needs no
  credits, and a stopped partition clock loses nothing.
* ``mc_gate_control`` (ungated clk_mc) holds the refresh interval timer, the
  regional gate with its enable register beside it, the clk_mc copy of the
  settings that drives the partition's ``cfg_`` inputs, and the vector of the
  entries that the channel holds.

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
and we dropped it.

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
       reset until the automatic settings transfer after it is acknowledged.
     - ``fab_req_ready`` low until the free lists are rebuilt.
   * - Command FIFO
     - Flushed. Requests in it are lost and answered with an error.
     - Flushed. Requests in it are lost and their entries are reported free.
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
   * - Held-entry vector (clk_mc)
     - Cleared.
     - Kept. After the reset it drives the rebuild of the free lists.
   * - Settings
     - The clk_mc copy returns to reset values with ``cfg_valid`` low. The
       clk_fab side sends the current register contents to any channel whose
       clk_mc side is out of reset and holds no settings, which also covers
       power-up in either order of the two resets.
     - Registers return to reset values and ``COMMIT.loaded`` reads 0. Each
       channel keeps the settings it holds until software commits new ones.
   * - Refresh
     - Timer restarts. No refresh is sent while the reset is held, and reset
       recovery refreshes once.
     - Never stops.
   * - Regional gates
     - Held open during the reset and a few cycles after it.
     - Unchanged (clk_mc logic).
   * - DRAM
     - Keeps its contents, except at addresses with a write in flight, which
       are undefined. Open rows, power-down and self-refresh are left by
       recovery.
     - Untouched.

Reset recovery
--------------

After a clk_mc reset the partition waits for ``cfg_valid`` and for
``dfi_init_complete``. It then holds ``dfi_cke_n`` low, which ends any
power-down or self-refresh in the device, and sends nothing for
``cfg_t_xs + 2 * (cfg_read_latency + cfg_write_latency + cfg_wrcrc_latency)``
cycles while it discards each ``dfi_rddata_valid`` and ``dfi_wrcrc_valid``
that arrives. It then sends PREA, waits tRP, sends REF, waits tRFC and only then
raises ``req_ready``. The wait covers the slowest answer that the PHY can still
return for a command sent before the reset. The clk_mc side of the top treats
the command FIFO as empty until the settings transfer after its reset has
completed. No request from before the reset reaches the partition.

The refresh timer does not run while ``rst_mc_n`` is held. A reset held longer
than about eight refresh intervals (about 15 us at the reset interval) leaves
the device unrefreshed beyond its allowance, and its contents are then lost.

Rebuild after a clk_fab reset
-----------------------------

An entry counts as held from the cycle that the clk_mc side takes its request
from the command FIFO until its release. When the clk_mc side sees the clk_fab
reset end, it takes a snapshot of its held-entry vector. It reports each entry
that is not held in the snapshot as free, then sends an end marker, all through
the release path. Entries held in the snapshot come back later by their normal
release, which the clk_fab side frees without a response. While it sees the
clk_fab reset, the clk_mc side clears held bits on release but pushes nothing.
Each entry thus produces one message after the reset, and no entry is freed
twice. ``fab_req_ready`` rises when the end marker has arrived.

Derived sizes and margins
=========================

The figures in this section are estimates from the plan. Measured figures
replace them in the runs record as each stage completes.

Floorplan
---------

The partition estimate is 24,000 cells at 0.16 um2 a cell, which is 3,840 um2
of cells. At 58% utilization it needs 6,620 um2, about 54 x 122 um. The top is
booked from its own content rather than from the partition's cell size:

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
may hold at most 15/85 of the partitions' clk_mc flop count. Our count gives
each partition about 6,600 flops (queue about 3,200, data paths about 2,000,
timers, tracker and boundary registers about 1,400) and each channel's top
clk_mc logic about 500 (settings copy, request register, release FIFO storage,
held-entry vector, refresh timer). That is about 93% gated, and the trunk report
gives the measured share.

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
levels add, so we split the limit as 1.7% (10.7 mV) at the top and 0.3%
(1.9 mV) inside a partition, with each SRAM macro counted at 1.5 mW. The 64
macros draw 96 mW in a strip of about 486 x 60 um, about 3.4 W/mm2, and that
strip sets the grid. Bump pitch and the width of the M8 and M9 straps are set
from the first floorplan's drop, with each rail's bumps about 37 um apart or
closer. Flip-chip bumps feed M9 in a staggered array of VDD and VSS.

Throughput
----------

The goal is 85% of peak on sustained row-hit read streaming. A sequential
stream walks bank groups fastest, then columns, then banks, and each run of
256 bursts opens new rows in four banks. That costs 8 row commands (four PRE and
four ACT), each of which takes a command slot, or 256 of 264 slots (97.0%).
Refresh costs about 123 of each 1,520 cycles (the last read's tRTP, tRP, tRFC
and the next tRCD make 119 cycles, plus the PREA, REF and ACT slots and the
restart), or 91.9%. Together that is about 89% at QUEUE_DEPTH 32.

The depth sets whether the row commands stay hidden. The next rows' requests
must be visible early enough for PRE, tRP, ACT and tRCD, about 22 cycles ahead
of their first read. A queue of 32 sees 32 bursts ahead, and the legal minimum
of 24 is the edge of that margin. The read buffer bounds the rest. An entry
lives for the queue wait plus about 30 cycles of fixed latency (FIFO crossing,
boundary registers, read latency, read path, release crossing, response), so at
89% about 27 entries are outside the queue and 32 inside, 59 of 64.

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
       and the four-cycle write-CRC decision
   * - ``retry_limit``
     - a permanent fault on one lane, error responses, ``ERROR_COUNT``,
       ``IRQ_STATUS`` and ``fab_irq``
   * - ``backpressure``
     - ``fab_rsp_ready`` held low under read and write traffic, across gate
       closure, then released
   * - ``power``
     - power-down, self-refresh during traffic, gating, and a request in each
       cycle around power-down entry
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
       their extremes, mode changes under turnaround timers, and a failed
       write behind a queue of dependent reads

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
