==============================================================================
Release 1.5
==============================================================================

Release 1.5 adds the SYSREF modes fix, made in metal alone from the spare
cells, to the base revision and the late change of release 1.4, and signs
off all five builds in one run. A fresh clone of commit ``8f92da7``, with an
empty build folder, placed where sign-off finds the project's locked limits,
ran ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` once, from 03:18 to
07:36 UTC (258 minutes), and exited with status 0. Nothing was
rerun or resumed.

The run first built the base from the RTL to GDS, made the late change on the
routed base, synthesized the patched RTL and made the fix on both routed
layouts with the fix's own timing stage. Two lanes then ran side by side
(``build/signoff/lanes/``):

- at eight threads, the base's sign-off, its checks and the layout-input
  check, the late change's proof, checks and sign-off, its checks, the views
  of both and the delay cells, and then the speed grade from its netlist to
  GDS with its early check, sign-off, proof, checks, views and abstract
  comparison;
- at four threads, the sign-off of the fixed base, its checks, the sign-off
  of the fixed late change, its checks and the delay cells of both.

When both ended, the views of both fixed revisions were built and their
abstracts compared with the unfixed revisions'.

``lock`` applied in this clone and passed in every run, which it had not in
any earlier release run (those clones lay elsewhere). ``record`` compared
each run with ``runs/signoff.csv``, whose rows for the fixed revisions come
from their ``--record`` runs in the project's checkout (run record "SYSREF fix
1"); no run of this release used ``--record``.

What failed on the way
======================

A first start of the release, at commit ``3e8550a``, stopped after 8
minutes, before any sign-off run: in the empty build folder the fix's stamp
hashed the patch netlist before the rule that synthesizes it had run
(``sha256sum: build/sysref/patch/patch_gates.v: No such file or directory``).
The project's checkout had never made the fix from an empty folder. Commit
``3df1364`` makes the patch netlist and the start layout prerequisites of the
stamp, whose content is unchanged. While that start ran, one whole sign-off
run at eight threads in the project's checkout took 16 to 19 GB in its first
13 minutes, so two such runs side by side could reach the machine's 48 GB;
commit ``8f92da7`` runs the fixed lane at four threads. The release was then
started again from a new clone and an empty folder; that is the run recorded
here.

During the run the machine's memory in use peaked at 42.0 GB (sampled every
15 s), 17 minutes in, with both lanes in their first sign-off runs.

The commits after ``8f92da7`` give the fixed lane's thread count a name of
its own (``e51eb88``) and add the picture of the fix (``81e936b``); neither
changes a result of this run.

Verdicts
========

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS andernach_tpl-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 4318 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS andernach_tpl-eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS andernach_tpl_grade56: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS andernach_tpl-base_sysref: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 4214 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS andernach_tpl-eco_sysref: 31 passed; not applicable: antenna, rebuilt, levels

``lock`` passed in every run (3 of 3 items). The late change's fault (the
base budgets back in its SDC) was caught by ``sdc`` in both late-change
runs.

The project's checks printed, in part::

    clock-tree: PASS worst insertion 261.3 ps (SS clk), worst skew 37.2 ps (SS clk), limits 350 and 80 ps, in build/flow/final.def
    vt-share: PASS SLVT 710 of 73176 standard cells (0.97%), limit 35%, in build/flow/final.def
    check-spares: PASS 6 items, 65 groups, 9.4 s
    layout-inputs: 57024 of 57207 netlist instances in the layout (99.68%), limit 98%
    layout-inputs: PASS
    eco-check: 1 cells added, 0 moved, 0 resized, 0 removed
    clock-tree: PASS worst insertion 261.3 ps (SS clk), worst skew 37.1 ps (SS clk), limits 350 and 80 ps, in build/eco/final.def
    check-spares: PASS 6 items, 65 groups, 7.0 s
    hand-off: base views of run andernach_tpl-base (PASS), 14 reports, 36 port groups
    hand-off: eco views of run andernach_tpl-eco (PASS), 14 reports, 36 port groups
    delay-cells: PASS 3820 delay cells in build/flow/final.v
    delay-cells: PASS 3820 delay cells in build/eco/final.v
    clock-tree: PASS worst insertion 261.3 ps (SS clk), worst skew 37.2 ps (SS clk), limits 350 and 80 ps, in build/sysref/base/final.def, gates opened by build/sysref/base/used_spares.txt
    check-spares: used: PASS 97 spares in build/sysref/base/used_spares.txt: 90 logic, 6 flop, 1 open
    check-spares: flops: PASS 65 dff and 2 dffcfg, clocked and on their chains, 6 holding patch registers and the rest tied
    check-spares: gates: PASS 9 icg and 1 icgcfg, clocking 67 spare flops, 1 opened and the rest shut
    clock-tree: PASS worst insertion 261.3 ps (SS clk), worst skew 37.1 ps (SS clk), limits 350 and 80 ps, in build/sysref/eco/final.def, gates opened by build/sysref/eco/used_spares.txt
    check-spares: used: PASS 97 spares in build/sysref/eco/used_spares.txt: 90 logic, 6 flop, 1 open
    delay-cells: PASS 3820 delay cells in build/sysref/base/final.v
    delay-cells: PASS 3820 delay cells in build/sysref/eco/final.v
    clock-tree: PASS worst insertion 254.8 ps (SS clk), worst skew 27.1 ps (SS clk), limits 350 and 80 ps, in build/grade56/flow/final.def
    vt-share: PASS SLVT 612 of 72130 standard cells (0.85%), limit 35%, in build/grade56/flow/final.def
    layout-inputs cases: 9 caught, 0 missed
    hand-off: grade56 views of run andernach_tpl_grade56 (PASS), 14 reports, 36 port groups
    lef-compare: PASS 0 differences
    delay-cells: PASS 3383 delay cells in build/grade56/flow/final.v
    hand-off: base_sysref views of run andernach_tpl-base_sysref (PASS), 14 reports, 36 port groups
    hand-off: eco_sysref views of run andernach_tpl-eco_sysref (PASS), 14 reports, 36 port groups
    lef-compare: PASS 0 differences
    lef-compare: PASS 0 differences

Scan shift through 17 chains and the four-state reset check passed on all
five final netlists, the fixed ones with the patched RTL and testbench. The
equivalence checker proved the late change's and the grade's routed netlists
equal to the RTL (EQUIVALENT, exit 0); sign-off's ``equiv`` and ``rtl``
proved each fixed netlist against the patched RTL.

The unfixed builds
==================

The base, the late change and the grade are release 1.4's: the synthesized
netlist, each final DEF, netlist and GDS have the same SHA-256 as in the
release 1.4 run, compared file by file on both build folders, and ``record``
found every recorded figure of the three runs equal. The grade keeps
release 1.4's function and has no fix.

=========================== ============ ============ ============
Figure, release 1.5 run     Base         Late         Grade
=========================== ============ ============ ============
Setup at SS                 +74.4 ps     +74.4 ps     +65.2 ps
Hold at FF                  +9.3 ps      +9.3 ps      +5.3 ps
Power at TT                 86.745 mW    88.317 mW    95.196 mW
Static IR, VDD and VSS      1.32, 1.00%  1.47, 1.09%  1.55, 1.15%
Cell area                   10,867 um2   10,867 um2   10,814 um2
Wire length                 715,299 um   788,041 um   720,708 um
Overflow, global route      4            -            14
=========================== ============ ============ ============

The fix
=======

The fix made the same choices on both layouts, so the lists of used spares
are the same file (SHA-256 equal). The start of each was checked against
release 1.4's placement digest before any change, and ``frozen`` found no
change to base layers, clock tree, ports, pins, pin order or outline.

=========================== ========= ========= =========================================
Spare kind                  Base      Late      Use
=========================== ========= ========= =========================================
NAND2x1                     23        23        patch gates
NOR2x1                      13        13        patch gates
INVx1                       18        18        patch gates and NAND2, NOR2, XOR2 stand-ins
AOI22x1                     11        11        patch gates and NAND2 stand-ins
OAI22x1                     11        11        patch gates and NOR2 stand-ins
XOR2x1                      4         4         patch gates
BUFx4                       10        10        buffers on nets over 45 um
SDFHx1 (``clk`` flop)       6         6         the six new registers
ICGx1 (``clk`` spare gate)  1         1         opened, enable on its tie-high net
Total                       97        97        18 of the logic spares stand in for
                                                another kind
=========================== ========= ========= =========================================

The table compares each fixed revision with its unfixed one, all from this
run. Setup is the worst at SS and hold the worst at FF over every mode; power
at TT in the bench's sustained workload; IR drop static, per rail; the patch
path slacks come from the fix's own timing stage.

=========================== ============ ============ ============ ============
Figure                      Base         Base, fixed  Late         Late, fixed
=========================== ============ ============ ============ ============
Setup at SS                 +74.4 ps     +49.8 ps     +74.4 ps     +50.0 ps
Hold at FF                  +9.3 ps      +9.3 ps      +9.3 ps      +9.3 ps
Worst patch path, setup     -            +47.3 ps     -            +46.9 ps
Worst patch path, hold      -            +63.4 ps     -            +62.3 ps
Power at TT                 86.745 mW    86.807 mW    88.317 mW    88.378 mW
Clock power                 10.304 mW    10.352 mW    10.334 mW    10.382 mW
Static IR, VDD              1.32%        1.32%        1.47%        1.47%
Static IR, VSS              1.00%        1.00%        1.09%        1.09%
Nets rerouted by the fix    -            156          -            157
Wire length                 715,299 um   717,831 um   788,041 um   790,582 um
Wire added by the fix       -            2,532 um     -            2,540 um
Vias                        855,320      856,459      868,516      869,684
Cells added, moved, resized -            0, 0, 0      -            0, 0, 0
Router and DRC violations   0, 0         0, 0         0, 0         0, 0
=========================== ============ ============ ============ ============

``andernach_tpl_sysref.png`` in this folder was drawn from this run's fixed
base by ``make sysref-picture``: the used spares in red, the wires of the
158 nets with a pin on a used spare in orange, the other spares in blue. The
used spares lie between x 107 and 198 um and y 11 and 74 um, in the southern
half of the logic east of the SRAM field.

The worst patch path in the fix's own timing stage, which reads the layout
with the opened gate's enable off its tie net, runs from ``cursor_q[2]``
through the read multiplexer and the patch's last gate to ``read_word_q[2]``.
The fix costs about 62 uW in each revision, mostly the opened gate's clock
tree and its eight flops, and does not move the worst IR drop node. What
failed while the fix was being built (fix-1 to fix-7: too slow, slew misses,
and two opened gates that cost more power than the late change had left) is
in run record "SYSREF fix 1".

Open and not checked
====================

The late change with the fix is 22 uW under its 88.4 mW power goal, so a
later fix cannot open another spare clock gate, whose tree costs 40 to 80 uW.
The fix takes about 25 ps of setup margin on the read path through the
patch. Hold at FF is below the flow's 12 ps aim in every build: 9.3 ps in
the base, the late change and both fixed revisions, 5.3 ps in the grade. The
grade has no fix. The patch netlist was compared with the patched RTL by
random and directed simulation before layout and the fixed netlists by
sign-off's proofs; the patch netlist alone was not proved. Control mutant 97
still counts as a survivor in sign-off, in the patched bench as well. SRAM
timing, power and IR figures rest on a typical-only view. DRC ran on
sign-off's sample of windows. No top level was timed against the views.
