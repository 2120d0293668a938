// ==============================================================================
// tpl_bench_pkg.sv
// Reference state and packet model of the testbench
// ==============================================================================

package tpl_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ============================================================================
  // Sizes and register map
  // ============================================================================

  localparam int SLICES   = 24;
  localparam int SAMPLES  = 2 * SLICES;
  localparam int LANES    = SLICES / 2;
  localparam int HOLD_OFF = 136;
  localparam int DEPTH    = 256;

  localparam int ADDR_ID        = 'h0000;
  localparam int ADDR_STATUS    = 'h0001;
  localparam int ADDR_FACTOR    = 'h0002;
  localparam int ADDR_MASK      = 'h0003;
  localparam int ADDR_FRAME_LEN = 'h0004;
  localparam int ADDR_DELAY     = 'h0100;
  localparam int ADDR_TRIM      = 'h0200;
  localparam int ADDR_POSITION  = 'h0300;

  localparam int ID_VALUE = 'h00A7_0C18;

  localparam int OP_WRITE = 0;
  localparam int OP_READ  = 1;

  localparam int STATUS_OK        = 0;
  localparam int STATUS_MALFORMED = 1;
  localparam int STATUS_TOO_LONG  = 2;
  localparam int STATUS_UNMAPPED  = 3;

  typedef enum int {EXPECT_HEADER, IN_PAYLOAD, DISCARDING} parse_state_t;

  // ============================================================================
  // Reconciliation
  // ============================================================================

  function automatic int reconcile(logic [13:0] sample, int trim);
    int code;
    int value;
    int result;

    code  = int'($signed(sample[12:0]));
    value = code;
    if (sample[13]) begin
      value = (code - (code & 1)) / 2;
      if (code & 1) begin
        if (value & 1) value = value + 1;
      end
    end

    result = value + trim;
    if (result > 2047) result = 2047;
    if (result < -2048) result = -2048;
    return result;
  endfunction

  // ============================================================================
  // Register set
  // ============================================================================

  class tpl_tables;
    int factor     = 0;
    int slice_mask = 'hFF_FFFF;
    int frame_len  = 256;
    int delay    [SLICES];
    int trim     [SLICES];
    int position [SAMPLES];

    function new();
      foreach (delay[s]) begin
        delay[s] = 0;
        trim[s]  = 0;
      end
      foreach (position[p]) position[p] = 2 * (p % SLICES) + p / SLICES;
    endfunction

    function tpl_tables copy();
      tpl_tables other = new();
      other.factor     = factor;
      other.slice_mask = slice_mask;
      other.frame_len  = frame_len;
      other.delay      = delay;
      other.trim       = trim;
      other.position   = position;
      return other;
    endfunction

    static function int width(int addr);
      if (addr == ADDR_ID) return 31;
      if (addr == ADDR_STATUS) return 2;
      if (addr == ADDR_FACTOR) return 2;
      if (addr == ADDR_MASK) return SLICES;
      if (addr == ADDR_FRAME_LEN) return 16;
      if (addr >= ADDR_DELAY && addr < ADDR_DELAY + SLICES) return 7;
      if (addr >= ADDR_TRIM && addr < ADDR_TRIM + SLICES) return 10;
      if (addr >= ADDR_POSITION && addr < ADDR_POSITION + SAMPLES) return 6;
      return 0;
    endfunction

    static function bit read_only(int addr);
      return addr == ADDR_ID || addr == ADDR_STATUS;
    endfunction

    static function bit stops_lanes(int addr);
      return addr == ADDR_FACTOR || addr == ADDR_MASK || (addr >= ADDR_DELAY && addr < ADDR_DELAY + SLICES);
    endfunction

    function void write(int addr, int value);
      int field;
      field = value & ((1 << width(addr)) - 1);
      if (addr == ADDR_FACTOR) factor = field;
      else if (addr == ADDR_MASK) slice_mask = field;
      else if (addr == ADDR_FRAME_LEN) frame_len = field;
      else if (addr >= ADDR_DELAY && addr < ADDR_DELAY + SLICES) delay[addr - ADDR_DELAY] = field;
      else if (addr >= ADDR_TRIM && addr < ADDR_TRIM + SLICES) trim[addr - ADDR_TRIM] = field;
      else if (addr >= ADDR_POSITION && addr < ADDR_POSITION + SAMPLES) position[addr - ADDR_POSITION] = field;
    endfunction

    // STATUS is judged by the bench over a window, so it is not read here
    function int read(int addr);
      if (addr == ADDR_ID) return ID_VALUE;
      if (addr == ADDR_FACTOR) return factor;
      if (addr == ADDR_MASK) return slice_mask;
      if (addr == ADDR_FRAME_LEN) return frame_len;
      if (addr >= ADDR_DELAY && addr < ADDR_DELAY + SLICES) return delay[addr - ADDR_DELAY];
      if (addr >= ADDR_TRIM && addr < ADDR_TRIM + SLICES) return trim[addr - ADDR_TRIM];
      if (addr >= ADDR_POSITION && addr < ADDR_POSITION + SAMPLES) return position[addr - ADDR_POSITION];
      return -1;
    endfunction

    function int lanes();
      if (factor == 0) return LANES;
      if (factor == 1) return LANES / 2;
      return LANES / 4;
    endfunction

    function int length();
      return frame_len < 8 ? 8 : frame_len;
    endfunction

    function int trim_value(int s);
      return (trim[s] ^ 512) - 512;
    endfunction

    // Same skew-buffer contents, so the samples stay good through a hold-off
    function bit same_buffers(tpl_tables other);
      if (slice_mask != other.slice_mask) return 0;
      foreach (delay[s]) if (delay[s] != other.delay[s]) return 0;
      return 1;
    endfunction

    function bit same(tpl_tables other);
      if (factor != other.factor || slice_mask != other.slice_mask || frame_len != other.frame_len) return 0;
      foreach (delay[s]) if (delay[s] != other.delay[s] || trim[s] != other.trim[s]) return 0;
      foreach (position[p]) if (position[p] != other.position[p]) return 0;
      return 1;
    endfunction
  endclass

  // ============================================================================
  // Table set waiting to be applied
  // ============================================================================

  class tpl_pending;
    int      addrs  [$];
    int      values [$];
    bit      hold_off  = 0;
    realtime eligible  = 0.0;
    realtime confirmed = -1.0;
    realtime deadline  = -1.0;
    int      boundary_offset = -1;

    function bit settled(realtime now);
      return confirmed >= 0.0 || (deadline >= 0.0 && now > deadline);
    endfunction
  endclass

  // ============================================================================
  // One reading of the lane pins
  // ============================================================================

  // A table set may take effect at any of several frame starts, so the bench
  // follows every reading that the pins still allow and drops those that the
  // pins contradict.
  class tpl_hypothesis;
    tpl_tables active      = new();
    bit        started     = 0;
    bit        start_now   = 0;
    int        frame_pos   = 0;
    int        frame_len   = 256;
    int        frame_count = 0;
    int        hold_off    = 0;
    int        refill      = 0;
    int        next_pending = 0;
    longint    applied_edge [int];
    realtime   applied_time [int];

    function tpl_hypothesis clone();
      tpl_hypothesis other = new();
      other.active       = active.copy();
      other.started      = started;
      other.start_now    = start_now;
      other.frame_pos    = frame_pos;
      other.frame_len    = frame_len;
      other.frame_count  = frame_count;
      other.hold_off     = hold_off;
      other.refill       = refill;
      other.next_pending = next_pending;
      other.applied_edge = applied_edge;
      other.applied_time = applied_time;
      return other;
    endfunction

    function void apply(tpl_pending set, int index, longint edge_number, realtime now);
      tpl_tables earlier = active.copy();
      foreach (set.addrs[i]) active.write(set.addrs[i], set.values[i]);
      if (set.hold_off) hold_off = HOLD_OFF;
      if (!active.same_buffers(earlier)) refill = HOLD_OFF;
      applied_edge[index] = edge_number;
      applied_time[index] = now;
      next_pending = index + 1;
    endfunction

    function void drop(int index);
      applied_edge[index] = -1;
      applied_time[index] = -1.0;
      next_pending = index + 1;
    endfunction

    function bit lanes_valid();
      return started && hold_off == 0;
    endfunction

    // Active lanes carry their samples in every cycle but a refill of the
    // skew buffers, valid or not
    function bit samples_known();
      return started && refill == 0;
    endfunction

    function bit same(tpl_hypothesis other);
      return started == other.started && frame_pos == other.frame_pos && frame_len == other.frame_len
          && frame_count == other.frame_count && hold_off == other.hold_off && refill == other.refill
          && next_pending == other.next_pending && active.same(other.active);
    endfunction
  endclass

  // ============================================================================
  // Expected responses
  // ============================================================================

  // A window stops taking values at sampled_by, the edge by which the test
  // knows that the read has sampled STATUS.
  class tpl_status_window;
    bit     valid_seen  [2];
    bit     sysref_seen [2];
    int     observed   = -1;
    longint close_edge = -1;
    longint sampled_by = -1;

    function new();
      valid_seen  = '{0, 0};
      sysref_seen = '{0, 0};
    endfunction
  endclass

  class tpl_read;
    int               addr = 0;
    int               len  = 0;
    tpl_tables        candidates [$];
    tpl_status_window status = null;
  endclass

  class tpl_response;
    bit [31:0] word    = '0;
    bit        is_data = 0;
    int        addr    = 0;
    int        pending = -1;
    tpl_read   read    = null;
    bit        seen    = 0;
  endclass

  // ============================================================================
  // Packet engine as seen from the streams
  // ============================================================================

  class tpl_engine;
    parse_state_t state        = DISCARDING;
    bit           lost         = 1;
    bit [31:0]    write_header = '0;
    int           addrs  [$];
    int           values [$];
    tpl_response  expected [$];
    tpl_read      last_read    = null;
    int           packets      = 0;

    function void reset();
      state = DISCARDING;
      lost  = 1;
      addrs.delete();
      values.delete();
    endfunction

    function void respond(bit [31:0] request, int status, int pending, tpl_read read);
      tpl_response item = new();
      item.word    = {1'b1, request[30:29], 3'(status), lost, 1'b0, request[23:0]};
      item.pending = pending;
      item.read    = read;
      lost = 0;
      expected.push_back(item);
    endfunction

    static function int check(bit [31:0] header);
      int op;
      int len;
      int addr;
      op   = int'(header[30:29]);
      len  = int'(header[23:16]);
      addr = int'(header[15:0]);
      if (op >= 2 || len == 0) return STATUS_MALFORMED;
      if (len > 64) return STATUS_TOO_LONG;
      for (int a = addr; a < addr + len; a++) begin
        if (a > 'hFFFF || tpl_tables::width(a) == 0) return STATUS_UNMAPPED;
        if (op == OP_WRITE && tpl_tables::read_only(a)) return STATUS_UNMAPPED;
      end
      return STATUS_OK;
    endfunction

    // Returns the table set of a write whose last payload word this is
    function tpl_pending take(bit [31:0] word, int next_index);
      tpl_pending set;
      int status;
      last_read = null;

      if (!word[31]) begin
        if (state == EXPECT_HEADER) lost = 1;
        if (state != IN_PAYLOAD) return null;
        addrs.push_back(int'(write_header[15:0]) + addrs.size());
        values.push_back(int'(word[30:0]));
        if (addrs.size() < int'(write_header[23:16])) return null;
        set = new();
        set.addrs  = addrs;
        set.values = values;
        foreach (addrs[i]) if (tpl_tables::stops_lanes(addrs[i])) set.hold_off = 1;
        respond(write_header, STATUS_OK, next_index, null);
        state = EXPECT_HEADER;
        return set;
      end

      // header, which cuts an unfinished write
      packets++;
      if (state == IN_PAYLOAD) respond(write_header, STATUS_MALFORMED, -1, null);
      addrs.delete();
      values.delete();
      status = check(word);
      if (status != STATUS_OK) begin
        respond(word, status, -1, null);
        state = DISCARDING;
      end else if (word[30:29] == 2'(OP_READ)) begin
        tpl_read read = new();
        read.addr = int'(word[15:0]);
        read.len  = int'(word[23:16]);
        respond(word, STATUS_OK, -1, read);
        for (int i = 0; i < read.len; i++) begin
          tpl_response item = new();
          item.is_data = 1;
          item.addr    = read.addr + i;
          item.read    = read;
          expected.push_back(item);
        end
        last_read = read;
        state = EXPECT_HEADER;
      end else begin
        write_header = word;
        state = IN_PAYLOAD;
      end
      return null;
    endfunction
  endclass

endpackage
