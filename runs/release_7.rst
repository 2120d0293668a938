==============================================================================
Release 1.6
==============================================================================

Release 1.6 signs off the three builds that carry the reset order fix: the
fixed base, the fixed late change and the portrait derivative. A fresh clone
of commit ``356e9f1``, with an empty build folder, placed where sign-off finds
the project's locked limits, ran ``make THREADS=8 SIDE_THREADS=6
signoff-fixed-builds SIGNOFF_FLAGS=--release`` once, from 22:16 to 00:01
UTC (104 minutes), and exited with status 0. Nothing was
rerun or resumed.

The run laid out every build from the RTL (base, late change, grade, the
derivative with its fix stage) and made both fixes on the routed base and
late change in 16 minutes, then held the base, the late change and the grade
to release 1.5's hashes::

    released-hashes: PASS 11 files as released

Two lanes then ran side by side (``build/signoff/lanes/``): at eight threads
the reset order check, the sign-off of the fixed base, its checks, the
sign-off of the fixed late change, its checks, the delay cells of both and
the views of both; at six threads the derivative's floorplan check, early
check, sign-off, proof, checks, layout inputs, views and delay cells. The
derivative's lane ended at 23:09, the fixed lane at 00:01.

The machine's memory in use peaked at 41.6 GB (sampled every 15 s), 22
minutes in, with both lanes in their sign-off runs. No run used
``--record``; ``record`` compared each run with ``runs/signoff.csv``, whose
rows for these builds come from the ``--record`` runs in the project's
checkout (run record "Reset order 1"). The layouts of this run have the same
SHA-256 as those runs' (netlists, DEF and GDS of all three), which
``flow/released/release_1.6.sha256`` now holds.

Verdicts
========

::

    SIGNOFF PARTIAL andernach_tpl_portrait (not signed off): 4 passed; open: exceptions; not run: ...
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 373 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS andernach_tpl_portrait: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 317 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS andernach_tpl-base_sysref: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 307 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2428 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS andernach_tpl-eco_sysref: 31 passed; not applicable: antenna, rebuilt, levels

``lock`` passed in every run. The late change's planted fault (the base
budgets back in its SDC) was caught by ``sdc`` in the fixed late change's
run. The derivative's early check gave SIGNOFF PARTIAL with the pending early
row for the reset order crossing, which has no path before the fix.

The project's checks printed, in part::

    reset-order: PASS, 8 falls of rst_n alone, 16 words taken on cfg_in after a fall, none with the engine in reset
    clock-tree: PASS worst insertion 261.3 ps (SS clk), worst skew 37.2 ps (SS clk), limits 350 and 80 ps, in build/sysref/base/final.def, gates opened by build/sysref/base/used_spares.txt
    check-spares: used: PASS 98 spares in build/sysref/base/used_spares.txt: 91 logic, 6 flop, 1 open
    clock-tree: PASS worst insertion 261.3 ps (SS clk), worst skew 37.2 ps (SS clk), limits 350 and 80 ps, in build/sysref/eco/final.def, gates opened by build/sysref/eco/used_spares.txt
    check-spares: used: PASS 98 spares in build/sysref/eco/used_spares.txt: 91 logic, 6 flop, 1 open
    delay-cells: PASS 3820 delay cells in build/sysref/base/final.v
    delay-cells: PASS 3820 delay cells in build/sysref/eco/final.v
    hand-off: base_sysref views of run andernach_tpl-base_sysref (PASS), 14 reports, 36 port groups
    hand-off: eco_sysref views of run andernach_tpl-eco_sysref (PASS), 14 reports, 36 port groups
    [eqcheck] Verdict: EQUIVALENT (exit 0) ... (the derivative's routed netlist against the RTL with both fixes)
    clock-tree: PASS worst insertion 268.8 ps (SS clk), worst skew 31.9 ps (SS clk), limits 350 and 80 ps, in build/portrait/flow/final.def
    check-spares: used: PASS 1 spares in build/portrait/flow/used_spares.txt: 1 logic, 0 flop, 0 open
    layout-inputs: PASS
    hand-off: portrait views of run andernach_tpl_portrait (PASS), 14 reports, 36 port groups
    delay-cells: PASS 3965 delay cells in build/portrait/flow/final.v

Scan shift through 17 chains and the four-state reset check passed on all
three final netlists, with the patched RTL and testbench.

The builds without the fix
==========================

The base, the late change and the grade were laid out again and have release
1.5's hashes, so their release 1.5 sign-off stands (run record "Release
1.5"). This run did not sign them off again, built none of their views and
compared no fixed abstract with theirs; sign-off's ``frozen`` check held the
fixed revisions' pins, pin order and outline to the released layouts
instead. ``make signoff`` does all of that in one run and was not run.

Figures
=======

The table gives the three builds of this run, setup at SS and hold at FF
over every mode, power at TT in the bench's sustained workload, IR drop
static per rail.

=========================== ============ ============ ============
Figure                      Base, fixed  Late, fixed  Portrait
=========================== ============ ============ ============
Setup at SS                 +49.7 ps     +49.8 ps     +88.4 ps
Hold at FF                  +9.3 ps      +9.2 ps      +10.0 ps
Power at TT                 86.808 mW    88.380 mW    87.264 mW
Clock power                 10.352 mW    10.382 mW    10.445 mW
Static IR, VDD and VSS      1.32, 1.00%  1.47, 1.09%  1.82, 1.93%
Nets rerouted (``frozen``)  166          216          7
Wire length                 718,039 um   790,807 um   711,462 um
Cells added, moved, resized 0, 0, 0      0, 0, 0      0, 0, 0
Router and DRC violations   0, 0         0, 0         0, 0
=========================== ============ ============ ============

Against release 1.5 the fixed revisions lost 0.2 ps of setup each and the
fixed late change 0.03 ps of hold at FF, and they draw 1 and 2 uW more. The
derivative's figures are those of its sign-off in the project's checkout
before the fix (run record "Portrait 2") within 0.01 ps and 1 uW.

Open and not checked
====================

The late change with both fixes is 20 uW under its 88.4 mW power goal, so a
later fix cannot open another spare clock gate. Hold at FF stays below the
flow's 12 ps aim in every build. The reset order defect is seen only by the
project's wrapper check on the RTL; the bench's port test passes on both
orders. The abstracts of the fixed revisions were not compared with the
unfixed ones in this run. SRAM timing, power and IR figures rest on a
typical-only view. DRC ran on sign-off's sample of windows. No top level was
timed against the views.
