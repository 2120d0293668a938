==============================================================================
Spare cells 1: the spare stage, its first sign-off and the two mends
==============================================================================

What was run
============

The spare stage (``flow/spares.tcl``, ``make spares``) was added between the
floorplan and global placement. The runs below were made on the base and the
grade with it, each at eight threads unless stated, before the release run
of version 1.4 (``release_5.rst``).

============= ========================================= ======= ====== ======== ==========================
Run           What changed                              Setup   Hold   Overflow Result
============= ========================================= ======= ====== ======== ==========================
spares-1      spare stage, first version                +85.5   +9.3   4        whole sign-off: FAIL on
                                                                                ``equiv`` and ``constrained``
spares-g1     the same on the grade (flow only)         +60.9   +12.1  6        flow timing only
spares-t1     SRAM clock buffers at strap pairs         +69.7   +12.1  12       flow timing only
spares-c1     and ``cfg_clk`` flops placed by the       +65.2   +12.1  5        ``make check-spares`` PASS
              handshake pins
spares-c2     and the spare gates timed as open         +69.8   +12.1  4        early sign-off PARTIAL
              (commit ``b806513``)                                              (5 passed), eqcheck
                                                                                EQUIVALENT, late change 1
                                                                                cell added
============= ========================================= ======= ====== ======== ==========================

Setup is at SS and hold at FF in ps: sign-off's for spares-1, the flow's own
timing on extracted wires for the others. Overflow is the global router's
count of gcell edges over their reserve; every one had free tracks.

The stage
=========

65 groups on three grids: 6 x 7 east of the SRAM field, 4 x 2 over it and 5
on each of the three slice channels' centre lines, 857 cells and 98.1 um2,
with 9 spare clock gates on ``clk`` and one on ``cfg_clk`` clocking 67 spare
flops. A grid of 20 um steps would have taken 74 groups and about 112 um2;
release 1.3's base had 109 um2 left under the cell area goal, so the steps are
the fewest of at least 20 um (the specification's Spare cells section).

At placement (spares-1) setup was +79.3 ps on ideal clocks, against +76.1 in
release 1.3, and the global route left 4 gcell edges over the reserve, all
with free tracks, as release 1.3 did. The worst paths at placement and after
routing are the reconcile stage's sums in the channels
(``aligned_q[27]`` to ``sum_q[13]``), as before the spares; no spare lies on
a worst path. On spares-c2 the tightest global-route window was at (90.1, 5.7)
um, the south mouth of the third channel, at 107% of what detailed routing
can fill, with 0.2% of the die over 100%; M4 and M6 use 37% and 36%.

First sign-off (spares-1)
=========================

The whole run gave SIGNOFF FAIL with 27 checks passed. ``structure``,
``rtl``, ``gatesim``, ``placement``, ``clocks``, ``power``, ``ir``, ``drc``,
``lvs``, ``slack`` and ``goals`` passed with the spares in place and no entry
for them. Cell area was 10,855.6 um2 (goal 10,870), power 86.783 mW (goal
86.9; release 1.3 86.770), wire 712,481 um, IR drop 1.58%. The spare cells'
own power in the run's instance table was 3.4 uW.

- ``equiv``: 43 of the 67 spare flops were undecided. They match no
  register of the RTL and, behind gates that are shut in function, hold an
  unknown state. The 24 decided ones are those whose chain successor is
  another spare flop. An ``[[inserted]]`` entry now holds the spare gates'
  enables at 1 in the comparison, so that each spare flop loads its tied-low
  D; ``equiv`` then passed 6 of 6 on this layout (``--only equiv``).
- ``constrained``: 43 scan inputs of function flops that follow a spare flop
  on a chain had no launch, in function and in shift. A timer session on
  this layout with the shift constraints showed the spare flops' clock pins
  without a clock; with a spare gate's enable disconnected, or held at 1, the
  clock arrived. The timer takes the tied-low enable as a constant that
  shuts the gate even with its test enable at 1. Both modes' constraints now
  hold the spare enables at 1; in function that only adds paths, and power
  reads the simulated activity, in which the gates stay shut.

The own spare check (``make check-spares``) failed on this layout on one
item: the response FIFO's 17 ``cfg_clk`` registers had their centroid at
(174.1, 4.5) um, 25.6 um from the nearest ``cfg_clk`` spare flop, because the
stage placed it by the mean of all ``cfg_out`` pins. It now uses
``cfg_out_valid`` and ``cfg_out_ready``, which drive that FIFO half; on
spares-c1 and spares-c2 the distance is 12.9 um and the check passes, the
farthest function cell lying 22.7 um from a spare of its kind (reach 24.5).

The grade's VDD drop
====================

The sign-off IR maps of release 1.3 were read for both builds. The grids are
the same, shape for shape. The worst VDD node was, in both, at the east end of
a channel, about 3.5 um past the channel's last VDD strap, where the rail is
fed from one side: 9.47 mV (1.35%) in the base and 13.71 mV (1.96%) in the
grade. On it stood an SRAM clock buffer (BUFx16f, 36 to 42 uW, the heaviest
cells of the block), which the clock tree stage placed at the centre of its
leaf buffer. In the grade 10 of the 24 SRAM buffers stood more than 3 um from
a VDD strap, against 2 in the base, and the clock buffer power past the last
strap was 65% higher while all cell power was 10% higher. The drop is linear
in the load, so of the grade's 1.45 times the base's VDD drop, 1.10 comes from
power and 1.32 from where the buffers stood. The cause is the placement of the
SRAM clock buffers, not the grid.

With the buffers moved in a copy of the sign-off's own IR scripts to the middle
of their channel's strap pair, the grade read 1.25% on VDD and 1.23% on VSS,
the base 1.13% and 1.02%. The clock tree stage now places them there
(spares-t1 onwards). Its measured effect is in ``release_5.rst``. A third
strap pair in each channel would shorten the stub to about 3 um but add about
1,250 via stacks on a crowded M6, and was not tried.

Scan hops on bare flop outputs
==============================

On the routed spares-1 layout (7_finish with its extracted wires) the worst
300 setup ends at SS were looked at in a timer session. 224 of them are
launched by 76 flops whose QN drives the next scan input directly. Taking
every such scan input off its net (the pin and the wire that serves it alone)
raised setup from +80.9 to +88.9 ps: the hops cost 7.9 ps. The scan input pin
is 0.544 fF and its own wire a median 0.12 fF.

A buffer at the flop on each hop from a flop within 100 ps of failing and
at least 2 um long takes 39 BUFx2 cells (2.84 um2). Its input (0.507 fF)
is nearly the scan pin's, so it wins back only the wire: +4.7 ps on the fixed
layout. Five layouts built with it at four threads (thresholds of 60 to 100 ps
and 1 to 2 um) ended between +46.4 and +104.0 ps after routing and 10,840 to
10,892 um2, set by the path that timing repair took, while the same layout
without it ended at +69.7. The gain is far inside that spread, and 10,892 um2
would break the cell area goal, so the mend is not made. The 7.9 ps is listed
as a weakness.
