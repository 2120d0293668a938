==============================================================================
Release 1.3
==============================================================================

Release 1.3 adds the 56 GS/s speed grade (run record Speed grade 1) to the
base revision and the late change of release 1.2. A fresh clone of commit
``174ed8d``, with an empty build folder, ran ``make THREADS=8 signoff
SIGNOFF_FLAGS=--release``. It rebuilt the base and the late change from the
RTL to GDS, signed both off at the release bars, ran the project's checks on
both and built their views in 168 minutes, and then went on to the grade.

The grade's part of that run failed. Its sign-off found setup at SS 20.7 ps
short (``u_config.shadow_length_q[1]`` to ``u_frame_timer.left_q[13]``, five
ends), and ``record`` failed on the same figure. Its cell area (10,761 um2),
wire length and hold were the base's: the grade's layout had been made from
the base netlist under the base constraints. ``make signoff`` calls make
again for the grade, the first make exports the flow's ``FLOW_NETLIST`` and
``FLOW_SDC``, and the flow's defaults for both yield to the environment. The
runs of the grade made by hand before the release (run g56-r1) called make
for the grade alone and were not affected. Neither the equivalence proof nor
LVS could see the mix-up, since the base netlist implements the same RTL
and the GDS matched its own DEF. The failed run is worth one figure: the
base layout at 857.14 ps misses by 20.7 ps, which the plan's review had put
at 21 ps. The run was stopped in the grade's checks.

Commit ``bce1c9c`` sets both variables in the Makefile from each build's own
synthesis and constraints, and changes nothing for the base or the late
change. In the same clone, updated to that commit, ``make THREADS=8
GRADE=grade56 signoff-grade SIGNOFF_FLAGS=--release`` then rebuilt the
grade's layout and ran its early check, its whole sign-off at the release
bars, the proof of its routed netlist, the project's checks, its views and
the comparison of its abstract with the base views built earlier in the
same clone, in 61 minutes, and passed every step: SIGNOFF PASS at the
release bars, ``record`` within 2% of the grade's row. Its layout and GDS came
out byte for byte those of run g56-r1.

No run used ``--record``, so ``record`` compared each run with
``runs/signoff.csv``. ``lock`` was not applicable in the clone's location,
as in the earlier releases; the limits files equal the locked ones.

Verdicts
========

::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS andernach_tpl-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2474 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS andernach_tpl-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
    FAIL  slack        41 of 42 items passed, 1401 s
    FAIL  record       18 of 19 items passed, 0 s
    SIGNOFF FAIL andernach_tpl_grade56 (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The last three lines are the grade's first run, on the base layout. The
grade's run after the fix printed::

    PASS  slack        42 of 42 items passed, 969 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS andernach_tpl_grade56: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's checks printed, in part, for the base, the late change and
the grade after the fix::

    clock-tree: PASS worst insertion 243.1 ps (SS clk), worst skew 32.2 ps (SS clk), limits 350 and 80 ps, in build/flow/final.def
    vt-share: PASS SLVT 643 of 71732 standard cells (0.90%), limit 35%, in build/flow/final.def
    eco-check: 0 cells added, 0 moved, 0 resized, 0 removed
    clock-tree: PASS worst insertion 243.2 ps (SS clk), worst skew 32.2 ps (SS clk), limits 350 and 80 ps, in build/eco/final.def
    hand-off: base views of run andernach_tpl-base (PASS), 14 reports, 36 port groups
    hand-off: eco views of run andernach_tpl-eco (PASS), 14 reports, 36 port groups
    delay-cells: PASS 3787 delay cells in build/flow/final.v
    delay-cells: PASS 3787 delay cells in build/eco/final.v
    clock-tree: PASS worst insertion 245.8 ps (SS clk), worst skew 32.0 ps (SS clk), limits 350 and 80 ps, in build/grade56/flow/final.def
    vt-share: PASS SLVT 592 of 71528 standard cells (0.83%), limit 35%, in build/grade56/flow/final.def
    hand-off: grade56 views of run andernach_tpl_grade56 (PASS), 14 reports, 36 port groups
    lef-compare: PASS 0 differences
    lef-compare cases: 8 caught, 0 missed
    delay-cells: PASS 3501 delay cells in build/grade56/flow/final.v

Scan shift and the four-state reset check passed on all three final
netlists, and the equivalence checker proved the late change's and the
grade's routed netlists equal to the RTL (EQUIVALENT, exit 0). The base and late sign-off figures equal release 1.2's.

Speed grade against the base
============================

Both columns come from this release run; the grade's equal run g56-r1's. Slack
at SS for setup and at FF for hold; power at TT in the bench's
sustained workload at each build's clock; insertion and skew of ``clk`` at SS
by the project's clock script; delay cells by the group of their sink from
``scripts/delay_cells.py``.

================================= =============== ===============
Figure                            Base            56 GS/s grade
================================= =============== ===============
``clk`` period                    941.18 ps       857.14 ps
Setup at SS                       +63.3 ps        +74.9 ps
Hold at FF                        +11.0 ps        +9.1 ps
Insertion, skew (own script)      243.1, 32.2 ps  245.8, 32.0 ps
Mean clock arrival at SS          212.9 ps        218.5 ps
SLVT share                        0.90%           0.83%
Synthesized cells                 57,183          56,678
Placed cells                      71,732          71,528
Cell area                         10,761 um2      10,785 um2
Delay cells, SRAM write data      2,381           2,100
Delay cells, SRAM address, enable 340             341
Delay cells, register D           859             893
Delay cells, scan SI              139             124
Delay cells, other logic          68              43
Delay cells in all                3,787           3,501
Power                             86.77 mW        95.35 mW
Power, internal                   29.22 mW        32.16 mW
Power, switching                  21.52 mW        23.56 mW
Power, leakage                    32.8 uW         34.2 uW
Power, 24 SRAMs                   36.22 mW        39.83 mW
Static IR drop, VDD               1.35%           1.96%
Static IR drop, VSS               1.16%           1.47%
Wire length                       705,010 um      712,138 um
Die area                          34,454 um2      34,454 um2
================================= =============== ===============

The grade's abstract equals the base's in outline and every pin
(``lef-compare``), and its routed netlist was proved equal to the frozen RTL.
Its power rises by 9.9% at a clock 9.8% faster: 3.6 of the 8.6 mW are the
SRAMs, whose figure the limits scale with the clock, and the rest is the
cells' internal and switching power. Its VDD drop is 0.6 points above the base's at a clock leaf
buffer beside the SRAM field; that was not looked into further.

Open and not checked
====================

All three builds are signed off, but not in one uninterrupted run: the
grade's part was run again after the fix above, in the same clone. No check
of the project ties a grade's layout to its own netlist; only the grade's
timing showed the mix-up. Control mutant 97 still counts as a survivor in sign-off and is
proved equal after a reset on a unit only. SRAM timing, power and IR figures
rest on a typical-only view. DRC ran on sign-off's sample of windows. No top
level was timed against the views of either clock.
