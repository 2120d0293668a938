==============================================================================
Speed grade 1: the 56 GS/s grade at 857.14 ps
==============================================================================

The 56 GS/s speed grade builds the frozen RTL with ``clk`` at 857.14 ps in
``build/grade56`` (``make GRADE=grade56``), with the base's core, SRAM field,
pins and layout scripts (``flow/grade56.tcl`` sets only the core). Three
netlists were placed with the grade's constraints, each on eight threads,
and the worst setup paths at SS were read by cause group with ``make
path-groups`` before and after the repair at placement.

Builds
======

The table gives the three netlists and how far each was taken.

======== ==================================================== ====================
Build    Netlist                                              Taken to
======== ==================================================== ====================
b941     the base revision's netlist, synthesized at 941 ps   placement
p1       synthesized at 857.14 ps with the full-adder cell    sign-off
         ``FAx1`` barred, so that the reconcile sums get a
         prefix carry network of plain gates
r1       synthesized at 857.14 ps with the base's settings    sign-off, kept
======== ==================================================== ====================

Synthesis of the two new netlists gave the figures below, from each build's
summary and the synthesis estimate of the layout at 857.14 ps.

=================================== ================ ================
Figure                              r1               p1
=================================== ================ ================
Cells, SRAMs left out               56,678           58,076
Cell area, SRAMs left out           8,499.9 um2      8,619.7 um2
Full-adder cells                    615              0
Slack by the synthesis estimate     +7 ps            +1 ps
=================================== ================ ================

The estimate put r1's latest path in a reconcile sum, as a chain of nine
full-adder carries, and p1's in a table register of ``u_config``.

Path groups
===========

``flow/path_groups.tcl`` times a stage database at SS with the functional
constraints and sorts each path into the first group that takes it.

========== =====================================================================
Group      Paths
========== =====================================================================
reconcile  any start to a ``u_reconcile.sum_q`` register
crossbar   a start outside ``u_config`` to a ``u_crossbar`` register
table      a ``u_config`` register to any end, or any start to a ``u_config``
           register: table writes from the command word, the read-back
           multiplexer and the table loads into the slices and crossbar selects
slice      a ``slice_data`` port to any other end
lane       any other start to a ``lane_*`` port
sram       to or from an SRAM
other      the rest
========== =====================================================================

Before repair is the global placement (``2_place_global``), after repair the
legal placement (``3_place``), both with ideal clocks and the placement
estimate. Routed is ``7_finish`` with propagated clocks and its own
extraction. The table gives each group's worst setup slack in ps, with the
number of failing ends in parentheses.

========== ========== ========== ========== ========== ========== ========== ========== ==========
Group      b941,      b941,      p1,        p1,        p1,        r1,        r1,        r1,
           before     after      before     after      routed     before     after      routed
========== ========== ========== ========== ========== ========== ========== ========== ==========
reconcile  -67.0 (73) +46.6      +4.2       +42.2      +74.2      +11.6      +49.4      +71.2
crossbar   -49.8 (1)  +93.8      +46.0      +88.2      +38.9      -16.4 (3)  +87.7      +98.0
table      -198.6(17) +67.2      -331.4(11) +54.7      +74.9      -82.1 (12) +59.5      +70.1
slice      +281.8     +281.9     +282.6     +282.5     +250.8     +288.7     +288.7     +238.6
lane       +267.9     +250.7     +225.8     +239.2     +216.1     +178.1     +154.7     +187.4
sram       +360.2     +408.6     +295.9     +385.9     +362.8     +342.5     +410.4     +389.6
other      +118.2     +115.5     +0.6       +80.0      +85.8      +23.2      +97.3      +116.3
design     -198.6(91) +46.6      -331.4(11) +42.2      +38.9      -82.1 (15) +49.4      +70.1
========== ========== ========== ========== ========== ========== ========== ========== ==========

The design row equals each stage's own setup figure in its log. The flow's
setup at SS through the stages was as follows.

========== ========== ========== ========== ========== ==========
Build      Placed     Tree       Global     Detailed   Hold at FF
                                 route      route      routed
========== ========== ========== ========== ========== ==========
p1         +42.2      +31.9      +57.6      +38.9      +12.1
r1         +49.4      +46.4      +56.3      +70.1      +12.1
========== ========== ========== ========== ========== ==========

Both routed layouts had one gcell edge or less over the global route's
reserve, none without a free track, and no router violations.

Findings
========

Reconcile sums. The base netlist, built for 941 ps, misses at 857.14 ps by
67 ps before repair on 73 sum registers, as the plan foresaw, and the repair
at placement alone takes it to +46.6 ps. Synthesized at the grade's own clock,
the sums meet before any repair in both new netlists. Their worst path starts
at the top bit of the aligned code, which chooses between the halved and the
plain code for every bit of the sum and drives 15 loads, and passes 20 cells,
with nine full-adder carries in r1 and four majority cells of the prefix
network in p1. p1 was 7.4 ps slower on the sums before repair and 7.2 ps
after it, for 1,398 more cells, so barring the full adder gains nothing here
and was not kept. The sums need no threshold voltage or sizing beyond what
synthesis and the repair at placement give.

Crossbar selects. Once routed, p1's worst path is a reconciled result bit
broadcast to the 48 positions through four buffers (453 ps) into a first-stage
register, at +38.9 ps. The result register runs on the slice's gated clock,
which reaches it 37.4 ps after the crossbar's clock reaches the capture
register, and 17.7 ps of that comes back as reconvergence pessimism. p1 lost
18.7 ps on it between global and detailed routing, where r1 gained 13.8 ps
overall. r1's routed crossbar keeps +98.0 ps. The group needs nothing at this
period.

Table-select fanout. This group is the worst of every build before repair: a
command word bit spread by an inverter tree to fanouts of 46 and 23 into the
table registers, or a cursor bit through the read-back multiplexer into
``read_word_q``, each ending in a small cell driving a long wire at up to
406 ps of slew. The repair at placement sizes and buffers it to +54.7 ps or
more in every build, so it needs nothing more.

Slice inputs, lane outputs, SRAMs and the rest keep 115 ps or more after
repair in every build.

Choice. r1 is kept: 31.2 ps more setup than p1 in the flow after routing
and 20.1 ps more at sign-off, 0.9% less cell area, and no setting of its own
in synthesis. SLVT was not added beyond what
synthesis chose, the placement density of the crossbar band was left at the
base's, and no clock skew was spent, because no group needed it.

Sign-off
========

Both routed layouts ran the whole sign-off of ``andernach_tpl_grade56``
(``signoff run signoff/andernach_tpl_grade56.toml``). p1's run (six threads)
passed every check but ``record``, which had no row for the grade yet. r1's
run (eight threads, ``--record``) wrote the grade's row of
``runs/signoff.csv``, and gave SIGNOFF PASS with 28 checks passed.

=========================== ============== ==============
Figure                      p1             r1
=========================== ============== ==============
Setup at SS                 +54.8 ps       +74.9 ps
Hold, worst corner (FF)     +8.0 ps        +9.1 ps
Cell area                   10,886 um2     10,785 um2
Power, workload at TT       96.09 mW       95.35 mW
Wire length                 731,922 um     712,138 um
Static IR drop, worst rail  1.44% (VSS)    1.96% (VDD)
Verdict                     FAIL (record)  PASS
=========================== ============== ==============

Setup lost with the scan order of release 1.2
=============================================

Release 1.2 read 8.4 ps less setup at SS than release 1.1 on the base
revision (+63.3 against +71.7 ps). Both base layouts were rebuilt from clean
clones of their commits (055d827 and bcd5e6a, eight threads) and timed with
``signoff run --only slack``, which gave +71.67 and +63.32 ps, and a third
clone of bcd5e6a with only the restitch by clock leaf taken out of the clock
tree stage gave +71.85 ps. The placed databases of the two releases were
byte for byte the same, so every difference starts at the clock tree stage.

The worst endpoint is the same in all three: ``u_frame_timer.left_q[13]``,
launched from ``u_config.shadow_length_q[1]`` through 17 cells of the same
sizes and threshold voltages. The table splits its slack, in ps, from the
sign-off parasitics.

=================================== ========== ========== ==========
Component                           1.1        1.2        Change
=================================== ========== ========== ==========
Skew, capture less launch           -36.06     -35.02     +1.04
Reconvergence credit, setup time    -21.19     -20.73     +0.46
Launch flop, clock to QN            100.07     106.16     -6.09
Next inverter                       35.40      38.45      -3.05
Other 15 cells and the wires        648.75     649.49     -0.74
Load on the QN net                  2.20 fF    2.85 fF
Slack                               +71.67     +63.32     -8.35
=================================== ========== ========== ==========

The cause is the restitch. In release 1.1 this flop's scan hop crossed clock
leaves, so the hold repair at the clock tree stage put a hold buffer 1.4 um
from the flop, which shielded QN from the scan wire. In release 1.2 the hop
goes to a flop on the same leaf 2.75 um away, needs no hold buffer, and its
``SI`` pin and wire load QN directly: 0.66 fF more, the slew from 50 to 59
ps, 9.1 ps slower in the flop and the next inverter. The path lines read::

    1.1   2.20  50.17  100.07  329.08 ^ u_config.shadow_length_q[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
          2.70  38.37   35.40  364.62 v _067534_/Y (INVx1_ASAP7_75t_R)
    1.2   2.85  59.15  106.16  335.13 ^ u_config.shadow_length_q[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
          2.74  41.11   38.45  373.86 v _067534_/Y (INVx1_ASAP7_75t_R)

The restitch also connects each new hop to the bare QN net, where placement
had put 1,892 ``SI`` pins behind a buffer; 77 are left in release 1.2. One
reconcile path lost 80 ps that way (``g_slice[14].u_slice.aligned_q[13]``,
QN from 2.24 to 11.03 fF) and is now the second worst, 10 ps behind. Taking
the restitch out again is no cure: the trial needed 191 more delay cells and
read 8.8 ps of hold at FF. Connecting each hop behind the flop's own buffer,
or giving it a small buffer of its own, would keep the leaf order without
the load, but was not tried. Setup at TT and FF, shift mode and the late
change were not compared.

Not checked
===========

Only setup at SS was grouped. Each build was made once, so the 7 ps between
the sums of p1 and r1 was not compared with the spread between runs of one
build. The path-group script holds the worst path and every failing end to a
group, so an end with positive slack that no group takes would go unnoticed.
b941 was not routed, so the plan's figure of 21 ps short after routing was
not measured.

r1's worst VDD drop, 1.96% at a clock leaf buffer at x 23.5 um, y 81.8 um
beside the SRAM field, is 0.6 points above the base's, and its cause was not
looked into. It is within the 2.5% limit, but leaves the die 0.54 points.
