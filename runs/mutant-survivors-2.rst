Mutant survivors after the RTL mends
====================================

After the mends of runs/rtl-mends-after-1.0.rst, sign-off's mutant check
drew a new sample from the changed RTL. Run mc_channel-signoff-8 left four
survivors in the partition and run top-signoff-6 four in the top. Two of
them are the earlier ones of runs/mutant-survivors.rst under new numbers.
Three had neither a test nor a proof, and one more was new in the top. We
gave each a bench check where a rule of the specification bounds what it
changes. rtl/ is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - survivor
     - mutant
     - earlier
   * - mc_channel 2
     - mc_bank_timers.sv:49: ``start > decremented`` stuck at 1, in the
       logic of ``u_bank_timers.column_next``
     - survivor 2 of runs/mutant-survivors.rst
   * - mc_channel 12
     - bit 7 of an OR stuck at 0, in the logic of
       ``u_request_queue.bank_write_hit_next``
     - new
   * - mc_channel 102
     - mc_request_queue.sv:307: ``issued[8]`` stuck at 0 in ``~issued[i]``,
       in the logic of ``u_request_queue.occupancy_next``
     - survivor 104 of runs/mutant-survivors.rst
   * - mc_channel 103
     - mc_request_queue.sv:225: the value after ``if (enqueue_select[j])``
       inverted, in the logic of ``u_request_queue.conflict``
     - new
   * - aisne_mc 0
     - mc_scheduler.sv:388: ``replay_bank == streak_bank`` inverted, in the
       logic of ``pick_same``, channel 0
     - new (the hit cap mend)
   * - aisne_mc 92
     - mc_replay_tracker.sv:387: ``rst_n`` stuck at 1 as the condition of
       ``if (!rst_n)``, in the logic of ``empty``, channel 3
     - survivor 92, proved equivalent
   * - aisne_mc 102
     - mc_entry_tracker.sv:123: ``~handled[k]`` stuck at 1 in ``report``,
       channel 7
     - survivor 103 of runs/mutant-survivors.rst
   * - aisne_mc 109
     - mc_request_queue.sv:307: ``occupied[9]`` stuck at 0 in
       ``release_select[i] & occupied[i]``, in the logic of
       ``occupancy_next``, channel 5
     - new

New checks
----------

Each check was seen to fail with its mutant applied by hand in a scratch
copy of the RTL, in the mutant's own channel, and every bench run passes on
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - survivor
     - rule
     - check
     - with the mutant
   * - mc_channel 12
     - specification, Row commands, row hits and the hit cap: no PRE to a
       bank while a pending request of the mode hits its open row
     - ``open_row_cases`` in run ``modes``: tRCD 63, tRAS 3, cap off, 23
       writes a round in two slot layouts, and ``watch_open_row``
     - the OR of the enqueue term: 3 failures; the OR of each slot 0 to 22:
       4 to 20 failures, first "channel 0 precharged bank 7 with the hit cap
       off while 1 writes hit its open row"
   * - mc_channel 103
     - interface, Where requests meet (Same address), and specification,
       Same-address rules
     - ``read_after_queued_write`` and ``replayed_first_of_pair`` in run
       ``modes``: the pair in slots 0 and 1 under other traffic, with and
       without a failed CRC on the first of the pair
     - 8 failures, first "channel 0 read tag 9 address 0af00d returned
       00ef2e..., expected c05f66... (last write)"
   * - aisne_mc 0
     - specification, Row commands, row hits and the hit cap, with the new
       paragraph on how a replay counts in the streak
     - ``replays_in_hit_streaks`` and ``watch_replay_streak`` in run
       ``crc_replay``: write streams with one failed write CRC at caps 4, 8
       and 16
     - 18 failures, first "channel 0 sent column command 17 in a row to
       bank 5 while another request waited"; 152 with the mutant in every
       channel
   * - aisne_mc 109
     - specification, Request queue and Throughput: ``req_ready`` is high
       after a cycle with at most QUEUE_DEPTH - 4 slots taken, and held
       slots count until the tracker is done
     - ``held_slot_cases`` and ``watch_admission`` in run ``modes``: six
       held releases of slot 9, then 21 reads, of which the 21st must reach
       its ACT before the first RD of the other 20
     - 1 failure, "channel 5 sent its first RD to bank 14 before the ACT of
       the 21st request, which an idle queue must hold after its held slots
       were freed"

The new queue cases add about 13 us of simulated time and 1.2 to 1.6 s of
wall time to run ``modes``, and the new rounds of ``crc_replay`` about
4.4 us. They were first a run of their own, which sign-off's design check
refused, since it allows at most 12 bench runs (run ci-5 below).

Survivors without a check
-------------------------

* mc_channel 2 and 102 are the earlier survivors 2 and 104. Their proofs
  (runs/mutant-survivors.rst) still rest on undecided ones. For 102, every
  bench run was also simulated with the mutant in all channels and a probe
  on the queue: no release came in the cycle in which its slot was issued,
  and all runs passed. A held slot is not queued until its release, and only
  queued entries are issued, so we take the mutant to be equivalent, but
  that is reasoning and a probe, not a proof.
* aisne_mc 92 is proved equivalent (``tracker_empty_reset``).
* aisne_mc 102 (the earlier 103) changes only the release FIFOs' contents
  and the timing of later releases, which no rule of the interface bounds.

Weaknesses
----------

* The OR of slot 23 in ``bank_write_hit_next`` is not caught and cannot be:
  at the depth of 24, ``req_ready`` admits while at most 20 slots are taken
  and a few requests are already on their way, so occupancy reached 23 at
  most and slot 22 was the highest used, in all 13 runs and all channels.
* The admission check holds a leak of three slots or more. With back-to-back
  arrivals the queue admits 23, and the specification bounds only 21.
* ``watch_replay_streak`` cannot tell a replay's own PRE from a queued
  request's, and no round makes a replay send its own PRE in a streak, so
  the mutant's effect on ``streak_closed`` is not tested.
* The mutant check draws its sample from the RTL's text, so another seed
  would test other mutants.

Sign-off's mutant check on the new bench
----------------------------------------

Run ci-5 is the test command in a clean checkout of commit 064c74c with an
empty HOME and an empty build folder. Its function step ran sign-off's
bench, coverage and mutant checks on the top with the queue cases still as
a 13th run, which the design check failed ("13 runs (at most 12)"). The
bench and mutant checks still ran to their end::

  PASS  bench        18 of 18 items passed, 681 s
  PASS  mutants      2 of 2 items passed, 1643 s
        note: survivor 92 (control): rtl/mc_replay_tracker.sv:387: ...
        note: survivor 102 (control): rtl/mc_entry_tracker.sv:123: ...

==================  =====================  =====================
top figure          top-signoff-6          ci-5
==================  =====================  =====================
all mutants         96.7% (29 of 30)       100% (30 of 30)
control mutants     85% (17 of 20)         90% (18 of 20)
survivors           0, 92, 102, 109        92, 102
==================  =====================  =====================

The queue cases then moved into run ``modes``, which passes on the RTL.

Run part_bench9 is sign-off's function checks on the partition at commit
739164b, whose bench is the final one (``signoff run signoff/mc_channel.toml
--only lock,design,bench,coverage,mutants,gatesim -j 4``)::

  PASS  bench        15 of 15 items passed, 2420 s
  PASS  gatesim      24 of 24 items passed, 3044 s
  PASS  mutants      2 of 2 items passed, 3222 s
        note: survivor 2 (all): rtl/mc_bank_timers.sv:49: 'start > decremented' stuck at 1, ...
        note: survivor 102 (control): rtl/mc_request_queue.sv:307: u_request_queue.issued[8] stuck at 0 in '~issued[i]', ...

======================  =====================  =====================
partition figure        mc_channel-signoff-8   part_bench9
======================  =====================  =====================
all mutants             93.3% (28 of 30, 2     96.7% (29 of 30, 2
                        proved equivalent)     proved equivalent)
control mutants         90% (18 of 20)         95% (19 of 20)
survivors               2, 12, 102, 103        2, 102
lines, branches         99.6%, 98.9%           99.553%, 98.867%
======================  =====================  =====================

