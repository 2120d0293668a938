==============================================================================
Release 1.7
==============================================================================

Release 1.7 signs off the four builds that carry the mended reset order fix
(run record "Reset order 2"): the fixed base, the fixed late change, the
portrait derivative and the 56 GS/s speed grade. A fresh clone of commit
``281e050``, with an empty build folder, placed where sign-off finds the
project's locked limits, ran ``make THREADS=8 SIDE_THREADS=6
signoff-fixed-builds SIGNOFF_FLAGS=--release`` once, from 02:09 to 04:24 UTC
(135 minutes), and exited with status 0. Nothing was rerun or
resumed.

The run laid out every build from the RTL (base, late change, grade and
derivative, the last two with their fix stage) and made both fixes on the
routed base and late change in 15 minutes, then held the base and the late
change, the grade's netlist and its finished layout before the fix, and the
derivative's netlist to their releases' hashes::

    released-hashes: PASS 11 files as released

Two lanes then ran side by side (``build/signoff/lanes/``): at eight threads
the reset order check, the sign-off of the fixed base, its checks, the
sign-off of the fixed late change, its checks, the delay cells of both and
the views of both; at six threads the derivative's part (floorplan check,
early check, sign-off, proof, checks, layout inputs, views, delay cells) and
then the grade's (its fixed RTL's synthesis, the reset order check on its
copy, early check, sign-off, proof, checks, layout inputs and their cases,
views, delay cells). The second lane ended at 03:46, the first at 04:24.

The machine's memory in use, sampled every 15 s, reached 48.0 GB of 48.3 GB
in one sample at 03:31, with the grade's sign-off and the fixed late change's
fault runs side by side, and stayed under 44 GB otherwise. Nothing was
killed, but the lanes have no memory margin left with the grade in the
second lane. No run used ``--record``; ``record`` compared each run with
``runs/signoff.csv``, whose rows for these builds come from the ``--record``
runs in the project's checkout (run record "Reset order 2"). The layouts of
this run have the same SHA-256 as those of the checkout (netlists, DEF and
GDS of all four), which ``flow/released/release_1.7.sha256`` now holds.

Verdicts
========

::

    SIGNOFF PASS andernach_tpl-base_sysref: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS andernach_tpl-eco_sysref: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PARTIAL andernach_tpl_portrait (not signed off): 4 passed; open: exceptions; not run: ...
    SIGNOFF PASS andernach_tpl_portrait: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL andernach_tpl_grade56 (not signed off): 4 passed; open: exceptions; not run: ...
    SIGNOFF PASS andernach_tpl_grade56: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock``, ``frozen``, ``goals`` and ``record`` passed in every whole run. The
late change's planted fault (the base budgets back in its SDC) was caught by
``sdc`` in the fixed late change's run. The early checks of the derivative
and the grade gave SIGNOFF PARTIAL with their pending early rows for the reset
order crossing, which has no path before the fix.

The project's checks printed, in part::

    reset-order: PASS, build/sysref/src at clk 0.94117 ns: 8 falls of rst_n alone with 16 words taken after them and none in reset, 42 writes cut by cfg_rst_n alone (28 applied whole, 14 not at all, 12 of them 4 or more cycles after their last word), 13659 engine output changes on clk edges alone, and on the skewed copy 42 writes (28 whole, 14 not at all)
    reset-order: PASS, build/reset/src at clk 0.85714 ns: ... 42 writes cut by cfg_rst_n alone (28 applied whole, 14 not at all, 14 of them 4 or more cycles after their last word), 13671 engine output changes on clk edges alone, ...
    clock-tree: PASS worst insertion 261.3 ps (SS clk), worst skew 37.2 ps (SS clk), limits 350 and 80 ps, in build/sysref/base/final.def, gates opened by build/sysref/base/used_spares.txt
    vt-share: PASS SLVT 710 of 73176 standard cells (0.97%), limit 35%, in build/sysref/base/final.def
    [eqcheck] Verdict: EQUIVALENT (exit 0) ... (the derivative's routed netlist against the RTL with both fixes)
    clock-tree: PASS worst insertion 268.8 ps (SS clk), worst skew 31.9 ps (SS clk), limits 350 and 80 ps, in build/portrait/flow/final.def
    hand-off: portrait views of run andernach_tpl_portrait (PASS), 14 reports, 36 port groups
    delay-cells: PASS 3965 delay cells in build/portrait/flow/final.v
    [eqcheck] Verdict: EQUIVALENT (exit 0) ... (the grade's routed netlist against the frozen RTL with the reset order fix)
    clock-tree: PASS worst insertion 254.8 ps (SS clk), worst skew 27.1 ps (SS clk), limits 350 and 80 ps, in build/grade56/flow/final.def
    layout-inputs cases: 9 caught, 0 missed
    check-spares: used: PASS 98 spares in build/sysref/base/used_spares.txt: 91 logic, 6 flop, 1 open
    check-spares: used: PASS 98 spares in build/sysref/eco/used_spares.txt: 91 logic, 6 flop, 1 open
    clock-tree: PASS worst insertion 261.4 ps (SS clk), worst skew 37.2 ps (SS clk), limits 350 and 80 ps, in build/sysref/eco/final.def, gates opened by build/sysref/eco/used_spares.txt
    delay-cells: PASS 3820 delay cells in build/sysref/base/final.v
    delay-cells: PASS 3820 delay cells in build/sysref/eco/final.v
    hand-off: base_sysref views of run andernach_tpl-base_sysref (PASS), 14 reports, 36 port groups
    hand-off: eco_sysref views of run andernach_tpl-eco_sysref (PASS), 14 reports, 36 port groups
    check-spares: used: PASS 1 spares in build/grade56/flow/used_spares.txt: 1 logic, 0 flop, 0 open
    hand-off: grade56 views of run andernach_tpl_grade56 (PASS), 14 reports, 36 port groups
    delay-cells: PASS 3383 delay cells in build/grade56/flow/final.v

Scan shift through 17 chains and the four-state reset check passed on all
four final netlists, with the patched RTL and testbench of each.

The builds without the fix
==========================

The base and the late change were laid out again and have release 1.5's
hashes, so their release 1.5 sign-off stands (run record "Release 1.5"). This
run did not sign them off again, built none of their views and compared no
abstract with theirs or the grade's with the base's; sign-off's ``frozen``
check held the pins, pin order and outline of the four fixed builds to their
starts instead. ``make signoff`` does all of that in one run and was not run.

Figures
=======

The table gives the four builds of this run, setup at SS and hold at FF over
every mode, power at TT in the bench's sustained workload, IR drop static per
rail.

=========================== ============ ============ ============ ============
Figure                      Base, fixed  Late, fixed  Portrait     Grade
=========================== ============ ============ ============ ============
Setup at SS                 +49.8 ps     +49.8 ps     +88.4 ps     +65.2 ps
Hold at FF                  +9.3 ps      +9.2 ps      +10.0 ps     +5.3 ps
Power at TT                 86.808 mW    88.380 mW    87.264 mW    95.196 mW
Clock power                 10.352 mW    10.382 mW    10.445 mW    11.080 mW
Static IR, VDD and VSS      1.32, 1.00%  1.47, 1.09%  1.82, 1.93%  1.55, 1.15%
Nets rerouted (``frozen``)  166          168          8            7
Wire length                 718,048 um   790,789 um   711,460 um   720,757 um
Cells added, moved, resized 0, 0, 0      0, 0, 0      0, 0, 0      0, 0, 0
Router and DRC violations   0, 0         0, 0         0, 0         0, 0
=========================== ============ ============ ============ ============

Against release 1.6 the fixed base gained 0.1 ps of setup and the same hold,
power and IR drop, with 9 um more wire, and the fixed late change kept its
figures within 0.1 ps and 1 uW, with 18 um less wire and 168 nets rerouted
against its start where release 1.6 counted 216 (the cause was not looked into); the derivative's figures are release
1.6's within 0.01 ps and 2 um of wire. The grade's equal release 1.5's but
for 0.1 uW of power and 49 um of wire.

Open and not checked
====================

The memory peak leaves no margin: a later release with the grade in the
second lane should run it at fewer threads or after the derivative's part
has freed its memory. The late change with both fixes is 20 uW under its
88.4 mW power goal. Hold at FF stays below the flow's 12 ps aim in every
build. The reset order defects are seen only by the project's wrapper check
on the RTL and a copy with one skew; the bench's port tests pass on every
order. No abstract was compared in this run. SRAM timing, power and IR
figures rest on a typical-only view. DRC ran on sign-off's sample of
windows. No top level was timed against the views.
