==============================================================================
First placement
==============================================================================

The first placement of the full netlist (synth-1) ran the flow through
detailed placement with repair and a trial global route (``make place
route-estimate``, 8 threads, about 80 s in all).

Floorplan
=========

The core came out at 231.98 x 144.99 um (1.60 to 1) from 9,520 um2 of cells
after the scan swap and 5,618 um2 of SRAMs at 45%. The SRAM field is 97.1 um
wide with channels of 15.3 um, and leaves 33 um of rows above the SRAM
columns. The floorplan check passed on the placed DEF and failed on each of
its five planted faults.

Results
=======

Density by region after global placement, and track use by layer after the
trial global route, were as follows.

============== ========= ====== ====== ====== ======
Region         Density   M4     M5     M6     M7
============== ========= ====== ====== ====== ======
Channel A      40.0%     22.8%  12.0%  20.5%  10.2%
Channel B      40.7%     21.6%  15.2%  22.1%  13.5%
Channel C      39.7%     22.4%  14.1%  25.3%  13.8%
Crossbar       41.5%     32.8%  20.3%  32.2%  19.8%
Lane band      17.6%     12.7%  2.0%   8.8%   2.5%
SRAM field     -         23.3%  7.9%   34.0%  7.7%
============== ========= ====== ====== ====== ======

The lane band stays below its 50% and M4 to M7 stay far below 80% over the
crossbar and lane band, which leaves room for the late change. The global
route had no overflow after its repair passes. The tightest gcell, at
(91.2, 5.7) um in channel C next to the south edge, reached 115%.

Setup slack at SS with ideal clocks was -18.9 ps after global placement and
+54.7 ps after repair, with no failing endpoint. Hold at FF was -6.9 ps, not
yet repaired, because every hold path still ran on ideal clocks.

Observations
============

M6 is the only east-west layer over the SRAMs that the grid leaves open, and
the SRAM supply vias take about a quarter of its tracks. At a placement
density of 0.6 the global route overflowed there on 22 gcell edges, so the
target density is set to 0.45.

Fences that kept each slice's cells in its channel doubled the wirelength,
because flat synthesis keeps slice names only on registers. They were
dropped.

The power grid has no M8 straps. M8 runs parallel to the M1 and M2 rails and
to the SRAMs' M4 supply pins, so straps there block the via stacks beneath
them, and the grid generator stopped (PDN-0179) or left 504 SRAM vias out.
The grid is M1 and M2 rails with M9 straps and via stacks. A scratch estimate
of the static drop, at 88 mW of logic before the clock tree and 36 mW of
SRAMs, fed along the M9 pins, gave about 1.4% per rail. That estimate was
not part of the flow and is not signed off.
