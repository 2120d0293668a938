==============================================================================
Andernach-TPL block specification
==============================================================================

.. sectnum::

Andernach-TPL is the interleave reorder and transport layer of one channel of a
51 GS/s time-interleaved ADC. It takes two samples per cycle from each of 24
sub-converter slices, delays each slice in its own skew buffer so that all
slices align, reconciles the codes, places the 48 samples of a cycle in time
order and packs them into twelve 48-bit lanes. The link layer outside the
block adds the 64b/66b framing. The block is one flat level, ``andernach_tpl``,
in ASAP7. It is placed twice on the die, once for each channel.

The main clock ``clk`` is the sample clock divided by 48, 1.0625 GHz with a
period of 941.18 ps. The block is configured over an asynchronous 32-bit
stream on ``cfg_clk`` at 250 MHz. The ports, registers, packet format and all
behaviour seen at the pins are given in the interface document, Andernach-TPL
interface. This document gives the design behind them.

Size
====

The slice count ``NUM_SLICES`` sets the size. It is 24 as planned. The
architects accept 16 to 24, in multiples of 8, so that a quarter of the
slices fills whole lanes. The quantities below follow from it.

============================ ======================= ==========
Quantity                     Rule                    At 24
============================ ======================= ==========
SRAMs                        ``NUM_SLICES``          24
Samples per cycle            2 x ``NUM_SLICES``      48
Lanes                        ``NUM_SLICES`` / 2      12
Throughput                   2 x ``NUM_SLICES``      48 samples per cycle
Cells (planned)                                      about 52,000
============================ ======================= ==========

Pipeline
========

The pipeline has ten register stages from the slice pins to the lane pins, so
the latency is 10 cycles plus the programmed delay ``D``. The deterministic
latency budget allows 12. The table gives the edge at which each stage loads a
sample that the input register captured on edge 0, at ``D`` = 0.

==================== =============================== =============================
Stage                Edge                            Unit
==================== =============================== =============================
Input register       0                               ``tpl_slice``
SRAM write           1 or 2                          ``tpl_slice``, ``tpl_sram_2p``
SRAM read            2 or 3, plus 2 floor(D / 2)     ``tpl_slice``, ``tpl_sram_2p``
Align register       4                               ``tpl_slice``, ``tpl_frame_timer``
Reconcile            5, 6                            ``tpl_reconcile``
Crossbar             7, 8                            ``tpl_crossbar``
Lane register        9                               ``tpl_lane_packer``
==================== =============================== =============================

Skew buffer
-----------

Each slice has one 64-word by 64-bit two-port SRAM (``fakeregfile_64x64``
behind ``tpl_sram_2p``). A word holds two cycles of the slice, four samples of
14 bits in bits 55:0, the earlier cycle in the low half. A free-running pair
counter splits the cycles into even and odd. The first cycle of a pair waits
one cycle in the pair register, and the word is written when the second cycle
arrives. Writes happen on even edges and reads on odd edges, so that an
address is never read and written on the same edge.

Word ``w`` is written on edge ``2w + 2`` to address ``w mod 64``. A read on odd
edge ``r`` addresses the word written on edge ``r - 1`` less ``floor(D / 2)``.
That word can be read on edges ``2w + 3`` to ``2w + 129`` and is overwritten on
edge ``2w + 130``, which covers ``D`` = 0 to 127 exactly. A read returns the
whole word. The align register takes its earlier or later half, or the later
half held over from the previous read, so that an odd delay costs no extra
read. With an even ``D`` the earlier half is taken on the even edge after the
read and the later half on the odd edge. With an odd ``D`` the earlier half is
taken on the next read edge, before the macro's output changes, and the later
half, held in a register, one edge later.

The write pointer, pair counter and SRAM enables are ungated registers, so a
slice that is switched off keeps its schedule and its SRAM is not enabled.

Reconciliation
--------------

Each of the 48 samples has its own ``tpl_reconcile``. The first stage halves a
flagged code, rounding half to even, and adds the slice's 10-bit offset trim.
The second stage saturates the 14-bit sum to 12 bits. The arithmetic is given
in the interface document.

Crossbar
--------

``tpl_crossbar`` places any of the 48 samples at any of the 48 positions. It is
a grid of twelve lane rows and twelve bit columns. Bit ``b`` of all 48
samples runs north and south in column ``b``. Each row holds the one-hot
selects of its four positions, decoded from the position table and registered,
and runs them east and west across the columns. The 48-to-1 AND-OR tree of an
output bit sits where its row meets its column and is split over the two
stages. A row carries 192 selects and 48 outputs.

Lane packer
-----------

``tpl_lane_packer`` holds the lane registers, ``lane_valid``, the frame start
and the frame count. Each lane has its own clock gate. An inactive lane loads
zeros before its gate closes. ``lane_valid`` and the frame outputs come from
ungated registers.

Frames and table switching
==========================

``tpl_frame_timer`` counts the frame one cycle ahead of the align stage, the
first stage whose content depends on a table, so that a slice can switch its
delay on the edge that aligns the first sample of the new frame. It produces
four bits that travel down the pipeline with the samples: the frame start, the
frame-zero bit (the frame restarts its number), the apply bit (this frame
start brings in the shadow set) and the valid bit (no hold-off is running).
The frame number itself is counted in the lane packer. Each unit
loads its own active copy of its table from the shadow when the apply bit
reaches it, in time for the first sample of the new frame. Every lane frame is
therefore built from one table set, however short the frame. The shadow is
held still from the end of the packet until the apply bit has reached the lane
register, because the packet engine takes no word in that time.

The restart on ``sysref`` passes through four registers to the align stage, so
that the restarted frame begins with the samples captured on the same edge as
the first high ``sysref``. The latency from ``sysref`` to ``lane_frame_start``
is 9 edges, the same as the latency of a sample at a delay of 0.

A delay change moves the read address of a running skew buffer. The two reads
around the switch can return words of the old delay, and the half held over
from the previous read is old as well. A slice that is switched on starts with
a buffer of stale words. The hold-off of 136 cycles covers both. It exceeds
the largest delay (127), the four stages from the input register to the align
register and the two cycles around the switch.

Configuration
=============

The configuration stream crosses into ``clk`` through an asynchronous FIFO
(``u_cmd_fifo``, 8 words, Gray pointers through two-flop synchronizers). The
FIFO words are not reset, because a word is always written before the read
pointer can reach it, and clearing them would only add a reset to 512 flops. The packet engine in ``tpl_config`` parses it, writes the
shadow registers and returns responses through a second FIFO (``u_rsp_fifo``)
into ``cfg_clk``. Every register lives in the ``clk`` domain. The register
file holds the shadow set, the active set that reads return, and the apply
request. It is reset by ``rst_n`` alone, so that a reset of the configuration
logic cannot change a live table or stop an apply that has started. The packet
engine and both FIFOs are reset by either reset pin.

A packet boundary is marked by bit 31 of each word. After any reset, and after
any rejected header, the engine discards words until the next word with bit 31
set. A reset in mid-packet therefore never makes the rest of a packet into a
header.

Clocks, modes and resets
========================

Clocks
------

The table lists the clocks and the modes in which they are timed.

========= =============== =============== =========================================
Mode      ``clk``         ``cfg_clk``     Case analysis
========= =============== =============== =========================================
func      941.18 ps       4.0 ns, async   ``test_mode`` = 0, ``scan_en`` = 0
shift     10 ns           10 ns           ``test_mode`` = 1, ``scan_en`` = 1
========= =============== =============== =========================================

Clock gates are ``tpl_clock_gate``, the kit's integrated clock gate with its
test enable tied to ``test_mode``. Each slice and each lane has one. A gate is
enabled by the OR of its unit's current active bit, its next active bit and the
local reset, so that it closes only one edge after its registers have loaded
the inactive state.

Resets
------

Full scan uses the kit's scan flops, which have no reset pin. Every register
therefore has a synchronous reset behind one of three reset synchronizers
(``tpl_reset_sync``). These use the kit's asynchronous reset flop, release
after two edges, and are the only registers off the scan chains. The first
two also assert at once on their clear. In test mode their outputs are held
released.

=========================== =========== ================== =====================
Synchronizer                Clock       Asserted at once   Asserted through two
                                        by                 flops by
=========================== =========== ================== =====================
``u_rst_sync_main``         ``clk``     ``rst_n``
``u_rst_sync_cfg``          ``cfg_clk`` ``cfg_rst_n``      ``rst_n``
``u_rst_sync_cfg_main``     ``clk``                        ``u_rst_sync_cfg``
=========================== =========== ================== =====================

The first drives the datapath and the register file. The other two drive the
configuration logic of their domain: ``u_rst_sync_cfg`` the ``cfg_clk`` halves
of both FIFOs, and ``u_rst_sync_cfg_main`` the packet engine and the ``clk``
halves. The configuration ports ``cfg_in_ready`` and ``cfg_out_valid`` are
gated by the output of ``u_rst_sync_cfg``, a register on ``cfg_clk``. They
therefore change on ``cfg_clk`` edges while the host runs, and at once only
when ``cfg_rst_n`` resets the host as well.

``u_rst_sync_cfg_main`` takes the output of ``u_rst_sync_cfg`` as its data, so
the ``clk`` side of the configuration logic follows the ports into reset and
out of it, 2 to 3 ``clk`` edges later, on either reset pin. On ``rst_n`` alone
the packet engine still runs while the ports close, and the ``cfg_clk`` halves
reset their pointers one ``cfg_clk`` edge after that, when the ``clk`` halves
are already in reset, so neither side of a FIFO sees the other's pointer jump.
On ``cfg_rst_n`` alone the ``cfg_clk`` halves may reset their pointers on the
first ``cfg_clk`` edge after the fall, before the ``clk`` halves. The jump
then reaches the command FIFO's read side through its two flops and
``read_valid``, one edge after ``engine_rst_n`` has fallen, or on the same
edge when the pointer's path is faster than that of ``host_rst_n`` by a whole
``clk`` period, so the packet engine stores nothing from it. Only that case
together with a late resolution in ``u_rst_sync_cfg_main`` would let one stale
word in. On release
the ``clk`` side leaves reset within three ``clk`` periods (2.82 ns) of the
``cfg_clk`` side, before the next ``cfg_clk`` edge, and ``cfg_in_ready`` rises
only after that edge. No port therefore moves a word while the logic behind it
is in reset.

``u_rst_sync_cfg_main`` has its clear tied high, so that ``engine_rst_n``
changes on ``clk`` edges alone, and with it every signal that the packet
engine drives into the register file and the frame timer. The register
file's store, commit and reload enables are built from ``engine_rst_n`` and
load registers that ``cfg_rst_n`` does not clear. A fall of ``engine_rst_n``
between ``clk`` edges would reach those several hundred flops at different
times inside their setup window, and part of a write could then be applied.

A write is therefore applied whole or not at all when ``cfg_rst_n`` falls
alone, and whole when its last payload word was transferred 4 or more
``clk`` periods ``P`` before the fall, with the packet engine idle. The
word's Gray pointer reaches the ``clk`` synchronizer within ``P`` (its
bound), so the first edge that samples it comes at most ``2P`` after the
transfer, or ``3P`` when that synchronizer resolves one edge late. The
store follows three edges later, at most ``6P`` after the transfer. On the
reset side the first stage of ``u_rst_sync_cfg_main`` samples
``host_rst_n`` low no earlier than the first edge after the fall, so
``engine_rst_n`` blocks a store no earlier than the third edge, more than
``2P`` after the fall. A transfer ``4P`` before the fall is stored at most
``2P`` after it, before that edge. A late resolution in
``u_rst_sync_cfg_main`` only delays the reset.

The release 1.4 and 1.5 layouts of the base and the late change are built from
the frozen RTL, in which ``u_rst_sync_cfg_main`` is cleared by ``rst_n`` and
takes ``cfg_rst_n`` as its data. There ``rst_n`` resets the packet engine at
once, while the ports stay open for up to two more ``cfg_clk`` edges.

The minimum reset length is 16 ``cfg_clk`` cycles (64 ns, 68 ``clk`` cycles).
The longest sequence that it must cover follows ``rst_n`` alone: ``rst_n``
reaching the ``cfg_clk`` side through two flops (3 cycles), the packet engine
following through two ``clk`` flops (3 ``clk`` cycles, within one
``cfg_clk`` cycle), the emptying of both FIFOs, whose pointers cross in two
``clk`` or ``cfg_clk`` cycles, and the configuration synchronizer's release
(2 cycles). That is 8 ``cfg_clk`` cycles. The datapath needs three ``clk``
cycles. Sixteen ``cfg_clk`` cycles leave twice the longest sequence.

Scan
----

There are 17 chains: 16 on ``clk`` and one on ``cfg_clk``, so that no chain
crosses clocks. The flops are swapped to scan flops after the floorplan and
stitched by location after the first global placement. Once the clock tree is
built, each chain is stitched again with the same flops, the same first and
last flop and the same length: a nearest-neighbour walk finishes the flops of
one clock leaf before it moves to the nearest flop of another, so that a hop
between flops sees the skew between two leaves only where the walk changes
leaf. No chain ends on the first stage of a synchronizer. The chain order of
the final netlist is the second one, and it is the one handed over.

Timing budgets
==============

The budgets below are the specification's, and those of the sign-off limits.

=================================== =============================================
Item                                Figure
=================================== =============================================
``clk`` at SS, 0.63 V, 100 C        941.18 ps, setup uncertainty 28 ps, hold 8 ps
OCV                                 5% early and late, hold also at FF
SRAM view                           typical only, 10% derate, figures are estimates
Slice input delay                   42% (395 ps), 546 ps inside
Lane output delay                   40% (376 ps), 565 ps inside
``sysref`` input delay              45% of ``clk``
Configuration stream                45% of ``cfg_clk`` (1.8 ns)
Insertion delay, skew               at most 350 ps, at most 80 ps
Threshold voltages                  LVT free, SLVT at most 35% of cells
=================================== =============================================

Port budgets count from the mean arrival of the clock at the block's
registers. The top level balances its clock to the block's insertion delay.
For the late revision the lane outputs get 52% of the period inside the
block, which is 489 ps, less 28 ps of uncertainty. The lane register's
clock-to-output, its port buffer and up to 215 um of route to the north edge
must fit in the remaining 461 ps.

RTL freeze
==========

The RTL was frozen at commit ``5ca4d11``, the first full-size RTL, once the
base layout had signed off. Since then a change of the RTL needs a reason
from a report, a review or a failing test, and the continuous integration
measures coverage as well as mutants.

Physical design
===============

Outline
-------

The core is a rectangle of 1.6 to 1, long east to west, sized so that the
standard cells and SRAMs fill 45% of it at the floorplan. The first synthesis
gives 9,520 um2 of cells once the flops are swapped for scan flops, and the 24
SRAMs take 5,618 um2 by their outline. The sizes below follow.

======================== ================================== ============
Quantity                 Derivation                         Value
======================== ================================== ============
Core area                (9,520 + 5,618) / 0.45             33,640 um2
Core width               square root of 1.6 x area          232.0 um
Core height              width / 1.6                        145.0 um
SRAM column height       4 x 28 um                          112 um
Rows above the SRAMs     145.0 - 112                        33 um
SRAM field width         6 x 8.36 + 3 channels of 15.3      97 um
Lane band width          planned                            25 um
Crossbar band width      232.0 - 97 - 25                    110 um
======================== ================================== ============

The data flows west to east, and the floorplan follows it in four bands.

================= ====================================================
Band              Contents
================= ====================================================
SRAM field        six SRAM columns of four, three logic channels
Crossbar          twelve lane rows crossing twelve bit columns
Lane band         lane registers, lane clock gates, lane port buffers
South strip       FIFOs, packet engine, register file, frame timer
================= ====================================================

SRAM field
----------

The SRAMs stand upright, because their pins lie on one vertical M4 edge and M4
runs east to west. Four stack without gaps into a column 112 um tall, flush
with the south core edge. The first column stands flush with the west core edge
with its pins facing east. The columns then pair back to back, so that three
channels each face two columns of pins. Each channel holds the input
registers, skew-buffer control and reconciliation of eight slices. It is 15.3
um wide, because a row under 14 um gets no tap cells, and the halo of 0.54 um
on each SRAM leaves rows of 14.2 um. Slice ``s`` uses the SRAM in row
``floor(s / 6)`` and column ``s mod 6``.

Pins
----

Slice pins lie on the west edge level with their slice's SRAM row, in slice
order from south to north, on M4 and M6. The 672 slice pins share 112 um, one
every 0.17 um, against track pitches of 48 and 64 nm on the two layers. Lane
pins lie on the east edge in lane order from south to north on M4 and M6, 597
pins in 145 um. Configuration, ``sysref`` and test pins share the south edge
on M5 and M7, and the clock pin sits at the southwest corner. Every switching
port has a buffer beside it.

Clock tree
----------

The clock enters at the southwest corner and must reach every register and
SRAM clock pin within 350 ps with at most 80 ps of skew. The tree is built of
SLVT buffers, because an LVT tree reached its first registers at about 300 ps
at SS on placement estimates, too near the limit. The SLVT share stays under
1%. The root nets from the pin get double spacing on M6 and M7. Each SRAM has a
leaf buffer of its own, because two SRAM clock pins of 25 fF each on a shared
leaf stretched the tree to 398 ps. The SRAM clock pins stay on the register
tree with no early clock, and hold into the SRAM inputs is met with the kit's
delay cells. The tree is aimed at 30 ps of skew, half the limit, to leave room
for routing. Hold is repaired to the requirement alone at global route, and
to a 12 ps margin on the extracted wires after detailed routing, which read
within about 1 ps of sign-off. The global-route estimate reads the tree's
launch branches late and left scan hops 3 to 8 ps short once routed, so a
margin on it cannot stand for the routed one, and the clock tree stage, on
placement estimates, repairs no hold. The layout stops when hold on the
extracted wires at FF is under 11 ps.

Power grid
----------

Signals use M1 to M7. Power uses M1 and M2 rails and M9 straps, with via
stacks from the straps to the rails and to the SRAMs' M4 supply pins. M9
straps are 0.8 um wide, in VDD and VSS pairs every 12 um over the logic and two
pairs over each channel. M8 carries no straps. It runs parallel to the rails
and to the SRAMs' M4 supply pins, so a strap there would cover the via stacks
that feed them. The block's supply pins are its M9 straps, and the die must
feed them along their length.

The static IR drop is held to 2.5% of 0.7 V (17.5 mV) on each rail, with 1.5
mW for each SRAM (36 mW for 24). An estimate from placement, at 88 mW of logic
and the SRAM power fed along the M9 pins, gave about 1.4% on each rail. The
figure signed off comes from the workload's activity after routing.

Late change
-----------

The late revision moves the lanes to the east half of the north edge, in the
same pin order. The order that runs south to north on the east edge runs east
to west on the north edge, as it would going on round the block, so lane 0
sits nearest the northeast corner and lane 11 nearest the middle of the edge.
North pins use M5 and M7. The clock tree and every flop stay where they are,
and at most 1,500 instances are added or moved. The base layout keeps the lane band at 50% placement density or less and M4 to M7
at 80% use or less over the crossbar and lane band, so that the rerouted lane
wires and their repeaters fit. Each lane output buffer (``BUFx5``) drives at
most half the resistance of a 215 um route, 6.95 kohm, which is the longest
route from the lane band to the north edge.

The lane budget of the late revision leaves 52% of the period inside the
block, 489 ps, less 28 ps of uncertainty. Counted from the mean clock arrival,
the lane register's clock-to-output (about 50 ps at SS), the port buffer
(about 20 ps) and the route, whose distributed RC is about 150 ps at 215 um
without repeaters, need about 220 ps of the 461 ps. A lane register whose
clock arrives more than about 240 ps after the mean would miss, so the base
layout's clock tree must keep the lane registers within that of the mean
arrival.

Spare cells
-----------

Every layout carries spare cells, so that a functional fix made after the
base layers are released changes only metal and via layers. They are placed
and fixed before global placement, and placement, repair and legalization
move around them. The late change starts from the routed base and keeps them;
the speed grade builds them with the same scripts.

A group holds the kinds below, all RVT. Logic spares are at drive x1 and the
buffer at x4: the library's smallest drives (xp33) are barred from the flow,
and one driving 20 um of wire at SS would take about 100 ps, more than the
worst setup slack.

=================================== ======= ===================================
Cell                                Count   Use in a later fix
=================================== ======= ===================================
``NAND2x1``, ``NOR2x1``, ``INVx1``  2 each  gating, decode, inversion
``AOI22x1``, ``OAI22x1``            1 each  2:1 select, enable into a register
``XOR2x1``                          1       compare, parity, toggle
``BUFx4``                           1       a longer wire or a higher fanout
``SDFHx1`` on ``clk``               1       one new register bit
``TIELOx1``, ``TIEHIx1``            1 each  hold every spare input
``ICGx1`` on ``clk``                1 in 8  clocks the flops of about 8 groups
``SDFHx1`` and ``ICGx1`` on         2 and 1 a register bit beside the FIFOs'
``cfg_clk``                                 ``cfg_clk`` halves
=================================== ======= ===================================

Grid and reach
~~~~~~~~~~~~~~

The groups stand on three grids of equal steps of at least 20 um, each
point at the centre of its step. East of the SRAM field the grid spans the
logic from the field's halo to the core edge; the strip above the field takes
that grid's rows; and each slice channel has a column of its own on its centre
line, because a grid that ignored the channels left channel cells 23 um from
the nearest group.

================== ============================== ============== ======
Grid               Span (um)                      Steps (um)     Groups
================== ============================== ============== ======
East of the field  135.38 x 144.99                6 x 7 of 22.56 42
                                                  x 20.71
Over the field     96.60 wide, rows above 113.89  4 x 2 of 24.15 8
Slice channels     3 centre lines, 112.81 tall    5 of 22.56     15
Total                                                            65
================== ============================== ============== ======

A cell is at most half a step from its grid's nearest point in each
direction: 11.28 + 10.36 = 21.6 um east of the field, 12.08 + 10.36 = 22.4 um
over it, and 7.11 + 11.28 = 18.4 um in a channel, whose cells lie within 7.11
um of the centre line. A group's cells stand in two rows centred on its point,
at most about 2 um from it, so every function cell lies within 24.5 um
(Manhattan, centre to centre) of a spare of each kind. A grid of 20 um steps
would take 74 groups and 112 um2, over the cell area goal below.

The ``cfg_clk`` flops stand in the two groups of the lowest grid row nearest
the mean position of the ``cfg_in`` pins, which draw the request FIFO's
``cfg_clk`` half (its storage), and of ``cfg_out_valid`` and
``cfg_out_ready``, which draw the response FIFO's (its read pointer and
synchronizers; its storage is on ``clk``). The centroid of each FIFO's
``cfg_clk`` registers must lie within the same 24.5 um of one. On the first
layout with spares the mean of all ``cfg_out`` pins put the second flop 25.6
um from the response FIFO's registers.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every spare logic input is tied to its group's tie cells (the NAND, NOR and
inverter inputs low, the rest high, so that each tie cell drives about a dozen
pins), and every spare logic output is left open. The logic spares and tie
cells are held from repair. Each spare flop has D tied low and is stitched
into the scan chains like any register, so the chain count, the shift test and
the shift timing cover it; it has no reset, as no scan flop of the library
has. Its clock comes through a spare clock gate with the enable tied low and
the test enable on ``test_mode``, like every other gate of the block: in the
functional mode it draws no clock power and has no clock, and in scan it
shifts. A fix that uses one ties its gate's enable high in metal. The groups
are split in halves across their longer side until each part has at most
eight, and each part's gate stands in its group nearest the part's centre.

Cells are named by the prefix ``spare_``, the group's grid point in whole
microns and the kind, for example ``spare_109_011_nand2_1``, so that a fix
finds the nearest free cell of a kind by query.

Cost
~~~~

65 groups hold 857 cells of 98.1 um2 and 67 gated flops behind 10 spare clock
gates, whose clock pins are the only spare sinks on the running trees. The
goals stay as they are: 10,870 um2 of cells and 86.9 mW (88.4 mW in the late
change); the spares are counted in both. The floorplan's utilization is set on
the function cells, with the spares reported beside it. No mission target and
no sign-off limit changes.

The table gives the cost measured in the release run of version 1.4, whose
power is at TT in the testbench's sustained workload.

============================ ====================================================
Item                         Spare cells
============================ ====================================================
Cells                        857 (1.2% of the placed cells)
Area                         98.1 um2 (0.9% of the cell area)
Clock sinks                  10 clock gate pins, 9 on ``clk``, 1 on ``cfg_clk``
Power, base                  3.4 uW at 1.0625 GHz, 3.3 uW of it in the nine ``clk`` gates
Power, 56 GS/s grade         3.8 uW at 1.1667 GHz
============================ ====================================================

Speed grade
===========

The 56 GS/s speed grade, ``grade56``, is the base revision closed with
``clk`` at 56 GS/s / 48, 1.16667 GHz (857.14 ps). It has the same RTL, pin
plan, pin order, outline and SRAM field as the base, so that its abstract
places in the base's stead, and the same latency of 10 cycles beyond the
programmed delay. The late change stays on the base revision. Every other
figure of this specification holds, and the port budgets are the same shares
of the shorter period, as the table below gives.

=================================== =============================================
Item                                Figure
=================================== =============================================
``clk`` at SS, 0.63 V, 100 C        857.14 ps, setup uncertainty 28 ps, hold 8 ps
Register to register                829 ps after uncertainty, before the derates
Slice input delay                   42% (360 ps), 497 ps inside
Lane output delay                   40% (343 ps), 514 ps inside
``sysref`` input delay              45% (386 ps)
SRAM power                          1.65 mW each, 39.6 mW for 24
Minimum reset length                16 ``cfg_clk`` cycles (64 ns, 75 ``clk`` cycles)
=================================== =============================================

The SRAM power is the base's 1.5 mW scaled with the clock and rounded up. The
minimum reset length is set by the configuration side, so it stays 16
``cfg_clk`` cycles, which is 74.7 ``clk`` cycles of the grade, rounded up to
75. The grade's testbench runs every test at its own clock ratio.

The grade is synthesized from the same RTL with the base's settings at its
own clock, at which the reconcile stage's 14-bit sums meet the period. The
reset order fix is then made in metal on its finished layout (section Reset
order fix), and its routed netlist is proved equal to the frozen RTL with
that fix's patches.

SYSREF modes fix
================

The first functional fix after release 1.4 adds the ``SYSREF_CTRL`` register
and ``STATUS.SYSREF_ARMED`` (interface, section 3.1). Without them every
captured rising edge of ``sysref`` restarts the frames, so a clock chip that
sends SYSREF as a periodic or gapped train renumbers the frames at every pulse.
The fix is made in metal alone, from the spare cells, on the routed layouts of
the base revision and the late change. Every cell, its place and the fill stay
as released, and only metal and via shapes change. The speed grade keeps
release 1.4's SYSREF function.

Change
------

Six registers are added, all on ``clk``. The shadow MODE and its written bit
sit with the register file, and MODE and the one-shot with the frame timer,
which takes them with the apply at a frame start.

============================ ===== ==================================================
Register                     Bits  Function
============================ ===== ==================================================
Shadow MODE                  2     loaded by a payload word for 0x0005, never reloaded
MODE written                 1     set by that word, cleared when the next packet's header is checked
MODE                         2     loaded from the shadow by an apply whose packet wrote 0x0005
One-shot                     1     armed or disarmed by that apply, cleared by the restart it allows
============================ ===== ==================================================

The shadow MODE needs no reload, because the written bit alone decides
whether an apply takes it. The written bit is not cleared by a reset of the
configuration logic, so a set whose apply is pending when ``cfg_rst_n`` falls
is applied whole. The range check admits a last address of 5, and a read of
0x0005 returns MODE in place of ``FRAME_LEN``.

Patch and spares
----------------

The RTL, the reference model and the testbench change as patches in ``eco/``
that make applies to copies, so that the RTL frozen at 5ca4d11 and the held
testbench still rebuild release 1.4. The patch logic is written as a module
whose inputs are nets and register pins of the release 1.4 netlist and whose
outputs take over the pins that change. Synthesis maps it to the spare kinds
alone. The late inputs (the next states of the status, state and read
registers, and the apply) pass through gates placed by hand in that module,
so that each reaches its register through at most three gates.

The fix script starts from each revision's routed database, after its
placement has been checked against a digest of the release 1.4 layout. It
maps each patch gate to the nearest free spare that can stand for it, then
moves gates and trades them between spares wherever that shortens the patch
nets, with the nets behind a late input weighted six times. A spare of
another kind stands in for an inverter, a NAND or a NOR where the nearest
group has none left: a NAND or NOR with both inputs joined, an XOR with one
input tied high, an AOI22 with one pair tied low, or an OAI22 with one pair
tied high. A patch net whose driver and loads span more than 45 um gets a
spare ``BUFx4`` where one stands within 8 um of its driver.

The six registers take ``clk`` spare flops behind one spare clock gate, whose
enable moves from the tie-low to the tie-high net. An opened gate's clock tree
costs 40 to 80 uW, which the late change's power goal (88.4 mW, 88.32 mW in
release 1.4) can pay only once, so the fix opens one gate where one part holds
six flops, and of those the part whose tree has the least buffer drive. The
``cfg_clk`` spare flops are never used, since a ``clk`` register there would
be an unsynchronized crossing. The changed nets are routed again
incrementally, and no cell is added, moved, resized or removed.

The layout's timer passes no rising edge through a clock gate whose enable is
tied high. The fix's own timing and the clock-tree check therefore take each
opened gate's enable off its tie net in their own timer session, never in the
saved database.

Use and cost
------------

The table gives the figures of the fix runs of both revisions, which use the
same spares.

============================== ==================================================
Item                           Figure
============================== ==================================================
Patch gates                    80, and 10 spare buffers on long nets
Logic spares used              90: 23 NAND2, 13 NOR2, 18 INV, 11 AOI22, 11 OAI22, 4 XOR2, 10 BUFx4, 18 of them stand-ins
Registers                      6 ``clk`` spare flops behind 1 opened spare gate
Spares used                    97 of 857
Nets routed again              156
Cells added, moved or resized  0
============================== ==================================================

Reset order fix
===============

The second functional fix makes the packet engine and the ``clk`` halves of
both FIFOs follow the configuration ports into reset and out of it, through
``u_rst_sync_cfg`` alone (section Resets). It is made in metal in the same run
as the SYSREF modes fix, on the routed base and late change, once that fix has
taken its spares, and on the finished layouts of the portrait derivative and
the speed grade. Its RTL and testbench changes are patches in ``eco/``: on the
frozen RTL for the speed grade, and after the SYSREF modes fix's for the
others.

One spare NAND2 and three pins change. The table gives them.

=============================== ================== ==========================================
Pin                             Before             After
=============================== ================== ==========================================
Spare NAND2, inputs             tie-low            QN of ``u_rst_sync_cfg.u_second`` and
                                                   ``test_mode`` inverted
``u_rst_sync_cfg_main.u_first`` ``cfg_rst_n``      the NAND2 output, ``host_rst_n``
D
``u_rst_sync_cfg_main`` clears  ``rst_n``          the tie-high net on the first stage's
                                                   ``SETN``
=============================== ================== ==========================================

Where a buffer of its own drives both clears, its input moves. The new
crossing, from the second stage of ``u_rst_sync_cfg`` into the first of
``u_rst_sync_cfg_main``, is bounded to one ``clk`` period with no hold check,
so that the engine follows the host side within three ``clk`` edges, inside
one ``cfg_clk`` period. The table below gives the change in each build.

=================== ================ ============= ===============================
Build               Spares used      Nets routed   Cells added, moved or resized
                                     again
=================== ================ ============= ===============================
Base, late change   98 (both fixes)  163           0
Portrait            1                8             0
Speed grade         1                7             0
=================== ================ ============= ===============================

The release 1.4 and 1.5 layouts of the base and the late change keep the old
order.

Portrait derivative
===================

The portrait derivative, ``portrait``, serves a second die whose converter
channels stand side by side, each in a tall slot between its converter core to
the south and its SerDes to the north. It has the function of the base
revision with the SYSREF modes and reset order fixes. Its netlist is
synthesized with the base's settings at 941.18 ps from the frozen RTL with the
SYSREF modes fix's RTL patch applied. The layout is new from synthesis, in an
outline of 1 to 1.6, long north to south, and is built by ``make
DERIVATIVE=portrait`` in ``build/portrait``. The reset order fix is then made
in metal on the finished layout (section Reset order fix), and the routed
netlist is proved against the RTL with both patches, the copy that the fixed
revisions are proved against.

Every other figure of this specification holds for the derivative unchanged:
the clocks, corners, OCV and uncertainty, the port budgets as shares of the
period, the insertion and skew limits, the SLVT share, the IR drop limit with
its SRAM power, the signal and power layers, the starting utilization, full
scan, the spare kinds and the reset length. Only the outline, pins,
floorplan, straps, clock tree and spare grid change. The base revision and
the late change stay as released, and the speed grade's layout up to its
reset order fix.

Outline
-------

The core is sized as the base's, on the patched netlist, and turned to stand
long north to south. The floorplan gives 9,544.0 um2 of cells once the flops
are swapped for scan flops, and the 24 SRAMs take 5,617.9 um2 by their
outline. The sizes below follow.

======================== ====================================== =====================
Quantity                 Derivation                             Value
======================== ====================================== =====================
Core area                (9,544 + 5,618) / 0.45                 33,693 um2
Core width               square root of 0.625 x area, to sites  145.10 um
Core height              area / width, to rows                  232.20 um
Height over width        232.20 / 145.10                        1.600
Die                      core and 1.08 um on each side          147.26 x 234.36 um
Die area                 147.26 x 234.36                        34,511 um2
SRAM field               8 columns of 3 and 4 channels, halos   128.4 x 84.4 um
Strip east of the field  145.10 - 128.4                         16.7 um
Lane band height         planned                                25 um
Crossbar band height     232.20 - 84.4 - 25                     about 123 um
======================== ====================================== =====================

SRAM field
----------

The SRAMs stand upright, as in the base. Three stack into a column along the
south core edge, and eight columns stand side by side from the west core
edge. Column 0 faces east, and the columns then pair back to back, in the
orientations MY R0 MY R0 MY R0 MY R0 from west to east. A channel of 15.3 um
follows columns 0, 2, 4 and 6, so that each of the four channels faces two
columns of pins and holds the input registers, skew-buffer control and
reconciliation of six slices in 14.2 um of rows between the halos. Slice
``s`` uses the SRAM in column ``floor(s / 3)`` and row ``s mod 3``, where the
base uses row ``floor(s / 6)`` and column ``s mod 6``, so that the slices run
west to east under their pins.

A field of six columns of four, 97 x 112 um with three channels of eight
slices, was placed and globally routed from the same netlist as well. The
field of eight columns was kept. Its global route needed 856,351 um of wire
against 901,485 um, the router ended with 2 gcell edges of overflow against
15, every layer over the crossbar carried 1 to 2 points less, and each of its
channels lies under the pins of its own slices. The run record "Portrait 1"
gives the comparison.

Bands
-----

The data flows south to north, and the floorplan follows it in the bands
below.

================= ================= ===============================================
Band              Height            Contents
================= ================= ===============================================
SRAM field        84.4 um           eight SRAM columns of three, four channels of
                                    six slices, and the strip east of the field
Crossbar          about 123 um      lane strips running north to south under
                                    their lane pins, bit strips east to west
Lane band         25 um             lane registers, lane clock gates, lane port
                                    buffers, at 50% placement density or less
West strip        above the field   FIFOs, packet engine, register file, frame
                                    timer
================= ================= ===============================================

The west strip has no fence. The placer puts that logic beside its pins on
the west edge.

Pins
----

The pins lie on the edges below. Every switching port has a buffer beside it,
and the pin order file is written by the same script as the other builds'.

========= ============================ ======== ==============================================
Edge      Pins                         Layers   Placement
========= ============================ ======== ==============================================
South     ``clk``                      M7       1.0 um from the southwest corner
South     ``slice_data``, 672          M5, M7   slice order from west to east, the 168 pins
                                                of each pair of SRAM columns over that pair's
                                                32.0 um (one every 0.19 um), the first pair
                                                from 3 um east of the corner
North     ``lane_*``, 597              M5, M7   lane order from west to east, each lane's 48
                                                data bits and ``lane_valid`` in a band of
                                                12.09 um (a twelfth of the core's width),
                                                ``lane_frame_count`` and ``lane_frame_start``
                                                in lane 0's band west of its data
West      resets, scan, test,          M4, M6   over 60 um from 3 um above the SRAM field,
          ``sysref``, configuration,            ``rst_n`` southmost
          108
East      none
========= ============================ ======== ==============================================

The 597 lane pins share 145 um of the north edge, against track pitches of
48 and 64 nm on M5 and M7.

Clock tree
----------

The clock enters at the southwest corner, and the farthest lane registers, at
the northeast corner, lie about 377 um from it (Manhattan, 145 + 232 um), as
in the base. The tree has the base's structure and limits: SLVT buffers and
an SLVT root buffer, double spacing on the trunk nets on M6 and M7, a leaf
buffer of its own for each SRAM at the middle of its channel's strap pair,
and skew aimed at 30 ps. The project's clock-tree check on the routed layout,
with the parasitics of its sign-off run, gave 268.8 ps of insertion at SS and
31.9 ps of skew (run record "Portrait 2").

Power grid
----------

The rails, via stacks and strap sizes are the base's. The M9 straps run the
core's height, 232 um, in VDD and VSS pairs: one pair centred over each SRAM
column (8), one in the middle of each channel (4) and one in the strip east of
the field (1). These 13 pairs stand where the base has 23 pairs 145 um long.
M8 carries no straps, for the base's reason, and the die must feed the straps
along their length.

The straps were sized from an estimate of the static IR drop on the placed
layout (``make ir-estimate``), with the logic scaled to 52 mW, 1.5 mW on each
SRAM (36 mW, all in the south band) and the supplies along the M9 straps. The
table gives the estimate for the base's placement, which signed off at 1.32%
and 1.00%, and for two strap plans of the derivative.

=========================================== ============ ============
Placement and straps                        VDD          VSS
=========================================== ============ ============
Base, 23 pairs of 145 um                    1.40%        1.70%
Portrait, 9 pairs (columns and east strip)  2.37%        2.34%
Portrait, 13 pairs (a pair in each channel) 2.07%        1.49%
=========================================== ============ ============

Without the channel pairs the rails of the channels, which hold most of the
field's logic between SRAMs, are fed only from the pairs over the columns,
and both rails came within 0.2 points of the limit. The 13 pairs leave 0.4
points on VDD, 0.7 points less than the base's estimate, and are used.
Sign-off of the routed layout at the workload's power gave 1.82% on VDD and
1.93% on VSS.

Spare grid
----------

The groups hold the base's kinds and are named as the base's are. 69 groups
hold 913 cells of 105.0 um2, with 69 ``clk`` spare flops behind 13 spare clock
gates and 2 ``cfg_clk`` spare flops behind one. The groups stand on the three
grids below, each point at the centre of its step. The grid north of the field
divides the core's height into 11 rows of 21.11 um and keeps the 7 that lie
above the field.

================== ================================ ================== ======
Grid               Span (um)                        Steps (um)         Groups
================== ================================ ================== ======
North of the field 145.10 x 232.20, the 7 rows      7 x 7 of 20.73     49
                   above the field                  x 21.11
East strip         16.7 x 84.4                      1 x 4 of 16.7      4
                                                    x 21.1
Slice channels     4 centre lines, 84.4 tall        4 of 21.1          16
Total                                                                  69
================== ================================ ================== ======

Over the crossbar a cell is at most 10.36 + 10.55 = 20.9 um from its grid's
nearest point, and the group's own spread adds about 2 um. The other two
grids have shorter steps across. Every function cell therefore lies within
the base's reach of 24.5 um of a spare of each kind, which the project's spare
check holds.

The ``cfg_clk`` flops stand in the groups of the westmost column nearest the
mean height of the ``cfg_in`` pins (``spare_011_117``) and of
``cfg_out_valid`` and ``cfg_out_ready`` (``spare_011_138``).

Sign-off and checks
-------------------

The derivative is signed off by its own configuration,
``signoff/andernach_tpl_portrait.toml``, in the modes func and shift, with
its own locked limits in ``signoff/andernach_tpl_portrait.limits.toml``. The
limits carry the base's figures and two goals on the outline: a die area of
at most 34,800 um2 and a core height over width of 1.59 to 1.61, which the
base's landscape core and a square core both fail. The routed netlist is
proved equal to the RTL with both patches. The project's checks hold the
derivative to the rules below.

=============================== ==================================================
Check                           Rule
=============================== ==================================================
Floorplan                       the portrait outline, pin edges and layers,
                                keep-outs and SRAM orientations
                                (``make DERIVATIVE=portrait check-floorplan``)
Utilization                     45% of the core at the floorplan
Clock tree                      insertion at most 350 ps, skew at most 80 ps
Threshold voltages              SLVT at most 35% of cells
Spares                          the derivative's grid, every function cell within
                                24.5 um of a spare of each kind
Scan                            shift through every chain
Resets                          the four-state reset check
Delay cells                     the base's limits
Layout inputs                   the final layout against the build's netlist
                                and constraints
=============================== ==================================================

The derivative has its own floorplan, pin, power-grid and spare-grid scripts
in ``flow/portrait/``, and the released builds' scripts and settings are those
of release 1.5. The shared later stages read the derivative's shape only when
make names the derivative, so the released builds run them unchanged. The
continuous integration holds a digest of the base's floorplan and placement
(macros, pins, taps, spares, straps and cell places) to the one written from
release 1.5's build. The release run compares the netlists, DEF and GDS of
the base and the late change, and the speed grade's netlist and its finished
DEF and netlist before the reset order fix, with release 1.5's by hash.
