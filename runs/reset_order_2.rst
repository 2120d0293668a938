==============================================================================
Reset order 2: the engine's reset on clk edges, and the speed grade
==============================================================================

Cause
=====

The reset order fix of release 1.6 (``runs/reset_order_1.rst``) cleared
``u_rst_sync_cfg_main`` with ``cfg_rst_n``, so ``cfg_rst_n`` alone dropped
``engine_rst_n`` between ``clk`` edges. In ``tpl_config.sv`` the store,
commit and reload enables are built from ``engine_rst_n`` and load registers
that ``cfg_rst_n`` does not clear: the apply request and hold-off, the shadow
and active tables and the shadow MODE. A fall shortly before the edge that
stores a write's last payload word reaches those flops at different times,
so part of the write could be committed. Zero-delay RTL cannot show it; a
copy of the RTL in which the apply request and ``POSITION[24..47]`` see the
fall 150 ps late applied 23 of 48 positions and made that mixed set active.

The speed grade kept the frozen RTL's order, in which ``rst_n`` resets the
packet engine at once while ``cfg_in`` still takes words.

Fix
===

``eco/reset/mend.patch`` ties the synchronizer's clear high. The engine now
enters reset 2 to 3 ``clk`` edges after ``host_rst_n`` on either pin, which
closes the ports at once as before, and every signal that the engine drives
changes on ``clk`` edges alone. In metal (``eco/reset/mend.tcl``, sourced
after ``rewire.tcl``) the buffer that drove both clears takes the tie-high
net on the first stage's ``SETN``. The speed grade gets both steps on its
finished layout, as the derivative does, with the grade's constraints and
the reset order crossing (``constraints/grade56/fixed.sdc``). Its netlist and
finished layout before the fix keep release 1.5's hashes.

The table gives the fix stages' own figures on the layouts (the fix's timing
stage for the fixed revisions, the layout's report after the fix for the
others).

=========================== ============ ============ ============ ============
Figure                      Fixed base   Fixed late   Portrait     Grade
=========================== ============ ============ ============ ============
Spares used                 98           98           1            1
Nets routed again           163 (162)    163 (162)    8 (7)        7
Router violations, antenna  0, 0         0, 0         0, 0         0, 0
Setup at SS                 +42.1 ps     +42.0 ps     +81.6 ps     +60.6 ps
Hold at FF                  +12.1 ps     +12.1 ps     +12.0 ps     +12.1 ps
=========================== ============ ============ ============ ============

Figures in parentheses are release 1.6's.

Tests
=====

``make reset-order`` now makes three runs on a copy of the patched sources.
The order run is release 1.6's ``reset_order`` test in the wrapper. The write
run is the new ``reset_write`` test, which drops ``cfg_rst_n`` alone across a
``clk`` period and over a range of cycles around the store of a table
write's last word, reads the table back after a frame start and fails unless
the write is whole or absent, and whole from 4 ``clk`` cycles on. There the
wrapper also holds every signal from the packet engine into the register
file and the frame timer to ``clk`` edges. The skewed run takes
``reset_write`` on a copy with the 150 ps late reset
(``tests/cases/reset-skew/``).

=================================== ==========================================
Run                                 Result
=================================== ==========================================
Fixed copy, base clock              PASS: 42 writes cut (28 whole, 14 not at
                                    all), 13,659 engine output changes on clk
                                    edges alone, skewed copy 28 whole and 14
                                    not at all
Grade's copy, 857.14 ps             PASS, 42 writes (28 whole, 14 not at all)
Release 1.6 order (case)            FAIL in 2 of 3 runs: 105 changes away from
                                    a clk edge, the first of ``engine_rst_n``
                                    at 891.600 ns; the skewed run's lanes
                                    failed
Same, lane and read judges off      FAIL, 23 of 48 positions as written
Cases, each copy                    9 caught, 0 missed
Sign-off bench, fixed base, grade   PASS (bench, coverage, mutants)
=================================== ==========================================

Not checked: the skew is one zero-delay delay, not a timed netlist; the bound
of 4 cycles with a synchronizer that resolves an edge late is derived in the
specification's Resets section, not simulated. On ``cfg_rst_n`` alone the
``cfg_clk`` halves may reset their pointers before the ``clk`` halves, and
only the engine's reset keeps a stale word out; a pointer path a whole
``clk`` period faster than ``host_rst_n``'s together with a late resolution
in the engine synchronizer would let one in. The testbench seeds itself from
the test name, so the runs repeat one stimulus.
