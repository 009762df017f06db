Model checking of replay and ordering
=====================================

The replay tracker and the scheduler of one channel share the ordering rules
of the architecture (same-address order, replay, retry limit and the read and
write modes). We check these rules in two Murphi models before their RTL is
written. Both live in ``model/murphi`` and are checked with rumur, whose C
output is compiled with ``gcc -O2 -mcx16``. ``make -C model/murphi model``
builds and runs every configuration listed below, one thread each, and writes
its logs to ``build/model``. It runs outside CI.

Message model
-------------

``replay_messages.m`` follows requests as messages. A request is accepted with
a free write-buffer or read-buffer entry, waits in the queue, issues as RD or
WR, and returns either read data with its CRC result or a write CRC result. A
failed command is offered for replay until the retry limit, which ends it with
an error. Each finished request releases its entry, and the entry returns to
the free list when its response is accepted. The device acts on commands in
issue order. Read returns and write CRC results come back on two ordered
channels, so they can interleave with each other as they do on DFI.

The model asserts on every message that a state does not expect: a return that
does not match the tracker's oldest command of its kind, a release of an entry
that the request does not hold, a second release, or a write fetched from an
entry already released. The invariants and properties are:

* every held entry has exactly one owner, and only free entries are taken;
* the tracker holds exactly the issued commands that await their CRC;
* a read that ends without error returns the latest write accepted before it
  to its address;
* a command issues only when every older request to its address, with a write
  on either side, has finished;
* every request finishes (rumur liveness, and no stuck state other than the
  final one). Retries are bounded, so the state graph has no cycle and this is
  equivalent to every path ending with all requests finished.

Pipeline model
--------------

``scheduler_pipeline.m`` runs the scheduler, the tracker and the boundary one
clk_mc cycle per rule firing. The rule's parameters are the cycle's inputs: a
request loaded into the top's request register, bank timers still busy, a
failing read or write CRC, and the expiry of the idle timer. Every decision
reads only the registered state at the start of the cycle, and at most one
column command issues per cycle. The model holds:

* the top's request register and the partition's input register, with the
  registered ``req_ready`` and a registered copy of ``req_valid``;
* the request queue in age order, with the same-address dependency rule of the
  architecture;
* the tracker list in issue order, with a stage count per command. A read
  result is registered one cycle after its data, and a write result takes the
  three registers after ``dfi_wrcrc_valid`` (capture, compare, decide) and is
  seen by the pick in the following cycle;
* the DFI command register;
* read mode and write drain, with the batch counter, both watermarks, the write
  age and second-review rules 1 and 2;
* a turnaround timer that blocks the other direction after every column
  command, and a busy flag per bank that the checker sets freely for at most
  one cycle in a row;
* ``pwr_idle`` and the regional gate enable of the top.

The properties are:

* same-address order at every issue, checked against the queue, the tracker
  and the command register;
* every accepted request is held in exactly one of the input register, the
  queue, the tracker or the command register until it is released;
* no queue or tracker overflow;
* no request is handed over while the partition clock is stopped, and the gate
  never stops with a command in the DFI register;
* ``pwr_idle`` is high only with the queue, tracker, input register and
  command register empty and ``req_ready`` low;
* one request, chosen by the checker when it enters the top's request
  register, is released within ``WAIT_BOUND`` cycles. The checker may choose
  any request, so this bounds the wait of every request in both directions,
  including the queue full of dependent requests.

Sizes and runs
--------------

The figures below come from single runs of each configuration with rumur
2025.02.02 on one core of the development machine, with the options that
``make model`` uses. ``make model`` runs replay_messages, scheduler_pipeline
and the three findings. Runs marked as findings keep a rule that a model
showed to be wrong, and ``make model`` requires them to fail with the message
given. replay_messages_no_war shows that the order check fires when a rule
is removed. For a failing run the state count is the number explored before the
error (about 1,220,000 for scheduler_hold_empty, read from the progress
report).

The progress run does not pass yet. Its counterexample is legal: a write
waits behind a read of its address whose CRC fails, then fails its own CRC,
and a batch of two reads to the other address goes between, which takes 18
cycles from the top's register to release. A larger bound runs past five
minutes at this size, so bounded progress under the fixed mode rules is
unproven, and the scheduler_pipeline run checks safety only.

======================== =========================================== ============ ======== ========================
Run                      Sizes                                       States       Time     Result
======================== =========================================== ============ ======== ========================
replay_messages          3 requests, 2 addresses, 2 write-buffer and 291,049      8 s      pass
                         2 read-buffer entries, retry limit 2
replay_messages_large    4 requests, retry limit 1 (``model-large``) 3,834,853    145 s    pass
scheduler_pipeline       QUEUE_DEPTH 2, 2 addresses, tracker 6,      346,108      149 s    pass
                         retry limit 1, turnaround 1, bank busy up
                         to 1 cycle, power-down entry on
scheduler_progress       as scheduler_pipeline, one request timed    1,710,813    297 s    fails on a legal trace
                         against 18 cycles, banks never busy,
                         power-down entry off (``model-progress``)
replay_messages_strict   as replay_messages, strict read data        55,926       1 s      fails, finding 1
scheduler_tracker_late   tracker loaded from the command register    11,312       1 s      fails, finding 2
scheduler_hold_empty     as scheduler_progress, mode change without  1,220,001    195 s    fails, finding 3
                         work of the new kind
replay_messages_no_war   read-before-write clause of eligibility     \-            1 s      fails, order check
                         dropped
======================== =========================================== ============ ======== ========================

What the models leave out
-------------------------

* Row commands, refresh and the bank timers are folded into the busy flag of
  each bank. The row-hit preference and the hit cap are left out, and the pick
  takes the oldest ready candidate of the mode.
* The queue's dependency bits are not stored. The pipeline model derives them
  from the age order of the queue, which gives the same value in every cycle.
* Data values, DBI and the CRC polynomial are left out of the pipeline model.
  Data is checked in the message model only.
* Latencies are shortened (read result one cycle after issue, write CRC at the
  port in the cycle of issue). The decision pipeline after the port keeps its
  three registers.
* The pipeline model uses two addresses, one per bank, QUEUE_DEPTH 2 and retry
  limit 1. A queue of three entries runs past five minutes. The message model
  uses three requests (four in ``model-large``).
* The passing pipeline run has no progress check (see above). Progress is
  shown only in the negative, by finding 3.
* Only the oldest failed entry of the mode's kind is offered, as in the
  tracker. How far the tracker's head lags behind a waiting failure is left
  out, and so are the bank timers that ``pwr_idle`` waits for.
* Power-down entry is checked up to ``pwr_idle`` and the regional gate.
  ``dfi_cke_n``, power-down exit, self-refresh and both resets are left out.
* The command FIFO is left out. A request appears in the top's request
  register in any cycle.

Decisions the specification did not make
----------------------------------------

* The tracker appends a command at the same clock edge that loads the DFI
  command register, so the pick of the next cycle already sees it (finding 2).
* A replayed command leaves its tracker entry when it issues again and gets a
  new entry at the tail of the issue order.
* Returns are matched to the tracker's oldest command of their kind. Reads and
  write CRC results each come back in order, but not in order with each other.
* Replays offered by the tracker go ahead of queue entries of the same mode.
* The counts in the mode rules are counts of requests free of address
  dependencies, replays included. The write age is the number of cycles during
  which a write was pending and no WR issued.
* A mode change needs dependency-free work of the new mode (finding 3).
* A drain also ends once a read has waited ``READ_AGE`` cycles (open point
  below).
* ``req_ready`` is high only when the queue can take the request in the input
  register and one more.
* The partition registers ``req_valid`` in every cycle. A registered request
  while ``req_ready`` is low ends power-down entry and drops ``pwr_idle``.

Findings
--------

Finding 1: data after a write ends by the retry limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write whose CRC keeps failing has still been written into the device, with
the corrupted data. Once the retry limit ends it, the same-address rule
releases the younger read, whose own CRC passes, and the read returns the
corrupted burst with ``rret_error`` 0. Trace of ``replay_messages_strict``
at retry limit 1 (at the default limit of 2 the WR fails once more):

#. accept write of address 0 (write-buffer entry 0), then read of address 0;
#. WR issues, write CRC fails, the device holds corrupt data;
#. WR replays, write CRC fails again, ``wbuf_release_error`` ends the write;
#. RD issues, read CRC passes, the corrupt burst returns without error.

Rule change: the specification must state that after a write ends by the
retry limit, the contents of its burst are undefined until a later write to it
succeeds, and that a read returns them without error. The message model checks
that rule by default. The bench's ``retry_limit`` run needs a read of the
failed address after the error, accepting any data with ``rret_error`` 0, and
the reference model must mark the address undefined.

Finding 2: the tracker must see a command in the cycle after its pick
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A picked command leaves the queue at the edge that loads the DFI command
register. If the tracker takes it from the command register (as ``wr_issue``
is timed), it appears in the tracker one edge later, and for one cycle the
pick sees it in neither table. Trace of ``scheduler_tracker_late``:

#. two writes of address 0 enter the queue, the second depending on the first;
#. write drain starts, and the first WR is picked and leaves the queue;
#. in the next cycle the first WR sits in the command register only, the
   second write is free of dependencies, and it issues.

The second write now goes out before the first one's CRC is checked, so a
replay of the first would overwrite it. Bank timers close this window only if
tCCDL, tWTRL/S and tRTW are at least 2, and ``cfg_t_ccdl`` can be set to 1.
Rule change: the tracker appends a command at the same edge as the command
register, or eligibility also compares against the command register. The
passing runs use the first. The bench needs a back-to-back pair of writes, and
a read after a write, to one address with ``cfg_t_ccdl`` 1.

Finding 3: a mode change with no work of the new kind
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Second-review rule 1 holds a new mode until one column command of its kind
has issued. Write drain ends at the low watermark whether or not a read is
waiting, so the channel can enter read mode with no read to issue and then
hold it. Trace of ``scheduler_hold_empty`` (QUEUE_DEPTH 2, low watermark 1):

#. a single write of address 0 enters the queue, and drain starts because no
   read is eligible;
#. the WR issues, the queued writes fall to the low watermark, and drain ends;
#. the channel is in read mode with no read, and the hold allows no switch;
#. the write CRC fails and the tracker offers the replay, which counts as
   pending write work but cannot issue in read mode;
#. no read arrives, and the write is still unreleased 18 cycles after it
   entered the top's request register.

Rule change: a mode change needs at least one request of
the new kind that is free of address dependencies (replays included). The
hold of rule 1 then always ends, because such a request stays free until it
issues. The passing runs use this rule. The ``modes`` bench run needs a lone
write with a failing CRC and no read traffic after it.

Open point: reads under a stream of writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Write drain ends only at the low watermark or when no write is eligible. A
steady stream of writes keeps the queued writes above the low watermark, and
no rule of the architecture bounds the wait of a queued read. The passing runs
therefore also end a drain once a read has waited ``READ_AGE`` cycles (4),
after the batch minimum. This rule is not in the architecture. The run without
it (``READ_AGE_ENDS_DRAIN`` 0) was not completed: at QUEUE_DEPTH 2 the
watermarks leave little room for a flood, and a queue of three entries runs
past five minutes. The specification must either add a read age or state the
bound on read latency under writes, and the ``modes`` bench run should hold a
read behind a stream of writes.
