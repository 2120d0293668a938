==============================================================================
Andernach-TPL interface
==============================================================================

.. sectnum::

This document states what is seen at the ports of ``andernach_tpl`` and in its
configuration registers. It is complete enough to verify the block from its
pins. Figures are for ``NUM_SLICES`` = 24, which gives 48 samples and 12 lanes
per cycle. ``clk`` edges are numbered by rising edge.

Ports
=====

All ports are listed below. Inputs on ``clk`` are captured on the rising edge of
``clk``, and outputs on ``clk`` change only after it. The same holds for the
configuration streams on ``cfg_clk``.

==================== ===== ===== ========= =====================================
Port                 Dir   Width Clock     Function
==================== ===== ===== ========= =====================================
``clk``              in    1               main clock, 1.0625 GHz
``rst_n``            in    1     async     datapath and configuration reset
``slice_data``       in    672   ``clk``   two samples of each of 24 slices
``lane_data``        out   576   ``clk``   twelve lanes of four 12-bit samples
``lane_valid``       out   12    ``clk``   lane carries valid samples
``lane_frame_start`` out   1     ``clk``   first lane cycle of a frame
``lane_frame_count`` out   8     ``clk``   frame number, modulo 256
``sysref``           in    1     ``clk``   frame restart on a rising edge
``cfg_clk``          in    1               configuration clock, 250 MHz
``cfg_rst_n``        in    1     async     configuration reset
``cfg_in_data``      in    32    ``cfg``   configuration word
``cfg_in_valid``     in    1     ``cfg``   configuration word valid
``cfg_in_ready``     out   1     ``cfg``   configuration word taken
``cfg_out_data``     out   32    ``cfg``   response word
``cfg_out_valid``    out   1     ``cfg``   response word valid
``cfg_out_ready``    in    1     ``cfg``   response word taken
``test_mode``        in    1     static    0 in function, 1 in scan test
``scan_en``          in    1     static    scan shift enable
``scan_in``          in    17              scan chain inputs
``scan_out``         out   17              scan chain outputs
==================== ===== ===== ========= =====================================

The bit layout of the data buses is given below. A sample index ``j`` names
sample ``h`` (0 for the earlier, 1 for the later) of slice ``s``, with
``j = 2s + h``.

======================== =========================================================
Field                    Bits
======================== =========================================================
slice s, sample h code   ``slice_data[28s + 14h + 12 : 28s + 14h]``, 13-bit two's complement
slice s, sample h flag   ``slice_data[28s + 14h + 13]``, gain-stage flag
lane l, slot k           ``lane_data[48l + 12k + 11 : 48l + 12k]``, position ``p = 4l + k``, 12-bit two's complement
======================== =========================================================

Slot 0 of a lane carries its earliest position. Position 0 is the earliest
sample of a cycle and position 47 the latest.

Electrical and timing budget
----------------------------

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 3 fF.
Port budgets are counted from the mean arrival of the port's clock at the
block's registers. The top level must therefore deliver ``clk`` and
``cfg_clk`` with the block's insertion delay (at most 350 ps) already
matched. The external share of the period is given in the next table. The
block has the rest, less the uncertainty.

====================================================== ============== ===========
Ports                                                  External share Clock
====================================================== ============== ===========
``slice_data``                                         42% (395 ps)   ``clk``
``sysref``                                             45% (424 ps)   ``clk``
``lane_*``                                             40% (376 ps)   ``clk``
``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``   45% (1.8 ns)   ``cfg_clk``
``cfg_out_data``, ``cfg_out_valid``, ``cfg_in_ready``  45% (1.8 ns)   ``cfg_clk``
====================================================== ============== ===========

The scan ports get 40% of their clock's period outside, in both modes. The
reset pins are asynchronous. They have no budget of their own, and their delay
to the reset synchronizers is bounded to one ``clk`` period.

The late revision of the block moves the lanes to the north edge and tightens
the lane share to 48% and the slice share to 50%.

Sample path
===========

A sample is captured from ``slice_data`` on edge ``n`` and is loaded into the
lane register on edge ``n + 9 + D``, where ``D`` (0 to 127) is the programmed
delay of its slice. A receiver on ``clk`` therefore captures it on edge
``n + 10 + D``. The latency from the slice pins to the lane pins is 10 cycles
plus the delay.

A lane cycle is the clock cycle that follows a load of the lane register. In a
lane cycle ``t``, position ``p`` of an active lane carries the value below,
where every table is taken from the set in force for the frame that contains
``t`` (section 4.2).

1. Let ``j = POSITION[p]``, ``s = j / 2`` and ``h = j mod 2``.
2. If ``j`` is 48 or more, or bit ``s`` of ``SLICE_MASK`` is 0, the position
   carries 0.
3. Otherwise take the code ``c`` and flag ``f`` of sample ``h`` of slice ``s``
   as captured on edge ``t - 9 - DELAY[s]``, and apply the reconciliation
   below with ``TRIM[s]``.

The reconciliation is exact integer arithmetic.

1. If ``f`` is 1, ``v`` is ``c / 2`` rounded half to even (``3 -> 2``,
   ``1 -> 0``, ``-1 -> 0``, ``-3 -> -2``). Otherwise ``v = c``.
2. ``r = v + TRIM[s]``, with ``TRIM`` a 10-bit two's-complement value.
3. The result is ``r`` saturated to the 12-bit range -2048 to 2047.

Lanes and validity
------------------

The interleave factor sets the number of active lanes and positions.

========== ========== ============== ===============
``FACTOR`` Factor     Active lanes   Positions used
========== ========== ============== ===============
0          all        0 to 11        0 to 47
1          half       0 to 5         0 to 23
2 or 3     quarter    0 to 2         0 to 11
========== ========== ============== ===============

An inactive lane drives zeros on its 48 data bits and holds ``lane_valid``
low. ``lane_valid[l]`` of an active lane is high once the hold-off has ended.
A hold-off starts at the first lane frame start after a reset, and at the lane
frame start that brings in a table set written by a packet that wrote any
``DELAY``, ``SLICE_MASK`` or ``FACTOR`` register. The lane is invalid in that
frame-start cycle and the 135 cycles after it, and valid from the 136th cycle
on, unless another hold-off starts first. The hold-off covers the refill of a
skew buffer at the largest delay, and the cycles in which the skew buffers
switch to new delays.

A refill of the skew buffers starts at the first lane frame start after a
reset, and at a lane frame start that brings in a table set that changes any
``DELAY`` or ``SLICE_MASK`` value. The data of an active lane are not specified
from the release of ``rst_n`` to the first frame start, and in a refill's
frame-start cycle and the 135 cycles after it. In every other cycle an active
lane carries its samples, whether ``lane_valid`` is high or not. A lane that a
change of ``FACTOR`` alone switches on therefore carries samples from the frame
start that brings the change in.

While ``rst_n`` is low, from the first ``clk`` edge after it falls, every
``lane_*`` output is 0.

Frames and SYSREF
=================

A frame is ``FRAME_LEN`` lane cycles long, or 8 if ``FRAME_LEN`` is below 8.
``lane_frame_start`` is high in the first lane cycle of each frame, and
``lane_frame_count`` holds the frame's number in every cycle of the frame. The
number counts up by one at each frame start and wraps from 255 to 0. The first
frame after a reset is number 0. It starts no later than 16 cycles after
``rst_n`` rises, and until then ``lane_frame_start``, ``lane_frame_count`` and
``lane_valid`` are 0.

``sysref`` is captured on every ``clk`` edge. A rising edge is captured on
edge ``s`` when ``sysref`` is captured high on edge ``s`` after being captured
low on edge ``s - 1``. After a reset ``sysref`` is first captured on the third
``clk`` edge after ``rst_n`` rises (the fourth when the release falls in the
reset synchronizer's recovery window), so a pulse on the first two is not
seen. The capture before that first one counts as low, and a ``sysref`` that
stays high gives one rising edge. Whether a captured rising edge restarts the
frames is set by ``SYSREF_CTRL.MODE`` (section 3.1). When it does, the lane
cycle loaded on edge ``s + 9`` is a frame start with number 0. This is the
lane cycle whose samples, at a delay of 0, were captured on edge ``s``. The
frame that was running ends early. A restart that falls on the cycle of a
regular frame start gives a single frame start, numbered 0. A table set
waiting for a frame start takes the restarted one. ``STATUS.SYSREF_SEEN`` is
set by the first restart that is taken after a reset, so an edge that the mode
ignores does not set it.

SYSREF modes
------------

``SYSREF_CTRL`` selects which captured rising edges restart the frames. A
system whose clock chip sends SYSREF as a periodic or gapped train uses MODE 1
or 2, so that the frame number runs on once the link is aligned.

==== =========================================================================
MODE Captured rising edges that restart the frames
==== =========================================================================
0    every one (the reset value, and the only behaviour of release 1.4)
1    only the first one after the one-shot is armed; that restart disarms it
2, 3 none
==== =========================================================================

The one-shot is armed or disarmed only when a table set from a write packet
that wrote ``SYSREF_CTRL`` becomes active. It is then armed if that set's
MODE is 1 and disarmed otherwise. A set from a packet that did not write
``SYSREF_CTRL`` leaves the arming as it is, so a write of a trim or a table
never re-arms the one-shot. Writing MODE 1 again re-arms it.
``STATUS.SYSREF_ARMED`` shows the arming.

A rising edge captured on edge ``s`` is judged by the MODE and the arming in
force for the lane cycle loaded on edge ``s + 8``, the cycle before the frame
start that the edge would make. A table set that becomes active at a lane
frame start loaded on edge ``s + 8`` or earlier therefore judges the edge,
and one that becomes active later does not. The table below gives the outcome
of each case in which an edge and a change of the setting meet.

+------------------------------------------+------------------------------------------------+
| Case                                     | Outcome                                        |
+==========================================+================================================+
| An edge whose frame start is the one     | The old setting judges the edge. The new MODE  |
| that brings in a set that arms or        | and arming are in force from that frame start  |
| disarms (the edge's own restart, or a    | on. A set that arms leaves the one-shot armed  |
| regular frame start in the same cycle)   | even when the old setting took the edge as its |
|                                          | one-shot.                                      |
+------------------------------------------+------------------------------------------------+
| An edge while a write of ``SYSREF_CTRL`` | The old setting judges the edge. If it         |
| waits for its frame start                | restarts the frames, that restart is the frame |
|                                          | start that brings the write in.                |
+------------------------------------------+------------------------------------------------+
| ``sysref`` held high across an arming    | No restart, since no rising edge is captured.  |
|                                          | The one-shot stays armed until ``sysref`` is   |
|                                          | captured low and then high.                    |
+------------------------------------------+------------------------------------------------+
| ``cfg_rst_n`` alone before the set's     | The set is applied whole at its frame start,   |
| frame start and 4 or more ``clk``        | MODE and arming included. Its response is      |
| cycles after the last payload word of a  | lost.                                          |
| write of ``SYSREF_CTRL`` was transferred |                                                |
| with the packet engine idle              |                                                |
+------------------------------------------+------------------------------------------------+
| ``cfg_rst_n`` alone before the last      | Before that word, nothing of the write takes   |
| payload word of that write, or less than | effect, and MODE and the arming are unchanged. |
| 4 ``clk`` cycles after it, or while an   | Otherwise the set is applied whole as above,   |
| earlier response is not yet taken        | or nothing of the write takes effect.          |
+------------------------------------------+------------------------------------------------+
| ``rst_n``                                | MODE 0 and disarmed. A set waiting for its     |
|                                          | frame start is dropped.                        |
+------------------------------------------+------------------------------------------------+

The restart that follows the release of ``rst_n`` (the first frame after a
reset) does not come from ``sysref`` and is made in every mode.

Configuration streams
=====================

Both streams transfer one word on each rising edge of ``cfg_clk`` at which
valid and ready are both high. Once ``cfg_out_valid`` is high, it stays high
and ``cfg_out_data`` holds still until the word is taken, unless a reset
intervenes. ``cfg_out_data`` is defined only while ``cfg_out_valid`` is high,
and may change on ``clk`` edges while it is low. The host may raise and drop ``cfg_in_valid`` at will.
``cfg_in_ready`` may be low at any time, for example while a table set is
being applied.

Packets
-------

Bit 31 of every word marks the start of a packet. A request packet is a header
word, followed by payload words if it is a write.

================ =========== ==================================================
Header field     Bits        Meaning
================ =========== ==================================================
START            31          1
OP               30:29       0 write, 1 read, 2 and 3 malformed
reserved         28:24       ignored
LEN              23:16       number of registers, 1 to 64
ADDR             15:0        first register address
================ =========== ==================================================

A write header is followed by ``LEN`` payload words with bit 31 at 0 and the
register value in bits 30:0, for ``ADDR``, ``ADDR + 1`` and so on. A read
header has no payload. Each header gets exactly one response packet, in the
order of the headers. The latency of a read's response is not specified. A
response is a header word, followed by ``LEN`` data words for a read that is
accepted.

================ =========== ==================================================
Response field   Bits        Meaning
================ =========== ==================================================
START            31          1
OP               30:29       the request's OP
STATUS           28:26       0 OK, 1 MALFORMED, 2 TOO_LONG, 3 UNMAPPED
LOST             25          words may have been lost since the last response
reserved         24          0
LEN              23:16       the request's LEN
ADDR             15:0        the request's ADDR
================ =========== ==================================================

Responses are never dropped for back pressure. While ``cfg_out_ready`` is low
the packet engine stops once the 8-word response FIFO is full, and
``cfg_in_ready`` then falls once the 8-word command FIFO is full.

Read data words have bit 31 at 0 and the register value, zero-extended, in bits
30:0. A header is checked in the order below, and the first rule that applies
gives the status.

1. OP of 2 or 3, or LEN of 0: MALFORMED.
2. LEN above 64: TOO_LONG.
3. Any address from ``ADDR`` to ``ADDR + LEN - 1`` is unmapped, or is read-only
   in a write: UNMAPPED.
4. Otherwise OK.

A read of any range within 0x0000 to 0x0005 and a write of any range within
0x0002 to 0x0005 are therefore OK, and a write that covers ``ID`` or
``STATUS`` is UNMAPPED.

A rejected header writes nothing, and its response is sent at once. Words with
bit 31 at 0 that follow it are discarded without notice until the next header.
Words with bit 31 at 0 that arrive where a header is expected are discarded
too, and set ``LOST`` in the next response. Only these words and a reset set
``LOST``, and the words of a rejected or cut packet do not. A header that
arrives before a write's last payload word cuts that write. The cut write is
answered with MALFORMED, none of its words take effect, and the new header
starts a new packet.

Table writes and their apply rule
---------------------------------

A write packet goes into a shadow copy of the registers. When its last payload
word has been taken, the whole shadow becomes active at the next frame start,
including one made by ``sysref``. Every lane frame is built from exactly one
table set. The set changes at a lane frame start ``F`` that comes after the
last payload word was transferred on ``cfg_in``. The write's response, with
status OK, is sent once ``F`` has reached the lane pins, so every lane frame
that starts after the response is sent uses the new set. The packet engine
takes no further word between the end of a write and its response, so
``cfg_in_ready`` falls once the 8 words of the command FIFO are full. At the
shortest frame this wait is at most one frame and 7 ``clk`` cycles.

A write whose words wait in the command FIFO behind earlier packets is taken
only once their responses have been sent, so its set becomes active at a later
frame start, and which one is not specified. Sets become active in the order
of their writes, each at a frame start of its own.

A new ``FRAME_LEN`` already sets the length of the frame that starts at ``F``.

A read packet returns the active set. A read that follows a write therefore
sees the written values, since it waits for the write's response.

A rejected or cut packet, or a reset of the configuration logic, reloads the
shadow from the active set, so a partly written shadow never becomes active.

Registers
---------

Registers are addressed by word. Bits above a register's width are ignored on
write and read as 0. Every address not listed is unmapped.

============= ================ ===== ===== ==================================================
Address       Name             Bits  Type  Reset and function
============= ================ ===== ===== ==================================================
0x0000        ``ID``           31    RO    0x00A7_0C18 (lanes 0x0C, slices 0x18)
0x0001        ``STATUS``       3     RO    bit 0 LANES_VALID, bit 1 SYSREF_SEEN, bit 2 SYSREF_ARMED, reset 0
0x0002        ``FACTOR``       2     RW    0, interleave factor (section 2.1)
0x0003        ``SLICE_MASK``   24    RW    0xFF_FFFF, bit s enables slice s
0x0004        ``FRAME_LEN``    16    RW    256, frame length in cycles, at least 8
0x0005        ``SYSREF_CTRL``  2     RW    0, bits 1:0 MODE (section 3.1)
0x0100-0x0117 ``DELAY[s]``     7     RW    0, skew-buffer delay of slice s in cycles
0x0200-0x0217 ``TRIM[s]``      10    RW    0, offset trim of slice s, two's complement
0x0300-0x032F ``POSITION[p]``  6     RW    source sample of position p
============= ================ ===== ===== ==================================================

The reset value of ``POSITION[p]`` is ``2 (p mod 24) + p / 24``, which places
sample 0 of every slice in positions 0 to 23 and sample 1 in positions 24 to
47. ``STATUS.LANES_VALID`` is 0 from a reset of ``rst_n`` until the first
hold-off has ended, and then 1 whenever no hold-off is running.
``STATUS.SYSREF_SEEN`` is 1 after the first ``sysref`` restart since ``rst_n``
was last released, and ``STATUS.SYSREF_ARMED`` is 1 while the one-shot of
MODE 1 is armed. A read samples the three bits in the ``clk`` domain once the
response word ahead of the ``STATUS`` word has entered the 8-word response
FIFO, and the value lags the change that it reports by at most 16 ``clk``
cycles. ``SYSREF_SEEN`` and ``SYSREF_ARMED`` are taken from the frame timer
and change 6 ``clk`` cycles before the frame start that changes them reaches
the lane pins, while ``LANES_VALID`` changes on the same edge as
``lane_valid`` of an active lane. A ``STATUS`` word that then waits for room
in that FIFO keeps its value, however long ``cfg_out_ready`` stays low.

``SYSREF_CTRL`` and ``STATUS.SYSREF_ARMED`` exist in the base and late
revisions from release 1.5 on, whose layouts carry the SYSREF modes fix. The
portrait derivative carries them as ordinary logic and behaves exactly as
those fixed revisions, with the same register map, latencies and resets. In
the release 1.4 layouts and in the 56 GS/s speed grade, address 0x0005 is
unmapped, ``STATUS`` bit 2 reads 0 and every captured rising edge of
``sysref`` restarts the frames, as with MODE 0. In the release 1.4 layouts
the packet engine and the ``clk`` halves of both FIFOs follow the reset pins
rather than the ``cfg_clk`` side. ``rst_n`` resets them at once, so a word
that ``cfg_in`` takes on the first two ``cfg_clk`` edges after it falls
(section 5) enters a FIFO whose read side is already in reset, and is lost as
in the other builds. The speed grade has the reset order of section 5 from
release 1.7 on.

Resets
======

Each reset pin is asserted low and asynchronously. Each must be held low for at
least 16 ``cfg_clk`` cycles (64 ns, 68 ``clk`` cycles). That length lets every
synchronous reset behind the reset synchronizers take effect and both FIFOs
empty. Both clocks must run while either reset pin is low, and ``clk`` must run
on until 3 ``clk`` cycles after the ``cfg_clk`` side has left reset, which it
does 2 to 3 ``cfg_clk`` edges after both pins are high. At other times either
clock may stop, and the block goes on when it restarts. Both pins are held low
at power-up, and no output is defined before ``rst_n`` is first released. The
table below gives what each reset clears.

==================================== ====================== ======================
Logic                                ``rst_n``              ``cfg_rst_n``
==================================== ====================== ======================
Skew buffers, pipeline, lanes        cleared                runs on
Active tables, shadow, apply         set to reset values    runs on, shadow reloaded
``SYSREF_CTRL`` and its one-shot     MODE 0, disarmed       runs on
Frame counter, ``STATUS``            cleared                runs on
Packet engine, FIFOs, responses      cleared                cleared
==================================== ====================== ======================

A reset of ``rst_n`` alone clears the datapath and the configuration registers
at once. It reaches the ``cfg_clk`` side through a synchronizer, so that the
configuration ports change only on ``cfg_clk`` edges while the host runs.
``cfg_in_ready`` and ``cfg_out_valid`` are low from the third rising edge of
``cfg_clk`` after ``rst_n`` falls at the latest. On the first two ``cfg_clk``
edges after it falls ``cfg_in`` may still take a word, which the reset that
follows drops, and ``cfg_out`` may still give words of a response already in
the response FIFO. That response can then end early, and the host finds the
next one by bit 31. The packet engine and the ``clk`` halves of both FIFOs
enter reset 2 to 3 ``clk`` edges after the ports have closed, so no word moves
on either port while they are in reset.

A reset of ``cfg_rst_n`` drops ``cfg_in_ready`` and ``cfg_out_valid`` at once.
The packet engine and the ``clk`` halves of both FIFOs follow 2 to 3 ``clk``
edges later, as on ``rst_n``, so that they change only on ``clk`` edges and the
configuration registers take every write whole or not at all. After either
reset neither port rises again until both reset pins are high and the
``cfg_clk`` side has left reset. The packet engine leaves reset 2 to 3 ``clk``
edges after the ``cfg_clk`` side, before the first ``cfg_clk`` edge at which a
port can move a word, and the first word offered after that is taken normally.

A reset drops any partial request and any response not yet sent. The first
response after a reset has ``LOST`` set. A reset of ``cfg_rst_n`` alone does
not disturb the lanes. A write whose last payload word was transferred 4 or
more ``clk`` cycles before ``cfg_rst_n`` falls, with the packet engine idle
(every earlier response taken), is applied whole. A write whose last word was
transferred later is applied whole or not at all. A table set whose apply has
been requested is completed, but its response is lost, and no word is taken
until it has reached the lane pins. The power-up reset counts as a reset, so
the first response ever sent has ``LOST`` set.

Test mode
=========

``test_mode`` and ``scan_en`` are 0 in function. In scan test ``test_mode`` is
1, which opens every clock gate and holds every reset synchronizer released,
so neither reset pin has any effect, and ``scan_en`` selects shift. With
``scan_en`` at 0 the block then works as in function. The 17 chains run from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 15 are clocked by ``clk`` and chain 16 by
``cfg_clk``. Each stage of a chain inverts. The reset synchronizers are not
on the chains.
