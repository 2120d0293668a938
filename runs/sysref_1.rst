==============================================================================
SYSREF fix 1: the metal-only fix on both revisions and its sign-off
==============================================================================

What was run
============

The fix (``eco/sysref/fix.tcl``, ``make sysref-base`` and ``sysref-eco``)
was built in the runs below on the routed layouts of release 1.4, at eight
threads. Each started from the same database and the same patch RTL, and
each was judged by the fix's own timing stage (``fix_timing.tcl``), which
reads the layout with the opened gates' enables off their tie net. Before any
layout run, the patch netlist was compared with the patched RTL synthesized
with the base's settings by a random simulation of every configuration and
frame-timer register and by a directed table of every read and write range
within 0x0000 to 0x0007.

========= ================================================ ======= ====== ===== ===== =======
Run       What changed                                     Setup   Hold   Slew  Gates Spares
========= ================================================ ======= ====== ===== ===== =======
fix-1     area-mapped patch, 70 gates, nearest spare of    -340.6  +50.4  0     2     78
          the gate's own kind
fix-2     late inputs through hand-placed gates (80),      -253.3  +67.0  7     2     88
          targets pulled to each gate's loads
fix-3     stand-in kinds and a half-perimeter refinement   -51.1   +48.0  0     2     88
fix-4     the registers join the refinement, late nets     +35.1   +62.9  0     2     88
          weighted six times
fix-5     one opened gate, part nearest the patch          -23.9   +69.9  5     1     87
fix-6     mode and one-shot nets weighted too              -92.3   +73.4  5     1     87
fix-7     a spare buffer on every net over 40 um           -291.9  +74.2  0     1     97
fix-8     the part with the least tree drive; buffers      +47.3   +63.4  0     1     97
          only within 8 um of the driver
========= ================================================ ======= ====== ===== ===== =======

Setup is the worst slack at SS and hold the worst at FF on paths through the
patch, in ps; slew counts the pins over the 320 ps limit. Gates are the
spare clock gates opened.

Cause and fix
=============

The first mapping spread the patch over groups 20 to 60 um apart, one x1 gate
to a hop, and the range check's path from ``last_q`` to ``state_q[2]`` ran
through nine patch gates after a base path that already arrives at 790 ps
(fix-1). The late inputs (the next states of the status, state and read
registers, and the apply) were then taken through gates written into the
patch module by hand, at most three to an output, but the gates still
zig-zagged between groups (fix-2). Letting another kind of the same group
stand in where the nearest group's own kind was used up, and moving gates
wherever that shortened their nets, took the worst path to -51 ps (fix-3);
letting the registers trade flops within the opened gates' parts met timing
(fix-4).

The first whole sign-off of the base with fix-4 passed every check but
``record`` with 86.881 mW against the goal of 86.9. Its instance table gave
110.8 uW to the two opened clock trees and gates and 20.8 uW to their 16
flops, against about 20 uW a gate in the plan. The late change's 88.32 mW in
release 1.4 leaves 80 uW under its 88.4 mW goal, so a second opened gate
cannot be paid for. With one gate (fix-5 to fix-7) the part nearest the patch
put the one-shot 62 um from the frame timer, and neither heavier weights nor
buffers from far groups mended it; the buffers made it worse by detours.
Choosing the part by the buffer drive of its clock tree took part
``spare_109_032`` (40 against 64 for the part nearest the patch), whose flops
stand by the frame timer, and buffers by the driver only then cleared the
slew misses (fix-8).

The patch's first tap of the first-address test was the inverse of its name
(``_024446_`` is true while address bits 15:8 are not all zero). The directed
range table caught it before any layout run.

Sign-off
========

Both fixed revisions of fix-8 ran the whole sign-off with ``--record``.
Both gave SIGNOFF PASS: 29 checks passed in the base and 30 in the late
change, whose planted fault (the base budgets back in the late SDC) was
caught by ``sdc``. ``frozen`` found 0 changes to base layers, clock tree,
ports, pins, pin order and outline, and ``equiv`` and ``rtl`` proved the
routed netlists against the patched RTL. The table compares them with the
release 1.4 runs of the same layouts.

=================== =============== =============== ================ ================
Figure              Base, 1.4       Base, fixed     Late, 1.4        Late, fixed
=================== =============== =============== ================ ================
Setup at SS         +74.4 ps        +49.8 ps        +74.4 ps         +50.0 ps
Hold at FF          +9.3 ps         +9.3 ps         +9.3 ps          +9.3 ps
Power at TT         86.745 mW       86.807 mW       88.32 mW         88.378 mW
Static IR, VDD      1.32%           1.32%           1.47%            1.47%
Static IR, VSS      1.00%           1.00%           1.09%            1.09%
Nets rerouted       -               156             -                157
Wire length         715,299 um      717,830 um      788,041 um       790,582 um
Cells changed       -               0               -                0
=================== =============== =============== ================ ================

In the fix's own timing the worst patch path runs from
``cursor_q[2]`` through the read multiplexer and the patch's last gate to
``read_word_q[2]``. The fix costs about 62 uW in each revision (mostly the
opened gate's clock tree), which leaves 93 uW and 22 uW under the power goals.

What was not run
================

The project's checks passed on both fixed layouts (scan shift through 17
chains, four-state reset on the patched RTL and the netlist, the clock tree
with the eight flops of the opened gate counted, SLVT share and the spare
check with the list of used spares). The views of both fixed revisions were
built from these runs, against release 1.4's views for the abstract
comparison. These runs were made in the project's working checkout, not in
a clean clone. The release run of version 1.5 (run record "Release 1.5")
later made both fixes again from an empty build folder, with the same
layouts and figures. The
speed grade has no fix.
