==================
Aisne-MC interface
==================

Aisne-MC faces three neighbours. The NoC fabric sends requests and takes
responses on clk_fab, one port pair per channel, and programs the block
through AHB-Lite. The PHY takes commands and data on clk_mc through one
DFI-style port per channel. The NoC ring passes through the block on clk_fab.
This document gives what is seen at those ports and in the registers. The
design behind them is in the Aisne-MC specification.

Per-channel ports are packed vectors with channel c in slice c, for example
``fab_req_wdata[256*c+255:256*c]`` or ``dfi_cmd[4*c+3:4*c]``. The eight
channels are independent, each with its own address space of 2^24 bursts
(512 MiB), so requests on different channels never meet.

Top ports
=========

Inputs are sampled and outputs change at the rising edge of their
clock. Widths are for the whole block.

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 9 7 48

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``clk_mc``
     - 1
     - in
     - 
     - south
     - 800 MHz memory clock, at the centre of the south edge
   * - ``clk_fab``
     - 1
     - in
     - 
     - north
     - 1.0 GHz fabric clock, at the centre of the north edge
   * - ``rst_mc_n``
     - 1
     - in
     - async
     - north
     - reset of the clk_mc domain, active low
   * - ``rst_fab_n``
     - 1
     - in
     - async
     - north
     - reset of the clk_fab domain, active low
   * - ``scan_clk``
     - 1
     - in
     - 
     - north
     - 100 MHz shift clock
   * - ``scan_mode``
     - 1
     - in
     - static
     - north
     - selects scan_clk at both clock roots and releases the resets
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - north
     - shift enable and test enable of every clock gate
   * - ``scan_in``
     - 36
     - in
     - scan_clk
     - north
     - bit ``4*c+k`` feeds chain k of channel c, bits ``32+j`` the top's
       chains j (0 and 1 on clk_fab flops, 2 and 3 on clk_mc flops)
   * - ``scan_out``
     - 36
     - out
     - scan_clk
     - north
     - chain outputs, same map
   * - ``fab_req_valid``
     - 8
     - in
     - clk_fab
     - north
     - request present
   * - ``fab_req_ready``
     - 8
     - out
     - clk_fab
     - north
     - channel can take a request
   * - ``fab_req_write``
     - 8
     - in
     - clk_fab
     - north
     - 1 write, 0 read
   * - ``fab_req_addr``
     - 192
     - in
     - clk_fab
     - north
     - burst address, 24 bits a channel
   * - ``fab_req_tag``
     - 64
     - in
     - clk_fab
     - north
     - requester's tag, 8 bits a channel, returned with the response
   * - ``fab_req_wdata``
     - 2048
     - in
     - clk_fab
     - north
     - write burst, 256 bits a channel, in the byte layout of DFI
   * - ``fab_rsp_valid``
     - 8
     - out
     - clk_fab
     - north
     - response present
   * - ``fab_rsp_ready``
     - 8
     - in
     - clk_fab
     - north
     - requester takes the response
   * - ``fab_rsp_write``
     - 8
     - out
     - clk_fab
     - north
     - 1 answers a write, 0 a read
   * - ``fab_rsp_tag``
     - 64
     - out
     - clk_fab
     - north
     - tag of the answered request
   * - ``fab_rsp_error``
     - 8
     - out
     - clk_fab
     - north
     - request ended by the retry limit or lost to a clk_mc reset
   * - ``fab_rsp_rdata``
     - 2048
     - out
     - clk_fab
     - north
     - read burst, defined only for a read with ``fab_rsp_error`` 0
   * - ``fab_irq``
     - 1
     - out
     - clk_fab
     - north
     - interrupt, level, registered
   * - ``ahb_hsel``
     - 1
     - in
     - clk_fab
     - north
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - 32
     - in
     - clk_fab
     - north
     - byte address, bits 7 to 2 decoded
   * - ``ahb_htrans``
     - 2
     - in
     - clk_fab
     - north
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - clk_fab
     - north
     - 1 write
   * - ``ahb_hsize``
     - 3
     - in
     - clk_fab
     - north
     - transfer size, 2 (32 bits) for writes
   * - ``ahb_hburst``
     - 3
     - in
     - clk_fab
     - north
     - ignored
   * - ``ahb_hprot``
     - 4
     - in
     - clk_fab
     - north
     - ignored
   * - ``ahb_hwdata``
     - 32
     - in
     - clk_fab
     - north
     - write data, data phase
   * - ``ahb_hready``
     - 1
     - in
     - clk_fab
     - north
     - previous transfer has ended
   * - ``ahb_hreadyout``
     - 1
     - out
     - clk_fab
     - north
     - transfer done
   * - ``ahb_hresp``
     - 1
     - out
     - clk_fab
     - north
     - always 0 (OKAY)
   * - ``ahb_hrdata``
     - 32
     - out
     - clk_fab
     - north
     - read data, data phase
   * - ``ring_in``
     - 560
     - in
     - clk_fab
     - west
     - NoC ring segment from the west cluster
   * - ``ring_out``
     - 560
     - out
     - clk_fab
     - east
     - ``ring_in`` delayed by exactly one clk_fab cycle
   * - ``dfi_cmd``
     - 32
     - out
     - clk_mc
     - south
     - command code, 4 bits a channel
   * - ``dfi_bank``
     - 32
     - out
     - clk_mc
     - south
     - ``{bank, bank group}``, 4 bits a channel
   * - ``dfi_row``
     - 112
     - out
     - clk_mc
     - south
     - row, 14 bits a channel
   * - ``dfi_column``
     - 48
     - out
     - clk_mc
     - south
     - column, 6 bits a channel
   * - ``dfi_cke_n``
     - 8
     - out
     - clk_mc
     - south
     - high in power-down and self-refresh
   * - ``dfi_wrdata_en``
     - 8
     - out
     - clk_mc
     - south
     - write burst present
   * - ``dfi_wrdata``
     - 2048
     - out
     - clk_mc
     - south
     - write burst as sent on the wire
   * - ``dfi_wrdata_dbi_n``
     - 256
     - out
     - clk_mc
     - south
     - write DBI, one active-low bit a byte
   * - ``dfi_rddata_valid``
     - 8
     - in
     - clk_mc
     - south
     - read burst present
   * - ``dfi_rddata``
     - 2048
     - in
     - clk_mc
     - south
     - read burst as received
   * - ``dfi_rddata_dbi_n``
     - 256
     - in
     - clk_mc
     - south
     - read DBI
   * - ``dfi_rdcrc``
     - 128
     - in
     - clk_mc
     - south
     - CRC the device computed over the read burst, 8 bits a lane
   * - ``dfi_wrcrc_valid``
     - 8
     - in
     - clk_mc
     - south
     - write CRC present
   * - ``dfi_wrcrc``
     - 128
     - in
     - clk_mc
     - south
     - CRC the device computed over the received write burst
   * - ``dfi_init_complete``
     - 8
     - in
     - clk_mc
     - south
     - PHY and device ready for commands

Port timing is budgeted in ``func`` only, from the mean clock arrival at the
port registers. Outside the block the DFI and ring ports get 0.5 ns and the
fabric and AHB-Lite ports 0.4 ns, for inputs and outputs alike.

Address
=======

A request addresses one 32-byte burst. The 24-bit address splits as follows,
with the bank group lowest so that a sequential stream changes bank group on
every burst.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - DFI field
   * - [1:0]
     - bank group
     - ``dfi_bank[1:0]``
   * - [7:2]
     - column
     - ``dfi_column``
   * - [9:8]
     - bank in group
     - ``dfi_bank[3:2]``
   * - [23:10]
     - row
     - ``dfi_row``

Two requests meet on one address when all 24 bits and the channel are equal.

Fabric requests
===============

A request transfers at a rising edge of clk_fab at which ``fab_req_valid`` and
``fab_req_ready`` of its channel are both high.

* ``fab_req_ready`` comes from registers and never depends on the inputs of
  the same cycle. It is high when the channel has a free write-buffer entry and
  a free read-buffer entry, its command FIFO has room for three more commands,
  and the channel is out of reset and out of the recovery steps described under
  each reset.
* The requester may change or withdraw a request that has not transferred.
* ``fab_req_wdata`` is used for writes only. Its bit ``16*b + 8*l + k`` is
  bit k of byte lane l in beat b of the burst before DBI, and
  ``fab_rsp_rdata`` uses the same layout after DBI is removed.
* The tag is stored and returned as it is. Tags need not be unique.
* A channel accepts at most one request a cycle. Each channel holds at most 64
  writes and 64 reads from acceptance until their responses are accepted.

Fabric responses
================

Each accepted request is answered exactly once on its channel's response port.
A response transfers at a rising edge of clk_fab at which ``fab_rsp_valid`` and
``fab_rsp_ready`` are both high.

* Once ``fab_rsp_valid`` is high it stays high, with all response fields
  stable, until the response transfers.
* ``fab_rsp_ready`` may stay low for any time. The channel then stops
  accepting once its entries of a kind are used up, and loses nothing.
* A write is answered once its data have passed the device's CRC check, so a
  write response means that the burst is in the device. A read is answered
  with the data that the device returned and the block checked.
* ``fab_rsp_error`` set on a write means that the write ended by the retry
  limit or was lost to a clk_mc reset, and the burst at its address is
  undefined. Set on a read, it means that no data are returned.
  ``fab_rsp_rdata`` is not defined then, nor on any write response.
* Responses among finished requests come in any order, reads and writes mixed.
  The requester matches them by tag.

DFI-style protocol
==================

Each channel's DFI port carries one command a clk_mc cycle and whole bursts.
Outputs come from partition registers and inputs are registered on
entry, with no register of the top between the pin and the partition.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 10 10 25 55

   * - Code
     - Name
     - Fields used
     - Meaning
   * - 0
     - NOP
     - none
     - no command (other fields are don't-care)
   * - 1
     - ACT
     - bank, row
     - open a row
   * - 2
     - RD
     - bank, column
     - read burst
   * - 3
     - WR
     - bank, column
     - write burst
   * - 4
     - PRE
     - bank
     - close the bank
   * - 5
     - PREA
     - none
     - close every bank
   * - 6
     - REF
     - none
     - all-bank refresh, all banks closed
   * - 7
     - SRE
     - none
     - self-refresh entry, all banks closed, with ``dfi_cke_n`` rising in
       the same cycle

Codes 8 to 15 are never sent. RD and WR need the bank open, ACT needs it
closed, and REF and SRE need all banks closed.

Timing rules
------------

The command-to-command rules and their reset values are the GDDR6 timing set
in the Aisne-MC specification, section GDDR6 timing set, counted in clk_mc
cycles between the cycles that carry the two commands. In addition:

* tFAW allows at most four ACTs in any window of tFAW cycles, so a fifth ACT
  comes at least tFAW after the first of the four before it.
* PREA counts as a PRE to every bank and so needs tRAS, tWR and tRTP of every
  open bank.
* REF and SRE need tRP after the last PRE or PREA.
* A timing setting (TIMING0 to TIMING3) of 0 acts as 1.
* After an ACT or PRE, its bank takes no command in the next cycle, so tRCD and
  tRP of 1 act as 2. After PREA, REF, SRE and the fall of ``dfi_cke_n``, no
  command follows in the next cycle.
* REF also needs tRC after the last ACT.

Power-down and self-refresh
---------------------------

* Power-down entry is a NOP with ``dfi_cke_n`` rising, and rows may stay
  open. ``dfi_cke_n`` falling is the exit, and the next command follows at
  least tXP later.
* Self-refresh entry is SRE with ``dfi_cke_n`` rising in the same cycle.
  ``dfi_cke_n`` falling is the exit, and the next command follows at least tXS
  later.
* While ``dfi_cke_n`` is high only NOP is sent. Its reset value is 0.

Data
----

* ``dfi_wrdata_en`` is high for exactly one cycle, ``cfg_write_latency``
  cycles after the WR, with the whole burst on ``dfi_wrdata`` and
  ``dfi_wrdata_dbi_n``.
* The PHY pulses ``dfi_rddata_valid`` once per RD, ``cfg_read_latency``
  cycles after it, with ``dfi_rddata``, ``dfi_rddata_dbi_n`` and ``dfi_rdcrc``
  in the same cycle. Reads return in the order they were sent.
* The PHY pulses ``dfi_wrcrc_valid`` once per write burst,
  ``cfg_wrcrc_latency`` cycles after its ``dfi_wrdata_en``, with the CRC that
  the device computed over what it received. Write CRCs return in write order.
* Burst layout, DBI and the CRC-8 are defined in the Aisne-MC specification,
  section Data-bus inversion and CRC.
* A CRC that differs from the block's own makes the block send the command
  again. A replayed write, or the PRE or ACT it needs, is never sent before the
  fourth cycle after the cycle of the failing ``dfi_wrcrc_valid``. When the
  channel is in write drain, no refresh or power sequence runs, and the
  replay's bank is open with all rules of its WR met in that fourth cycle,
  and no earlier failed write still waits for its own replay, the WR is on
  ``dfi_cmd`` in exactly that cycle. The same holds for a failed read in read
  mode, counted from its ``dfi_rddata_valid``.
* A ``dfi_rddata_valid`` or ``dfi_wrcrc_valid`` with no command outstanding is
  ignored. A command is outstanding from the cycle after its own DFI cycle.

Initialization and refresh
--------------------------

A channel sends nothing but NOP, with ``dfi_cke_n`` 0, while its
``dfi_init_complete`` is low. Each channel serves a refresh request at once
and never postpones it, one REF per refresh interval (register REFRESH).
Outside self-refresh, clk_mc reset and reset recovery, two REF commands are
therefore never more than one interval plus the service time apart. The
service time is given in the Aisne-MC specification, section Refresh.
REFRESH must be at least tRFC plus tRCD plus twice the service time.

AHB-Lite
========

``mc_ahb_regs`` is one AHB-Lite slave for the whole block on clk_fab.

* An address phase is taken at a rising edge with ``ahb_hsel``,
  ``ahb_hready`` and ``ahb_htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY do
  nothing.
* Only ``ahb_haddr[7:2]`` is decoded. ``ahb_haddr[1:0]``, ``ahb_haddr[31:8]``,
  ``ahb_hburst`` and ``ahb_hprot`` are ignored, so the map repeats every 256
  bytes within the slave's select.
* A write with ``ahb_hsize`` other than 2 is ignored. A read of any size
  returns the whole 32-bit word.
* Each transfer completes with zero wait states and an OKAY response.
  ``ahb_hreadyout`` is low from the second clk_fab edge after ``rst_fab_n``
  falls until the third clk_fab edge after it rises, and is high otherwise.
* A write takes effect at the end of its data phase, so a read in the next
  transfer returns the new value. Writes to read-only fields, and to unmapped
  addresses, are ignored. Unmapped addresses read 0, as do unused bits.
* Bursts behave as a sequence of single transfers.

Register map
============

One set of settings serves all channels unless a register says otherwise.
Settings registers (0x00 to 0x24) reach a channel only through COMMIT. Access
types are RW (read and write), RO (read only), W1C (write 1 to clear) and WC
(any write clears).

CTRL (0x00)
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - [0]
     - gate_enable
     - 1
     - RW
     - allow the regional gate of an idle channel to close
   * - [1]
     - pd_enable
     - 1
     - RW
     - enter power-down after pd_idle idle cycles
   * - [2]
     - dbi_enable
     - 1
     - RW
     - DBI on write and read data
   * - [15:8]
     - pd_idle
     - 32
     - RW
     - idle clk_mc cycles before power-down entry

TIMING0 (0x04)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - [5:0]
     - t_rcd
     - 10
     - RW
     - tRCD in clk_mc cycles
   * - [13:8]
     - t_rp
     - 10
     - RW
     - tRP
   * - [22:16]
     - t_ras
     - 23
     - RW
     - tRAS
   * - [30:24]
     - t_rc
     - 33
     - RW
     - tRC

TIMING1 (0x08)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - [2:0]
     - t_ccdl
     - 2
     - RW
     - tCCDL
   * - [6:4]
     - t_ccds
     - 1
     - RW
     - tCCDS
   * - [11:8]
     - t_rrdl
     - 4
     - RW
     - tRRDL
   * - [15:12]
     - t_rrds
     - 3
     - RW
     - tRRDS
   * - [21:16]
     - t_faw
     - 24
     - RW
     - tFAW
   * - [27:24]
     - t_rtp
     - 3
     - RW
     - tRTP

TIMING2 (0x0C)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - [4:0]
     - t_wtrl
     - 14
     - RW
     - tWTRL
   * - [12:8]
     - t_wtrs
     - 12
     - RW
     - tWTRS
   * - [20:16]
     - t_rtw
     - 8
     - RW
     - tRTW
   * - [29:24]
     - t_wr
     - 16
     - RW
     - tWR

TIMING3 (0x10)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - [7:0]
     - t_rfc
     - 96
     - RW
     - tRFC
   * - [12:8]
     - t_xp
     - 6
     - RW
     - tXP
   * - [23:16]
     - t_xs
     - 120
     - RW
     - tXS

LATENCY (0x14)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - [4:0]
     - read_latency
     - 12
     - RW
     - RD to ``dfi_rddata_valid``, legal 1 to 31
   * - [12:8]
     - write_latency
     - 8
     - RW
     - WR to ``dfi_wrdata_en``, legal 6 to 31
   * - [20:16]
     - wrcrc_latency
     - 10
     - RW
     - ``dfi_wrdata_en`` to ``dfi_wrcrc_valid``, legal 1 to 31

SCHED (0x18)
------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - [5:0]
     - wm_high
     - 24
     - RW
     - pending writes that start a drain, clamped to QUEUE_DEPTH
   * - [13:8]
     - wm_low
     - 8
     - RW
     - pending writes at which a drain ends, clamped to QUEUE_DEPTH
   * - [23:16]
     - write_age
     - 64
     - RW
     - time in read mode with a write pending that starts a drain, and time
       in write drain with a read pending that ends one, in units of 4 cycles
   * - [27:24]
     - turnaround_ratio
     - 4
     - RW
     - inverse of the tolerated turnaround fraction, 0 turns the minimum
       batch off

Pending writes are the queued writes free of address dependencies, and a write
replay. The Aisne-MC specification, section Read and write modes, gives the
rules. No relation between the watermarks is required. With wm_low at or above
wm_high a drain ends as soon as its minimum batch is met and a read is
pending.

RETRY (0x1C)
------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - [4:0]
     - hit_cap
     - 16
     - RW
     - consecutive column commands to one bank while another request of the
       mode waits, 0
       turns the cap off
   * - [10:8]
     - retry_limit
     - 3
     - RW
     - replays of one command before it ends with an error, 0 for none

REFRESH (0x20)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - [10:0]
     - refresh_interval
     - 1520
     - RW
     - clk_mc cycles between refresh requests

SELF_REFRESH (0x24)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - [7:0]
     - self_refresh
     - 0
     - RW
     - bit c requests self-refresh of channel c

COMMIT (0x28)
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - [7:0]
     - mask (write)
     - 
     - W
     - bit c sends the current settings to channel c
   * - [7:0]
     - busy (read)
     - 0
     - RO
     - bit c set while a transfer to channel c is pending or running
   * - [15:8]
     - loaded (read)
     - 0
     - RO
     - bit c set when channel c holds settings committed since the last
       ``rst_fab_n``, or resent after its clk_mc reset

A COMMIT write marks the channels of its mask pending. When no transfer is
running, the clk_fab side copies all settings registers into one transfer
register and starts a transfer to all pending channels at once, so register
writes during a transfer never disturb it. Pending bits set during a transfer
start the next one, with the register values at its start. A channel that
holds no settings (after power-up or a clk_mc reset) is made pending without a
COMMIT write. A transfer to a channel whose clk_mc side is in reset completes
after that reset ends. The busy bit of a channel clears when its request and
acknowledge handshake has closed. The loaded bits read 0 while the clk_mc side
is in reset.

STATUS (0x2C)
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - [7:0]
     - idle
     - 0
     - RO
     - ``pwr_idle`` of each channel
   * - [15:8]
     - self_refresh
     - 0
     - RO
     - ``pwr_self_refresh`` of each channel
   * - [23:16]
     - ready
     - 0
     - RO
     - channel out of clk_mc reset, settings loaded and reset recovery done

Each STATUS bit is synchronized into clk_fab and lags its source by up to
three clk_fab cycles.

IRQ_STATUS (0x30) and IRQ_ENABLE (0x34)
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 8 10 34

   * - Register
     - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - IRQ_STATUS
     - [7:0]
     - retry_error
     - 0
     - W1C
     - bit c set when a request of channel c ends by the retry limit
   * - IRQ_ENABLE
     - [7:0]
     - enable
     - 0
     - RW
     - bit c lets IRQ_STATUS bit c raise ``fab_irq``

``fab_irq`` is high while any IRQ_STATUS bit is set together with its
IRQ_ENABLE bit. It comes from a register and follows either register one
clk_fab cycle later. A retry error that arrives
in the cycle of a clearing write leaves its bit set.

ERROR_COUNT (0x40 + 4c)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - [15:0]
     - count
     - 0
     - RO, WC
     - requests of channel c ended by the retry limit, saturating at 65,535

There is one register per channel, at 0x40 to 0x5C. A retry error that arrives
in the cycle of a clearing write is counted after the clear, so the register
reads 1. Requests lost to a clk_mc reset are not counted and set no interrupt.
A request that ends by the retry limit after a ``rst_fab_n``, whose response is
dropped, is still counted and sets its IRQ_STATUS bit.

Where requests meet
===================

This section gives the outcome wherever two requests, or a request and a
control action, meet on one address or resource. Requests to different
addresses have no order, in the device or in the responses.

Same address
------------

Order on one address is the order of acceptance at ``fab_req`` on that
channel.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Outcome
   * - Read after write
     - The read returns the data of the last write to that address accepted
       before it. If that write was answered with an error, the read returns
       whatever the device holds there, which is undefined.
   * - Write after write
     - The later write's data remain, or the address is undefined if the
       later write ends with an error. The later write reaches the device only
       after the earlier one has passed its CRC or ended.
   * - Write after read
     - The read returns the data from before the write, even when the read is
       replayed. The write reaches the device only after the read has returned
       checked data or ended.
   * - Read after read
     - Both reads return the same data when no write lies between them. They
       reach the device in either order, and their responses come in either
       order.

The responses of two requests to one address come in any order, like all
responses.

Buffer entries
--------------

Two requests never share a write-buffer or read-buffer entry. An entry is
handed out at acceptance and returns to its free list only when its response
has transferred. After a ``rst_fab_n``, an entry that the channel still holds
is not handed out again until its release has come back. After a ``rst_mc_n``,
an entry is handed out again only after its error response has transferred,
and no command from before the reset can touch it.

Within the block, a write's data are in the write buffer before its command
can reach the partition, and a read's data are in the read buffer before its
release reaches clk_fab, so a response never carries stale data.

Register updates during traffic
-------------------------------

A COMMIT may be written while traffic flows. Channel c uses the new settings
from the cycle in which its clk_mc side loads them. That happens before its
busy bit clears, so once COMMIT busy bit c reads 0, every later command of
channel c follows the new settings, but a rule counted from a command sent
before the load keeps the value it started with. Until then either set may apply. No
request is lost or answered in error by a COMMIT.

Scheduling, power, refresh and self-refresh settings (SCHED, RETRY,
REFRESH, SELF_REFRESH, and CTRL gate_enable, pd_enable and pd_idle) may be
committed at any time. The DRAM timings (TIMING0 to TIMING3), the latencies
(LATENCY) and CTRL dbi_enable must be committed only while the channel holds no
request, or in self-refresh, because they must match the PHY and device and
apply to commands already in flight. If they change with commands in flight,
the DFI timing and data of those commands are not defined.

A settings register written while a transfer runs does not affect that
transfer. It reaches a channel with the next COMMIT of that channel.

Self-refresh during traffic
---------------------------

Setting a channel's SELF_REFRESH bit and committing it during traffic loses
nothing. The channel finishes the requests already in its queue, including
replays, and then enters self-refresh. Requests that arrive later are accepted
while entries and FIFO room last and wait in the top until self-refresh ends.
Responses to finished requests continue during self-refresh. After the exit,
tXS and a refresh, the waiting requests are served in the usual way.

Reset of clk_mc alone
---------------------

* From the cycle that the clk_fab side sees ``rst_mc_n`` low, ``fab_req_ready``
  of all channels is low.
* Every accepted request whose release has not reached the clk_fab side when
  it sees the reset is answered once with ``fab_rsp_error`` set. Requests
  already finished are answered as usual, and a response already on
  ``fab_rsp`` completes unchanged. The clk_fab side sees the reset within
  three clk_fab cycles after ``rst_mc_n`` falls.
* Writes among them may or may not have reached the device, so their
  addresses are undefined. All other addresses keep their data.
* DFI outputs show NOP, ``dfi_cke_n`` 0 and ``dfi_wrdata_en`` 0 from the third
  clk_mc edge after ``rst_mc_n`` falls, or from the fourth for a channel whose
  regional gate was closed. Each count is one edge more when the pin falls
  within the setup and hold window of the first edge. Until then the channel
  goes on and sends only complete, legal commands. The regional gates stay
  open.
* After the reset the block sends the current contents of the settings
  registers to each channel and runs reset recovery on DFI. It waits until
  every timing rule that a command sent before the reset can impose on the
  commands after it has run out, and the PHY's read and write-CRC latencies
  too, then sends PREA and REF. Read data and write CRCs that arrive during
  recovery are ignored. The Aisne-MC specification, section Reset recovery,
  gives the rules and the counts.
* ``fab_req_ready`` rises when the settings have been resent, and at least five
  clk_fab cycles after the clk_fab side sees the reset end. AHB-Lite is
  unaffected.

Reset of clk_fab alone
----------------------

* ``fab_req_ready``, ``fab_rsp_valid`` and ``ahb_hreadyout`` are low from the
  second clk_fab edge after ``rst_fab_n`` falls, and ``fab_irq`` from the
  third, and the registers return to their reset values. COMMIT loaded reads 0 until software
  commits again, while each channel keeps the settings it holds.
* Requests that the channel already holds are completed in the device, and
  their responses are never sent. Requests still in the command FIFO are
  dropped.
* Refresh, power-down and self-refresh go on as before.
* ``fab_req_ready`` rises when the free lists have been rebuilt from the
  channel, which takes about 100 clk_fab cycles.

First cycle after a reset
-------------------------

Each domain enters reset at the third of its clock edges after its reset pin
falls and leaves it two of its clock edges after the pin rises.
Both clocks must run during a reset, and a reset must be held for at least
four cycles of its clock.

* After ``rst_fab_n``, a request offered in the first clk_fab cycle sees
  ``fab_req_ready`` low and transfers when it rises. An AHB-Lite transfer
  started in that cycle is held by ``ahb_hreadyout`` low until the domain is
  out of reset, and then completes, a read returning the reset value and a
  write taking effect.
* After ``rst_mc_n``, a request offered in the first clk_fab cycle after the
  pin rises sees ``fab_req_ready`` low and transfers once the settings have
  been resent. It then waits in the top until reset recovery ends and is
  served in the usual way with correct data.
* At power-up both resets are applied, and the block commits the reset values
  to all channels by itself.

Partition ports
===============

``mc_channel`` runs on clk_mc. Its clock and DFI ports sit on the south edge
and all other ports on the north edge. Inputs are registered on the
partition's side and outputs come from partition registers. A transfer
on ``req_`` happens at an edge with ``req_valid`` and ``req_ready`` both high.

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_mc``
     - in
     - 1
     - gated clk_mc from the top's regional gate, scan_clk in shift
   * - ``rst_mc_n``
     - in
     - 1
     - synchronous reset, active low, synchronized by the top
   * - ``scan_en``
     - in
     - 1
     - shift enable and test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake, ``req_ready`` registered
   * - ``req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``req_addr``
     - in
     - 24
     - burst address
   * - ``req_index``
     - in
     - 6
     - write-buffer entry of a write, read-buffer entry of a read
   * - ``wbuf_rd_en``, ``wbuf_rd_index``
     - out
     - 1, 6
     - read strobe and entry for the write-buffer macros
   * - ``wbuf_rd_data``
     - in
     - 256
     - macro data for a strobe launched at edge T, in the partition's input
       register after edge T+2
   * - ``wbuf_release_valid``, ``wbuf_release_index``
     - out
     - 1, 6
     - one-cycle pulse, the write in that entry has finished
   * - ``wbuf_release_error``
     - out
     - 1
     - the write ended by the retry limit
   * - ``rret_valid``, ``rret_index``
     - out
     - 1, 6
     - one-cycle pulse, the read in that entry has finished
   * - ``rret_error``
     - out
     - 1
     - the read ended by the retry limit, data not valid
   * - ``rret_data``
     - out
     - 256
     - read data with DBI removed, written to the read buffer in the pulse
       cycle when ``rret_error`` is 0
   * - ``cfg_valid``
     - in
     - 1
     - settings loaded since the last clk_mc reset, and until it is high
       the partition sends no command and holds ``req_ready`` low
   * - ``cfg_t_rcd``, ``cfg_t_rp``
     - in
     - 6, 6
     - TIMING0 fields
   * - ``cfg_t_ras``, ``cfg_t_rc``
     - in
     - 7, 7
     - TIMING0 fields
   * - ``cfg_t_ccdl``, ``cfg_t_ccds``
     - in
     - 3, 3
     - TIMING1 fields
   * - ``cfg_t_rrdl``, ``cfg_t_rrds``, ``cfg_t_rtp``
     - in
     - 4, 4, 4
     - TIMING1 fields
   * - ``cfg_t_faw``
     - in
     - 6
     - TIMING1 field
   * - ``cfg_t_wtrl``, ``cfg_t_wtrs``, ``cfg_t_rtw``
     - in
     - 5, 5, 5
     - TIMING2 fields
   * - ``cfg_t_wr``
     - in
     - 6
     - TIMING2 field
   * - ``cfg_t_rfc``, ``cfg_t_xp``, ``cfg_t_xs``
     - in
     - 8, 5, 8
     - TIMING3 fields
   * - ``cfg_read_latency``, ``cfg_write_latency``, ``cfg_wrcrc_latency``
     - in
     - 5, 5, 5
     - LATENCY fields
   * - ``cfg_wm_high``, ``cfg_wm_low``
     - in
     - 6, 6
     - SCHED fields
   * - ``cfg_write_age``, ``cfg_turnaround_ratio``
     - in
     - 8, 4
     - SCHED fields
   * - ``cfg_hit_cap``, ``cfg_retry_limit``
     - in
     - 5, 3
     - RETRY fields
   * - ``cfg_pd_enable``, ``cfg_pd_idle``, ``cfg_dbi_enable``
     - in
     - 1, 8, 1
     - CTRL fields
   * - ``cfg_self_refresh``
     - in
     - 1
     - the channel's SELF_REFRESH bit
   * - ``pwr_refresh_due``
     - in
     - 1
     - level from the top, held until ``pwr_refresh_done``
   * - ``pwr_refresh_done``
     - out
     - 1
     - one-cycle pulse in the cycle that REF is on DFI
   * - ``pwr_idle``
     - out
     - 1
     - the partition's clock may stop
   * - ``pwr_self_refresh``
     - out
     - 1
     - high from SRE until tXS after the self-refresh exit
   * - ``dfi_`` outputs
     - out
     - 318
     - ``dfi_cmd``, ``dfi_bank``, ``dfi_row``, ``dfi_column``,
       ``dfi_cke_n``, ``dfi_wrdata_en``, ``dfi_wrdata``, ``dfi_wrdata_dbi_n``
       of one channel
   * - ``dfi_`` inputs
     - in
     - 323
     - ``dfi_rddata_valid``, ``dfi_rddata``, ``dfi_rddata_dbi_n``,
       ``dfi_rdcrc``, ``dfi_wrcrc_valid``, ``dfi_wrcrc``,
       ``dfi_init_complete`` of one channel

The ``cfg_`` inputs change only in the cycle that the top's clk_mc side loads
a transfer, all at once.
