==============================================================================
Views 1
==============================================================================

Run views-1 built both view folders again from the data of release 1.0, with
the port delays of every mode resolved to numbers and the timing views held
against flat timing. It ran ``make THREADS=4 views`` and ``make THREADS=4
views-cases`` in a work tree whose ``build/`` held the release's final
layouts (``build/flow``, ``build/eco``), its SRAM view and its two sign-off
runs, ``andernach_tpl-base`` and ``andernach_tpl-eco``. The late revision's
functional mode is now named ``func_eco``, and the release run still keeps its
folders under ``timing/func``, so the work tree showed that folder under both
names. The release folders themselves were only read. The whole build took
3 minutes.

Resolved constraints
====================

The sign-off runs place every port delay against the clock pin of one
register per clock (``-reference_pin``). The timer adds the clock arrival at
that pin, and the first trial showed that the two timers read it
differently at the outputs. The run's timer counts both an input delay and an
output's capture edge from the late arrival for ``-max`` and the early one for
``-min``, and gives no credit for shared clock path. For ``lane_valid[0]`` at
SS the run's table gives a setup slack of +393.3 ps and a trial in the same
timer showed the capture edge at the late arrival (229.87 ps) with no credit.
The router's timer, on the same netlist, parasitics and ``effective.sdc``,
gives +369.8 ps: it takes the early arrival (195.56 ps) and a credit of
10.8 ps for the clock path that the launching register shares with the
reference register. The resolving script therefore applies the run's rule
itself (input: delay plus arrival, output: delay less arrival), and the check
holds the outputs to the run's own table rather than to the router's reading.

The check gives these largest differences, in ps. The inputs are held to the
router's timing of ``effective.sdc``, the outputs to the run's ``sta.tsv``,
and the last column is the router's own reading of ``effective.sdc`` at the
outputs.

=========== ======== ======== ============ ========================= ==========
Revision    Mode     Corner   Inputs       Outputs                   Router
=========== ======== ======== ============ ========================= ==========
base        func     SS       0.0001       -0.72 ``cfg_out_data[3]`` +23.5
base        func     TT       0.0001       -0.40 ``cfg_out_data[0]`` +16.9
base        func     FF       0.0001       -0.31 ``cfg_out_data[3]`` +15.5
late        func_eco SS       0.0001       -0.72 ``cfg_out_data[3]`` +22.0
late        func_eco TT       0.0001       -0.40 ``cfg_out_data[0]`` +17.5
late        func_eco FF       0.0001       -0.31 ``cfg_out_data[3]`` +14.5
=========== ======== ======== ============ ========================= ==========

The shift mode gives the same figures. The output differences come from the
two timers, which time the same path a fraction of a ps apart: the arrival at
the reference pin was 229.92 ps in the router and 229.87 ps in the run's
timer. The resolved files carry the router's arrivals.

The files need nothing of the sign-off installation. Plain OpenSTA read the
base's ``func_ss.sdc`` with the views' netlist and SPEF alone and found a
worst setup slack of +71.67 ps at SS, the run's +71.7 ps, and +393.30 ps at
``lane_valid[0]``.

Timing views against flat timing
================================

The first comparison used the release 1.0 views and a wrapper that held the
block's instance to a derate of 1. The lane outputs came out about 20 ps
optimistic (``lane_data[243]`` +23.2 ps at SS), so the views hold no derate on
their delays. With the SDC's derates on the view as on any cell the lanes came
within 3 ps. The remaining differences followed the parasitics. Flat timing
with the layout flow's own SPEF, from which the release views were written,
differs from flat timing with sign-off's SPEF by up to 8.7 ps at the same
ports, and the release views matched the former. ``make views`` now writes
the views with the parasitics of the sign-off run (the same file at every
corner) and ships that SPEF.

The configuration outputs first came out 4,000 ps short, because the view
has the response FIFO words as a plain ``clk`` arc into ``cfg_out_data`` while
the block bounds them to one ``cfg_clk`` period. The comparison gives the view
that bound, as the top level must.

The table gives the largest difference per group over SS, TT and FF, view
less flat, for the release views and for the views of this run, as the
lowest and highest value in ps.

=========== ================ ================ ================ ================
Group       Base, 1.0        Base, views-1    Late, 1.0        Late, views-1
=========== ================ ================ ================ ================
Slices      -4.55, +4.55     -1.05, +0.83     -4.53, +4.54     -1.06, +0.83
Lanes       -2.98, +3.00     -0.70, 0         -11.73, +12.63   -0.67, +0.30
Cfg         -7.30, +4.97     -5.98, +0.09     -7.29, +4.97     -6.04, +0.09
SYSREF      -2.44, +2.70     -0.21, +0.15     -2.43, +2.69     -0.21, +0.15
Scan        -8.27, +8.11     -0.66, +0.14     -8.20, +8.10     -0.66, +0.13
=========== ================ ================ ================ ================

The check fails above 2 ps of optimism or 10 ps of pessimism at any port. The
release views fail it in 16 rows of the base and 19 of the late revision, and
the views of this run pass. The table at SS from ``reports/views_compare.txt``
of the base follows.

::

    group   corner check    ports       flat       view difference  port
    slice   ss     setup      672   +250.724   +250.551     -1.055  slice_data[27]
    slice   ss     hold       672    +49.595    +49.718     +0.832  slice_data[27]
    lane    ss     out max    597   +319.223   +318.526     -0.697  lane_data[240]
    lane    ss     out min    597   +113.212   +113.162     -0.313  lane_data[262]
    cfg     ss     setup       34  +1626.678  +1626.256     -0.423  cfg_in_valid
    cfg     ss     hold        34    +46.167    +45.953     -5.169  cfg_in_valid
    cfg     ss     out max     34  +1624.636  +1624.343     -0.622  cfg_in_ready
    cfg     ss     out min     34   +155.948   +155.925     -0.029  cfg_out_data[7]
    sysref  ss     setup        1   +262.137   +262.286     +0.148  sysref
    sysref  ss     hold         1   +100.435   +100.225     -0.210  sysref
    scan    ss     setup       17   +274.184   +274.172     -0.179  scan_in[14]
    scan    ss     hold        17    +44.630    +44.385     -0.248  scan_in[1]
    scan    ss     out max     17   +304.799   +304.645     -0.661  scan_out[11]
    scan    ss     out min     17   +109.685   +109.641     -0.240  scan_out[15]

The two larger differences are pessimistic. At FF ``cfg_out_data[0]`` is
5.98 ps short in the base (6.04 ps in the late revision), because the view's
arc from ``clk`` holds the block's clock latency, which the block's bound
leaves out. The hold of ``cfg_in_valid`` is 5.2 ps short at SS, 3.1 ps at TT
and 2.2 ps at FF. Flat timing finds its worst hold path into
``u_cmd_fifo.write_binary_q[0]`` at +82.3 ps at SS, and no path to any
register at the view's +77.1 ps. What in the timing model gives the
difference was not found. The remaining differences, below 1.1 ps, are of the
order of the view's table interpolation and of the port drivers, which see a
lumped pin load in the wrapper and the extracted net in flat timing.

Checks seen to fail
===================

``make views-cases`` planted one fault for each check in a copy of the base
views or of their inputs.

::

    CAUGHT no_resolved_ff: hand-off: FAIL base: missing or empty in .../views: constraints/resolved/func_ff.sdc
    CAUGHT lane_unresolved: FAIL func ss: output lane_valid[0] differs from the run by -229.889 ps
    CAUGHT wrong_corner: FAIL slice setup at ss: slice_data[211] differs by +63.364 ps

Not run or not checked
======================

No top level was timed against the views. The comparison covers the
functional mode only, and leaves out ``rst_n`` and ``cfg_rst_n``, whose bound
the view cannot hold, and the clock ports. The input delays of the resolved
files were not timed in the run's own timer, which sign-off alone runs on
these layouts. Setting a derate of 1 on the block's instance was tried on the
release views only. SRAM arcs rest on a typical-only view, so every figure
that passes through an SRAM is an estimate.
