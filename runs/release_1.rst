==============================================================================
Release 1.0
==============================================================================

Release 1.0 is commit ``2c3b2d3``. A fresh clone of that commit, with an
empty build folder, ran ``make THREADS=8 signoff SIGNOFF_FLAGS=--release``
in 70 minutes. It synthesized the RTL, built the base layout to GDS, ran the
whole sign-off of the base with the release bars and the project's own
checks, ran the late change on the routed base with its equivalence proof
and frozen check, ran the whole sign-off of the late change with the release
bars and the project's checks, and built both view folders. No run used
``--record``, so the ``record`` check compared each run with
``runs/signoff.csv``.

Verdicts
========

These lines are taken from the run's output.

::

    SIGNOFF PASS andernach_tpl-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  faults       0 of 1 items passed, 1095 s
            fail eco_base_budgets: no item of sdc went from pass to fail [open: tool: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL andernach_tpl-eco (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The base revision passed every check at the release bars. The late change
passed every check but ``faults``, whose one item is the planted fault of
``runs/faults_1.rst``. That item is listed in ``signoff/pending`` as a fault
of the sign-off command. Outside a release the run would end as SIGNOFF OPEN,
but the release bars allow no open item, so the verdict is FAIL. ``make
signoff`` went on to the late change's own checks and the views, and then
failed on that verdict, as it is written to.

The project's own checks passed on both revisions.

::

    scan-shift: PASS 17 chains, 13893 stages, 1110 scan_out bits and 444576 stage values as shifted in
    xcheck: PASS netlist, outputs known after reset, lanes valid 145 cycles after release, ...
    clock-tree: PASS worst insertion 242.3 ps (SS clk), worst skew 32.7 ps (SS clk), limits 350 and 80 ps
    vt-share: PASS SLVT 644 of 73726 standard cells (0.87%), limit 35%
    eco-check: 0 cells added, 0 moved, 0 resized, 0 removed
    port-budgets: ... 672 inputs slice_data* at 50% or more, lowest 0.4706 ns
    port-budgets: ... 597 outputs lane_* at 48% or more, lowest 0.4518 ns

The equivalence checker proved the late change's final netlist equal to the
RTL (EQUIVALENT, exit 0), and both view folders were complete.

Figures
=======

The table compares the release run with the figures in ``runs/signoff.csv``,
which the earlier recorded runs wrote. Figures that the record holds are
within its 2% everywhere.

================================= =============== =============== =============== ===============
Figure                            Base, recorded  Base, 1.0       Late, recorded  Late, 1.0
================================= =============== =============== =============== ===============
Setup at SS                       +71.7 ps        +71.7 ps        +71.7 ps        +71.7 ps
Hold at FF                        +8.7 ps         +11.1 ps        +7.2 ps         +9.3 ps
Clock latency, skew               -               212.7, 23.7 ps  -               213.4, 23.7 ps
Port-register skew                -               11.1 ps         -               13.6 ps
Power                             86.9 mW         86.9 mW         88.5 mW         88.5 mW
Static IR drop, VDD               -               1.35%           -               1.49%
Cell area                         10,870 um2      10,871 um2      10,870 um2      10,871 um2
Die area (goal 34,800 um2)        34,454 um2      34,454 um2      34,454 um2      34,454 um2
Wire length                       704,010 um      704,013 um      776,064 um      776,067 um
Mutants, all and control          -               100%, 95%       -               100%, 95%
Instances added or moved          -               -               0               0
DRC, router violations            -               0, 0            -               0, 0
================================= =============== =============== =============== ===============

Hold rose by 2.4 ps in the base and 2.1 ps in the late change, from the 13
delay cells that the hold repair on the extracted wires adds
(``runs/hold_1.rst``). Nothing else moved by more than rounding.

Open and not checked
====================

The one open item is the late change's fault above. Control mutant 97 still
counts as a survivor in sign-off, and is proved equal to the RTL after a
reset on a unit of the configuration block only (``runs/mutants_1.rst``).
SRAM timing, power and IR figures rest on a typical-only view and are
estimates. DRC ran on sign-off's sample of windows. No flat timing of a top
level against the views was run.

Closure of the signed-off layouts
=================================

The table gives where each point raised on the signed-off layouts of the
earlier runs is recorded, with its figures before and after.

====================================== ============================ ==========================================
Point                                  Record                       Before, after
====================================== ============================ ==========================================
Die area as a locked goal              this record                  no goal, 34,454 of 34,800 um2 on both
Late port budgets in sign-off          ``faults_1.rst``             unchecked, fault missed (open, tool)
Control mutant survivors               ``mutants_1.rst``            3 survivors, 2 caught and 1 proved on a unit
Hold of the flow against sign-off      ``hold_1.rst``               3 to 5 ps apart, 1.0 ps apart
Zero-power SRAM view in a script       ``scripts/zero_power.py``    same copy byte for byte, check seen to fail
====================================== ============================ ==========================================
