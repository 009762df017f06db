RTL: six faults, the reset assertion and the trunk report's sinks
=================================================================

After release 1.0 we mended six faults of the partition, the way both
resets are asserted, and the trunk report's sink lists. Each fault got a
case in the bench that fails on the RTL of commit 4ae6c4f and passes on
commit dcdde0d and on commit 85a3386. The layout was then made again from the new RTL (release
1.1, runs/release-1.1.rst).

Faults and their mends
----------------------

================================  ===========================================  ==========================
fault                             cause and mend                               commit
================================  ===========================================  ==========================
stray CRC return next to a        the tracker lists a RD or WR at the edge     f9797b5
command taken as its return       after its DFI cycle, but a read return
                                  reaches the check two registers after the
                                  port and a write CRC one; entries pushed in
                                  those last edges are now left out of the
                                  match
write replay 1 to 7 cycles late   only a list's head was offered, and the      f9797b5
in a stream of writes             head retired at most one finished entry a
                                  cycle; the head now jumps to the check
                                  pointer, and a taken replay leaves at once
REF late after the regional gate  pwr_idle did not wait for the timers, and    dd2bfd9
closed during tRFC                the closed gate froze them; pwr_idle now
                                  needs ``timers_idle`` from the bank timers
req_ready high during a           accept did not look at cfg_self_refresh in   dd2bfd9
self-refresh drain                RUN, REFRESH_PREA and REFRESH_REF; it is now
                                  gated by it
hit cap acting and lifting two    the streak was counted from the command      24346e3
cycles late                       register and capped registered one edge
                                  later; both now load at the pick's edge
livelock at t_ras 0 to 2          the bank hit summaries were registered one   24346e3
                                  edge after bank_open; they now come from
                                  the hit bits' next values
asynchronously asserted resets    mc_reset_sync cleared its stages at once,    dcdde0d
into synchronous flops and ports  and port outputs were gated by such resets;
                                  both pins now reach only plain two-flop
                                  synchronizers in each domain
================================  ===========================================  ==========================

Figures before and after
------------------------

From the bench (runs crc_replay, power and modes, on commit 4ae6c4f and
on commit dcdde0d, simulator, seed 1) and from scratch probes of the same
inputs:

===========================================  =====================  =====================
figure                                       before                 after
===========================================  =====================  =====================
stray read return before or in the RD's      taken as its data,     ignored
cycle                                        rret_error 0
stray write CRC in the WR's cycle            second WR sent         one WR
write replays on time in a 300-write stream  3 of 13 (channel 0)    all
REF spacing at tRFC 96, idle                 1568 cycles            1520
REF spacing at tRFC 221, idle                1693 cycles            1520
self-refresh windows with SRE and a request  184 of 632 (probe)     0 of 632
still queued
RDs in a row at hit cap 1 with a miss        2                      1
waiting
two reads to two rows of one bank at         unanswered after 1500  answered
t_ras 0                                      clk_fab cycles
===========================================  =====================  =====================

Failure lines on commit 4ae6c4f::

  channel 0: 10 of 13 write replays that met every condition were late, ... failed in cycle 8975, replay WR in cycle 8982, expected in cycle 8979
  channel 0: idle REF 1568 cycles after the last with tRFC 96, bound interval plus service time 1565
  channel 0 sent DFI command 2 for 0b4004, accepted after its self-refresh request had loaded, before the exit's REF
  hit cap 1, a miss behind a hit stream to one bank: channel 0 sent column command 2 in a row to bank 5 while another request waited
  tRAS 0 to 2, two reads to two rows of one bank: channel 0 still has 0 queued, 2 reads and 0 writes unanswered after 1500 clk_fab cycles

The reset mend is checked by ``make reset-check``, a structural check of
the top's RTL: on commit 4ae6c4f it lists 2,221 places where an
asynchronously asserted reset reaches a synchronous flop, a macro input or
an output port; on commit dcdde0d it finds none (34 synchronizer first
stages, no asynchronously cleared flop). A DFI channel now shows NOP from
the third clk_mc edge after ``rst_mc_n`` falls, and ``fab_req_ready``,
``fab_rsp_valid`` and ``ahb_hreadyout`` fall two clk_fab edges after
``rst_fab_n``.

Costs
-----

Synthesis of the partition alone: worst pick-loop endpoint -12.3 ps against
-18.4 ps before (ideal clocks, within the run-to-run spread), +283 cells for
the cap and bank state and +525 for the tracker. The tracker's head path
read -11 ps there, before repair. The rebuilt partition reads +43.5 ps setup
at SS and +8.8 ps hold at FF in the flow's final report, with the early
bound on ``wbuf_rd_data`` of runs/mc_channel-06-wbuf-hold.rst.

Trunk report
------------

The report judged insertion and skew from flip-flops only and printed the
register files' 128 clock pins apart. They now count as sinks of each
item. On a rebuild of release 1.0's layout, clk_fab skew reads 61.2 ps
(42.2 ps without the register files), clk_mc block-wide skew stays 50.9 ps,
and top clk_mc insertion stays 421.8 ps (register files 410.1 ps). A bad
input with one register file's clk_fab pin behind six delay cells fails
clk_fab skew at 823.7 ps; the old report passed it at 51.4 ps.

Not checked
-----------

* Read replays have no bound in the bench; the RTL assertion
  ``read_replay_in_time`` checks them in every run, and scratch probes had
  27 of 27 on time.
* Commit dcdde0d started the reset synchronizers at 0 in simulation only,
  behind a SYNTHESIS switch, and sign-off's design check failed it
  (rtl/tool_switches, CI function step on commit 6d166da). Commit 85a3386
  takes the switch out. The design's assertions now treat an unknown reset
  as a reset, and the benches hold them off for the power-up reset's first
  eight cycles, in which a domain runs on its start state for two edges
  (the four-state simulation's random starts had tripped them there).
