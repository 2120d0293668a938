# ==============================================================================
# packet_engine.py
# Register file and configuration packet engine
# ==============================================================================

NUM_SLICES    = 24
NUM_POSITIONS = 2 * NUM_SLICES
MIN_FRAME_LEN = 8
MAX_LEN       = 64

ID_VALUE = 0x00A7_0C18

OP_WRITE = 0
OP_READ  = 1

STATUS_OK        = 0
STATUS_MALFORMED = 1
STATUS_TOO_LONG  = 2
STATUS_UNMAPPED  = 3

ADDR_ID         = 0x0000
ADDR_STATUS     = 0x0001
ADDR_FACTOR     = 0x0002
ADDR_SLICE_MASK = 0x0003
ADDR_FRAME_LEN  = 0x0004
ADDR_DELAY      = 0x0100
ADDR_TRIM       = 0x0200
ADDR_POSITION   = 0x0300

READ_ONLY = (ADDR_ID, ADDR_STATUS)


# ==============================================================================
# Register map
# ==============================================================================

def writable_registers():
    """Return {address: (width, reset value)} for every read-write register."""
    registers = {
        ADDR_FACTOR:     (2,  0),
        ADDR_SLICE_MASK: (24, 0xFF_FFFF),
        ADDR_FRAME_LEN:  (16, 256),
    }
    for s in range(NUM_SLICES):
        registers[ADDR_DELAY + s] = (7, 0)
        registers[ADDR_TRIM + s] = (10, 0)
    for p in range(NUM_POSITIONS):
        registers[ADDR_POSITION + p] = (6, 2 * (p % NUM_SLICES) + p // NUM_SLICES)
    return registers


WRITABLE = writable_registers()

HOLD_OFF_ADDRESSES = frozenset(
    [ADDR_FACTOR, ADDR_SLICE_MASK]
    + [ADDR_DELAY + s for s in range(NUM_SLICES)]
)


def is_mapped(address):
    return address in READ_ONLY or address in WRITABLE


def sign_extend(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


class TableSet:
    """One full set of read-write registers, as raw register values."""

    def __init__(self, values=None):
        if values is None:
            values = {address: reset for address, (_, reset) in WRITABLE.items()}
        self.values = dict(values)

    def copy(self):
        return TableSet(self.values)

    def write(self, address, value):
        width = WRITABLE[address][0]
        self.values[address] = value & ((1 << width) - 1)

    def factor(self):
        return self.values[ADDR_FACTOR]

    def active_lanes(self):
        # FACTOR 3 is a quarter, like 2
        return (NUM_SLICES // 2) >> min(self.factor(), 2)

    def frame_length(self):
        return max(MIN_FRAME_LEN, self.values[ADDR_FRAME_LEN])

    def slice_enabled(self, s):
        return (self.values[ADDR_SLICE_MASK] >> s) & 1 == 1

    def delay(self, s):
        return self.values[ADDR_DELAY + s]

    def trim(self, s):
        return sign_extend(self.values[ADDR_TRIM + s], 10)

    def position(self, p):
        return self.values[ADDR_POSITION + p]

    def same_buffers(self, other):
        """Same mask and delays, so the skew buffers need no refill."""
        addresses = [ADDR_SLICE_MASK] + [ADDR_DELAY + s for s in range(NUM_SLICES)]
        return all(self.values[address] == other.values[address] for address in addresses)


class RegisterFile:
    """Active set, shadow set and apply request, all reset by rst_n alone."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.active = TableSet()
        self.shadow = TableSet()
        self.apply_pending = False
        self.apply_holds_off = False

    def reload_shadow(self):
        # A set waiting for its frame start is left to complete.
        if not self.apply_pending:
            self.shadow = self.active.copy()

    def request_apply(self, holds_off):
        self.apply_pending = True
        self.apply_holds_off = holds_off

    def apply(self):
        """Make the shadow active and return True if it starts a hold-off."""
        self.active = self.shadow.copy()
        self.apply_pending = False
        return self.apply_holds_off


# ==============================================================================
# Packet engine
# ==============================================================================

EXPECT_HEADER = "header"
EXPECT_PAYLOAD = "payload"
DISCARD = "discard"


def response_header(op, status, lost, length, address):
    return (
        (1 << 31)
        | (op << 29)
        | (status << 26)
        | (int(lost) << 25)
        | (length << 16)
        | address
    )


class PacketEngine:
    """Request parser of the clk domain.

    The engine has no sense of time. The block hands it each word that it
    takes and calls applied() when a written set reaches the lane pins.
    """

    def __init__(self, registers, read_status):
        self.registers = registers
        self.read_status = read_status
        self.reset()

    def reset(self):
        self.state = EXPECT_HEADER
        self.lost = True
        self.responses = []
        self.waiting_write = None
        self.registers.reload_shadow()

    def ready(self):
        return not self.registers.apply_pending

    def take(self, word):
        """Take one request word. Return False if the engine is not ready."""
        if not self.ready():
            return False
        if word >> 31 & 1:
            if self.state == EXPECT_PAYLOAD:
                self.cut_write()
            self.header(word)
        elif self.state == EXPECT_PAYLOAD:
            self.payload(word)
        elif self.state == EXPECT_HEADER:
            self.lost = True
        return True

    def applied(self):
        if self.waiting_write is not None:
            op, length, address = self.waiting_write
            self.respond(op, STATUS_OK, length, address)
            self.waiting_write = None

    # --------------------------------------------------------------------------
    # Header and payload
    # --------------------------------------------------------------------------

    def check(self, op, length, address):
        if op > OP_READ or length == 0:
            return STATUS_MALFORMED
        if length > MAX_LEN:
            return STATUS_TOO_LONG
        for target in range(address, address + length):
            if not is_mapped(target):
                return STATUS_UNMAPPED
            if op == OP_WRITE and target in READ_ONLY:
                return STATUS_UNMAPPED
        return STATUS_OK

    def header(self, word):
        op = (word >> 29) & 0x3
        length = (word >> 16) & 0xFF
        address = word & 0xFFFF
        status = self.check(op, length, address)

        if status != STATUS_OK:
            self.registers.reload_shadow()
            self.respond(op, status, length, address)
            self.state = DISCARD
        elif op == OP_READ:
            data = [self.read(address + i) for i in range(length)]
            self.respond(op, status, length, address, data)
            self.state = EXPECT_HEADER
        else:
            self.write_length = length
            self.write_address = address
            self.write_count = 0
            self.write_holds_off = False
            self.state = EXPECT_PAYLOAD

    def payload(self, word):
        address = self.write_address + self.write_count
        self.registers.shadow.write(address, word & 0x7FFF_FFFF)
        if address in HOLD_OFF_ADDRESSES:
            self.write_holds_off = True
        self.write_count += 1

        if self.write_count == self.write_length:
            self.registers.request_apply(self.write_holds_off)
            self.waiting_write = (OP_WRITE, self.write_length, self.write_address)
            self.state = EXPECT_HEADER

    def cut_write(self):
        self.registers.reload_shadow()
        self.respond(OP_WRITE, STATUS_MALFORMED, self.write_length, self.write_address)

    # --------------------------------------------------------------------------
    # Reads and responses
    # --------------------------------------------------------------------------

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_STATUS:
            return self.read_status()
        return self.registers.active.values[address]

    def respond(self, op, status, length, address, data=()):
        self.responses.append(response_header(op, status, self.lost, length, address))
        self.responses.extend(value & 0x7FFF_FFFF for value in data)
        self.lost = False
