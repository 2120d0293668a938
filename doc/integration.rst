==============================================================================
Andernach-TPL integration notes
==============================================================================

.. sectnum::

Andernach-TPL is delivered as one hard block, ``andernach_tpl``, placed twice
on the die, once for each channel. This note gives what the top level must
provide and what it can rely on. The pins and their behaviour are specified in
Andernach-TPL interface, and the design in Andernach-TPL block specification.

Views
=====

The Makefile builds the views below from a clean checkout. Until the block is
signed off they are built from the best routed database and carry its open
items.

============== =========================================== =================
View           Contents                                    Make target
============== =========================================== =================
GDS            the block with fill, SRAMs as black boxes   ``gds``
LEF            outline, pins, obstructions on M1 to M9     ``views``
Liberty        timing views at SS, TT and FF               ``views``
Netlist        the final netlist with scan chains          ``views``
SPEF           parasitics at each corner                   ``views``
SDC            the constraints by mode                     ``constraints/``
============== =========================================== =================

Placement and pins
==================

The block is a rectangle of about 232 by 145 um, long east to west. Slice
pins are on the west edge, in slice order from south to north, level with the
SRAM rows. Lane pins are on the east edge in lane order from south to north.
Configuration, ``sysref`` and test pins are on the south edge, and the clock
pin sits at the southwest corner, next to the divider that makes ``clk``. The
second channel's block may be mirrored about the vertical axis only if its
slice and lane routing at the top level follows the mirrored edges.

The late revision moves the twelve lanes to the east half of the north edge,
in the same order, and tightens the lane and slice budgets (section 4).

Clocks and timing
=================

Port budgets count from the mean arrival of each clock at the block's
registers, not from the clock pin. The top level must deliver ``clk`` and
``cfg_clk`` so that their arrival at the block's registers matches the
latency that the block's timing view gives, at most 350 ps of insertion with
at most 80 ps of skew. The external shares of the period are given in the
table.

================================ ============= ============================
Ports                            Base          Late revision
================================ ============= ============================
``slice_data``                   42% of clk    50% of clk
``lane_*``                       40% of clk    48% of clk
``sysref``                       45% of clk    45% of clk
Configuration stream             45% of cfg    45% of cfg
================================ ============= ============================

``cfg_clk`` is asynchronous to ``clk``. Both clocks must run while a reset is
asserted.

Power
=====

The block's supplies are its M9 straps, VDD and VSS, which run north to
south. The die's grid must feed them along their length, since each strap is
0.8 um wide. The block holds its own static drop to 2.5% of 0.7 V per rail.
The die's drop to the block adds to it, so the top level's own budget must
leave room for the block's share. Each SRAM draws 1.5 mW at full rate.

Resets and configuration
========================

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each must be
held for at least 16 ``cfg_clk`` cycles. After ``rst_n`` the lanes are invalid
until the first frame's hold-off of 136 cycles has passed. Configuration
packets start with bit 31 set, so a host that is not reset with the block
resynchronizes at its next header.

Test
====

Scan test uses ``test_mode`` = 1, which opens the clock gates and holds the
reset synchronizers released. There are 17 chains from ``scan_in[i]`` to
``scan_out[i]``, chains 0 to 15 on ``clk`` and chain 16 on ``cfg_clk``. Each
stage inverts, and the chain lengths and order are written by the layout flow.
Shift is timed at 10 ns on both clocks, with 40% of the period outside the
block on the scan ports.
