==============================================================================
First synthesis and the slice count
==============================================================================

The first synthesis of the full RTL set the slice count. The specification
plans about 52,000 cells with 24 slices and lets the count move to 16 after
trial synthesis, whichever comes nearer.

Runs
====

Both runs read the same RTL at the slow corner (SS, 0.63 V, 100 C) with LVT,
RVT and SLVT cells. synth-1 is the project's synthesis (``make synth``), with
registers kept by name. synth-16 set ``NUM_SLICES`` to 16 by a parameter
override, with the default register policy, and served only to count cells.

======================== ============ ============
Figure                   synth-16     synth-1
======================== ============ ============
Slices                   16           24
Cells                    31,745       57,183
SRAMs                    16           24
Registers                8,228        13,926
Standard-cell area um2   4,267        8,507
SRAM area um2            3,669        5,504
Worst slack ps           not timed    -7.9
SLVT share               -            1.1%
======================== ============ ============

The SRAM area is the Liberty figure. The LEF outline gives 234.1 um2 each, or
5,618 um2 for 24.

Decision
========

24 slices give 57,183 cells, 10% above the plan. 16 slices give about 31,700,
39% below it. The count therefore stays at 24, and the locked throughput goal
of 48 samples per cycle stands.

The plan estimated 9,000 registers. The RTL has 13,926, mostly in the crossbar
(2,304 one-hot selects and 4,032 stage registers) and in the shadow and active
tables. The standard cells still fill the planned core at 45%, because the
logic came out smaller than estimated.

Timing
======

The worst paths at synthesis are the 14-bit adds of ``tpl_reconcile``
(``aligned_q`` to ``sum_q``), which the default mapping builds as a ripple
of full adders. The synthesis script adds a late derate of 5% above the
constraints, which brought the tool's layout estimate from -1 ps to +3 ps.
Placement met these paths with repair (``place_1.rst``), so the RTL was left
as it is.
