==============================================================================
Hold at the fast corner, flow against sign-off
==============================================================================

Sign-off read +8.7 ps of hold at FF on the base layout and +7.2 ps on the late
change, against the flow's repair margin of 12 ps. The flow repairs hold on
the global route, where its last report read +11.5 ps, and reported +8.9 ps
after detailed routing. The 20 worst hold endpoints of sign-off were timed
again in the flow's own sessions, loaded as the flow loads a stage (both
corners, the functional SDC, propagated clocks), on the stage's database in a
scratch folder.

Endpoints
=========

The table gives the hold slack in ps at FF of sign-off's 20 worst endpoints
on the base layout. The func and shift modes gave the same 20 endpoints with
the same slacks. Global is the flow's estimate on the saved global route of
``5_route_global``, which reproduces the stage's own +11.5 ps. Routed is the
flow on ``7_finish`` with its own ``7_finish.spef``. Sign-off RC is the same
flow session with sign-off's SPEF read for both corners.

==================================================================== ======== ====== ====== ===========
Endpoint (FF)                                                        Sign-off Global Routed Sign-off RC
==================================================================== ======== ====== ====== ===========
``u_lane_packer.g_lane[0].data_q[43]$_DFF_P_/SI``                    +8.7     +16.7  +9.7   +8.7
``u_lane_packer.g_lane[2].data_q[13]$_DFF_P_/SI``                    +9.8     +17.7  +10.8  +9.8
``g_slice[11].g_half[1].u_reconcile.sum_q[12]$_DFF_P_/SI``           +10.0    +16.8  +8.9   +9.9
``u_crossbar.g_row[2].g_slot[0].g_bit[0].partial_q[2]$_DFF_P_/SI``   +10.2    +14.6  +11.0  +10.3
``u_crossbar.g_row[7].g_slot[0].select_q[6]$_DFFE_PP_/SI``           +11.1    +19.0  +12.5  +11.1
``u_lane_packer.g_lane[1].data_q[15]$_DFF_P_/SI``                    +11.1    +18.4  +12.1  +11.1
``g_slice[23].u_slice.trim_q[4]$_DFFE_PP_/SI``                       +11.3    +12.0  +11.7  +11.2
``u_crossbar.g_row[4].g_slot[2].g_bit[9].partial_q[3]$_DFF_P_/SI``   +11.4    +14.9  +12.2  +11.4
``u_lane_packer.g_lane[1].data_q[19]$_DFF_P_/SI``                    +11.4    +20.0  +12.3  +11.4
``g_slice[6].u_slice.held_q[8]$_DFF_P_/SI``                          +11.5    +17.7  +10.4  +11.4
``u_crossbar.g_row[11].g_slot[0].select_q[37]$_DFFE_PP_/SI``         +11.5    +12.5  +12.0  +11.5
``u_crossbar.g_row[10].g_slot[2].g_bit[11].partial_q[2]$_DFF_P_/SI`` +11.6    +15.0  +12.5  +11.5
``u_crossbar.g_row[8].g_slot[2].g_bit[6].partial_q[1]$_DFF_P_/SI``   +11.7    +12.7  +11.7  +11.6
``u_crossbar.g_row[4].g_slot[3].g_bit[1].partial_q[1]$_DFF_P_/SI``   +11.7    +17.6  +13.3  +11.7
``u_crossbar.g_row[7].g_slot[0].select_q[2]$_DFFE_PP_/SI``           +11.8    +20.0  +13.4  +11.8
``u_crossbar.g_row[7].g_slot[3].g_bit[3].partial_q[1]$_DFF_P_/SI``   +11.8    +13.4  +12.4  +11.8
``g_slice[4].u_slice.input_q[2]$_DFF_P_/SI``                         +11.9    +13.6  +12.0  +11.9
``u_crossbar.g_row[0].g_slot[1].g_bit[6].partial_q[1]$_DFF_P_/SI``   +12.0    +14.5  +13.4  +12.1
``u_crossbar.g_row[8].g_slot[2].g_bit[6].partial_q[5]$_DFF_P_/SI``   +12.1    +13.7  +12.1  +12.0
``u_lane_packer.g_lane[1].data_q[42]$_DFF_P_/SI``                    +12.2    +12.5  +12.5  +12.2
==================================================================== ======== ====== ====== ===========

Worst slack at FF was +8.7 ps in sign-off, +11.5 ps at global route, +8.9 ps
routed and +8.7 ps with sign-off's SPEF. All 20 are scan hops, a register's
``QN`` straight into the next register's ``SI`` with 35 to 52 ps of data
delay and no logic.

Causes
======

With sign-off's SPEF the flow's session agreed with sign-off within 0.08 ps on
all 20 endpoints, and within 0.14 ps on the 1,680 SRAM inputs. The derates
(5% on cells and nets, 10% on the SRAM), the typical-only SRAM view, the
propagated latencies and the reconvergence credit (7.1 to 14.9 ps on these
paths) are therefore applied alike, and only the wires differ.

Extraction accounts for the Routed column. The router's extraction differs
from sign-off's by a few percent of capacitance per net, more in coupling, so
the routed slacks lie 1.1 ps below to 1.6 ps above sign-off's (0.6 ps above
on average), and up to 2.8 ps above on other endpoints under 20 ps. Setting
the via resistances that sign-off uses changed none of the flow's extracted
values. The kit has one set of extraction rules, so sign-off's SS, TT and FF
SPEF files are the same file, and the flow already reads its own SPEF for
each corner, so one SPEF for both corners costs nothing here.

The global-route estimate accounts for the rest. At the worst endpoint the
estimate put the launch clock at 147.5 ps and the capture clock at 164.8 ps,
against 135.2 ps and 159.0 ps in sign-off. The launch branch leaves the
capture branch at ``clkbuf_1_0__f_clk``, and its buffer ``clkbuf_3_4_0_clk``
alone read 30.7 ps on the estimate and 24.3 ps extracted. The capture branch
passes lane 0's clock gate and was overestimated by half as much. Skew thus
read 6.5 ps in hold's favour, and data 1.2 ps more. Repair at 12 ps saw these
endpoints at 12.0 to 20.0 ps and left them as they were. An estimate from the
kit's extraction rules read them better (1.7 ps high on average) but still
4.3 ps high at worst.

On the late change the same endpoints led, and the timer again agreed with
sign-off's SPEF within 0.08 ps. The worst endpoint lost 1.5 ps because its
capture branch is 1.7 ps later. The nets of ``clkbuf_2_0__f_clk`` and
``clkbuf_leaf_4_clk`` carry 1.4 fF and 1.3 fF more than in the base, from the
rerouted neighbours beside them. The change's global route, where its repair
runs, read +11.3 ps.

Change
======

A hold repair on the extracted wires was added after detailed routing, as a
step of the router's own in ``tools/hooks/route_detail_end.tcl``. It extracts
with the kit's rules, repairs every end under the 12 ps margin with the delay
cells, routes the new cells, extracts again and then checks the route for
violations. Ends that already meet the margin get no padding, because with
the repair's default padding a first trial added 1,060 buffers where 13
served. ``tools/tools.mk`` names the hook folder and ``flow/flow.mk`` stamps
the hook with the detailed route.

Results
=======

The trial ran the whole flow (``make THREADS=4 layout``) in a scratch clone,
which first rebuilt the base's ``final.def`` bit for bit, and then sign-off's
slack check on its final layout. The table compares the two layouts.

================================= ==================== ====================
Figure                            Base                 Trial
================================= ==================== ====================
Hold at FF, flow at 7_finish      +8.9 ps              +12.1 ps
Hold at FF, sign-off func, shift  +8.7 ps, +8.7 ps     +11.1 ps, +11.1 ps
Setup at SS, sign-off func        +71.7 ps             +71.7 ps
Setup at SS, sign-off shift       +5.42 ns             +5.42 ns
Hold at SS, flow                  +34.4 ps             +40.7 ps
Hold buffers added after routing  -                    13 (HB1xp67)
Router violations after repair    0                    0
Detailed route stage              16 s                 26 s
Sign-off slack check              -                    42 of 42 items passed
================================= ==================== ====================

The 13 buffers lifted the 12 endpoints that the flow read under 12 ps to
about +21 to +25 ps in sign-off. The endpoints that now lead are those that
the flow reads just over 12 ps, and sign-off reads them 0.6 to 1.6 ps lower,
as the table shows.

==================================================================== ====== ====== ==========
Endpoint (FF)                                                        Before After  Flow after
==================================================================== ====== ====== ==========
``u_crossbar.g_row[7].g_slot[0].select_q[6]$_DFFE_PP_/SI``           +11.1  +11.1  +12.5
``u_lane_packer.g_lane[1].data_q[15]$_DFF_P_/SI``                    +11.1  +11.1  +12.1
``u_crossbar.g_row[4].g_slot[2].g_bit[9].partial_q[3]$_DFF_P_/SI``   +11.4  +11.4  +12.2
``u_lane_packer.g_lane[1].data_q[19]$_DFF_P_/SI``                    +11.4  +11.4  +12.3
``u_crossbar.g_row[10].g_slot[2].g_bit[11].partial_q[2]$_DFF_P_/SI`` +11.6  +11.6  +12.5
``u_crossbar.g_row[4].g_slot[3].g_bit[1].partial_q[1]$_DFF_P_/SI``   +11.7  +11.7  +13.3
``u_crossbar.g_row[7].g_slot[0].select_q[2]$_DFFE_PP_/SI``           +11.8  +11.8  +13.4
``u_crossbar.g_row[7].g_slot[3].g_bit[3].partial_q[1]$_DFF_P_/SI``   +11.8  +11.8  +12.4
==================================================================== ====== ====== ==========

The flow's final hold is now 1.0 ps above sign-off's. Eight endpoints are
between +11.1 and +12.0 ps in sign-off, so the 12 ps aim is still missed by
0.9 ps, which is the extraction difference above.

The release run (``release_1.rst``) rebuilt the same layout from a clean
clone and gave +11.1 ps of hold at FF in sign-off, with every check of the
base revision passing at the release bars.

Not checked
===========

The trial itself ran only sign-off's slack check. The other checks ran on the
same layout in the release run. The flow's session reads input-port hold up to 3.6 ps better and
output-port hold up to 18.6 ps worse than sign-off even on sign-off's SPEF,
and some register paths with over 60 ps of slack up to 12 ps worse. Its log
warns that it passes by some XOR and XNOR arcs of the fast library. Neither
was traced further, since the nearest port endpoint has 12.8 ps in sign-off.
SRAM paths rest on a typical-only view and are estimates, and none is among
the endpoints above.
