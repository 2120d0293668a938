==============================================================================
Andernach-TPL integration notes
==============================================================================

.. sectnum::

Andernach-TPL is delivered as one hard block, ``andernach_tpl``, placed twice
on the die, once for each channel. It comes in two revisions whose cells stand
in the same places. The late revision moves the twelve lanes to the east half
of the north edge, reroutes their wires, tightens the lane and slice budgets
and adds one hold buffer at a slice input register. A 56 GS/s speed grade
builds the base revision's RTL at a faster clock, with the base's abstract. A
portrait derivative, for a second die, has the function of the base revision
with the SYSREF modes and reset order fixes in an outline long north to south,
with an abstract of its own. This note gives what the top level must provide
and what it can rely on in each revision. The pins and their behaviour are
specified in Andernach-TPL interface, and the design in Andernach-TPL block
specification.

Every figure below comes from the release run of version 1.4, recorded in the
run record "Release 1.4". It ran the whole sign-off of each revision and of
the 56 GS/s speed grade of section Speed grade: ``andernach_tpl-base`` for
the base, ``andernach_tpl-eco`` for the late revision and
``andernach_tpl_grade56`` for the grade. Its layouts carry the spare cells of
section Spare cells and differ from those of releases 1.2 and 1.3. The same
runs fill the views folders. The figures of run views-1, recorded in the run
record "Views 1", come from release 1.0's data.

Views
=====

Each revision has a folder of views of its own. The table gives the layout
and the sign-off run that each folder is built from.

=========================== =========== ======================= =============================
Folder                      Build       Layout                  Sign-off run
=========================== =========== ======================= =============================
``build/views/base``        base        ``build/flow``          ``andernach_tpl-base``
``build/views/eco``         late        ``build/eco``           ``andernach_tpl-eco``
``build/views/grade56``     56 GS/s     ``build/grade56/flow``  ``andernach_tpl_grade56``
``build/views/base_sysref`` base, fixed ``build/sysref/base``   ``andernach_tpl-base_sysref``
``build/views/eco_sysref``  late, fixed ``build/sysref/eco``    ``andernach_tpl-eco_sysref``
``build/views/portrait``    portrait    ``build/portrait/flow`` ``andernach_tpl_portrait``
=========================== =========== ======================= =============================

The grade's folder is built by ``make GRADE=grade56 views``, and section
Speed grade gives what differs at its boundary. The derivative's folder is
built by ``make DERIVATIVE=portrait views``, and section Portrait derivative
gives its boundary. The folders of the two
revisions with the SYSREF modes fix are built by ``make sysref-views``, and
section SYSREF modes fix gives what changes for the top level.

``make views`` builds both folders from the final layout and the output of
the whole sign-off run of each revision. It fails when either is missing,
when the run was partial, when the DEF, GDS or constraints differ from the
files that the run judged, when any view, resolved constraint file or report
cannot be written, or when either check below fails. ``make signoff``
builds them last, after both sign-off runs. Every folder holds the
files below, and a ``README.txt`` that lists them.

=================================== ==========================================
File                                Contents
=================================== ==========================================
``andernach_tpl.gds``               layout with fill, the SRAMs as empty cells
``andernach_tpl.lef``               outline, pins, and the block's metal on M1
                                    to M9 as obstructions
``andernach_tpl_ss.lib``,           timing views at SS, TT and FF
``_tt.lib``, ``_ff.lib``
``andernach_tpl.v``                 final netlist with the scan chains
``andernach_tpl.spef``              parasitics that the sign-off run
                                    extracted, the same at every corner
``constraints/``                    the SDC of each mode, as the flow reads it
``constraints/resolved/``           the constraints of each mode and corner as
                                    the run read them, resolved to numbers
``pin_order.txt``                   every port with its edge, layer, position
                                    and order along the edge
``scan_chains.txt``                 each scan chain's flops in order from
                                    ``scan_in`` to ``scan_out``
``reports/signoff_excerpt.txt``     port budgets, clock arrival and IR drop
                                    from the run's report
``reports/timing/MODE/CORNER/``     worst setup and hold paths of each mode at
                                    SS, TT and FF
``reports/ir/``                     static IR drop of VDD and VSS
``reports/ports/``                  worst slack at every port, flat and
                                    through each timing view
``reports/resolved_check.txt``      resolved constraints against the run
``reports/views_compare.txt``       timing views against flat timing
=================================== ==========================================

The SRAMs have a typical-only timing view, which every corner reads with a 10%
derate. Every figure that involves an SRAM is therefore an estimate. That
covers the SRAM arcs in the timing views and reports, the power and the static
IR drop.

Constraints for each use
------------------------

The block's constraints come in two forms, the flow's SDC files and the
resolved files, and the timing views stand for the block at the top level.
The table gives which file serves which use.

================================ ===================================== ==========================
Use                              File                                  Needs
================================ ===================================== ==========================
The block's own flow and         ``constraints/*.sdc``                 the sign-off command's
sign-off                                                               helper at its install path
Flat timing of the block         ``constraints/resolved/MODE_CORNER``  the kit's Liberty files
without the helper               ``.sdc``                              only
The block as one cell at the     ``andernach_tpl_*.lib``               the top level's drivers,
top level                                                              derates and the bounds
                                                                       below
================================ ===================================== ==========================

The flow's SDC files keep their folders inside the views, because the late
revision's functional SDC reads the base file by a path relative to itself.
Each sources the sign-off command's helper ``/opt/signoff/sdc.tcl``, which
places every port delay against a register's clock pin near the mean clock
arrival (``-reference_pin``). The table gives the file that each mode reads.

=================== ============================ =====================================
Mode                Base                         Late revision
=================== ============================ =====================================
func, late          ``constraints/func.sdc``     ``constraints/eco/func.sdc``, which
revision func_eco                                reads ``constraints/func.sdc`` first
shift               ``constraints/shift.sdc``    ``constraints/shift.sdc``
=================== ============================ =====================================

A resolved file holds, for one mode at one corner, the constraints as the
sign-off run read them back, in ps and fF. Every port delay is a plain number
against the clock at its port. The sign-off run's timer counts an input delay
from the late arrival at its reference pin for ``-max`` and from the early
arrival for ``-min``, and an output delay's capture edge from the same
arrivals, so the resolved delay is the delay plus that arrival at an input and
the delay less it at an output. The header of each file gives the arrivals.
The router's own timer reads the reference pin of an output otherwise, from
the early arrival for ``-max`` with credit for the clock path shared with the
reference register, which makes every output budget 24.4 to 24.7 ps tighter
at SS than sign-off found it. The resolved files carry sign-off's reading.

The check of the resolved files times the flat layout with each of them.
Every input's worst setup and hold slack must agree with the router's timing
of the run's own constraints to 0.01 ps, and every output's with the run's
own table to 1 ps, since the two timers round a path's delays a little apart.
In run views-1 the inputs agreed to 0.0001 ps and the outputs to 0.72 ps
(``cfg_out_data[3]`` at SS), in both revisions and modes.

Timing views against flat timing
--------------------------------

Each timing view is written in a place-and-route session of its own corner,
because with several corners loaded the fast view takes the slow
clock-to-output. The views are written in the functional mode from the SDC
copies in the folder, with the parasitics that the sign-off run extracted.
They leave out the SDC's driving cells and hold no derate of their own on
their delays, so the top level gives them its drivers and derates like any
cell. They also leave out the block's path exceptions. The top level must
therefore bound two crossings as the block does: the response FIFO words
(``clk``) into ``cfg_out_data`` to one ``cfg_clk`` period with no hold check,
and ``rst_n`` and ``cfg_rst_n`` to one ``clk`` period with no hold check.

The check times each view as the one cell of a wrapper, with the resolved
functional constraints and the first crossing bound, and holds the worst
slack at every port of the slice, lane, configuration, SYSREF and scan groups
against flat timing of the final netlist. A view may promise at most 2 ps
more slack than flat timing, a quarter of the 8 ps hold uncertainty, and may
fall short by at most 1% of the period of the ports' clock: 10 ps on the
``clk`` ports and 40 ps on the configuration ports, which run on ``cfg_clk``.
The table gives the largest difference, view less flat, over the three
corners, in the views of release 1.4 and, for comparison, in run views-1 on
the layouts of release 1.0.

=========== ============== ============== ============== ==============
Group       Base, 1.4      Late, 1.4      Base, views-1  Late, views-1
=========== ============== ============== ============== ==============
Slices      -1.37 ps       -1.37 ps       -1.06 ps       -1.06 ps
Lanes       -0.72 ps       -0.67 ps       -0.70 ps       -0.67 ps
Cfg         -17.60 ps      -17.90 ps      -5.98 ps       -6.04 ps
SYSREF      -0.19 ps       -0.20 ps       -0.21 ps       -0.21 ps
Scan        -0.75 ps       -0.75 ps       -0.66 ps       -0.66 ps
=========== ============== ============== ============== ==============

The views of release 1.4 are optimistic by at most 1.19 ps, at slice holds.
The larger differences in the configuration group are pessimistic: the
crossing into ``cfg_out_data`` carries the block's clock latency inside the
view's arc, where the block bounds it without (``cfg_out_data[3]`` at FF,
+1,943 ps through the view against +1,961 ps flat), and the hold of
``cfg_in_valid`` comes out 2.4 to 5.3 ps short. The configuration ports were
first held to the 10 ps of the ``clk`` ports, which the views of release 1.2
broke by 4 ps on that crossing. The release 1.0 views, written with the
layout flow's own parasitics, were up to 8.1 ps optimistic in the base and
12.6 ps in the late revision, and fail the check.

Pins and placement
==================

Pin plan
--------

The die is 234.144 by 147.150 um, and the core stands 1.08 um inside it on
every side. The pins lie on the edges below. All positions are pin centres
from the block's southwest corner.

========== ================================== ================================== ==========
Edge       Base                               Late revision                      Layers
========== ================================== ================================== ==========
West       672 slice pins, slice order from   as base                            M4, M6
           south to north, y 1.164 to 113.232
           um, level with the SRAM rows
East       597 lane pins from south to north, none                               M4, M6
           y 1.212 to 145.932 um
North      none                               597 lane pins from east to west,   M5, M7
                                              x 232.956 to 117.132 um
South      109 pins: ``clk`` at x 2.064 um,   as base                            M5, M7
           ``rst_n`` at 4.092 um, then scan,
           test, ``sysref`` and configuration
           from x 100.620 to 204.588 um
========== ================================== ================================== ==========

The lane pins come in the same order in both revisions. The frame outputs
``lane_frame_count[0]`` to ``[7]`` and ``lane_frame_start`` come first, and
then each lane from 0 to 11 with its 48 data bits and its ``lane_valid``.
In the base each lane takes a twelfth of the core's height, lane 0 at the
south. In the late revision each takes a twelfth of the span from the core's
east edge to the middle of the die, lane 0 nearest the northeast corner.

``pin_order.txt`` counts the order on each edge anticlockwise round the block,
so that the lane pins carry the same order numbers in both revisions. The
files of the two revisions were compared, and the 597 lane pins come in the
same sequence while every other pin is identical.

Placing the block twice
-----------------------

Both copies must be placed in R0, the orientation that was signed off. The
table gives why the others do not serve.

================== ===========================================================
Orientation        Effect
================== ===========================================================
MY                 The M5 and M7 pins of the north and south edges leave the
                   die's tracks on one of the two layers (below). In the late
                   revision that is half of the 597 lane pins, which stand
                   0.2 um apart.
MX, R180           The M4 and M6 pins of the side edges leave the die's tracks
                   on one of the two layers, and the clock pin turns away from
                   the divider. The late revision's lanes face south.
R90, R270          Every edge pin runs across its layer's direction.
================== ===========================================================

The pins stand on the kit's tracks, with pitches of 48 nm on M4 and M5 and 64
nm on M6 and M7, and offsets of 12 and 16 nm. If the die's tracks start from
its origin with the same offsets, a copy in R0 keeps every pin on them when
its origin lies at a multiple of 0.192 um in x and y. After a mirror, the two
pitches and offsets admit no origin that puts both layers of an edge on track,
so a mirrored copy would leave about half the pins of the mirrored edges off
the tracks.

The abstract carries the block's own metal on M1 to M9 as obstructions, which
leaves free tracks over the block. No top-level signal wire may cross the
outline even so, because the block's timing and IR drop were signed off
without any wire above it. A routing blockage over each copy on M1 to M8,
and on M9 beside the straps, holds that with the pins left open. The copies may stand as close as the
top-level wires to their facing edges allow. The west edge (672 pins in 112
um) and the lane edge (597 pins) need the widest channels.

The supply pins are 23 VDD and 23 VSS straps on M9, 0.8 um wide, running
north to south from y 1.071 to 146.110 um. They stand in pairs with VSS 2.0 um
east of VDD, at x 3.860 to 223.740 um, and ``pin_order.txt`` lists each. The
straps end 1.04 um inside the north and south edges, so the die must feed them
from above along their length rather than at their ends. Both revisions have
the same straps.

Clocks and timing
=================

Clock latency
-------------

Port budgets count from the mean arrival of each clock at the block's
registers, not from the clock pin. The top level must balance ``clk`` and
``cfg_clk`` to the mean insertion delays below, the latency of the block's
clock pin to its registers. The specification bounds the insertion to at most
350 ps with at most 80 ps of skew.

=========== ======= ============================ ============================
Clock       Corner  Base, ``andernach_tpl-base`` Late, ``andernach_tpl-eco``
=========== ======= ============================ ============================
``clk``     SS      225.9 ps                     226.6 ps
``clk``     TT      177.5 ps                     178.1 ps
``clk``     FF      152.6 ps                     153.0 ps
``cfg_clk`` SS      101.3 ps                     101.3 ps
``cfg_clk`` TT      77.5 ps                      77.5 ps
``cfg_clk`` FF      65.1 ps                      65.1 ps
=========== ======= ============================ ============================

The registers on port paths lie within 12.6 ps of the mean in the base and
11.8 ps in the late revision, at every corner, against a limit of 5% of the
period (47.1 ps). The mean therefore stands for each of them. The clock skew
over all registers is 25.7 ps in both runs.

Port budgets
------------

The table gives the external share of the period at each group of ports in
the functional mode, and the worst setup slack inside the block at SS from
the same runs. Every port has an external minimum delay of 0, counted from
the same mean arrival, for hold.

=========================================== ========= ================ ================ ============ ============
Ports                                       Clock     Base             Late revision    Slack, base  Slack, late
=========================================== ========= ================ ================ ============ ============
``slice_data``                              ``clk``   42% (395.3 ps)   50% (470.6 ps)   +290.1 ps    +214.0 ps
``sysref``                                  ``clk``   45% (423.5 ps)   45% (423.5 ps)   +262.0 ps    +261.7 ps
``lane_*``                                  ``clk``   40% (376.5 ps)   48% (451.8 ps)   +256.0 ps    +133.9 ps
``scan_in``, ``scan_out`` 0 to 15           ``clk``   40% (376.5 ps)   40% (376.5 ps)   +227.2 ps    +216.2 ps
``cfg_in_data``, ``cfg_in_valid``,          ``cfg``   45% (1.8 ns)     45% (1.8 ns)     +1.63 ns     +1.63 ns
``cfg_out_ready``
``cfg_out_data``, ``cfg_out_valid``,        ``cfg``   45% (1.8 ns)     45% (1.8 ns)     +1.63 ns     +1.63 ns
``cfg_in_ready``
``scan_in``, ``scan_out`` 16                ``cfg``   40% (1.6 ns)     40% (1.6 ns)     +2.19 ns     +2.19 ns
=========================================== ========= ================ ================ ============ ============

In scan shift both clocks run at 10 ns, and every port has 40% of the period
outside the block in both revisions. ``rst_n`` and ``cfg_rst_n`` are
asynchronous and have no budget. Their delay to the reset synchronizers is
bounded to one ``clk`` period. ``cfg_clk`` is asynchronous to ``clk``, and
section Resets and configuration gives when the clocks must run.
``reports/signoff_excerpt.txt`` in each views folder gives every port group
with its hold slack as well. The run's tables hold each endpoint's worst path
only, and no endpoint's worst path starts at ``cfg_in_data``, so its own slack
is not given.

Power and IR drop
=================

The block draws 86.7 mW in the base and 88.3 mW in the late revision at TT in
the testbench's sustained workload, of which 36.2 mW is the 24 SRAMs at the
specification's 1.5 mW each. At 0.7 V each copy therefore draws 124 mA in
the base and 126 mA in the late revision.

The sign-off limit of static IR drop is 2.5% of 0.7 V (17.5 mV) on each rail.
The block's figures were taken with ideal supplies along the whole length of
its M9 straps, so the die's own drop down to the straps comes on top. The
table gives the block's drop and the part of the limit that is left for the
die, if the die holds the cells to the same limit.

======= =================== =================== ================ ================
Rail    Base                Late revision       Left, base       Left, late
======= =================== =================== ================ ================
VDD     1.32% (9.3 mV)      1.47% (10.3 mV)     1.18% (8.2 mV)   1.03% (7.2 mV)
VSS     1.00% (7.0 mV)      1.09% (7.6 mV)      1.50% (10.5 mV)  1.41% (9.9 mV)
======= =================== =================== ================ ================

The worst VDD point of both revisions is a lane register by the east edge,
at x 230.99 and y 97.47 um. The power and the IR drop rest on the
SRAMs' typical-only view and the specification's SRAM power, so both are
estimates.

Resets and configuration
========================

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each must be
held for at least 16 ``cfg_clk`` cycles. Both clocks must run while either
reset pin is low, and ``clk`` must run on until 3 ``clk`` cycles after the
``cfg_clk`` side has left reset, 2 to 3 ``cfg_clk`` edges after both pins are
high. At other times either clock may stop, and the block goes on when it
restarts. After ``rst_n`` the lanes are invalid until the first frame's
hold-off of 136 cycles has passed. Configuration packets start with bit 31
set, so a host that is not reset with the block resynchronizes at its next
header.

Test
====

Scan test uses ``test_mode`` = 1, which opens the clock gates and holds the
reset synchronizers released. There are 17 chains from ``scan_in[i]`` to
``scan_out[i]``, chains 0 to 15 on ``clk`` and chain 16 on ``cfg_clk``. Each
stage inverts, and the chain lengths and order of the final netlist are in
``scan_chains.txt`` in each views folder.
Shift is timed at 10 ns on both clocks, with 40% of the period outside the
block on the scan ports.

Spare cells
-----------

Every layout holds 65 groups of spare cells named ``spare_*`` (the
specification's Spare cells section), placed and fixed inside the core. They
have no port, so the abstract is unchanged by them: the LEF keeps its size,
pins and obstructions, and the timing views gain no arc. The spare flops lie
on the scan chains, so the chain lengths in ``scan_chains.txt`` grow by 67
flops over all 17 chains. A later fix that uses spares changes only metal and
via layers inside the block.

SYSREF modes fix
================

The base and late revisions also come with the SYSREF modes fix, which adds
``SYSREF_CTRL`` and ``STATUS.SYSREF_ARMED`` (Andernach-TPL interface, section
3.1). The fix changes only metal and via layers: every cell, its place and the
fill, and so every base layer, pin, the pin order and the outline, stay as in
release 1.4, as sign-off's ``frozen`` check holds. Each fixed revision's
abstract therefore equals its unfixed revision's, which ``make
sysref-lef-compare`` checks, and the top level places and routes either in
the same way. The speed grade keeps release 1.4's function.

Software tells the two silicon versions apart by a read of 0x0005, which is
answered UNMAPPED without the fix and OK with it. A host that never writes
``SYSREF_CTRL`` sees release 1.4's behaviour, since MODE resets to 0.

The clock tree is unchanged. The fix opens one spare clock gate, whose eight
flops join ``clk``'s sinks, and the clock-tree check judges them with the
rest. The fixed revisions also carry the reset order fix. The figures below
come from the sign-off runs ``andernach_tpl-base_sysref`` and
``andernach_tpl-eco_sysref`` in the release run of version 1.7 (run record
"Release 1.7") and, for the unfixed revisions, from the release run of
version 1.5 (run record "Release 1.5").

=================== =============== =============== ================ ================
Figure              Base            Base, fixed     Late             Late, fixed
=================== =============== =============== ================ ================
Setup at SS         +74.4 ps        +49.8 ps        +74.4 ps         +49.8 ps
Hold at FF          +9.3 ps         +9.3 ps         +9.3 ps          +9.2 ps
Power at TT         86.745 mW       86.808 mW       88.317 mW        88.380 mW
Static IR, VDD      1.32%           1.32%           1.47%            1.47%
Static IR, VSS      1.00%           1.00%           1.09%            1.09%
=================== =============== =============== ================ ================

The port budgets, the latency and the clock latency to balance to are those
of the unfixed revision. The fixed views stand in ``build/views/base_sysref``
and ``build/views/eco_sysref``.

Speed grade
===========

The 56 GS/s grade, ``grade56``, runs ``clk`` at 857.14 ps. Its views in
``build/views/grade56`` belong to that clock only, and the base views to
941.18 ps. The grade's abstract equals the base's in outline and in every
pin's name, direction, layer and rectangle (``make GRADE=grade56
lef-compare``: 1,380 pins and 1,424 pin rectangles, no difference), so either
places in the same spot with the same top-level routing. The late change
exists only for the base clock. From release 1.7 the grade has the reset order
of the fixed revisions (Andernach-TPL interface, section 5), made in metal on
its finished layout, so its pins and clock tree stay as before. The figures
below come from the grade's sign-off run ``andernach_tpl_grade56`` in the
release run of version 1.4, against the base's of the same run. The grade's
run in the release run of version 1.7 gave the same setup and hold slack,
power within 0.1 uW and the same IR drop.

The top level balances ``clk`` to the grade's own insertion delay, which is
within 3 ps of the base's.

=========== ======= =================== ===================
Clock       Corner  Base                56 GS/s grade
=========== ======= =================== ===================
``clk``     SS      225.9 ps            228.8 ps
``clk``     TT      177.5 ps            179.9 ps
``clk``     FF      152.6 ps            154.6 ps
``cfg_clk`` SS      101.3 ps            98.6 ps
=========== ======= =================== ===================

The port budgets are the base's shares of the shorter period. The table gives
the external delay and the worst setup slack inside the block at SS. The
time that the block itself takes at a port, counted from the mean clock
arrival and with the 28 ps of setup uncertainty left out, is the part of the
period that neither the budget nor the slack takes.

=================== ============== ============== ============ ============ ============ ============
Ports               Budget, base   Budget, grade  Slack, base  Slack, grade Inside, base Inside,
                                                                                         grade
=================== ============== ============== ============ ============ ============ ============
``slice_data``      42% (395.3 ps) 42% (360.0 ps) +290.1 ps    +259.0 ps    227.8 ps     210.1 ps
``sysref``          45% (423.5 ps) 45% (385.7 ps) +262.0 ps    +258.1 ps    227.7 ps     185.3 ps
``lane_*``          40% (376.5 ps) 40% (342.9 ps) +256.0 ps    +214.5 ps    280.7 ps     271.7 ps
=================== ============== ============== ============ ============ ============ ============

The worst lane port of the grade is ``lane_frame_count``, while in the base
it is ``lane_data``. ``lane_data`` keeps +254.6 ps in the grade, 231.6 ps
inside, 49 ps less than in the base. The register of ``lane_frame_count[3]``
is placed at x 123.1 um in the grade and at 226.5 um in the base, both by the
south edge, and its path to the east edge takes 271.7 ps inside against
169.5 ps in the base. The slice inputs take 18 ps less than in the base and
``sysref`` 42 ps less. Hold at FF is +5.3 ps at the slice inputs and +50.8 ps
or more at the lane outputs, with an external minimum delay of 0 as in the
base. The configuration and scan ports have the base's budgets on their own
clocks. The timing views of the grade were checked against flat timing as the
base's were: at most 0.82 ps optimistic (a slice hold at SS) and at most
1.03 ps pessimistic (a slice setup at SS).

The grade draws 95.2 mW at TT in the testbench's workload at its clock,
against 86.7 mW in the base, of which 39.8 mW is the 24 SRAMs at 1.65 mW each.
At 0.7 V that is 136 mA. Its static IR drop leaves the die less on VDD.

======= =================== =================== ================ ================
Rail    Base                56 GS/s grade       Left, base       Left, grade
======= =================== =================== ================ ================
VDD     1.32% (9.3 mV)      1.55% (10.8 mV)     1.18% (8.2 mV)   0.95% (6.7 mV)
VSS     1.00% (7.0 mV)      1.15% (8.0 mV)      1.50% (10.5 mV)  1.35% (9.5 mV)
======= =================== =================== ================ ================

The grade's worst VDD point is a clock leaf buffer beside the SRAM field, at x
23.76 and y 54.27 um. The reset minimum stays 16 ``cfg_clk`` cycles, which is
75 ``clk`` cycles of the grade.

Portrait derivative
===================

The portrait derivative, ``portrait``, is the block for a second die whose
converter channels stand side by side, each in a tall slot between its
converter core to the south and its SerDes to the north. It has the function
of the base revision with the SYSREF modes fix, runs ``clk`` at 941.18 ps,
and stands in an outline of 1 to 1.6, long north to south. Its abstract
differs from the base's in outline and pins, so it does not place in the
base's stead, and the top level of the second die is planned for it alone.
Its sign-off run is ``andernach_tpl_portrait``, and its views stand in
``build/views/portrait``, with the same files as every other folder.

Pin plan
--------

The die is 147.258 by 234.360 um, and the core stands 1.08 um inside it on
every side. The pins lie on the edges below, as the derivative's floorplan
places them. All positions are pin centres from the block's southwest corner.

========== ======================================================= ==========
Edge       Pins                                                    Layers
========== ======================================================= ==========
West       108 pins: ``rst_n`` at y 89.100 um, then scan, test,    M4, M6
           ``sysref`` and configuration up to y 148.496 um
East       none
North      597 lane pins from west to east, x 1.164 to 146.076 um  M5, M7
South      ``clk`` at x 2.064 um                                   M7
South      672 slice pins in slice order from west to east,        M5, M7
           x 4.188 to 129.040 um
========== ======================================================= ==========

The lane pins come in the base's order. The frame outputs
``lane_frame_count[0]`` to ``[7]`` and ``lane_frame_start`` come first, and
then each lane from 0 to 11 with its 48 data bits and its ``lane_valid``, each
lane in a twelfth of the core's width, lane 0 at the west. The slice pins of
each pair of SRAM columns lie over that pair, 168 pins in 32.0 um. On the west
edge ``rst_n`` comes first from the south, then each chain's ``scan_in`` and
``scan_out``, ``test_mode``, ``scan_en``, ``sysref``, ``cfg_clk``,
``cfg_rst_n``, the request stream and the response stream. ``pin_order.txt``
lists every pin with its edge, layer, position and order along the edge, as
for the other builds.

The rules of section Placing the block twice hold for the derivative as
well. A copy is placed in R0, with its origin at a multiple of 0.192 um in x
and y, and a routing blockage over it on M1 to M8, and on M9 beside the
straps, keeps top-level wires off the outline.

Supplies and timing
-------------------

The supply pins are 13 VDD and 13 VSS straps on M9, 0.8 um wide, running
north to south over the core's height (VDD from y 1.071 to 233.289 um). They
stand in pairs with VSS 2.0 um east of VDD, VDD at x 3.860 to 134.300 um: one
pair over each SRAM column, one in each slice channel and one east of the
SRAM field. The die must feed them from above along their 232 um length, as
it feeds the base's along theirs. The block's static IR drop is held to the
same 2.5% on each rail, with ideal supplies along the straps.

The port budgets are the base's shares of the same period. The top level
balances ``clk`` and ``cfg_clk`` to the derivative's own mean insertion
delays, which its sign-off run gives in ``reports/signoff_excerpt.txt`` of its
views folder, and not to the base's. Its 69 spare groups hold 71 spare flops
on the scan chains, and ``scan_chains.txt`` gives the chains of its final
netlist.

The derivative carries ``SYSREF_CTRL`` and ``STATUS.SYSREF_ARMED`` as
ordinary logic, with the fixed base revision's register map, latencies and
resets. Software reads 0x0005 on it as on the fixed revisions, and the read is
answered OK.
