==============================================================================
Portrait 2: sign-off of the derivative, its trial timing and the lanes
==============================================================================

The portrait derivative was laid out on eight threads from the patched RTL
(``make DERIVATIVE=portrait layout``) and signed off twice in the project's
checkout on eight threads: once at the release bars, which failed only on
``record`` for want of a row in ``runs/signoff.csv``, and once with
``--record``, which wrote the row and passed. Both runs gave the same
figures. Every other part of ``make signoff-derivative`` was then run and
timed on the same layout, and the memory in use on the machine was sampled
every 15 s throughout. The speed grade's sign-off was run once at four
threads beside the second run, to time it at the thread count of the lane
it now stands in and to sample the memory of the two side by side.

Sign-off
========

The second run ended as below (``build/signoff/andernach_tpl_portrait``).

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1196 s
    PASS  ir           2 of 2 items passed, 2229 s
    PASS  clocks       16 of 16 items passed, 2962 s
    PASS  sdc          21 of 21 items passed, 2963 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS andernach_tpl_portrait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first run, at the release bars, ended
``SIGNOFF FAIL andernach_tpl_portrait (not signed off): 28 passed; failed:
record``, with the same figures.

The table gives its figures and those of the project's checks on the final
layout, with the base's release 1.5 figures beside them.

=================================== ================== ================== ==================
Figure                              Limit              Portrait           Base (release 1.5)
=================================== ================== ================== ==================
Setup at SS, 941.18 ps              at least 0         +88.4 ps           +74.4 ps
Hold at FF, at SS                   at least 0         +10.0 ps, +38.6 ps +9.3 ps, +33.1 ps
Port budgets (``sdc``)              42, 40, 45%        met                met
Insertion at SS (own check)         at most 350 ps     268.8 ps           261.3 ps
Skew at SS (own check)              at most 80 ps      31.9 ps            37.2 ps
Static IR drop, VDD                 at most 2.5%       1.82%              1.32%
Static IR drop, VSS                 at most 2.5%       1.93%              1.00%
Power at TT, bench workload         recorded           87.26 mW           86.7 mW
Cell area                           recorded           10,930 um2         10,867 um2
Wire length                         recorded           711,410 um         715,299 um
Router's overflow at global route   recorded           1 edge             4 edges
Delay cells                         base's limits      3,965              3,820
Core height over width              1.59 to 1.61       1.600              0.625
Die area                            at most 34,800 um2 34,511 um2         34,454 um2
SLVT share (own check)              at most 35%        0.95%              0.97%
=================================== ================== ================== ==================

The delay cells between registers (register D, scan SI and other logic) are
1,207 against the base's limit of 1,222, and those on SRAM inputs 2,758
against 2,981. The project's checks (scan shift through all 17 chains, the
four-state reset check on the patched RTL and netlist, clock tree, SLVT
share, spares with the derivative's grid, layout inputs), the floorplan
check with its twelve cases, the proof of the routed netlist against the
patched RTL and the views all passed. The views' port timing met every
budget (slices 42%, lanes 40%, configuration and ``sysref`` 45%).

The IR drop is 0.5 and 0.9 points above the base's. Its 13 strap pairs are
232 um long where the base's 23 are 145 um, as planned, and the estimate at
placement (``runs/portrait_1.rst``) read VSS 0.4 points low.

Time and memory
===============

The table gives each part of the derivative's sign-off on eight threads, run
one by one. The early check and the second sign-off run had another sign-off
run beside them.

=================================== ================
Part                                Time
=================================== ================
Synthesis                           12 s
Floorplan to detailed placement     55 s
Clock tree to GDS                   2 min 25 s
Floorplan check and its cases       3 min 6 s
Early check on the placed design    8 min 22 s
Whole sign-off run                  51 min 9 s
Proof of the routed netlist         26 s
Project's checks                    7 min 27 s
Layout inputs, delay cells          16 s
Views                               about 2 min
Total                               about 76 min
=================================== ================

The derivative's part of the first lane was then run as that lane runs it,
``make DERIVATIVE=portrait signoff-derivative SIGNOFF_FLAGS=--release``
with the shared files taken as they stand, on the same layout and alone on
the machine: 62 minutes 51 seconds from the floorplan check to the delay
cells, a peak of 21.2 GB, exit 0, and
``SIGNOFF PASS andernach_tpl_portrait: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, with ``record`` passed (20 of 20).

The first sign-off run, with nothing else of size on the machine, peaked at
23.6 GB of memory in use, 8 minutes in (the largest single process held 10.2
GB). The second run, with the early check beside it, peaked at 25.7 GB.
With the grade's sign-off at four threads beside it, the machine peaked at
37.7 GB, when the grade's run was 10 minutes in.

Lanes
=====

Release 1.5 ran two lanes: the base, the late change and the grade on eight
threads, and both fixed revisions on four. Its build folder gives when each
part ended. The table gives those parts, the derivative's trial and where
``make signoff`` now puts each.

=========================================== ========= ========= ===========
Part                                        Threads   Minutes   Lane
=========================================== ========= ========= ===========
Layouts of the base, late change, fixes,    8         15        before
grade and derivative
Base and late change, sign-off, checks,     8         183       first
views, delay cells
Derivative, floorplan check to views        8         63        first
Fixed base and late change, sign-off,       4         217       second
checks, delay cells
Speed grade, early check to views           4         see below second
Fixed views, abstract comparisons,          8         6         after
released hashes
=========================================== ========= ========= ===========

The grade took 63 minutes on eight threads in release 1.5, 43 of them in its
sign-off run. Its whole sign-off run at four threads took 67 minutes here
(SIGNOFF PASS, 29 checks, every figure equal to release 1.5's), on a machine
that also ran the derivative's second run, its checks and views, and a CI
run, so its part in the second lane is put at 80 to 90 minutes. The first
lane then ends after about 246 minutes and the second after about 300 to
310, and with the 15 minutes of layouts before them and the 6 after, the
run is forecast to end within 5.3 to 5.5 hours. Giving the grade to the
first lane instead and the derivative to the second, at four threads, ends
the second lane no sooner. The two lanes' sign-off runs that overlap were
sampled together: the base's at eight threads with the fixed base's at four
peaked at 42.0 GB in release 1.5, and the derivative's with the grade's at
37.7 GB here, so the lanes stay under 44 GB. A third lane is left out, as a
third sign-off run beside two would pass the machine's 48 GB.

The grade and the derivative are synthesized and laid out at eight threads
before the lanes part, and the grade's make in the second lane keeps those
counts (``SYNTH_THREADS`` and ``FLOW_THREADS``), so that it finds its stamps
as they are and rebuilds nothing. With this session's checkout,
the base, late change, both fixed revisions and grade rebuilt with the
changed shared scripts had release 1.5's netlist, DEF and GDS hashes
(``make released-hashes``, 18 files).

Continuous integration
======================

``make ci`` now runs the base's layout checks and the derivative's side by
side: the derivative's configuration is validated, and its placement,
floorplan check with its twelve cases, spare check and early check on the
placed design run beside the base's. A clean clone of commit ``bdff5f9``, run
as CI runs it (``.ci/run``, empty home and build folders), passed in 18
minutes 47 seconds, with the grade's four-thread sign-off run still on the
machine for its first 15 minutes, and a clean clone of ``a4c6396``, alone on
the machine, in 15 minutes 43 seconds. The base's floorplan and placement
matched release 1.5's digest in both.

Not checked
===========

The release run itself has not been made: the lanes' end is a forecast from
release 1.5's parts and the trials here, not a measured run of all six
builds.
