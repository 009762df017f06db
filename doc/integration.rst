==========================
Aisne-MC integration notes
==========================

Aisne-MC is a hard block of the accelerator chip. Its top, ``aisne_mc``,
holds eight instances of one hardened partition, ``mc_channel``, in a row
along its south edge. The strip above them holds 64 two-clock register files,
the fabric ports and the AHB-Lite register port, and the NoC ring crosses the
block from west to east. What is seen at the ports is specified in the
Aisne-MC interface, and the design behind them in the Aisne-MC
specification.

This is release 1.4: the RTL mends after release 1.0, with the partition's
outline frozen again at 58% of the mended netlist. The partition is signed
off; the top is not (section What is not signed off). Every figure below
names the run that gave it. Release 1.4 built both levels again from an
empty build folder (build R4), from the same layout inputs as build R2 of
release 1.2, and its layouts equal build R3's byte for byte, so figures
that name build R2 or R3 hold for build R4. Figures of release 1.0 are of
the RTL before the mends.

Outline and layers
==================

Both levels were routed in the outline that the partition was frozen to at
58% of the mended netlist (run mc_channel-07); the top's
floorplan is drawn from the partition's. Coordinates are from the
south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Size
   * - Top die
     - 577.854 x 260.280 um (2.22:1, 150,404 um2)
   * - Top core
     - 573.53 x 255.96 um, 2.16 um margin on every side
   * - Partition
     - 65.502 x 146.610 um (core 64.422 x 145.530 um)
   * - Partition pitch
     - 72.576 um, with channels of 7.074 um between partitions
   * - South strip (clk_mc trunk)
     - 8.0 um under the partitions
   * - Gap above the partitions
     - 9.55 um
   * - Register-file rows
     - two rows of 28 um (y 166.32 to 194.32 um and 202.32 to 230.32 um)
       with an 8 um corridor for the ring between them
   * - North strip
     - 27.8 um, with a 3 um band of port buffers under the north edge

Channel c sits in column c, counted from the west. Its partition, its eight
register files (write buffer in the west half, read buffer in the east half)
and its fabric-side logic all lie in that column, and the column bounds the
channel's north and south pins.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Channel
     - Column, x in um
     - Partition, y in um
   * - 0
     - 2.160 to 67.662
     - 10.16 to 156.77
   * - 1
     - 74.736 to 140.238
     - same
   * - 2
     - 147.312 to 212.814
     - same
   * - 3
     - 219.888 to 285.390
     - same
   * - 4
     - 292.464 to 357.966
     - same
   * - 5
     - 365.040 to 430.542
     - same
   * - 6
     - 437.616 to 503.118
     - same
   * - 7
     - 510.192 to 575.694
     - same

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layers
     - Top
     - Partition
   * - Signal routing
     - M2 to M7
     - M2 to M6
   * - Clock routing
     - M4 to M7, the clk_mc trunk at double width and spacing
     - M4 to M6
   * - Power
     - rails on M1 and M2, straps on M5 to M9, M8 and M9 for power only,
       bumps on M9
     - rails on M1 and M2, straps on M5, supply pins on the M6 straps
   * - Pins on the north and south edges
     - M5 and M7
     - M3 and M5
   * - Pins on the west and east edges
     - M4 and M6 (ring only)
     - none
   * - Clock pins
     - M5
     - M5

M7 is vertical in ASAP7, so nothing of the top runs east to west over a
partition. The register files block M1 to M4 over their outline, and the
ring crosses over them on M6 and in the corridor on M2 and M4. The kit has no
layout for the register file (``fakeregfile_64x64``), so its 64 instances are
empty cells in the top's GDS and stand only as the kit's abstract. The chip
team must account for this before a full-chip DRC or LVS.

Pins
====

The pin plan of the top's floorplan places each group of pins in a stretch
of its edge, and the pin placer sets each pin within it. The exact places
are in the LEF view.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Edge
     - Ports
     - Place
   * - South
     - ``clk_mc``
     - centre of the edge (x about 288.9 um)
   * - South
     - ``dfi_`` slice of channel c
     - under column c
   * - North
     - ``clk_fab``
     - centre of the edge
   * - North
     - ``fab_`` slice of channel c, ``scan_in`` and ``scan_out`` bits 4c
       to 4c+3
     - over column c, except that channel 3 stops and channel 4 starts
       12 um from the centre of the edge
   * - North
     - ``ahb_``, ``fab_irq``, ``scan_clk``, ``scan_mode``, ``scan_en``,
       ``scan_in`` and ``scan_out`` bits 32 to 35, ``rst_mc_n``,
       ``rst_fab_n``
     - middle of the edge, within 12 um of its centre
   * - West
     - ``ring_in``
     - within 20 um of the corridor's centre height (y 178.32 to 218.32 um)
   * - East
     - ``ring_out``
     - same height as ``ring_in``

The partition has its clock and its 641 DFI pins on its south edge and its
733 other signal pins (446 inputs, 287 outputs) on its north edge, as the
Aisne-MC specification, section Floorplan, counts them. On the north edge the
write-buffer ports (``wbuf_``) take the west part, the control ports
(``req_``, ``cfg_``, ``pwr_``, ``rst_mc_n``, ``scan_``) the middle and the
read return (``rret_``) the east part, each in proportion to its pin count.
On the south edge ``clk_mc`` sits at the centre, the command and write-data
pins to its west and the read-data and CRC pins to its east. The partition
has no pins on its west and east edges.

DFI signals pass between the block's pins and the partitions through buffers
only. Every DFI output comes from a partition register and every DFI input
ends in one, so the top adds no register on DFI.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Entry and distribution
   * - clk_mc
     - 1.25 ns
     - Pin at the centre of the south edge, with a buffer beside it ahead of
       the scan selector (``mc_clock_mux``). The trunk runs east and west in
       the south strip to eight regional gates (ICG), one under the centre of
       each partition, which drive the partition's ``clk_mc`` pin. A branch
       from the root runs up the middle channel to the top's own clk_mc
       registers and the register files' clk_mc pins.
   * - clk_fab
     - 1.0 ns
     - Pin at the centre of the north edge, with a buffer beside it ahead of
       its scan selector, then a built tree to every clk_fab sink.
   * - scan_clk
     - 10 ns
     - Pin in the middle of the north edge. It runs to both scan selectors,
       with a buffer beside each, and then through both functional trees.

The top's clock settings take the partition's registers to see its clock
185 ps after its pin, the middle of the 164 to 207 ps at SS of run
mc_channel-03, and delay the top's branch to match. Each large clock gate
is hung on its tree where its registers see the clock with the ungated
ones, and both scan selectors are SLVT cells. The insertion delays below are
from the trunk report (``make aisne_mc-trunk``) on build R2 of release 1.2,
in func at SS with extracted wires. Insertion and skew count the register
files' clock pins as sinks.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (build R2, release 1.2)
     - Measured
     - Limit
     - Result
   * - clk_mc insertion, the top's registers and register files
     - 429.0 ps
     - 600 ps
     - met
   * - clk_mc insertion, partition registers (worst, channel 2)
     - 414.9 ps
     - 600 ps
     - met
   * - clk_mc tap arrivals, spread
     - 1.9 ps
     - 25 ps
     - met
   * - clk_mc skew, block-wide, register files counted
     - 58.9 ps
     - 100 ps
     - met
   * - clk_mc skew, in one partition
     - 13.8 ps
     - 80 ps
     - met
   * - clk_fab insertion, register files counted
     - 332.4 ps
     - 350 ps
     - met
   * - clk_fab skew, register files counted
     - 53.3 ps
     - 80 ps
     - met
   * - clk_mc registers behind a regional gate
     - 93.0% (57,600 of 61,960)
     - at least 85%
     - met
   * - Regional gate enable, setup slack
     - +340.0 ps (other gates +267.1 ps)
     - 0 ps
     - met

The trunk report does not measure scan_clk. In run flat-timing-shift on the
layout of run top-13, the mean scan_clk arrival at the top's own registers
was 239.7 ps at FF, and the partitions' registers saw scan_clk 69.6 ps later
at FF and 117.6 ps later at SS. The scan_clk insertion delay at SS is not
recorded in any run.

Modes and constraints
=====================

We constrain two modes, ``func`` and ``shift``, with one SDC file for each
mode at each level. No capture mode is constrained.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Setting
     - ``func``
     - ``shift``
   * - Top SDC
     - ``constraints/aisne_mc.func.sdc``
     - ``constraints/aisne_mc.shift.sdc``
   * - Top clocks
     - ``clk_mc`` 1.25 ns, ``clk_fab`` 1.0 ns, on their ports
     - ``scan_clk`` 10 ns on the ``scan_clk`` port
   * - Top case analysis
     - ``scan_mode`` 0, ``scan_en`` 0, ``scan_clk`` 0
     - ``scan_mode`` 1, ``scan_en`` 1, ``clk_mc`` 0, ``clk_fab`` 0
   * - Partition SDC
     - ``constraints/mc_channel.func.sdc``
     - ``constraints/mc_channel.shift.sdc``
   * - Partition clock
     - ``clk_mc`` 1.25 ns on its ``clk_mc`` port
     - ``scan_clk`` 10 ns on its ``clk_mc`` port
   * - Partition case analysis
     - ``scan_en`` 0
     - ``scan_en`` 1
   * - Uncertainty
     - setup 40 ps on clk_mc and 30 ps on clk_fab, hold 10 ps
     - setup 40 ps, hold 10 ps
   * - Derates
     - 5% early and late on cells and nets, and 10% on the register files'
       arcs at the top
     - same

``scan_mode`` is static. High, it selects scan_clk at both clock roots and
holds the reset synchronizers' outputs released. ``scan_en`` is the shift
enable of every chain and the test enable of every clock gate, the regional
gates included, so every gate is open in shift. The two functional clocks
are asynchronous to each other, and the func SDC bounds every crossing
between them to one clk_fab period (1.0 ns) with no hold check. In shift,
no path into a scan flop's data pin is timed, because with ``scan_en`` high
it is never captured. The partition has one clock port, named ``clk_mc`` in
func and ``scan_clk`` in shift, so the same limits bind both levels under
the same names.

Every SDC file sources ``/opt/signoff/sdc.tcl``, which comes with the
sign-off command, and takes its port budgets from its procedure
``at_mean_arrival``. Chip integration needs that file at that path beside
the SDC files, or the SDC cannot be read. Unless ``::clock_tree_built`` is
set to 1, the procedure returns ``-clock CLOCK`` alone. With it set, it adds
``-reference_pin`` with the register whose clock arrival is nearest the
mean, at every corner. Our flow and the view writer set that variable before
they read the SDC of a layout with built trees. Read into a flat netlist,
the procedure also counts the partitions' registers and the register files'
clock pins. In run flat-timing-shift that moved the mean scan_clk arrival at
FF from 239.7 ps to 288.4 ps and made output hold miss, so our flat timing
replaces the procedure with one that counts only the top's own registers, as
sign-off does.

Port budgets
============

The external delays below are counted from the mean clock arrival at the
port registers, except at the top's resets. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF, in both modes and at
both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Top ports
     - Clock in func
     - ``func``, input and output
     - ``shift``, on scan_clk
   * - ``dfi_``
     - clk_mc
     - 0.5 ns
     - 4.0 ns
   * - ``fab_``, ``ahb_``
     - clk_fab
     - 0.4 ns
     - 4.0 ns
   * - ``ring_``, with exactly one clk_fab register inside
     - clk_fab
     - 0.5 ns
     - 4.0 ns
   * - ``scan_in`` and ``scan_out`` bits 32 and 33
     - clk_fab
     - 0.4 ns
     - 4.0 ns
   * - other ``scan_in`` and ``scan_out`` bits, ``scan_en``
     - clk_mc
     - 0.5 ns
     - 4.0 ns
   * - ``scan_mode``, ``scan_clk``
     - 
     - held by case analysis
     - ``scan_mode`` held, ``scan_clk`` the clock
   * - ``rst_mc_n``, ``rst_fab_n``
     - own clock
     - 0 ns at the pin, bounded to 1.0 ns without clock latency, no hold
       check
     - the same on scan_clk

The DFI, fabric, AHB-Lite and ring budgets are the specification's. In
func, case analysis on ``scan_en`` turns the scan paths off, so the scan
ports' budgets only keep every port constrained. Sign-off holds each scan
port to at least 0.4 ns in func, a floor that the memory-side ports
exceed.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Partition ports
     - ``func``, on clk_mc
     - ``shift``, on scan_clk
   * - ``dfi_``
     - 0.5 ns
     - 4.0 ns
   * - inputs ``req_``, ``wbuf_``, ``cfg_``, ``pwr_``, ``scan_in``,
       ``scan_en``, outputs ``req_``, ``wbuf_``, ``rret_``, ``pwr_``,
       ``scan_out``
     - 0.9 ns
     - 4.0 ns
   * - ``rst_mc_n`` (synchronous, from the top's synchronizer)
     - 0.7 ns
     - 4.0 ns

The top keeps 900 ps of the clk_mc cycle on the ports toward it for its
macros' read time and the wire down the channel's column, and hands the
partition its reset 550 ps before the edge for the partition's reset tree.
The partition's write data comes straight from the register files, so its
early bound is their clock-to-output, 100 ps.

With these budgets, the partition's sign-off in build R2 read +59.6 ps
setup at SS and +7.7 ps hold at FF (run mc_channel-signoff-8), and the
top's sign-off in parts +19.2 ps and +11.3 ps (run top_fig), with extracted
wires and 5% OCV. Flat timing across the hierarchy reads func setup
+10.3 ps at SS and hold +7.7 ps at FF, and shift hold +7.7 ps at FF
(``make aisne_mc-flat`` on build R2).

Scan
====

The block has 36 scan chains, all shifted by scan_clk at 100 MHz with
``scan_mode`` and ``scan_en`` high. Bit ``4*c+k`` of ``scan_in`` and
``scan_out`` is chain k of channel c (the partition's own ``scan_in[k]`` and
``scan_out[k]``), and bits 32 to 35 are the top's own chains.

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 38

   * - Ports
     - Chains
     - Length
     - Clock domain in func
   * - ``scan_in``, ``scan_out`` bits 0 to 31
     - 4 a partition
     - 1,800 each
     - clk_mc behind the channel's regional gate
   * - bits 32 and 33
     - 2
     - 10,228 each
     - clk_fab registers of the top
   * - bits 34 and 35
     - 2
     - 2,180 each
     - clk_mc registers of the top

Scan flops are swapped in after the floorplan, and the chains are stitched
after the first global placement. The scan stage cuts each clock domain's
flops into as many chains as the domain has, each of an equal count, and
orders each chain by place. A chain never ends on the first stage of a
synchronizer. The
lengths above are from the scan stage's chain reports of build R3 of
release 1.3. The partition's
chain 3 shifts out inverted, since ASAP7's scan flop has only an inverted
output. The scan shift simulation passed 4 of 4 partition chains and 36 of
36 top chains on build R2 of release 1.2. It runs without delays, so shift
hold rests on sign-off's timing and on flat timing alone.

Resets
======

``rst_mc_n`` and ``rst_fab_n`` are active low and asynchronous, and each is
sampled by a two-flop ``mc_reset_sync`` in each clock domain, so every reset
inside the block is asserted and released at an edge of its own clock. The rules
below are from the Aisne-MC interface, section First cycle after a reset.

* Both clocks must run during a reset, and each reset must be held for at
  least four cycles of its own clock.
* Each domain enters reset at the third of its clock edges after its pin
  falls and leaves it two of its clock edges after the pin rises.
* No order between the two resets is required. At power-up both are
  applied, and the block commits the reset values of the registers to every
  channel by itself.
* The refresh timer stops while ``rst_mc_n`` is held. A clk_mc reset held
  longer than about eight refresh intervals (about 15 us at the reset
  interval) leaves the DRAM unrefreshed beyond its allowance (the Aisne-MC
  specification, section Reset recovery).

A reset of one domain alone does the following at the ports, as the
Aisne-MC interface, sections Reset of clk_mc alone and Reset of clk_fab
alone, gives it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - ``rst_mc_n`` alone
     - ``rst_fab_n`` alone
   * - ``fab_req_ready``
     - Low on every channel from the cycle that the clk_fab side sees the
       reset (within three clk_fab cycles of the pin falling). It rises when
       the settings have been resent, and at least five clk_fab cycles after
       the clk_fab side sees the reset end.
     - Low until the free lists are rebuilt from the channel, about 100
       clk_fab cycles.
   * - ``fab_rsp_``
     - Every accepted request whose release had not reached the clk_fab side
       is answered once with ``fab_rsp_error`` set. Finished requests are
       answered as usual, and a response already on the port completes
       unchanged.
     - ``fab_rsp_valid`` low from the second clk_fab edge after the pin
       falls. Responses of requests accepted before the reset are never sent.
   * - ``ahb_``
     - Unaffected.
     - ``ahb_hreadyout`` low from the second clk_fab edge after the pin
       falls. Registers return to their reset values. A transfer started in the
       first clk_fab cycle after the pin rises is held by ``ahb_hreadyout``
       low until the domain is out of reset. COMMIT loaded reads 0 until
       software commits again, and each channel keeps its settings.
   * - ``fab_irq``
     - Unchanged by the reset. Requests lost to it set no interrupt and are
       not counted.
     - Low from the third clk_fab edge after the pin falls.
   * - ``dfi_`` outputs
     - NOP, ``dfi_cke_n`` 0 and ``dfi_wrdata_en`` 0 from the third clk_mc
       edge after the pin falls (the fourth for a channel whose gate was
       closed).
       After it, reset recovery, then PREA and REF.
     - Unchanged. Refresh, power-down and self-refresh go on.
   * - ``dfi_`` inputs
     - Read data and write CRCs that arrive during recovery are ignored.
     - Unchanged.
   * - Requests and DRAM contents
     - Contents kept, except at the addresses of writes in flight.
     - DRAM untouched. Requests that the channel holds complete in the
       device, and requests still in the command FIFO are dropped.

In the SDC both reset pins have an input delay of 0 on their own clock (on
scan_clk in shift) only so that they count as constrained, a bound of 1.0 ns
that ignores clock latency on their wire to the synchronizers' first stages,
and no hold check.

Power
=====

The block has one supply pair, VDD and VSS. The specification's static drop
limit is 2% of 0.63 V (the SS supply) per rail, 12.6 mV, split between the
levels because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Budget, of 0.63 V
     - Measured
   * - Top
     - 1.8% (11.3 mV)
     - 1.35% on VDD and 1.76% on VSS of 0.7 V (9.46 and 12.3 mV) at
       sign-off's count, on build R2 (run top_ir): sign-off's 1.8% passes,
       and VSS is over the specification's 11.3 mV, worst at a clk_fab leaf
       buffer at (543.0, 255.4) um, the north-east corner.
   * - Partition
     - 0.2% (1.3 mV)
     - 0.097% on VDD and 0.108% on VSS of 0.7 V, 0.681 and 0.756 mV
       (run mc_channel-signoff-8)

Sign-off computes power and drop at the typical corner and gives the drop
in per cent of its 0.7 V supply, as the 10.51 mV at 1.50% of run top-28
shows. The grid study gives its figures in per cent of 0.7 V
as well. Sign-off's limits of 1.8% and 0.2% are therefore 12.6 mV and
1.4 mV, above the specification's 11.3 mV and 1.3 mV, so we compare the
drop in mV against the specification's budget.

The specification counts each register file at 1.5 mW. Sign-off counts it at
its Liberty power, about 5.0 mW on the workload. Run top-signoff-4 read
438.6 mW for the block on the workload at TT, and the sign-off in parts on
build R2 437.4 mW, with each partition at the 9.187 mW of its own run.

Flip-chip bumps feed M9 in a checkerboard of VDD and VSS. The grid is
centred on the die, and its south-west bump is VDD. The bump list that
sign-off reads (``signoff/aisne_mc.power.toml``, made by ``make
signoff/aisne_mc.power.toml`` from the top's power grid) has 104 VDD and
103 VSS bumps on a 24.48 x 28.08 um grid with 16 um pads, so that each
rail's nearest bumps stand 37.2 um apart on the diagonal, on a grid that
follows the floorplan (run top-15-grid).

The partition's supply pins are its M6 straps (0.288 um on a 5.4 um pitch).
In the new top grid six M7 pairs cross each partition and tap those pins.

Hand-off views
==============

``make views`` writes the views of both levels into ``build/views/`` from
their final databases: the top's ECO stage (``9_eco``) and the partition's
final stage (``8_final``). It stops, and writes nothing, when a database is
missing or older than the checkout's inputs. ``build/views/MANIFEST.txt``
lists every view with the database and commit it came from, and whether the
checkout had uncommitted changes. ``make views-check`` reads every view back
as chip integration would and prints one line for each, then a verdict.
``make mc_channel-views`` and ``make aisne_mc-views-check`` do one level.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Files (DESIGN is ``aisne_mc`` or ``mc_channel``)
     - Notes
   * - GDS
     - ``DESIGN.gds``
     - The top's has the partitions merged from their own GDS and the
       register files empty.
   * - LEF abstract
     - ``DESIGN.lef``
     - Written in the slow corner's session.
   * - Netlist
     - ``DESIGN.v``
     - The final layout's netlist.
   * - Liberty
     - ``DESIGN_slow.lib``, ``DESIGN_typical.lib``, ``DESIGN_fast.lib``
     - The func mode only, one corner a session with only that corner's
       libraries loaded, with the block's propagated clocks.
   * - SPEF
     - ``DESIGN_slow.spef``, ``DESIGN_typical.spef``, ``DESIGN_fast.spef``
     - The extraction made in each corner's session.
   * - SDC
     - ``DESIGN.func.sdc``, ``DESIGN.shift.sdc``
     - Copies of the files in ``constraints/``, which need
       ``/opt/signoff/sdc.tcl`` (section Modes and constraints).

The corners are the kit's libraries: slow is SS at 0.63 V and 100 C,
typical TT at 0.7 V and 25 C, and fast FF at 0.77 V and 0 C. The Liberty
views model func only, so shift timing at chip level needs the netlist,
SPEF and shift SDC. They were written from the func SDC without its
``set_driving_cell`` line, which would otherwise count the clock port's
driver into every arc, and with one corner loaded at a time, because with
several loaded every view took the slow clock-to-output. ASAP7 has one set
of extraction rules, so the three SPEF files come from the same rules.

The read-back opens the GDS in the layout viewer and compares its top cell
and die with the final DEF. It places the LEF and each Liberty in a test
design under the level's func SDC, and times the netlist with each corner's
SPEF in func, and at the slow corner in shift too. The top is read with the
partition's views from the same folder.

The views of build R2 of release 1.2 read back 22 of 22 (``make views
views-check``). The top's shift SDC prints one accepted warning: in
shift, ``scan_mode`` holds the partitions' ``rst_mc_n`` pins, and a timing
model cannot carry that constant inside. The read-back lists that warning
with its reason, and every other warning still fails it.

Estimates
=========

The register file ``fakeregfile_64x64`` has a typical Liberty view only,
which the flow, sign-off and the views use at every corner, with 10% early
and late derates on its arcs in both modes of the top's SDC. Its Liberty
power is also the only power figure for it. The figures below rest on that
model and are estimates:

* the top's setup and hold in both modes and flat timing across the
  hierarchy (build R2 of release 1.2), wherever a path starts or ends at a
  register file, which includes ``fab_rsp_rdata`` (straight from the
  read-buffer outputs) and the write data into the register files
* the arcs of the top's Liberty views that pass through a register file, at
  the slow and fast corners above all
* the top's power and static drop (build R2 of release 1.2) and the grid study
* the partition's early bound of 100 ps on ``wbuf_rd_data``, the register
  files' clock-to-output
* the 900 ps that the partition's budget leaves to the top for the macro
  read time on ``wbuf_rd_data``

The partition's own figures do not rest on it, since the partition holds no
register file.

What is not signed off
======================

The partition is signed off: its whole sign-off ends SIGNOFF PASS, with
its die area of 9,603.2 um2 within the goal of at most 9,604 um2 (run
mc_channel-signoff-10). The top's whole sign-off on build R4 ends SIGNOFF
OPEN (run top-signoff-8): 29 checks pass, among them the SDC audit's four,
slack, electrical, ir, DRC, LVS, routing, levels and record, and only its
die-area goal is open. The top is not signed off. Each open item below stands in the repository's list of
sign-off misses.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Item
     - Figure
     - Run
   * - Top die area
     - 150,404 um2 against at most 138,700 um2
     - top-signoff-7, top-15
   * - Top utilization
     - 44.4% against 52%. A 52.5% die met no timing in seven placements.
     - top-15, build R2
   * - Top outline
     - 2.22:1 against about 2.5:1
     - top-15, build R2
   * - Top static drop on VSS
     - 12.3 mV against the specification's 11.3 mV (sign-off's 1.8% of
       0.7 V passes), at clk_fab leaf buffers in the north strip's top rows
     - top_ir, top-signoff-7, grid-r2

Some weaknesses matter to the chip team as well.

* Equivalence is proved with ``scan_en`` at 0 and the scan outputs left out.
* ASAP7 has no LVS deck, so sign-off traces the GDS's metal and vias to the
  cells' pins.
