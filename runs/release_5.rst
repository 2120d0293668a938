==============================================================================
Release 1.4
==============================================================================

Release 1.4 puts spare cells in every layout (run record Spare cells 1) and
closes the base revision, the late change and the 56 GS/s grade again with
them. A fresh clone of commit ``e901367``, with an empty build folder, ran
``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` once, from 15:18 to
19:04 UTC (225 minutes), and exited with status 0. It built the
base from the RTL to GDS, signed it off, ran the project's checks and the
layout-input check, made the late change on the routed base, signed it off
and checked it, built both views folders, counted the delay cells, and then
built, signed off, proved and checked the grade and compared its abstract
with the base's. Nothing was rerun or resumed.

No run used ``--record``, so ``record`` compared each run with
``runs/signoff.csv``, whose rows come from the runs with spare cells made
before the release on the same layouts. ``lock`` was not applicable in the
clone's location, as in the earlier releases; the limits files equal the
locked ones. Every sign-off figure of the three runs equals that of the
earlier runs of the same layouts, apart from the simulator's run time, and
their inputs have the same hashes. The layout pictures in this folder were
drawn from this run's placed, routed and late-change layouts.

Verdicts
========

::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS andernach_tpl-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2361 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS andernach_tpl-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS andernach_tpl_grade56: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's checks printed, in part, for the base, the late change and
the grade::

    clock-tree: PASS worst insertion 261.3 ps (SS clk), worst skew 37.2 ps (SS clk), limits 350 and 80 ps, in build/flow/final.def
    vt-share: PASS SLVT 710 of 73176 standard cells (0.97%), limit 35%, in build/flow/final.def
    check-spares: reach: PASS 72319 function cells, reach 24.5 um, farthest 22.7 um from a aoi22
    check-spares: PASS 6 items, 65 groups, 11.8 s
    layout-inputs: 57024 of 57207 netlist instances in the layout (99.68%), limit 98%
    layout-inputs: PASS
    eco-check: 1 cells added, 0 moved, 0 resized, 0 removed
    eco-check: added hold17616 BUFx2_ASAP7_75t_R
    clock-tree: PASS worst insertion 261.3 ps (SS clk), worst skew 37.1 ps (SS clk), limits 350 and 80 ps, in build/eco/final.def
    check-spares: PASS 6 items, 65 groups, 12.6 s
    hand-off: base views of run andernach_tpl-base (PASS), 14 reports, 36 port groups
    hand-off: eco views of run andernach_tpl-eco (PASS), 14 reports, 36 port groups
    delay-cells: PASS 3820 delay cells in build/flow/final.v
    delay-cells: PASS 3820 delay cells in build/eco/final.v
    clock-tree: PASS worst insertion 254.8 ps (SS clk), worst skew 27.1 ps (SS clk), limits 350 and 80 ps, in build/grade56/flow/final.def
    vt-share: PASS SLVT 612 of 72130 standard cells (0.85%), limit 35%, in build/grade56/flow/final.def
    check-spares: PASS 6 items, 65 groups, 7.9 s
    layout-inputs: PASS
    layout-inputs cases: 9 caught, 0 missed
    hand-off: grade56 views of run andernach_tpl_grade56 (PASS), 14 reports, 36 port groups
    lef-compare: PASS 0 differences
    lef-compare cases: 8 caught, 0 missed
    delay-cells: PASS 3383 delay cells in build/grade56/flow/final.v

Scan shift and the four-state reset check passed on all three final
netlists, and the equivalence checker proved the late change's and the
grade's routed netlists equal to the RTL (EQUIVALENT, exit 0).

Before and after the spares
===========================

The table compares the release runs of version 1.3 (``release_4.rst``) and
1.4. Slack is at SS for setup and at FF for hold; power at TT in the bench's
sustained workload; IR drop static, per rail; overflow the global router's
count of gcell edges over their reserve, every one with free tracks; delay
cells from ``scripts/delay_cells.py``.

============================ ============ ============ ============ ============
Figure                       Base, 1.3    Base, 1.4    Grade, 1.3   Grade, 1.4
============================ ============ ============ ============ ============
Setup at SS                  +63.3 ps     +74.4 ps     +74.9 ps     +65.2 ps
Hold at FF                   +11.0 ps     +9.3 ps      +9.1 ps      +5.3 ps
Power                        86.77 mW     86.74 mW     95.35 mW     95.20 mW
Cell area                    10,761 um2   10,867 um2   10,785 um2   10,814 um2
Placed cells                 71,732       73,176       71,528       72,130
Wire length                  705,010 um   715,299 um   712,138 um   720,708 um
Overflow, global route       4            4            1            14
IR drop, VDD                 1.35%        1.32%        1.96%        1.55%
IR drop, VSS                 1.16%        1.00%        1.47%        1.15%
Delay cells                  3,787        3,820        3,501        3,383
Clock insertion, skew (SS)   243.1, 32.2  261.3, 37.2  245.8, 32.0  254.8, 27.1
Spare cells, um2             none         857, 98.1    none         857, 98.1
============================ ============ ============ ============ ============

The late change of release 1.4 added one cell (a hold buffer) and moved none
of the 1,500 allowed, with the clock tree and every flop frozen; its setup is
+74.4 ps, hold +9.3 ps at FF, power 88.32 mW (goal 88.4 mW) and VDD drop
1.47%.

The base gained 106 um2 of cell area, 98.1 of it the spares, and 1,444
placed cells, 857 of them spares; its setup rose by 11.1 ps and its hold at
FF fell by 1.7 ps, both within what a rebuilt placement moves. Its power fell
by 0.03 mW, and the spares' own share in the run's instance table is 3.4 uW,
3.3 uW of it in the nine spare clock gates on ``clk``, whose clock pins
toggle while their outputs stay low. The worst VDD node moved to the east edge of the core, at a
lane register (230.99, 97.47 um).

The grade's VDD drop fell from 1.96% to 1.55%, now 0.23 points above the
base's instead of 0.6, after the SRAM clock buffers were placed at the middle
of their channel's strap pair (``spares_1.rst``, The grade's VDD drop). Its
worst node is now a clock leaf buffer at the east end of the first slice
channel (23.76, 54.27 um), which was not looked into further. The grade's setup fell by 9.7 ps and its hold at FF by 3.8 ps, to
5.3 ps. Its global route left 14 gcell edges over their reserve, against 1 in
release 1.3, all with free tracks, and detailed routing ended with no
violation.

The scan hops on bare flop outputs were measured again on the layout with
spares and not mended, for the reasons in ``spares_1.rst``.

Open and not checked
====================

Hold at FF is below the flow's 12 ps aim in every build: 9.3 ps in the
base and the late change, 5.3 ps in the grade. The scan hops cost 7.9 ps of
setup. The base's cell area lies 2.7 um2 under its goal and the late change's
power 0.08 mW under its goal, so a later fix must be built from the spares.
No fix has used the spares yet, so their drive and reach are checked against
the plan only. Control mutant 97 still counts as a survivor in sign-off and is
proved equal after a reset on a unit only. SRAM timing, power and IR figures
rest on a typical-only view. DRC ran on sign-off's sample of windows. No top
level was timed against the views of either clock.
