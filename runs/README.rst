==============================================================================
Andernach-TPL runs
==============================================================================

.. sectnum::

Each run that decided something has a record in this folder. The table lists
every run of the base revision and of the late change. The sign-off runs are
recorded in ``signoff_base.rst`` and ``signoff_eco.rst``, the SYSREF modes
fix in ``sysref_1.rst``, the portrait derivative in ``portrait_1.rst`` and
``portrait_2.rst``, the reset order fix in ``reset_order_1.rst`` and its mend
in ``reset_order_2.rst``, and the release runs in ``release_1.rst`` to
``release_8.rst``. Slacks are at SS in ps,
hold at FF, and overflow is the global router's count of gcell edges over
their reserve.

Run table
=========

The runs are listed in the order in which they were made.

=========== ================ ======= ====== ====== ======== ===== ========== ====================
Run         Stage reached    WNS     TNS    Hold   Overflow DRC   Area um2   Record
=========== ================ ======= ====== ====== ======== ===== ========== ====================
synth-16    synthesis        -       -      -      -        -     4,267      ``synth_1.rst``
synth-1     synthesis        -7.9    -17.8  -      -        -     8,507      ``synth_1.rst``
place-1     placement        +54.7   0      -6.9   0        -     9,520      ``place_1.rst``
cts-1       clock tree       -167    -39200 -      -        -     -          ``route_1.rst``
cts-2       clock tree       -       -      -      -        -     -          ``route_1.rst``
cts-3       clock tree       -       -      -      -        -     -          ``route_1.rst``
grt-1       global route     -       -      -      24       -     -          ``route_1.rst``
drt-1       detailed route   -       -      -      0        -     -          ``route_1.rst``
drt-2       detailed route   -       -      -      0        18    -          ``route_1.rst``
drt-3       GDS              -       -      -      0        0     -          ``route_1.rst``
final       GDS              +71.7   0      +8.7   4        0     10,870     ``route_1.rst``
eco-1       GDS, late change +71.7   0      +7.2   0        0     10,870     ``eco_1.rst``
mutants-1   testbench        -       -      -      -        -     -          ``mutants_1.rst``
hold-1      GDS (trial)      +71.7   0      +11.1  -        -     -          ``hold_1.rst``
faults-1    sign-off ``sdc`` -       -      -      -        -     -          ``faults_1.rst``
release-1   GDS, both        +71.7   0      +11.1  -        0     10,871     ``release_1.rst``
views-1     views, both      -       -      -      -        -     -          ``views_1.rst``
holdcells-1 release-1 timed  +71.7   0      +11.1  -        -     -          ``holdcells_1.rst``
release-2   GDS, both        +71.7   0      +11.1  -        0     10,871     ``release_2.rst``
hold-e0     GDS (trial)      +65.8   0      +12.1  4        0     -          ``holdcells_2.rst``
hold-e1     GDS (trial)      +65.6   0      +12.2  3        0     -          ``holdcells_2.rst``
hold-e2     GDS (trial)      +66.5   0      +12.1  1        0     -          ``holdcells_2.rst``
hold-e3     GDS (trial)      +66.4   0      +12.0  6        0     -          ``holdcells_2.rst``
hold-e4     GDS (trial)      +47.6   0      +12.3  20       0     -          ``holdcells_2.rst``
hold-e5     GDS (trial)      +53.8   0      +12.1  7        0     -          ``holdcells_2.rst``
hold-e6     GDS (trial)      +56.3   0      +12.2  6        0     -          ``holdcells_2.rst``
hold-e7     GDS (trial)      +56.2   0      +12.2  9        0     -          ``holdcells_2.rst``
release-3   GDS, both        +63.3   0      +11.0  -        0     10,761     ``release_3.rst``
trace-1     release 1.1, 1.2 +63.3   0      +11.0  -        -     -          ``grade56_1.rst``
g56-b941    placement, grade +46.6   0      -6.6   -        -     -          ``grade56_1.rst``
g56-p1      GDS, grade       +54.8   0      +8.0   1        0     10,886     ``grade56_1.rst``
g56-r1      GDS, grade       +74.9   0      +9.1   1        0     10,785     ``grade56_1.rst``
release-4   GDS, base, late  +63.3   0      +11.0  -        0     10,761     ``release_4.rst``
release-4g  GDS, grade       +74.9   0      +9.1   1        0     10,785     ``release_4.rst``
spares-1    GDS, sign-off    +85.5   0      +9.3   4        0     10,856     ``spares_1.rst``
spares-g1   GDS, grade       +60.9   0      +12.1  6        -     -          ``spares_1.rst``
spares-t1   GDS (trial)      +69.7   0      +12.1  12       -     -          ``spares_1.rst``
spares-c1   GDS (trial)      +65.2   0      +12.1  5        -     -          ``spares_1.rst``
spares-c2   GDS              +69.8   0      +12.1  4        -     -          ``spares_1.rst``
release-5   GDS, base, late  +74.4   0      +9.3   4        0     10,867     ``release_5.rst``
release-5g  GDS, grade       +65.2   0      +5.3   14       0     10,814     ``release_5.rst``
fix-1       fix, base        -340.6  -      +50.4  -        0     10,867     ``sysref_1.rst``
fix-2       fix, base        -253.3  -      +67.0  -        0     10,867     ``sysref_1.rst``
fix-3       fix, base        -51.1   -      +48.0  -        0     10,867     ``sysref_1.rst``
fix-4       fix, base        +35.1   0      +62.9  -        0     10,867     ``sysref_1.rst``
fix-5       fix, base        -23.9   -23.9  +69.9  -        0     10,867     ``sysref_1.rst``
fix-6       fix, base        -92.3   -101.0 +73.4  -        0     10,867     ``sysref_1.rst``
fix-7       fix, base        -291.9  -1547  +74.2  -        0     10,867     ``sysref_1.rst``
fix-8       fix, both        +47.3   0      +63.4  -        0     10,867     ``sysref_1.rst``
sysref-b    sign-off, base   +49.8   0      +9.3   -        0     10,867     ``sysref_1.rst``
sysref-e    sign-off, late   +50.0   0      +9.3   -        0     10,867     ``sysref_1.rst``
release-6   GDS, base, late  +74.4   0      +9.3   4        0     10,867     ``release_6.rst``
release-6f  GDS, both fixed  +49.8   0      +9.3   -        0     10,867     ``release_6.rst``
release-6g  GDS, grade       +65.2   0      +5.3   14       0     10,814     ``release_6.rst``
por-f8x3    placement, por.  +68.9   0      -6.7   0        -     10,664     ``portrait_1.rst``
por-f6x4    placement, por.  +79.2   0      -6.7   0        -     10,783     ``portrait_1.rst``
por-s1      GDS, portrait    +88.4   0      +10.0  1        0     10,930     ``portrait_2.rst``
por-s2      GDS, portrait    +88.4   0      +10.0  1        0     10,930     ``portrait_2.rst``
por-s3      GDS, portrait    +88.4   0      +10.0  1        0     10,930     ``portrait_2.rst``
reset-f1    GDS, both fixed  +49.7   0      +9.2   -        0     10,867     ``reset_order_1.rst``
reset-p1    GDS, portrait    +84.8   0      +10.9  -        0     11,007     ``reset_order_1.rst``
reset-p2    GDS, portrait    +88.4   0      +10.0  1        0     10,930     ``reset_order_1.rst``
release-7   GDS, fixed, por.  +49.7   0      +9.2   -        0     10,867     ``release_7.rst``
mend-g1     GDS, grade       +65.2   0      +5.3   -        0     10,814     ``reset_order_2.rst``
release-8   GDS, fixed, por.  +49.8   0      +9.2   -        0     10,867     ``release_8.rst``
release-8g  GDS, grade       +65.2   0      +5.3   -        0     10,814     ``release_8.rst``
=========== ================ ======= ====== ====== ======== ===== ========== ====================

A dash means that the run stopped on another fault before that figure was
judged, as its record says. Area is the standard-cell area without the SRAMs
(5,618 um2 by their LEF outline). Synthesis slacks use ideal clocks and wire estimates by fan-out.
Placement slacks use ideal clocks and wires estimated from placement.
The hold-e rows give the flow's own timing on the extracted wires. The g56
rows are the 56 GS/s grade at 857.14 ps; its routed rows give sign-off's
slacks. trace-1 timed both releases' base layouts again with sign-off's
``slack`` check and gives release 1.2's figures. The spares rows are the
layouts with spare cells; spares-1 gives sign-off's slacks, the others the
flow's own timing on extracted wires. The por rows are the portrait
derivative: its two SRAM fields at placement, and its two sign-off runs on
one layout, the first at the release bars, which failed on ``record`` alone,
and the second with ``--record``; por-s3 is the derivative's whole part of
``make signoff`` at the release bars, which passed. The reset rows are the
reset order fix's sign-off runs with ``--record``: reset-f1 the fixed base
and late change (the worse of the two), reset-p1 the derivative synthesized
with the fix, which missed two of the project's checks, and reset-p2 the
derivative with the fix in metal. mend-g1 is the speed grade with the mended
fix in metal, signed off whole in the checkout with ``--record``.
