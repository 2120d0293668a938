==============================================================================
Sign-off of the base revision
==============================================================================

A whole run of the sign-off command on the base revision's final layout
(``signoff run signoff/andernach_tpl.toml -j 8 --record``, 26 minutes) gave
SIGNOFF PASS, with 28 checks passed and 6 not applicable. The layout is the
one that ``make THREADS=8 gds`` rebuilds bit for bit. The figures were written
to ``runs/signoff.csv`` by that run.

Verdict
=======

These lines are taken from the run's output.

::

    PASS  bench        16 of 16 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  mutants      2 of 2 items passed, 1134 s
    PASS  gatesim      24 of 24 items passed, 934 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  rtl          6 of 6 items passed, 285 s
    PASS  crossings    5 of 5 items passed, 135 s
    PASS  slack        42 of 42 items passed, 608 s
    PASS  clocks       16 of 16 items passed, 1566 s
    PASS  electrical   13 of 13 items passed, 602 s
    PASS  ir           2 of 2 items passed, 1253 s
    PASS  drc          3 of 3 items passed, 1081 s
    PASS  lvs          7 of 7 items passed, 366 s
    N/A   antenna      the kit has no antenna rules
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS andernach_tpl-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
=======

The main figures of the run are listed below.

================================= ============================================
Figure                            Value
================================= ============================================
Worst setup slack                 +71.7 ps
Worst hold slack                  +8.7 ps
Clock latency, skew               212.7 ps, 23.7 ps
Port-register skew                11.1 ps
Clock-pin slew at TT              28.1 ps
Power                             86.9 mW, of which 36.2 mW in the 24 SRAMs
Static IR drop                    1.35% (9.5 mV)
Utilization                       49.5%
Router and DRC violations         0, 0
Coverage, lines and branches      100%, 100%
Mutants caught, all and control   100%, 85%
================================= ============================================

Outline
=======

The outline follows from synth-1 at 45% utilization and 1.6 to 1. The core
is sized from the cell area after the scan swap (9,520 um2) and the SRAMs'
LEF outline (5,618 um2). The die adds a margin of 1.08 um on each side.

================================= ============================================
Figure                            Value
================================= ============================================
Standard-cell area, synthesized   8,507 um2 (synth-1)
SRAM area                         5,504 um2 by Liberty, 5,618 um2 by LEF
Core                              231.98 x 144.99 um, 33,635 um2
Die (``die_area_um2``)            234.14 x 147.15 um, 34,454 um2
================================= ============================================

Notes
=====

The run printed what it left out. Equivalence and the RTL comparison held
``scan_en`` and ``test_mode`` at 0 and did not compare the scan outputs, whose
shift is checked by the project's scan-shift simulation. LVS took the SRAMs as
black boxes by their LEF pins, and traced metal and vias to the cells' pins
with no device extracted, since the kit has no LVS deck. DRC sampled 72 of the
die's 360 windows. The SRAM timing and power rest on a typical-only view, so
their figures are estimates. Three control mutants survived. Each changes no
pin behaviour that the interface document defines.

The project's own checks on the same layout passed: the scan shift through
all 17 chains, the four-state check on RTL and netlist, the SLVT share (0.87%)
and the clock check (240.8 ps insertion at SS, 31.6 ps skew at FF).
