==============================================================================
Delay cells of release 1.0, by cause
==============================================================================

Release 1.0's final netlist holds 5,425 of the kit's delay cells (``HB1xp67``
to ``HB4xp67``), which take 381 um2 or 3.5% of the standard-cell area. Run
holdcells-1 traced each of them to the hold path that it pads, measured the
skew, data delay and slack of that path, and estimated how many cells each
cause costs. The layout was not changed and no fix was tried. Every figure
below comes from release 1.0's own data.

What was run
============

The counting check (``make delay-cells``, ``scripts/delay_cells.py``) read the
final netlists of both revisions of release 1.0, named in
``DELAY_CELLS_NETLISTS``. It follows each delay cell's output through
any further delay cells to the first other cells and sorts the cell by those
sinks. A cell whose sinks fall in more than one group counts as other logic.

Timer sessions (``sta``, 4 threads) ran ``scripts/hold_causes.tcl`` on
the final netlist with sign-off's parasitics and the functional mode's
effective constraints of sign-off. The FF session read the kit's FF views
that ``FLOW_LIBS_FF`` lists and timed hold. The SS session read the SS views
and timed setup, and a third session timed hold at SS. Both read the zero-power SRAM view of the release build.
The FF session was started as follows, with ``$release`` the release build
and ``$signoff`` its sign-off folder for the base revision.

.. code-block:: sh

   env HOLD_CHECK=min HOLD_LIBS="$FLOW_LIBS_FF" \
       HOLD_SRAM_LIB=$release/synth/fakeregfile_64x64.lib \
       HOLD_NETLIST=$release/flow/final.v HOLD_SPEF=$signoff/parasitics/FF.spef \
       HOLD_SDC=$signoff/timing/func/FF/effective.sdc HOLD_UNCERTAINTY=8 \
       HOLD_DERATES="0.95 1.05" HOLD_CHAINS=$release/flow/scan_chains.txt \
       HOLD_OUT=work/ff sta -no_init -no_splash -threads 4 -exit scripts/hold_causes.tcl

``FLOW_LIBS_FF`` stands for the list that the flow's make file gives. The
SS session ran with ``HOLD_CHECK=max`` and the SS views, parasitics and
constraints. The sessions read +11.1 ps of hold at FF and +71.7 ps of setup
at SS, as sign-off does. The stages' logs and DEF files gave the stage at
which each cell went in. Two further sessions in the router loaded the
saved ``4_cts`` and ``5_route_global`` databases as the flow loads a stage
and timed the same ends on the stage's own estimate. That script stayed in
the work folder. Its global route was made afresh and read +11.9 ps of hold
against the stage's +11.5 ps.

Counts
======

The counting check gave these figures for the base revision. The late
change holds the same cells in the same groups.

======================== ===== ===== ===== ===== =====
Group                    HB1   HB2   HB3   HB4   All
======================== ===== ===== ===== ===== =====
SRAM write data          1,170 291   311   840   2,612
SRAM address, enables    76    155   128   10    369
Register D               952   308   64    0     1,324
Scan SI                  983   35    2     0     1,020
Other logic              62    35    0     3     100
All                      3,243 824   505   853   5,425
======================== ===== ===== ===== ===== =====

Three cells drive both a scan input and a gate, and count as other logic.
The timer's tables split each cell evenly between the ends of its chains,
so they give 1,021.5 scan cells and 98.5 in other logic.

The flow repairs hold to 12 ps (``hold_margin``) above the 8 ps hold
uncertainty at three points. The table gives the cells by the stage whose
DEF first names them. Nineteen buffers of the clock tree stage became delay
cells by resizing at global route and are counted at the clock tree stage.

============================ ============= ============ ================
Group                        Clock tree    Global route Detailed route
============================ ============= ============ ================
SRAM write data              1,847         765          0
SRAM address, enables        328           41           0
Register D                   531           793          0
Scan SI                      477           530          13
Other logic                  75            25           0
All                          3,258         2,154        13
============================ ============= ============ ================

Padded paths
============

The 5,425 cells end on 3,279 sinks. The table gives the medians of the
padded paths at FF. Launch and capture are the clock arrivals at the two
registers (early at launch, late at capture), and skew is their difference.
CRPR is the credit for the shared part of the tree. Nominal skew is the skew
without the 5% derates. Data is the delay from launch to the check without
the delay cells and the wires that they drive. A port launches at its own
arrival, which is that of the reference register that its budget counts from.

==================== ===== ======= ====== ======= ==== ==== ======= ==== ===== ===== =====
Group                Ends  Cells   Launch Capture Skew CRPR Nominal Hold Data  Added Slack
==================== ===== ======= ====== ======= ==== ==== ======= ==== ===== ===== =====
SRAM data, column 0  224   570     131.5  173.8   42.4 11.0 27.0    50.0 47.6  76.9  35.2
SRAM data, column 1  224   566     132.8  173.2   42.4 11.0 27.0    50.0 47.6  68.7  29.8
SRAM data, column 2  220   399     132.2  167.8   35.0 7.1  20.1    50.0 53.6  58.9  33.0
SRAM data, column 3  207   344     132.6  166.4   36.5 11.2 21.7    50.0 52.0  66.0  34.6
SRAM data, column 4  224   366     130.5  168.3   38.1 11.2 23.1    50.0 58.9  58.5  34.1
SRAM data, column 5  224   367     131.9  165.8   34.3 11.2 19.4    50.0 52.0  59.1  34.6
SRAM address, enable 325   369     136.6  169.7   32.3 18.3 17.4    50.0 55.3  46.4  28.1
Register D, port     630   1,309   133.5  154.7   21.2 0.0  6.8     5.1  30.2  32.4  31.3
Register D, register 13    15      135.2  163.1   27.4 11.9 12.5    7.5  50.9  14.1  34.5
Scan SI, two leaves  741   995.5   132.4  157.7   24.8 10.2 10.2    9.1  37.0  16.9  26.1
Scan SI, port        12    26      133.5  153.3   20.1 0.0  5.8     8.8  25.0  45.8  37.6
Other, port          198   61      38.9   46.1    7.2  0.0  2.9     6.8  31.9  21.4  31.5
Other, two leaves    37    37.5    132.3  171.2   37.5 11.0 22.3    50.0 60.5  33.9  35.9
==================== ===== ======= ====== ======= ==== ==== ======= ==== ===== ===== =====

Times are in ps. Added is the delay of the cells on the path, and slack is
the hold slack with them. The branches behind these figures are as follows.

* SRAM inputs are launched by the slice's input and pair registers, which
  sit on the leaves behind the slice's clock gate (``clkbuf_leaf_*__0154*``).
  They are captured by the SRAM's own leaf buffer (``sram_clock_buffer_*``,
  a ``BUFx16f`` with 50 fF of clock pins), which is fed from an ungated net
  of the tree. The SRAM pins arrive 22 ps later than their registers, and
  those of columns 0 and 1 another 6 ps later than the others.
* Register D cells sit almost all on the slice inputs (``slice_data`` to the
  input registers, 1,299 cells). The input registers are behind the slice
  clock gates, 6.8 ps later than the register that the input budgets count
  from, and the path gets no CRPR because the budget is an input delay. The
  derates' spread over the whole latency adds 14 ps. Register to register
  paths hold 15 cells.
* Scan SI cells sit on hops between clock leaves. Of the 753 padded scan
  inputs, 741 are launched by the flop before them in the chain, straight
  from ``QN`` through the repair's buffers, with 33 to 64 ps of data delay.
  No hop within one leaf has a delay cell.
* Other logic is mostly the ``cfg_clk`` side's write logic behind its input
  ports, and gates in front of SRAM inputs. These chains were timed to the
  worst check through their sink.

Scan chains
===========

The chains were stitched by location after global placement, before the
clock tree existed. The table gives the hops of all 17 chains against the
leaf nets of the built tree.

=================================================== =======
Figure                                              Value
=================================================== =======
Scan flops                                          13,893
Hops between flops                                  13,876
Hops within one leaf                                10,106
Hops within one leaf with delay cells               0
Hops between leaves                                 3,770
Hops between leaves with delay cells                743
Delay cells on scan inputs                          1,025
Leaves per chain, summed over the chains            630
Fewest crossings with each chain's leaves together  613
Nominal skew of crossing hops, median               7.5 ps
Nominal skew of padded crossing hops, median        10.2 ps
=================================================== =======

A chain that visited each of its leaves in one run would cross 613 times
instead of 3,770.

Causes
======

For each padded path the timer's table gives the delay that the path lacks
without its cells at a margin ``m``, and converts it into cells at the mean
delay per cell of the path's own chain. Cells are counted whole on each
path. The causes were then separated as follows.

* Padding beyond the aim is the count now less the cells that the paths need
  at 12 ps.
* Skew and margin act together, since most paths need both to fail. Each
  gets the mean of its two orders, that is the saving when it goes first
  and when it goes second.
* The rest is needed with no harmful skew and no margin. There the hold time
  and the 8 ps uncertainty exceed the data delay.

The table gives the cells by cause for each group, rounded to whole cells.

=============================== ========= ============ ========== ======= ====== =======
Cause                           SRAM data SRAM address Register D Scan SI Other  All
=============================== ========= ============ ========== ======= ====== =======
Padding beyond the 12 ps aim    325       2            478        290     9      1,105
Skew between launch and capture 1,128     95           607        408     43     2,281
12 ps margin                    249       81           239        321     32     922
Hold time over data delay       910       191          0          2       14     1,117
All                             2,612     369          1,324      1,021   98     5,425
=============================== ========= ============ ========== ======= ====== =======

Of the 2,346 cells on register D and scan inputs, 33% pad beyond the aim,
43% are due to skew, 24% to the margin and 0.1% to short data paths. The
scan hops are short (37 ps from ``QN`` to ``SI``), but a hold time of 9 ps
and 8 ps of uncertainty are met by that alone, so a hop needs a cell only
with skew and margin together. On the 1,010 cells between registers alone
(scan and register D between two leaves) the shares are 29% beyond the aim,
40% skew and 31% margin. The skew of the port paths of register D is 6.8 ps
of nominal lateness of the input registers and 14.4 ps of the derates'
spread. Taking away either alone leaves 340 to 440 of the 843 cells that
these paths need at 12 ps.

The padding beyond the aim is the repair's own. After the clock tree stage
the ends read a median of 19 to 27 ps on that stage's estimate. The global
route stage then added 2,154 cells on the chains of 1,698 of the 3,279
ends, and its own estimate left them at a median of 25 to 35 ps, as
sign-off reads them now. The scan hops read 26 ps, the register D ends 31 ps and the SRAM ends 28 to
34 ps in sign-off, against the aim of 12 ps. At SS the same ends read a
median of 82 to 164 ps, so the slow corner asked for none of it.

The SRAM's hold time of 50 ps is a figure of the typical-only SRAM view, read
at both corners. The 1,101 SRAM cells that it alone asks for, and every SRAM
figure here, are estimates.

Other margins
=============

The table gives the cells that the paths would need at lower margins, with
the skews as they are, with balanced branches (the nominal skew removed and
the derates' spread kept) and with no harmful skew.

==================== ======= ===== ===== ===== ===== =========== ========
Group                Now     12 ps 6 ps  3 ps  0 ps  12 ps, bal. 12 ps, 0
==================== ======= ===== ===== ===== ===== =========== ========
SRAM write data      2,612   2,287 2,252 2,179 2,088 1,498       1,210
SRAM address, enable 369     367   366   355   332   314         319
Register D           1,324   846   475   409   373   443         4
Scan SI              1,021.5 731   335   192   95    86          8
Other logic          98.5    89    33    31    30    49          19
All                  5,425   4,320 3,461 3,166 2,918 2,390       1,560
==================== ======= ===== ===== ===== ===== =========== ========

The margins are over the 8 ps uncertainty, so 0 ps is the hold requirement
itself.

Room to move the capture clocks
===============================

An earlier capture clock gains hold on the paths into its registers and
loses as much on the paths that they launch. The table gives the worst slack
of each in ps, at FF for hold and at SS for setup.

=================== ========= ========= ========== ==========
Capture cells       Hold into Hold from Setup into Setup from
=================== ========= ========= ========== ==========
SRAMs               19.0      187.6     470.7      468.2
Input registers     12.8      13.1      182.9      220.9
Scan flops          11.1      11.4      104.4      104.3
=================== ========= ========= ========== ==========

The SRAM clocks can come 40 ps earlier or more with no path near its limit.
The input registers launch the SRAM write data, so they can come earlier
only together with the SRAMs.

Fixes
=====

The fixes are ranked by the cells that each would save on its own from
release 1.0. They overlap, and the savings are estimates that assume the
repair reaches its aim with cells of today's delays and that wires stay as
they are.

=== ================================================================ ============= =========================================
No. Fix                                                              Saving        Uncertainty
=== ================================================================ ============= =========================================
1   Stop padding past the aim. Repair hold at the clock tree stage   about 1,100   the repair's step of one cell, and how
    only to 0 ps and leave the margin to global route and the                      far the stage estimates stray
    routed step, and take out cells that an end does not need.
2   Feed each SRAM's leaf buffer so that its pins arrive with the    840 to 1,125  the SRAM view, and the SRAM clock buffer
    slice registers that launch its inputs (22 ps earlier at FF).                  must keep its own leaf at 50 fF
3   Stitch the chains again after the clock tree, leaf by leaf, so   570 to 720    wire length of the new hops, and the
    that 613 hops at most cross leaves, from the later leaf to the                 chain checks rerun on the new order
    earlier where it can.
4   Lower ``hold_margin`` from 12 ps to 6 ps.                        about 860     the flow reads routed hold up to 1.6 ps
                                                                                   above sign-off on the worst ends and
                                                                                   2.8 ps on others (hold-1)
5   Clock the slice input registers at the mean arrival that the     about 400     needs fix 2 first, because their own
    input budgets count from (6.8 ps earlier).                                     launch has 13.1 ps of hold
6   Give the slice inputs a hold budget or reconvergence credit for  about 440     the specification's port budgets and the
    their reference register, which removes the derates' spread.     after fix 5   top level's clock, not the layout
=== ================================================================ ============= =========================================

Fixes 1 to 3 and 5 together would leave about 2,300 to 2,500 cells at the
12 ps aim, and about 1,900 at 6 ps. The estimate for fix 3 keeps
today's share of padded crossings (20%) on 613 crossings for its lower end,
and no padded crossing for its upper end. The SRAM's 50 ps hold time alone
keeps about 1,100 cells unless the SRAM clock comes earlier than its
registers, which the specification rules out (Andernach-TPL specification,
Clock tree, and design review finding 10).

Not checked
===========

No fix was built or timed, and the savings are estimates from the model
above, which puts the repair's actual result about 25% over its aim. The
stage estimates came from sessions whose script was not kept, and the
global route stage's was a fresh route. The SRAM figures rest on the
typical-only view. The nominal skew divides each arrival by its derate and
ignores the SRAM's own derate, which is on no clock path. The late change
was counted but not timed.
