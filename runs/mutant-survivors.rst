Mutant survivors
================

Sign-off's mutant check left two survivors in the partition's run
mc_channel-signoff-4 (the same two since mc_channel-signoff-3) and four in
the function part of the top's run top-signoff-3 (at the same four sites as
top-signoff-2). We gave each survivor a bench check that catches it, or a
formal proof that the unit with the mutant and the original agree at every
output and register. Where neither was reached, the survivor stays open
below with its reason. rtl/ is unchanged.

The mutants are those of the reports' ``mutants.csv``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - survivor
     - mutant
   * - mc_channel 2
     - mc_bank_timers.sv:48: ``start > decremented`` stuck at 1, in the logic
       of ``u_bank_timers.column_next``
   * - mc_channel 104
     - mc_request_queue.sv:270: ``u_request_queue.issued[8]`` stuck at 0 in
       ``~issued[i]``, in the logic of ``u_request_queue.occupancy_next``
   * - aisne_mc 0
     - mc_replay_tracker.sv:108: bit 14 of ``check[k]`` stuck at 1 in
       ``valid[k][e] & ~checked[k][e] & check[k][e]``, in the logic of
       ``g_channel[3].u_channel.u_replay_tracker.check_open`` (the mutated
       netlist shows ``check[0]``, the read list)
   * - aisne_mc 90
     - mc_bank_timers.sv:180: ``rst_n`` stuck at 1 in
       ``activate_count[b] <= '0``, channel 6
   * - aisne_mc 92
     - mc_replay_tracker.sv:309: ``rst_n`` stuck at 1 as the condition of
       ``if (!rst_n)``, in the logic of ``empty``, channel 3
   * - aisne_mc 103
     - mc_entry_tracker.sv:123: ``~handled[k]`` stuck at 1 in ``report``,
       channel 7 (``handled[0]``, the read kind)

Outcome
-------

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - survivor
     - outcome
     - test or proof
     - seen to fail
   * - mc_channel 2
     - open
     - proof ``column_reload`` (proved, 51 s): mc_bank_timers and its mutant
       agree at every output and register, given the pick's column rule and
       that tRCD changes only while no bank waits for its first RD or WR
       after an ACT. The column rule is proved (``column_rule``, 1.3 s) given
       one oldest winner, but ``pick_order``, which gives that, is
       undecided, so the chain is not closed. The interface commits DRAM
       timings only while the channel holds no request, and the bench now
       checks the tRCD part of that at every change of tRCD
     - ``start > decremented`` stuck at 0: refuted in frame 2. A tRCD commit
       in mid-traffic added to a scratch bench: 15 failures in ``random``
       seed 1 and 22 in seed 2, first "tRCD of channel 0 changed at its
       COMMIT while bank 5 waits for its first column command"
   * - mc_channel 104
     - open
     - proof ``queue_release`` (proved, 543 s): in the partition's control
       loop (queue, scheduler, replay tracker) the mutant queue agrees with
       the queue, given that slot 8 is never released in the cycle that it
       is issued. ``queue_release_slot``, the proof of that rule, is
       undecided after 3,000 s, and it also rests on ``pick_order``
     - ``issued[8]`` stuck at 1 instead: refuted in frame 14. The slot rule
       on a tracker that frees a held slot at its push: refuted in frame 12
   * - aisne_mc 0
     - open
     - proof ``check_open_entry``: tracker and mutant agree at every output
       and register, given the pick's rules for pushes and replays, because
       an unchecked valid entry 14 means that the entry at the check pointer
       is open too. PDR left it undecided in frame 13 after 3,000 s. The
       mutant applied by hand passes all twelve bench runs
     - bit 0 of ``check[0]`` stuck at 0 instead: refuted in frame 5
   * - aisne_mc 90
     - caught
     - ``recovery_timing``: a refresh PREA loads tRP 63, tRP 2 is committed
       to the idle channels and clk_mc is reset. Reset recovery must send its
       REF exactly tRP after its PREA
     - the mutant applied by hand: 8 failures, first "channel 0: reset
       recovery sent REF 26 cycles after its PREA, expected tRP 2"
   * - aisne_mc 92
     - equivalent
     - proof ``tracker_empty_reset`` (proved, 1.1 s): tracker and power
       control with the mutant agree at every output and register.
       ``empty`` itself differs only while the power control waits for its
       settings, where nothing reads it
     - ``empty`` that ignores the write list: refuted in frame 3
   * - aisne_mc 103
     - open
     - none. A report repeats only while the other kind has no room. It
       sets a free bit that is already set, and a repeated marker changes
       nothing. The release FIFOs' contents, and so the timing of later
       releases, differ, so no proof of every register can hold, and no rule
       of the interface bounds that timing. The mutant applied by hand
       passes all twelve bench runs
     -

The proof figures are those of run mutant-proofs-1
(``scripts/mutant_proofs.py --jobs 3``), and the refutations those of run
mutant-proofs-bad-1 (``--bad-input --jobs 1``).

Hand mutants
------------

We applied five mutants by hand in a scratch copy of the RTL, each selected
by a plusarg and acting in every channel (sign-off's acts in one), and ran
the twelve bench runs with the new bench on each (run scratch-mutants-1).
The same copy without a mutant passed all twelve.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - mutant
     - result
   * - ``activate_count`` taking its next value in reset (survivor 90)
     - caught by ``recovery_timing``, REF 26 cycles after PREA
   * - ``room`` stuck at 1 in ``report`` (a report lost)
     - caught by ``reset_fab``, 16 failures, first "channel 0 handed out 44
       of its 64 write entries with responses held"
   * - ``valid[0]`` bit 14 stuck at 1 in line 108
     - caught by ``reset_mc``, 259 failures, a read after a stray return is
       never answered
   * - bit 14 of ``check[0]`` stuck at 1 (survivor 0)
     - survives
   * - ``~handled[0]`` stuck at 1 (survivor 103)
     - survives

Bench changes
-------------

* The device model can return unsolicited read data (``stray_reads``), sent
  only when no read is outstanding. The bench asks for it only while a
  channel is idle, because a return in the cycle before a RD is still taken
  as that RD's data (README, known weaknesses).
* ``reset_mc`` ends with clk_mc resets that each fall while 16 reads of
  every channel are in flight at read latency 31, starting at read list
  entries 0, 8 and 16, and 24 stray returns after each, 72 a channel.
* ``reset_fab`` adds a short reset in a stream of reads at read latency 31,
  and after each short reset in a stream requests all 64 entries of each
  kind at once with responses held.
* ``recovery_timing`` ends with a clk_mc reset during a refresh, just after
  a commit of shorter timings, and checks the distance from the recovery
  PREA to its REF.
* The settings programmer fails when tRCD changes while a bank of the
  channel has had an ACT and no RD or WR since.

The bench keeps its twelve runs. With the changes, sign-off's bench check
passed 15 of 15 items on the partition (run mc_channel-bench-1,
``signoff run signoff/mc_channel.toml --only lock,design,bench -j 4``) and
17 of 17 on the top (run top-bench-1, the same on signoff/aisne_mc.toml with
``-j 1``). The twelve runs took 22.3 s of simulation in mc_channel-bench-1,
within the 40 s that sign-off allows, and ``read_stream_pct`` stays at 90.

Proofs
------

``scripts/mutant_proofs.py`` builds each proof from a harness in
``tests/cases/mutant_proofs`` and copies of the units that it names, with
the mutant applied to a renamed copy, and asks ABC (``dprove`` or ``pdr``)
whether any assertion can fail. ``make mutant-proofs`` runs them all, and
``make mutant-proofs-bad-input`` runs each on a mutant or unit that is not
equivalent, which bounded model checking must refute. An undecided proof
fails, so ``make mutant-proofs`` fails while any of the three below stays
undecided.

=====================  ========  ===================  ==================
proof                  engine    result               bad input
=====================  ========  ===================  ==================
column_reload          pdr       proved, 51 s         refuted, frame 2
column_rule            pdr       proved, 1.3 s        refuted, frame 4
pick_order             pdr       undecided, 3,000 s   refuted, frame 3
queue_release          dprove    proved, 543 s        refuted, frame 14
queue_release_slot     pdr       undecided, 3,000 s   refuted, frame 12
check_open_entry       pdr       undecided, 3,000 s   refuted, frame 5
check_open_write       dprove    proved, under 1 s    refuted, frame 2
tracker_empty_reset    dprove    proved, 1.1 s        refuted, frame 3
tracker_empty_value    dprove    proved, 1.1 s        refuted, frame 3
=====================  ========  ===================  ==================

PDR stopped in frame 6 on ``pick_order``, frame 38 on
``queue_release_slot`` and frame 13 on ``check_open_entry``. A try of
``dprove`` on ``check_open_entry`` outside the script was also undecided:
it was still in signal correspondence when a 700 s time-out stopped it.

The proofs start from zeros with the first cycle in reset, as sign-off's
own proofs start from zeros. The units' SVA properties are left out of the
copies, since the formal front end reads immediate assertions only. The
simulator still checks them. A harness stands in for the partition around
its units. Inputs that it leaves free take any value in every cycle, and
cut points (the scheduler's eligibility, winner and mode register, the
queue's dependency test, the tracker's CRC compare, retry test and offered
address) keep only the facts that the harness assumes of them, each of
which the RTL computes directly or another proof gives.

``queue_release_slot`` and ``check_open_entry`` hold an inductive
strengthening over the replay tracker's two lists (ring pointers, valid and
checked entries, the replay in progress, room), and the former also over
slot 8. ``pick_order`` compares the age matrix with a rank for each slot.
None of the three closed. A k-induction try on ``pick_order`` outside the
script (ABC ``ind`` to depth 2) was also undecided after 800 s, so
survivors 2, 104 and 0 stay open.

Sign-off's mutant check on the new bench
----------------------------------------

We ran the check with the committed configuration on the new bench, first
on the partition and then alone on the top:

* run mc_channel-mutants-1: ``signoff run signoff/mc_channel.toml --only
  lock,design,bench,coverage,mutants -j 3``, 39 minutes. We gave it three
  jobs rather than four because a proof ran beside it for part of the time.
* run top-mutants-1: the same on signoff/aisne_mc.toml with ``-j 2``. We
  stopped it after 24 minutes, before its bench, coverage and mutant checks
  had reported, because its two synthesis steps of the mutated design held
  27 GB beside a layout build and the machine had begun to swap.

The partition's run reports the same two survivors as mc_channel-signoff-4::

  PASS  mutants      2 of 2 items passed, 2336 s
        note: survivor 2 (all): rtl/mc_bank_timers.sv:48: 'start > decremented' stuck at 1, in the logic of u_bank_timers.column_next
        note: survivor 104 (control): rtl/mc_request_queue.sv:270: u_request_queue.issued[8] stuck at 0 in '~issued[i]', in the logic of u_request_queue.occupancy_next

==========================  =====================  =====================
figure                      before                 after
==========================  =====================  =====================
partition, all              96.7% (29 of 30)       96.7% (29 of 30)
partition, control          95% (19 of 20)         95% (19 of 20)
partition survivors         2, 104                 2, 104
partition lines             99.3%                  99.263% (808 of 814)
partition branches          98.2%                  98.165% (321 of 327)
==========================  =====================  =====================

Before is run mc_channel-signoff-4 and after is mc_channel-mutants-1. The
top's whole run top-signoff-4, on the bench of commit c210247, then ran the
top's mutant check to its end: survivors 0, 92 and 103, with 96.7% of all
mutants and 90% of control mutants, against survivors 0, 90, 92 and 103 and
85% in the function part of top-signoff-3. Survivor 90 is caught by the
bench. In mc_channel-mutants-1 two more mutants of the draw were
proved equivalent by the check itself and one (``test=regs``) was caught by
a hang.

Survivors 2 and 104 are equivalent if their proofs close, so no bench check
can catch them. Survivor 2 differs only when tRCD changes while a bank waits
for its first column command, which the interface forbids, and a run that
broke that rule would have no defined outcome to check.

Not checked
-----------

* The commit rule that ``column_reload`` assumes is the interface's. The
  bench checks it at every change of tRCD in its runs. It is not proved of
  every traffic pattern.
* Stray read returns are tested only while a channel is idle. The known
  fault of a return in the cycle before a RD is unchanged.
* The hand mutant of line 108 was tried at entry 14 of the read list only,
  and the hand mutants were run on the new bench only.
* The pick's rules for pushes and replays that ``check_open_entry`` assumes
  are read from mc_scheduler and not proved.
* Survivor 92 is equivalent only by the project's proof; sign-off's mutant
  check in run top-signoff-4 still lists it.
* The mutant check draws its sample from the RTL's text, so another seed
  would test other mutants.
