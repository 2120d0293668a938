==============================================================================
Survivors of the mutant check
==============================================================================

The sign-off of the base revision caught all 30 mutants of the general draw
and 17 of the 20 control mutants. The three survivors were worked through on
the frozen RTL, which was not changed. Each was written as a patch in
``tests/cases/mutants/``, and a copy of the testbench ran the RTL and the
patched copy side by side on all twelve runs, comparing every output in every
cycle, valid or not. Two of them change the pins and are now caught by the
testbench. The third changes nothing after a reset and was proved equal to the
RTL.

Mutant 105
==========

In ``tpl_config.sv`` line 207, bit 0 of the next state is inverted when a
read data word waits in PUSH for room in the response FIFO. PUSH (7) then
falls back to FETCH (6), which samples the register again, and the word goes
into the FIFO at most one ``clk`` cycle late. The tables cannot change during
a read, but ``STATUS`` can, so a ``STATUS`` word held behind a full FIFO
returned a value from after its sampling. The side-by-side runs showed only
the one-cycle lag, which moved a rise of ``cfg_in_ready`` by one ``cfg_clk``
cycle in the ``packets`` run.

The interface document now says that a read samples ``STATUS`` once the
response word ahead of it has entered the response FIFO, and that a waiting
word keeps its value. The ``sysref`` run holds the responses back after a
reset of ``rst_n`` alone and reads six ``TRIM`` registers and then ``STATUS``,
whose header is the eighth word in the FIFO. A ``sysref`` restart then sets
``SYSREF_SEEN``, and the read's window of allowed values ends before the
restart. The mutant failed there.

::

    ERROR at 6439.982 ns, clk edge 6844: STATUS read as 00000002, but LANES_VALID took
    only 01 and SYSREF_SEEN only 01 (bit 1 = value 1) around the read

Mutant 107
==========

In ``tpl_lane_packer.sv`` line 68, the clock gate of lane 6 opens on
``~pending`` instead of ``pending``. While lane 6 is off, the gate now opens
whenever the shadow ``FACTOR`` is 0 and no table set is pending, and the lane
loads the zeros that it already holds. At the frame start that switches the lane on, ``pending`` is still
high, so the gate stays shut and the lane shows 0 for one cycle. That cycle
falls in the hold-off, where the interface left the lane data unspecified.

The interface document now says that the skew buffers refill only after a
reset and after a set that changes a ``DELAY`` or ``SLICE_MASK`` value, and
that an active lane carries its samples in every other cycle, whether valid
or not. The testbench checks the data of every active lane outside a refill,
and the ``factor`` run adds four changes of ``FACTOR`` alone. The model gives
the same data. The mutant failed on the first change that switched lane 6
on.

::

    ERROR at 4258.107 ns, clk edge 4525: lane cycle of edge 4525: lane 6 slot 0 (position
    24, sample 1) is 0, expected -2048 in a hold-off (frame 15, cycle 0 of 256, hold-off 136,
    factor 0, table sets 17, last set applied at edge 4525)

Mutant 97
=========

In ``tpl_config.sv`` line 324, the datapath reset no longer blocks a commit
into ``POSITION[34]`` (Yosys names that reset net after
``g_slice[0].g_half[0].u_reconcile``). A commit needs ``engine_rst_n`` high.
The register file's reset comes from ``u_rst_sync_main`` and the engine's from
``u_rst_sync_cfg_main``. Both are cleared at once by ``rst_n``, and the
engine's is released with the other or later, so once ``rst_n`` has been low
the engine never runs while the register file is held in reset.
Only a power-up state that no reset has cleared shows the change. The
interface document now says that both pins are held low at power-up and that
no output is defined before ``rst_n`` is first released. The side-by-side
runs found no difference.

``make mutant-proofs`` proves the patched RTL equal to the RTL on a unit of
``u_config`` and the two synchronizers, with every other input of
``u_config`` free, so the proof holds for the whole block. Both designs start
from 16 ``clk`` cycles with both reset pins and ``test_mode`` low, and every
input is free after that. The equivalence checker proved the two equal in
10 s, and its own checker accepted the certificate. The log lines are quoted
in the tools page (Andernach-TPL tools, section Log excerpts).

Without the reset the checker found no proof and named
``u_config.active_position_q[34]``, in a state of WRITE with one payload word
left, as the register that the reset must rule out. The same proof found a
difference at ``response`` for the patch of mutant 105, and refused that of
mutant 107, which lies outside the unit.

Results
=======

The table compares the sign-off of the base revision with
``make THREADS=4 bench`` after the changes.

================================== ======================== ========================
Figure                             Before                   After
================================== ======================== ========================
Mutants caught, all                30 of 30, 100%           30 of 30, 100%
Mutants caught, control            17 of 20, 85%            19 of 20, 95%
Survivors                          97, 105, 107             97, proved equal
Line and branch coverage           100%, 100%               100%, 100%
Twelve bench runs                  2.3 s                    1.8 s
Cycles of ``factor``, ``sysref``   3,860 and 6,928          5,909 and 7,017
================================== ======================== ========================

The run times are the simulator's own, on a loaded machine, and vary by more
than the change. The sign-off's gate-level simulation with the new testbench
(``--only gatesim``) passed on the synthesized and the final netlist, 24 of 24
items in 261 s.

::

    PASS  coverage     3 of 3 items passed, 64 s
    PASS  bench        16 of 16 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 148 s
            note: survivor 97 (control): rtl/tpl_config.sv:324: g_slice[0].g_half[0]
            .u_reconcile.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of
            u_config.active_position_q
    PASS  gatesim      24 of 24 items passed, 261 s

Not checked
===========

The proof of mutant 97 on the full block gave no answer after 842 s of
search, so the proof rests on the unit. It says nothing of the state before
the first reset. The one-cycle lag of
mutant 105 at ``cfg_in_ready`` stays unchecked, because the interface allows
that port to be low at any time. The model has no response FIFO, so it samples
``STATUS`` when the header is parsed, and the new ``STATUS`` rule is held by
the testbench alone. The sign-off still lists mutant 97 as a survivor, because
its own proof cuts the synchronizer cells out and leaves their outputs free.
