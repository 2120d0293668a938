==============================================================================
Portrait 1: the SRAM field of the portrait outline
==============================================================================

The portrait derivative (``make DERIVATIVE=portrait``) builds the patched RTL
of the SYSREF modes fix in a core of 145.10 x 232.20 um. Two SRAM fields fit
that width, and both were placed and globally routed from the same netlist
(``build/portrait/synth``, 57,630 cells) on eight threads before one was
chosen. The pins, power grid, spare grid and every later stage were the same
in both. Slice ``s`` stands in column ``floor(s / rows)`` and row ``s mod
rows``, so that the slices run west to east under their pins.

=========== ============================================ =====================
Build       Field                                        Settings
=========== ============================================ =====================
f8x3        eight columns of three, 128.4 x 84.4 um,     ``flow/portrait/``
            four channels of six slices                  ``settings.tcl``
f6x4        six columns of four, 96.6 x 112.5 um, three  ``flow/portrait/``
            channels of eight slices                     ``field_6x4.tcl``
=========== ============================================ =====================

The trial was run with ``make DERIVATIVE=portrait route-estimate``, and for
f6x4 with ``FLOW_SETTINGS=flow/portrait/field_6x4.tcl
FLOW_DIR=build/portrait_6x4/flow`` added. Each build's paths were read with
``make path-groups`` on its placed database, at SS on ideal clocks.

Results
=======

The table compares the two fields after placement and its global route.

================================== =================== ===================
Figure                             f8x3                f6x4
================================== =================== ===================
Setup at placement                 +68.9 ps            +79.2 ps
Slice inputs (group ``slice``)     +349.1 ps           +279.3 ps
Crossbar (group ``crossbar``)      +97.7 ps            +115.2 ps
Reconcile sums                     +68.9 ps            +79.2 ps
Placed cell area                   16,282 um2          16,401 um2
Global route wire                  856,351 um          901,485 um
Router's last overflow             2 edges             15 edges
Tightest gcell                     112%                115%
Die above 100% of fill             0.3%                0.7%
Crossbar use, M2 to M7 (%)         28/25/29/24/27/24   30/26/32/26/29/26
Lane band density                  17.6%               17.6%
================================== =================== ===================

The taller field puts its three channels and the 48 um strip east of it under
the crossbar's west half, so more of the crossbar's bit strips climb around
the field's northeast corner. Its wire is 5% longer, every layer over the
crossbar carries 1 to 2 points more, and the router ended with 15 gcell edges
short, the tightest at the field's southeast corner (94.6, 0.0 um). The wide
field leaves 148 um of rows above it for the crossbar and lanes, and its
channels lie under the pins of their own six slices, so the slice inputs run
straight north. Its slice and crossbar paths meet with large margin, and its
placed setup is 10 ps below f6x4's on the reconcile sums, which the clock
tree and routing recover (the routed layout of f8x3 has +81.6 ps in the
flow's timing).

f8x3, the first choice of the plan, is kept. The pictures are
``runs/andernach_tpl_portrait_placed.png`` (f8x3) and
``runs/andernach_tpl_portrait_6x4_placed.png`` (f6x4).

Straps
======

The M9 straps were then sized on f8x3's placement with ``make ir-estimate``
(logic scaled to 52 mW, 1.5 mW on each SRAM, supplies along the straps). The
plan without channel pairs was placed in ``build/portrait_straps9`` from a
copy of the settings with ``channel_strap_pairs`` set to 0, and the base's
placement of release 1.5 was estimated the same way for reference.

=========================================== ============ ============
Placement and straps                        VDD          VSS
=========================================== ============ ============
Base, 23 pairs of 145 um                    1.40%        1.70%
Portrait, 9 pairs (columns and east strip)  2.37%        2.34%
Portrait, 13 pairs (a pair in each channel) 2.07%        1.49%
=========================================== ============ ============

The 13 pairs are kept. The base signed off at 1.32% and 1.00% after routing,
so the estimate reads its VDD rail 0.1 points high and its VSS rail 0.7
points high. A first version of the estimate ran in OpenROAD (24 minutes a
placement) and gave 1.09% and 1.61% for the base, 1.84% and 2.04% for 9
pairs and 1.53% and 1.43% for 13 pairs. The router's own solver, which took
6 seconds, replaced it.

Not checked
===========

f6x4 was not taken past the global route of its placement, and neither field
was timed with a clock tree at this point.
