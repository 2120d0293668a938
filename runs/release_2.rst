==============================================================================
Release 1.1
==============================================================================

Release 1.1 is commit ``055d827``. A fresh clone of that commit, with an
empty build folder, ran ``make THREADS=8 signoff SIGNOFF_FLAGS=--release``
in 89 minutes (5,361 s). It synthesized the RTL, built the base layout to GDS,
ran the whole sign-off of the base with the release bars and the project's
own checks, ran the late change with its equivalence proof and frozen check,
ran the whole sign-off of the late change with the release bars and the
project's checks, built both view folders with their resolved constraints
and the comparison of the timing views with flat timing, ran the views'
planted cases and counted the delay cells. No run used ``--record``, so the
``record`` check compared each run with ``runs/signoff.csv``. The clone stood
outside the project's usual place, where sign-off found no locked limits to
compare, so ``lock`` was not applicable; the limits file is the locked one,
which the earlier runs compared.

Changes since release 1.0
=========================

- The late revision's functional mode is ``func_eco``, and its own port
  budgets (50% on the slice inputs, 48% on the lane outputs) bind there
  (``runs/faults_1.rst``, run F3). The planted fault that puts the base
  budgets back is caught by ``sdc``; ``signoff/pending`` is empty, and the
  stand-in port-budget check is gone.
- Each view folder holds the constraints of each mode and corner resolved to
  numbers, written with the parasitics that sign-off extracted, and the
  timing views are held against flat timing (``runs/views_1.rst``).
- ``make delay-cells`` counts the final netlists' delay cells by sink.

Verdicts
========

These lines are taken from the run's output.

::

    SIGNOFF PASS andernach_tpl-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  sdc          21 of 21 items passed, 1426 s
    PASS  faults       1 of 1 items passed, 1196 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS andernach_tpl-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

In the late revision's fault copy, ``sdc`` failed on the two items that the
late budgets bind::

    fail input_delay/func_eco: slice_data[0], slice_data[100], slice_data[101] and 669 more:
         [0, 0.3953] ns against the mean clock arrival at SS (min at most 0, max at least 0.470585)
    fail output_delay/func_eco: lane_data[0], lane_data[100], lane_data[101] and 594 more:
         [0, 0.3765] ns against the mean clock arrival at SS (min at most 0, max at least 0.451762)

The project's own checks passed on both revisions; the lines are the base's,
and the late revision's are the same but for the eco check.

::

    scan-shift: PASS 17 chains, 13893 stages, 1110 scan_out bits and 444576 stage values as shifted in
    xcheck: PASS netlist, outputs known after reset, lanes valid 145 cycles after release, ...
    clock-tree: PASS worst insertion 242.3 ps (SS clk), worst skew 32.7 ps (SS clk), limits 350 and 80 ps
    vt-share: PASS SLVT 644 of 73726 standard cells (0.87%), limit 35%
    eco-check: 0 cells added, 0 moved, 0 resized, 0 removed
    delay-cells: PASS 5425 delay cells in build/flow/final.v
    delay-cells: PASS 5425 delay cells in build/eco/final.v

The equivalence checker proved the late change's final netlist equal to the
RTL (EQUIVALENT, exit 0). Both view folders were complete; their resolved
constraints and their timing views against flat timing passed
(``reports/resolved_check.txt``, ``reports/views_compare.txt``), and the
three planted view cases were caught.

Figures
=======

The layout is the same as release 1.0's, so the figures are too. Figures
that the record holds are within its 2% everywhere.

================================= =============== =============== =============== ===============
Figure                            Base, recorded  Base, 1.1       Late, recorded  Late, 1.1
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
Delay cells                       -               5,425           -               5,425
================================= =============== =============== =============== ===============

Open and not checked
====================

Nothing is open in either revision. Control mutant 97 still counts as a
survivor in sign-off, and is proved equal to the RTL after a reset on a unit
of the configuration block only (``runs/mutants_1.rst``). SRAM timing, power
and IR figures rest on a typical-only view and are estimates. DRC ran on
sign-off's sample of windows. The timing views were compared with flat timing
of the block, in the functional mode; no top level was timed against them.
