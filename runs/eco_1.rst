==============================================================================
Late change on the routed base
==============================================================================

The late change moves the twelve lanes to the east half of the north edge and
tightens the lane output budget to 48% and the slice input budget to 50%. It
was run as a scripted stage on the routed base database (``make eco``, six
threads, 50 s), with the clock tree and every register locked.

Change
======

The 597 lane pins were placed in twelve equal bands from the core's east edge
to the middle of the die, east to west in lane order, on M5 and M7. The first
pin stands at x 232.944 um and ``lane_valid[11]`` at 117.120 um. The lane
register's existing port buffer (BUFx5) drives the longer route with 188 ps of
setup slack at SS, so no repeater was added and no buffer was resized. Repair
was allowed only on the 5,214 nets of the lane and slice port paths, and found
nothing to repair.

Results
=======

The table compares the ECO with the base, from the two sign-off runs.

================================= ==================== ====================
Figure                            Base                 Late change
================================= ==================== ====================
Setup at SS, func                 +71.7 ps             +71.7 ps
Lane output setup at SS           -                    +187.6 ps at 48%
Setup at SS, shift                +5.43 ns             +5.42 ns
Hold at FF                        +8.7 ps              +7.2 ps
Clock latency, skew               213 ps, 24 ps        213 ps, 24 ps
Port-register skew                11.1 ps              13.6 ps
IR drop, VDD and VSS              1.35%, 1.16%         1.49%, 1.16%
Instances added or moved          -                    0 (budget 1,500)
Nets rerouted                     -                    867
Router violations, DRC            0, 0                 0, 0
================================= ==================== ====================

The frozen check found no change to the netlist's logic, the clock tree, the
placement or the outline. The project's ECO check agreed (14,456 registers
and clock cells unchanged, 535 clock nets unchanged) and failed on each of
its five planted faults. The routed change proved equivalent to the RTL with
``scan_en`` held at 0 and the scan outputs left out.

Open points
===========

Hold at FF lost 1.5 ps, on the scan input from the crossbar into lane 0's
register, probably because the router ripped up 270 neighbour nets beside the
597 that it was given. The track-use report by region was not run on the ECO,
since its global route covers only the moved nets. A check that the 48% and
50% entries of the sign-off configuration bind, run against an SDC at 46%,
did not finish within its 15 minutes and is unproven. The sign-off's sdc
check found no tighter limit that matches nothing.
