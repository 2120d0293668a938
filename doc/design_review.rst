==============================================================================
Andernach-TPL design review
==============================================================================

.. sectnum::

The plan was read by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below is a case worked through the
plan that fails, with the fix that the specification now carries and the
testbench run or layout run that shows the fix. Bench runs are named by their
``+test`` argument.

Findings on the plan
====================

The first review produced the thirteen findings in the table.

=== ===================================================== ======== ================================================ ==============================
No. Failing case                                          Severity Fix                                              Covered by
=== ===================================================== ======== ================================================ ==============================
1   Crossbar rows fed from one side need 143% of a row's  high     Grid of lane rows and bit columns, bit b of      Global route of the base
    tracks for the 576 sample bits.                                every sample in column b on M5 and M7            layout, use per layer over the
                                                                                                                    crossbar in the run record
2   A packet that starts right after another is applied   high     The packet engine takes no word from the end     ``tables``
    in part at the boundary.                                       of a write until the apply reaches the lanes
3   Apply strobes spread over six cycles mix two table    medium   Frame counter at the align stage, frame-start    ``tables``, ``sysref``
    sets when a packet or SYSREF comes near a boundary.            and apply bits travel with the samples
4   A cut or rejected packet leaves a partial shadow that high     A cut or rejected packet reloads the shadow      ``packets``, ``resets``
    the next apply makes active.                                   from the active set
5   A reset of one domain let the config ports take words high     Config logic of both domains reset by either     ``resets``, ``reset_min``,
    for two or three cycles, and a lone config reset               pin, ports gated by the ``cfg_clk``              ``make reset-order``,
    made a Gray pointer jump.                                      synchronizer, and the packet engine's            sign-off crossings
                                                                   synchronizer fed from it, so the engine and the
                                                                   ``clk`` FIFO halves enter reset after the ports
                                                                   close and leave it before they open. That
                                                                   synchronizer has no clear, so all that the
                                                                   engine drives into the register file changes
                                                                   on ``clk`` edges alone
6   At 16 slices the block delivers 32 samples per cycle  medium   Throughput is 2 x ``NUM_SLICES``, and the count  ``workload``
    against a limit of 48.                                         is fixed at 24 before RTL freeze
7   Clock gates close before their registers load the     medium   Gate enable is current OR next active OR reset,  ``factor``
    inactive state.                                                and SRAM enables and ``lane_valid`` are ungated
8   The kit's SRAM view draws about 5.8 mW, four times    high     A run-time copy of the view with zero power, and Sign-off power report, IR run
    the specification's 1.5 mW.                                    1.5 mW per instance added by the limits
9   Lane wires of the late change cross the crossbar,     medium   M4 to M7 held to 80% use over the crossbar and   Base global route by layer and
    where no tracks were kept.                                     lane band in the base                            region, and the late change
10  An early SRAM clock made of buffers leaves about 1 ps medium   SRAM clock pins on the register tree, hold met   Sign-off hold at FF, the
    of hold slack at FF.                                           by delay cells on the SRAM inputs                project's skew script
11  Lane registers with only wire after them break the    medium   A buffer at every port, lane buffers sized for   Sign-off electrical check in
    port buffer rule and cannot drive the north route.             the north route                                  both revisions
12  Input registers within 20 um of the pins crowd        medium   Each slice's input register sits in its own      Placement density per channel
    channel A to 81%.                                              channel                                          at global placement
13  The read edge was given as 2 or 3 plus D.             low      Read edge is 2 or 3 plus 2 floor(D / 2)          ``delays``, ``workload``
=== ===================================================== ======== ================================================ ==============================

Cases from the second review
============================

A second reading of the plan and the requirements gave five more cases. All
five held for the plan as written. The table gives the fix now in the
specification.

=== ===================================================== ======== ================================================ ==============================
No. Failing case                                          Severity Fix                                              Covered by
=== ===================================================== ======== ================================================ ==============================
14  After a reset in mid-packet the host's next payload   high     Bit 31 of every word marks a packet start, and   ``resets``
    word is parsed as a header.                                    after a reset words are discarded until one
15  A config reset alone clears the shadow while a table  high     Register file and apply state are reset by       ``resets``
    switch is still travelling down the pipeline.                  ``rst_n`` alone, and a started apply completes
16  ``rst_n`` alone drops ``cfg_out_valid`` between       medium   ``rst_n`` reaches the ``cfg_clk`` side through   ``resets``,
    ``cfg_clk`` edges while the host runs.                         the synchronizer's data input, so the ports      ``make reset-order``,
                                                                   change only on ``cfg_clk`` edges, and reaches    sign-off crossings
                                                                   the packet engine only through that side, 2 to
                                                                   3 ``clk`` edges after the ports close
17  The lane output budget does not say whether it counts medium   Port budgets count from the mean clock arrival   Sign-off ``sdc`` and timing of
    from the clock pin, which leaves 93 ps in the late             at the registers, and the top level balances its both revisions
    change.                                                        clock to the block's insertion delay
18  A delay change whose boundary falls on an even edge   medium   The hold-off starts at that frame start and      ``delays``
    shows two cycles of old samples with lanes valid.              lasts 136 cycles, which covers the switch
=== ===================================================== ======== ================================================ ==============================

Mutant survivors
================

The sign-off's mutant check on the frozen RTL left three control mutants that
no testbench run caught. The table gives what was done, and the run record
Survivors of the mutant check gives the detail.

=== ===================================================== ======== ================================================ ==============================
No. Failing case                                          Severity Fix                                              Covered by
=== ===================================================== ======== ================================================ ==============================
19  Three control mutants survived: a STATUS word held    medium   The interface defines when STATUS is sampled,    ``sysref``, ``factor``, the
    behind a full response FIFO took a later value, a              the lane data outside a skew-buffer refill and   unit proof of
    lane switched on by FACTOR alone missed its first              the power-up reset, and the third mutant is      ``make mutant-proofs``
    load, and one needs a power-up state that no reset             proved equal to the RTL after a reset
    has cleared.
=== ===================================================== ======== ================================================ ==============================

Sign-off configuration
======================

A fault planted in the late revision's constraints showed that its own port
budgets never bound. Row 20 gives the first fix, which misplaced the cause,
and row 21 the cause and the fix that stands. The run record Port budgets of
the late revision in sign-off gives the detail.

=== ===================================================== ======== ================================================ ==============================
No. Failing case                                          Severity Fix                                              Covered by
=== ===================================================== ======== ================================================ ==============================
20  The late revision's SDC with the base budgets of 42%  high     First taken for a fault of the sign-off command, Superseded by row 21
    and 40% passes sign-off, because the locked entries            with a stand-in check of the project's own;
    bind on those ports in every order of the parts.               both are withdrawn
21  Both revisions named their functional mode ``func``,  high     The late functional mode is ``func_eco`` and     Fault ``eco_base_budgets``,
    and the locked base entries on the slice and lane              its 50% and 48% entries name it; the locked      caught by ``sdc``
    ports name that mode and come first, so the late               base entries stop at ``func``, optional; the     (``input_delay/func_eco``,
    revision's entries on the same ports never bound.              scan budgets name ``func*``                      ``output_delay/func_eco``)
=== ===================================================== ======== ================================================ ==============================

Hold repair and scan order
==========================

The change that stitches the scan chains again by clock leaf after the tree
and moves the hold margin from the estimates to the routed repair was read by
one reviewer who had no part in it and was given only the specification and
the change. The table gives the findings and what was done with each. The run
record Delay cells 2 gives the figures.

=== ===================================================== ======== ================================================ ==============================
No. Failing case                                          Severity Fix                                              Covered by
=== ===================================================== ======== ================================================ ==============================
22  With no margin at global route, an end that the       high     The routed stage stops when hold at FF on the    ``route_hold_floor`` in the
    routed repair misses fails at sign-off, in shift               extracted wires is under 11 ps (seen to stop at  flow; sign-off ``slack`` in
    mode too.                                                      a 13 ps floor); sign-off times both modes at FF  both modes
23  Two chain lists: patterns or diagnosis made from the  high     The final list is the one handed over, as        ``scan_chains.txt`` in the
    placed order mismatch the final netlist.                       ``scan_chains.txt`` in each views folder, and    views; ``make scan-shift`` on
                                                                   the final netlists' shift check reads it. No     the final netlists
                                                                   patterns exist yet to regenerate.
24  The late revision cannot restitch within its frozen   high     The late revision keeps the base chains and      Frozen check of the late
    tree and 1,500-cell limit, and rerouted lane wires             repairs no hold; its routed hold is taken from   revision, its ``slack``
    may pull ends under the margin.                                its sign-off run                                 at FF
25  Routed repair of many cells late in congested areas   medium   Counted: 57 cells after detailed routing, 0      Run record Delay cells 2
    could break the track limits.                                  router violations, overflow 9 edges, none
                                                                   without a free track
26  SRAM inputs lose the padding that absorbed the        medium   Not changed: the routed repair holds every SRAM  Listed as a weakness
    typical-only view's error.                                     input to the same 12 ps, on a view derated 10%
27  Setup fell 9.6 ps in the flow; new hops load QN nets  medium   Wire length measured (704,010 to 704,928 um);    Run record Delay cells 2,
    that drive logic, and the walk has no hop limit.               worst path is a reconcile adder, not a scan      sign-off ``slack``
                                                                   hop; no hop limit set
28  A synchronizer's first stage may now drive a longer   low      Not changed; chain ends kept as before           Listed as a weakness
    hop.
29  The next leaf is chosen by distance, not by the       low      Not changed; 139 scan cells remain               Listed as a weakness
    deepest shared branch of the tree.
30  The specification still described the old order and   low      Specification, Scan and Clock tree, updated      This document
    margins.
=== ===================================================== ======== ================================================ ==============================

Speed grade
===========

The speed grade's part of the plan was read against the requirements by one
reviewer who had no part in it. The table gives the three findings, what was
done with each and the run that covers it. The run record Speed grade 1 gives
the layouts and their figures.

=== ===================================================== ======== ================================================ ==============================
No. Failing case                                          Severity Fix                                              Covered by
=== ===================================================== ======== ================================================ ==============================
31  A register stage added to the shared RTL for the      high     The grade builds the frozen RTL unchanged, at    ``make equiv-final`` and
    grade moves the latency from 10 + D to 11 + D and              its own clock, with no patch of its own          sign-off ``rtl`` on the grade;
    SYSREF to frame start by one cycle, and voids the                                                               base and late change in the
    late change's database and equivalence reference.                                                               release run of version 1.3
32  At 857.14 ps the base netlist misses by 21 ps after   medium   Synthesis of the same RTL at the grade's clock.  Run record Speed grade 1,
    routing and by 103 ps before placement repair, on              A build with the full adders barred, so that     worst paths by group before
    the reconcile stage's 14-bit ripple adds, which                the adds got a prefix carry network, was 7 ps    and after placement repair;
    threshold voltage and sizing only shave.                       slower on them at placement and not kept. No     sign-off ``slack``
                                                                   SLVT beyond synthesis's own was needed
33  The minimum reset length was carried over as 68       medium   The specification gives 16 ``cfg_clk`` cycles    ``resets``, ``reset_min`` and
    ``clk`` cycles, which at 857.14 ps is 14.6                     (64 ns), 75 ``clk`` cycles in the grade, and     the other bench runs at
    ``cfg_clk`` cycles, short of the 16 that both FIFOs            the grade's bench runs every test at its own     ``+period_ns=0.85714`` in the
    need.                                                          clock                                            grade's sign-off
=== ===================================================== ======== ================================================ ==============================

Spare cells
===========

The design review's spare-cell part gave the five findings below. The table
gives each with the fix that the specification's Spare cells section carries
and the check or run that covers it.

=== ===================================================== ======== ================================================ ==============================
No. Failing case                                          Severity Fix                                              Covered by
=== ===================================================== ======== ================================================ ==============================
34  Spares at the library's smallest drive are xp33       high     Logic spares at drive x1 and the buffer at x4,   ``make check-spares`` (kinds
    cells, which synthesis and repair bar. One driving             98.1 um2 for 65 groups                           and masters of every group);
    20 um of M2 and M3 (about 4 fF) takes 99 ps and 180                                                             sign-off ``electrical`` and
    ps of slew at SS, more than the setup slack; a                                                                  ``slack`` of the SYSREF modes
    second cell of a kind from the next group, 40 um                                                                fix on both revisions
    away, breaks the 320 ps slew limit.
35  70 ungated spare flops on ``clk`` cost about 0.11     medium   Spare flops clocked through spare clock gates,   Sign-off ``power`` and
    mW, which takes the late change past its power goal            one for at most eight groups, enable tied low,   ``goals`` of the base and the
    of 88.4 mW; raising the goal gives away the                    test enable on ``test_mode``. The goals stay     late change; ``make
    recovery.                                                                                                       scan-shift`` through every
                                                                                                                    chain
36  The plan put ``cfg_clk`` spare flops beside the       medium   Every group has a ``clk`` flop; only the two     ``make check-spares`` (clock
    configuration logic, whose registers are all on                groups nearest the FIFOs' ``cfg_clk`` halves     of each spare flop and reach
    ``clk``: a fix adding a state bit there would take a           add a ``cfg_clk`` one                            of the ``cfg_clk`` ones)
    ``cfg_clk`` flop, and ``equiv`` and ``crossings``
    would fail.
37  A spare flop's scan, scan-enable and clock pins are   low      The check exempts those pins on flops; its bad   ``make check-spares-cases``
    connected by design, so a check that every spare is            case connects a logic spare's output
    tied and open fails about 70 times on a correct
    layout, and a connected output looks like a chain
    hop.
38  No offset of a regular 20 um grid brings every        low      A column of groups on each channel's centre      ``make check-spares`` (reach
    channel cell within 20 um of a group: the best is 23           line, cells at most 18.4 um from its points      from every function cell)
    um.
=== ===================================================== ======== ================================================ ==============================

SYSREF modes fix
================

The plan's section on the SYSREF modes fix was read against the requirements
and the built design by one reviewer who had no part in it. The table gives
the five findings, each with the fix that the specification's SYSREF modes fix
section and the interface carry, and the test or run that covers it.

=== ===================================================== ======== ================================================ ==============================
No. Failing case                                          Severity Fix                                              Covered by
=== ===================================================== ======== ================================================ ==============================
39  The fix ties an opened spare gate's enable to the     high     The fix's timing stage and the clock-tree check  ``make sysref-base`` and
    tie-high net. The layout's timer passes no rising              take each opened gate's enable off its tie net   ``sysref-eco`` (the fix's
    edge through a clock gate whose enable is held at 1,           in their own timer session, never in the saved   timing stage); the clock-tree
    so the used flops have no clock in the fix's own               database. Only flops behind shut gates leave     check on both fixed layouts
    timing, and the clock-tree check fails on them or              the clock-tree count                             with the used flops counted;
    leaves them out by name.                                                                                        sign-off ``clocks`` and
                                                                                                                    ``slack``
40  A write of FACTOR, SLICE_MASK, FRAME_LEN and          medium   The shadow MODE is never reloaded; its written   Bench test
    SYSREF_CTRL (0x0002, LEN 4) commits, and                       bit alone decides whether an apply takes it,     ``sysref_cfg_reset``
    ``cfg_rst_n`` alone falls before the frame start. A            and ``cfg_rst_n`` does not clear that bit, so
    reload of the shadow MODE from the active copy                 the set is applied whole
    brings in the new FACTOR and mask with the old MODE:
    half a packet.
41  The ``cfg_clk`` spare flops are the same scan flop    medium   The fix takes its flops from the 65 ``clk``      The spare check with the fix's
    kind beside the ``clk`` one in the south groups, so            spares alone                                     list of used spares (clock of
    a nearest-flop query returns one for a shadow bit: a                                                            each used flop); sign-off
    ``clk`` register on ``cfg_clk``, and ``crossings``                                                              ``crossings`` and ``equiv``
    and ``equiv`` fail.
42  The late change's slice and lane budgets in           medium   The budgets and their fault stand in a part of   The fault
    ``func_eco`` stand only in its own part, which the             their own, ``signoff/eco_ports.toml``, which     ``eco_base_budgets`` in the
    fixed late change cannot include, so ``func_eco`` of           both configurations of the late change include   sign-off of
    the fixed build has no budget and the fault that                                                                ``andernach_tpl-eco_sysref``,
    puts the base budgets back passes.                                                                              caught by ``sdc``
43  A packet covering 0x0000 to 0x0005 was said to be     low      A read within 0x0000 to 0x0005 and a write       Bench test ``sysref_range``
    answered OK, but a write there covers ID and STATUS,           within 0x0002 to 0x0005 are OK; a write that     at each edge of both ranges
    which are read-only: the rule answers UNMAPPED, and            covers ``ID`` or ``STATUS`` stays UNMAPPED
    an RTL patch built from the sentence would make ID
    writable.
=== ===================================================== ======== ================================================ ==============================

Also corrected in the plan: an opened spare gate costs about 20 uW (about 28
fF of gated clock wire and eight flops), not 1 uW a flop, so the used flops
come from the parts of at most two gates.

Portrait derivative
===================

The review of the plan's part on the portrait derivative gave the three
findings below. The table gives each with the fix that the specification's
Portrait derivative section carries and the check or run that covers it.

=== ===================================================== ======== ================================================ ==============================
No. Failing case                                          Severity Fix                                              Covered by
=== ===================================================== ======== ================================================ ==============================
44  Floorplan scripts shared with the derivative and      high     The derivative has its own floorplan, pin,       The base layout digest against
    taking its shape from settings can move a base object          power-grid and spare-grid scripts; the released  release 1.5's in the
    by a rounding change: a spare column's centre at               builds' scripts and settings stay as in release  continuous integration
    16.01 um (296.48 sites), rounded where it was                  1.5, and a shared later stage changes only where (``make base-layout-digest``);
    truncated, moves one site in the base. The continuous          the released builds stay byte for byte the same  the release run's hash
    integration ran the base only to global placement, so                                                           comparison of the base, late
    the move would land, both SYSREF fixes would then                                                               change and grade with release
    stop on their placement digest in the release run,                                                              1.5's
    and the grade, which has no digest, would be signed
    off with a changed layout.
45  A sixth full build in the release run. The last run's medium   Lanes planned from each build's measured time    The derivative's trial run;
    two lanes used 12 of 15 cores, peaked at 42 of 48 GB           and peak memory at its pinned thread count,      the release run's record, with
    and took 258 minutes. A third lane would have 3 cores          under about 44 GB together and within about five memory sampled
    and 6 GB, and a run out of memory ends a released              and a half hours; the derivative lays out at its
    build's router or DRC, which fails its sign-off. In            own pinned thread count in either lane
    series the derivative adds a whole build and
    sign-off.
46  The derivative's limits held only the die area, so    medium   A goal on the core's height over width, 1.59 to  Sign-off ``goals`` of the
    the base's landscape core (231.98 x 144.99 um,                 1.61, in the derivative's locked limits          derivative; the outline test
    34,454 um2) and a square one (185.5 um, 34,410 um2)                                                             of the portrait floorplan
    would pass.                                                                                                     check
=== ===================================================== ======== ================================================ ==============================
