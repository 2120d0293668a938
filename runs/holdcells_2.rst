==============================================================================
Delay cells 2: hold repair and scan order
==============================================================================

Runs hold-e0 to hold-e7 rebuilt the base layout from the same netlist with
the hold repair and the scan order changed one step at a time, on four
threads (``make THREADS=4 layout``, about 2 minutes each, then ``make eco``).
Each was judged by ``make delay-cells`` and by the flow's own timer on the
extracted wires after detailed routing (setup at SS, hold at FF). Sign-off
judged only the layout that was kept, in the release run of version 1.2
(run record Release 1.2). The causes come from the run record Delay cells of
release 1.0, by cause.

Runs
====

Cells are the final netlist's delay cells by the group of their sink: SRAM
write data, SRAM address and enables, register ``D``, scan ``SI`` and other
logic; "Regs" is the last three together. Routed is the number of cells that
the repair on the extracted wires added. Area is the flow's design area,
SRAMs included.

======= =============================== ===== ==== ===== ===== ===== ===== ====== ===== ====== ====== ========
Run     Change against the run above    Data  Ctl  D     SI    Other Regs  Setup  Hold  Routed Area   Overflow
======= =============================== ===== ==== ===== ===== ===== ===== ====== ===== ====== ====== ========
hold-e0 release 1.0's flow              2,612 369  1,324 1,020 100   2,444 +65.8  +12.1 13     16,649 4
hold-e1 no hold repair at the clock     2,773 347  892   868   102   1,862 +65.6  +12.2 -      16,624 3
        tree stage
hold-e2 global route repairs to 6 ps    2,530 346  790   717   84    1,591 +66.5  +12.1 102    16,586 1
hold-e3 global route repairs to 2 ps    2,147 339  826   690   68    1,584 +66.4  +12.0 137    16,560 6
hold-e4 chains stitched again by leaf,  2,400 350  903   84    72    1,059 +47.6  +12.3 60     16,517 20
        leaves in order of mean place
hold-e5 a nearest-neighbour walk that   2,504 346  840   135   70    1,045 +53.8  +12.1 50     16,548 7
        finishes each leaf
hold-e6 as e5, global route to 6 ps     2,720 358  908   148   97    1,153 +56.3  +12.2 44     16,570 6
hold-e7 as e5, global route to 0 ps     2,381 340  859   139   68    1,066 +56.2  +12.2 57     16,540 9
======= =============================== ===== ==== ===== ===== ===== ===== ====== ===== ====== ====== ========

hold-e7 is the layout kept. Its late change, on the new base, added and moved
no cell and read +56.2 ps of setup and +11.4 ps of hold. The SRAM groups
moved by up to 600 cells between runs that changed nothing on their paths
(e3 to e6), so a difference under about 300 cells there is noise of the
repair, not an effect.

A partial sign-off run of hold-e7's base (``signoff run --only
slack,power,goals -j 4``, not a sign-off) read setup +63.3 ps at SS, hold
+11.0 ps at FF in both modes and 86.77 mW (leakage 0.033 mW), against +71.7
ps, +11.1 ps and 86.91 mW for release 1.0. Its ``goals`` check stopped on the
figures that a partial run does not measure (cell area among them).

Findings
========

Padding past the aim. The clock tree stage repaired hold to 12 ps on
placement estimates and the global route repaired the same ends again on its
own. Dropping the first repair (e1) took 443 cells off, with 582 fewer between
registers and 139 more on SRAM inputs, and left setup and hold as they were. The global route's margin then
stood for a routed margin that it could not give: the estimate had put scan
hops up to 8 ps above their extracted slack (run record Hold repair on the
extracted wires). With the margin at 0 ps on the estimate and 12 ps on the
extracted wires (e7 against e5 and e6), the routed repair added 44 to 57
cells and held hold at FF at 12.1 to 12.2 ps in every run. The lower margin on
the estimate saved 300 to 450 cells against 6 ps. The layout now stops when
hold at FF on the extracted wires is under 11 ps; a trial with the floor at
13 ps stopped at 12.2 ps.

Skew between leaves on scan hops. Stitched by location before the tree,
3,758 hops joined flops on two leaves. Stitched again by leaf after the tree,
602 do, one fewer than the leaves each chain visits. Scan ``SI`` cells fell
from 690 to 84 (e4). Leaves taken in the order of their flops' mean place in
the old chain made long hops between leaves, which loaded the ``QN`` nets
that also drive logic: setup fell from +66.4 to +47.6 ps and overflow rose to
20 gcell edges. A nearest-neighbour walk that finishes each leaf (e5) kept the
wire (704,928 um against 704,010) and brought setup back to +53.8 to
+56.3 ps. The remaining 9 to 10 ps below e3 were not traced to a cause: the
worst path is a reconcile adder of slice 20 between two leaves of one slice
clock gate, with no scan hop on it.

Register ``D``. 1,309 of release 1.0's 1,324 sit on the paths from the
``slice_data`` inputs to the input registers behind the slice clock gates,
whose clock arrives 6.8 ps after the mean arrival that the input budgets
count from, with 14.4 ps of derate spread on top. The two changes above took
them to 859. Clocking those registers earlier changes the clock tree and
needs the SRAM clocks to move with them, since they launch the SRAM write
data with 13.1 ps of hold; it was not tried, because the targets were met
without it.

SRAM inputs. The SRAM's 50 ps hold time of its typical-only view asks for
about 1,100 of these cells alone. An SRAM clock scheduled earlier would save
840 to 1,125, but the specification keeps the SRAM clock pins on the register
tree with no early clock (design review row 10), and the SRAM inputs stayed
under release 1.0's 2,981 without it. Not tried.

Targets
=======

================================= ====================== ==================
Target                            Release 1.0            hold-e7 (flow)
================================= ====================== ==================
Delay cells between registers     2,444                  1,066 (at most 1,222)
Delay cells on SRAM inputs        2,981                  2,721 (at most 2,981)
Setup at SS                       +65.8 ps               +56.2 ps
Hold at FF                        +12.1 ps               +12.2 ps
================================= ====================== ==================

``make delay-cells`` holds both limits on both final netlists in
``make signoff`` (``DELAY_CELLS_MAX_REGISTERS``, ``DELAY_CELLS_MAX_SRAM``);
it failed release 1.0's netlist (2,444 above 1,222) and the committed case
``over_registers.v``. In the release run of version 1.2 sign-off read, in the base and the late
revision, setup +63.3 and +63.4 ps, hold +11.0 and +9.8 ps, cell area
10,761 um2 in both, and power 86.77 and 88.35 mW (run record Release 1.2).

Not checked
===========

The setup loss of the reordered chains was not traced. The walk sets no limit
on a hop's length and picks the next leaf by distance, not by the branch of
the tree that it shares. A synchronizer's first stage inside a chain may now
drive a longer hop. The SRAM figures rest on the typical-only view. Each run
was made once; the spread between runs was judged only from the SRAM groups.
