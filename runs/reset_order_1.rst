==============================================================================
Reset order 1: the packet engine's reset behind the ports
==============================================================================

Cause
=====

With ``rst_n`` alone falling, ``u_rst_sync_cfg_main`` cleared ``engine_rst_n``
at once, so the packet engine, the command FIFO's read side and the response
FIFO's write side were in reset while ``cfg_in``, gated by the ``cfg_clk``
synchronizer alone, still took a word on each of the next two ``cfg_clk``
edges. The words went into a FIFO whose reader was already in reset.

Fix
===

``u_rst_sync_cfg_main`` is cleared by ``cfg_rst_n`` and takes ``host_rst_n``
as its data (``eco/reset/rtl.patch``), so ``rst_n`` reaches the packet engine
only through the ``cfg_clk`` side: 2 to 3 ``clk`` edges after the ports close,
and on release 2 to 3 ``clk`` edges after the host side, before the next
``cfg_clk`` edge. The crossing is bounded to one ``clk`` period with no hold
check (``constraints/fixed/reset_order.sdc``) and listed as a synchronizer
crossing (``signoff/reset_order.toml``).

The fix is made in metal (``eco/reset/rewire.tcl``): a spare NAND2 gives
``host_rst_n`` from the host synchronizer's QN and inverted ``test_mode``,
the engine synchronizer's first D takes it, and its clears move to
``cfg_rst_n``. The fixed base and late change get it in the SYSREF modes
fix's run. The portrait derivative gets it on its finished layout
(``eco/reset/fix_layout.tcl``), after synthesis from the RTL with the SYSREF
modes fix alone.

========================== =============== =============== ===================
Figure                     Fixed base      Fixed late      Portrait
========================== =============== =============== ===================
Spares used                98 (97 before)  98 (97 before)  1
Nets routed again          162 (156)       162 (157)       7
Wire on those nets         3,270 um        3,266 um        -
Router violations          0               0               0
Fix timing, setup          +42.1 ps        +42.0 ps        +81.6 ps (layout)
Patch paths, setup         +48.0 ps        +48.1 ps        -
Hold at FF                 +12.1 ps        +12.1 ps        +12.0 ps (layout)
========================== =============== =============== ===================

The fixed layouts were built twice, before and after ``rewire.tcl`` learned
to move the clears themselves (which the derivative needs), and came out the
same byte for byte.

Tests
=====

The sign-off bench can only watch ports, and the port behaviour is the same
in both orders: the ports close on the same edge, and the words taken on the
two edges before are lost in both. The testbench patch's ``reset_order`` test
(run ``resets,reset_order``) drops ``rst_n`` alone at 0.1, 1.0, 2.0, 3.0 and
3.9 ns and three random offsets after a ``cfg_clk`` edge in mid-traffic,
releases it after 16 ``cfg_clk`` cycles and checks that the first read is
taken within 5 edges and answered with ``LOST`` set. It passed on both orders.

``make reset-order`` runs the same test in a wrapper that looks inside and
fails on any transfer while the logic behind a port is in reset.

=========================== ======================================================
Run                         Result
=========================== ======================================================
Fixed order                 PASS, 8 falls of ``rst_n`` alone, 16 words taken after
                            a fall, none with the engine in reset
Old order (case)            FAIL, 32 transfers (16 on ``cfg_in``, 16 on
                            ``cfg_out``), the first at 366.735 ns
Other cases                 no verdict line, no BENCH PASS, a failing testbench:
                            all caught (4 of 4)
Sign-off bench, 12 runs     PASS, 3.1 s of runs
=========================== ======================================================

The wrapper runs on the RTL only. The netlists are held to the RTL by the
proofs of sign-off (``equiv``, ``rtl``).

Portrait from the fixed RTL
===========================

The first derivative layout was synthesized from the RTL with both fixes.
Its sign-off passed (28 checks), but two of the project's checks failed: 3,101
delay cells on SRAM inputs against the limit of 2,981, and its timing view
2.05 to 2.45 ps optimistic at the hold of ``slice_data[164]`` to ``[166]``
against the 2 ps bound. The input buffers of those pins stood about 50 um
from them, in a channel of the SRAM field. Synthesized from the RTL with the
SYSREF modes fix alone, the derivative gives the signed-off layout again
(3,965 delay cells, as in ``portrait_2.rst``), and the fix is made on it in
metal.

The early check on the placed design finds no path for the crossing's two
exceptions, since the crossing appears only with the fix. It stands in
``signoff/pending`` as an early row, and the check gives SIGNOFF PARTIAL.

Late change hold repair
=======================

The late change repaired hold to a margin of -1 ps and had no hold check
after routing. Its repair now aims at 0 ps and pads only the ends that miss
it, and its routed stage stops below 1.0 ps at FF on its extracted wires.
The repair found no end below 0 ps, and the late change rebuilt with release
1.5's hashes (``final.def``, ``final.v``, ``final.gds``). With the floor set to
13 ps the stage stopped::

    Error: route_detail.tcl, 96 hold slack 12.1 ps at ff is below 13.0 ps on the extracted wires

Not checked
===========

The interface's bound of 4 ``clk`` cycles for a write before ``cfg_rst_n``
rests on reading the RTL and was not simulated here. ``make reset-order``
runs one seed (eight falls of ``rst_n``); seeds 2 to 5 were run once by hand
and passed.
