==============================================================================
Clock tree and routing of the base revision
==============================================================================

The base revision went from the placed database to a routed, filled GDS in
the runs below (``make THREADS=8 layout``). Each run changed one cause that
the reports of the one before it showed. The flow then rebuilt the final
DEF, netlist and GDS bit for bit from a clean build folder.

Runs
====

The table gives each run's result and the fix that the next run carried.

========= ====== ============================================== =====================================================
Run       Stage  Result                                         Cause and fix
========= ====== ============================================== =====================================================
cts-1     4      setup -167 ps, TNS -39.2 ns                    the scan enable's tree was timed into cfg_clk flops;
                                                                its delay is now bounded to one period, with no hold
cts-2     4      8,532 hold buffers, channel A at 61%           hold repair may now use the kit's delay cells: 3,837
                                                                buffers, channel A at 50%
cts-3     4      insertion 398 ps, skew 97 ps at SS             the SRAM clock pins (25 fF each) shared leaf buffers;
                                                                each SRAM now has a leaf buffer of its own and the
                                                                tree is built of SLVT buffers
grt-1     5      24 gcell edges over a 20% reserve, all with    the M6 reserve was cut to 10%, and the hand-over to
                 free tracks                                    detailed routing counts only edges with no free track
drt-1     6      no access to 4,800 SRAM pins                   the SRAM pins lay off the M4 tracks; each SRAM row is
                                                                raised onto the track grid
drt-2     6      18 M4 spacing violations between SRAMs         the gap between stacked SRAMs is set to the 72 nm
                                                                wide-metal spacing of their obstructions
drt-3     7      sign-off slew on the test_mode net, 324 ps     test_mode is left free in the flow and bounded to
                 against 320 ps                                 the registers, so repair buffers it
final     GDS    every sign-off check passes                    slice pins moved level with the raised SRAM rows
========= ====== ============================================== =====================================================

Final layout
============

The figures below are from the final run, from the flow's own reports and
from the whole sign-off run on its GDS.

================================= ============================================
Figure                            Value
================================= ============================================
Setup at SS, func and shift       +71.7 ps and +5,425 ps, TNS 0
Hold at FF                        +8.7 ps
Global route                      4 edges over the reserve, none without a free track
Crossbar use M4, M5, M6, M7       34%, 20%, 32%, 19% at global route (limit 80%)
Lane band density                 18% (limit 50%)
Router violations, antennas       0, 0
Placed cells, cell area           73,713, 10,870 um2
Utilization                       49.5%
Hold buffers                      about 5,500
SLVT share                        0.87%
Clock insertion and skew          213 ps mean latency, 23.7 ps skew (sign-off)
Port-register skew                11.1 ps (sign-off)
Static IR drop                    1.35% on VDD, 1.16% on VSS
Power                             86.9 mW, of which 36.2 mW in the SRAMs
Run time                          1 min 40 s to GDS, 2.6 GB; sign-off 24.8 min
================================= ============================================

The project's own clock check on the routed parasitics gave 240.8 ps of
insertion at SS and 31.6 ps of skew at worst (FF), against 350 ps and 80 ps.

Open points
===========

The trunk's double-width rule could not be drawn, because the kit's M6 and M7
width table jumps from 32 to 160 nm. The router kept double spacing on those
nets, but sign-off's router check holds them only to the LEF spacing, so the
double spacing is not verified. Hold at FF has 8.7 ps of margin, less than the
flow's 12 ps aim. Channel A is at 50% density after the hold buffers. DRC was
run on 72 of the die's 360 windows, as sign-off samples a die of this size.
SRAM timing and power rest on a typical-only view and are estimates.
