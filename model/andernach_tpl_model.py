# ==============================================================================
# andernach_tpl_model.py
# Cycle-based pin-level reference model of Andernach-TPL
# ==============================================================================

from dataclasses import dataclass

from packet_engine import (
    NUM_POSITIONS,
    NUM_SLICES,
    PacketEngine,
    RegisterFile,
    sign_extend,
)

NUM_LANES        = NUM_SLICES // 2
SLOTS            = 4
CODE_BITS        = 13
CODE_MIN         = -(1 << (CODE_BITS - 1))
CODE_MAX         = (1 << (CODE_BITS - 1)) - 1
SAMPLE_BITS      = 12
SAMPLE_MIN       = -(1 << (SAMPLE_BITS - 1))
SAMPLE_MAX       = (1 << (SAMPLE_BITS - 1)) - 1
PIPELINE_EDGES   = 9
MAX_DELAY        = 127
HOLD_OFF         = 136
FRAME_COUNT_MOD  = 256
FIRST_FRAME_MAX  = 16


# ==============================================================================
# Reconciliation
# ==============================================================================

def halve_to_even(code):
    quotient, remainder = divmod(code, 2)
    if remainder and quotient % 2:
        quotient += 1
    return quotient


def reconcile(code, flag, trim):
    value = halve_to_even(code) if flag else code
    return min(SAMPLE_MAX, max(SAMPLE_MIN, value + trim))


# ==============================================================================
# Bus packing
# ==============================================================================

def unpack_slice_bus(bus):
    """Split slice_data into 48 (code, flag) pairs indexed by j = 2s + h."""
    samples = []
    for j in range(NUM_POSITIONS):
        field = bus >> (14 * j)
        samples.append((sign_extend(field, CODE_BITS), (field >> CODE_BITS) & 1))
    return samples


def pack_slice_bus(samples):
    bus = 0
    for j, (code, flag) in enumerate(samples):
        bus |= ((code & 0x1FFF) | (flag << CODE_BITS)) << (14 * j)
    return bus


def pack_lane_bus(positions):
    """Pack 48 position values into lane_data. Every value must be known."""
    bus = 0
    for p, value in enumerate(positions):
        bus |= (value & 0xFFF) << (SAMPLE_BITS * p)
    return bus


def unpack_lane_bus(bus):
    return [sign_extend(bus >> (SAMPLE_BITS * p), SAMPLE_BITS) for p in range(NUM_POSITIONS)]


def check_samples(samples):
    if len(samples) != NUM_POSITIONS:
        raise ValueError(f"expected {NUM_POSITIONS} samples, got {len(samples)}")
    for code, flag in samples:
        if not CODE_MIN <= code <= CODE_MAX or flag not in (0, 1):
            raise ValueError(f"sample ({code}, {flag}) is out of range")


# ==============================================================================
# Sample path
# ==============================================================================

def position_value(tables, position, lane_cycle, captured):
    """Value of one position in a lane cycle, from samples captured by edge."""
    j = tables.position(position)
    if j >= NUM_POSITIONS:
        return 0
    s, h = divmod(j, 2)
    if not tables.slice_enabled(s):
        return 0
    edge = lane_cycle - PIPELINE_EDGES - tables.delay(s)
    if edge not in captured:
        raise KeyError(f"lane cycle {lane_cycle} needs the sample of edge {edge}")
    code, flag = captured[edge][j]
    return reconcile(code, flag, tables.trim(s))


@dataclass
class LaneCycle:
    """Lane outputs loaded on one edge. A data value of None is unspecified."""

    data: list
    valid: list
    frame_start: int
    frame_count: int

    def positions(self):
        return [value for lane in self.data for value in lane]

    def valid_mask(self):
        return sum(1 << lane for lane, valid in enumerate(self.valid) if valid)


def reset_lane_cycle():
    return LaneCycle([[0] * SLOTS for _ in range(NUM_LANES)], [False] * NUM_LANES, 0, 0)


# ==============================================================================
# Block
# ==============================================================================

class Block:
    """Pin-level model of andernach_tpl, stepped once per clk edge.

    Two timings are not fixed at the pins, so the caller sets them. The first
    frame start after reset falls on the first_frame_edge-th edge after rst_n
    rises (1 to 16). Configuration words go to config() between two steps, at
    the point where the packet engine is to see them, and a finished write
    switches at the first lane frame start loaded apply_latency or more edges
    after its last word.
    """

    def __init__(self, first_frame_edge=FIRST_FRAME_MAX, apply_latency=1):
        if not 1 <= first_frame_edge <= FIRST_FRAME_MAX:
            raise ValueError("the first frame must start within 16 edges of reset")
        if apply_latency < 1:
            raise ValueError("a write applies after its last word")
        self.first_frame_edge = first_frame_edge
        self.apply_latency = apply_latency
        self.registers = RegisterFile()
        self.engine = PacketEngine(self.registers, self.status)
        self.edge = 0
        self.enter_reset()

    def enter_reset(self):
        self.registers.reset()
        self.engine.reset()
        self.in_reset = True
        self.captured = {}
        # A sysref that is high on the first edge after release counts as a
        # rise, because the capture register leaves reset low.
        self.sysref_last = 0
        self.restarts = set()
        self.next_frame_start = None
        self.frame_started = False
        self.frame_count = 0
        self.hold_off_end = None
        self.refill_end = None
        self.sysref_seen = False
        self.apply_edge = None

    # --------------------------------------------------------------------------
    # Configuration
    # --------------------------------------------------------------------------

    def config(self, word):
        """Offer one request word. Return True if the block takes it."""
        if self.in_reset:
            return False
        was_pending = self.registers.apply_pending
        taken = self.engine.take(word)
        if self.registers.apply_pending and not was_pending:
            self.apply_edge = self.edge + self.apply_latency
        return taken

    def cfg_reset(self):
        """Reset of cfg_rst_n alone. Responses not yet taken are dropped."""
        self.engine.reset()

    def take_responses(self):
        words = self.engine.responses
        self.engine.responses = []
        return words

    def lanes_valid(self):
        return self.hold_off_end is not None and self.edge >= self.hold_off_end

    def samples_known(self):
        return self.refill_end is not None and self.edge >= self.refill_end

    def status(self):
        """STATUS as of the last lane cycle. A read crosses the FIFO, so a
        testbench should allow a few edges around a change. The model has no
        response FIFO and samples at the header, as the block does while the
        FIFO has room."""
        return int(self.lanes_valid()) | (int(self.sysref_seen) << 1)

    # --------------------------------------------------------------------------
    # Clock edge
    # --------------------------------------------------------------------------

    def step(self, samples, sysref=0, rst_n=1):
        """Advance one clk edge and return the lane cycle loaded on it."""
        self.edge += 1
        edge = self.edge
        if not rst_n:
            self.enter_reset()
            return reset_lane_cycle()

        if self.in_reset:
            self.in_reset = False
            self.next_frame_start = edge - 1 + self.first_frame_edge

        # Capture
        check_samples(samples)
        self.captured[edge] = [tuple(sample) for sample in samples]
        self.captured.pop(edge - PIPELINE_EDGES - MAX_DELAY - 1, None)
        if sysref and not self.sysref_last:
            self.restarts.add(edge + PIPELINE_EDGES)
        self.sysref_last = sysref

        # Frame start
        restart = edge in self.restarts
        self.restarts.discard(edge)
        frame_start = restart or edge == self.next_frame_start
        if frame_start:
            self.start_frame(edge, restart)

        return self.lane_outputs(edge, frame_start)

    def start_frame(self, edge, restart):
        if restart or not self.frame_started:
            self.frame_count = 0
        else:
            self.frame_count = (self.frame_count + 1) % FRAME_COUNT_MOD
        if restart:
            self.sysref_seen = True
        if not self.frame_started:
            self.hold_off_end = edge + HOLD_OFF
            self.refill_end = edge + HOLD_OFF
        self.frame_started = True

        if self.registers.apply_pending and edge >= self.apply_edge:
            before = self.registers.active
            if self.registers.apply():
                self.hold_off_end = edge + HOLD_OFF
            if not self.registers.active.same_buffers(before):
                self.refill_end = edge + HOLD_OFF
            self.engine.applied()

        self.next_frame_start = edge + self.registers.active.frame_length()

    def lane_outputs(self, edge, frame_start):
        tables = self.registers.active
        active_lanes = tables.active_lanes()
        valid = self.lanes_valid()
        data = []
        for lane in range(NUM_LANES):
            if lane >= active_lanes:
                data.append([0] * SLOTS)
            elif not self.samples_known():
                data.append([None] * SLOTS)
            else:
                data.append([
                    position_value(tables, SLOTS * lane + k, edge, self.captured)
                    for k in range(SLOTS)
                ])
        lane_valid = [valid and lane < active_lanes for lane in range(NUM_LANES)]
        return LaneCycle(data, lane_valid, int(frame_start), self.frame_count)
