// ==============================================================================
// tb_andernach_tpl.sv
// Self-checking top-level testbench of andernach_tpl
// ==============================================================================

module tb_andernach_tpl;

  timeunit 1ns;
  timeprecision 1ps;

  import tpl_bench_pkg::*;

  // ============================================================================
  // Design under test
  // ============================================================================

  logic                 clk              = 1'b0;
  logic                 rst_n            = 1'b1;
  logic [28*SLICES-1:0] slice_data       = '0;
  wire  [48*LANES-1:0]  lane_data;
  wire  [LANES-1:0]     lane_valid;
  wire                  lane_frame_start;
  wire  [7:0]           lane_frame_count;
  logic                 sysref           = 1'b0;
  logic                 cfg_clk          = 1'b0;
  logic                 cfg_rst_n        = 1'b1;
  logic [31:0]          cfg_in_data      = '0;
  logic                 cfg_in_valid     = 1'b0;
  wire                  cfg_in_ready;
  wire  [31:0]          cfg_out_data;
  wire                  cfg_out_valid;
  logic                 cfg_out_ready    = 1'b0;
  logic                 test_mode        = 1'b0;
  logic                 scan_en          = 1'b0;
  logic [16:0]          scan_in          = '0;
  wire  [16:0]          scan_out;

  andernach_tpl dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_data       (slice_data),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid),
    .lane_frame_start (lane_frame_start),
    .lane_frame_count (lane_frame_count),
    .sysref           (sysref),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_in_data      (cfg_in_data),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_out_data     (cfg_out_data),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (cfg_out_ready),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ============================================================================
  // Run settings
  // ============================================================================

  string test_name   = "workload";
  int    seed        = 1;
  real   clk_period  = 0.94117;
  real   clk_high    = 0.470;
  real   clk_low     = 0.471;
  real   cfg_period  = 4.0;
  real   limit_ns    = 30000.0;
  bit    failed      = 1'b0;

  tpl_engine engine         = new();
  bit        in_reset_start = 1'b1;

  // ============================================================================
  // Clocks
  // ============================================================================

  realtime clk_rise    = -1.0;
  realtime clk_change  = -1.0;
  realtime clk_next    = 0.0;
  realtime cfg_rise    = -1.0;
  realtime cfg_change  = -1.0;
  realtime cfg_next    = 0.0;
  realtime main_rst_fall = -1.0;
  realtime cfg_rst_fall  = -1.0;

  task automatic run_clk(real start);
    clk_next = start;
    #(start);
    forever begin
      clk_rise   = $realtime;
      clk_change = $realtime;
      clk_next   = $realtime + clk_high;
      clk        = 1'b1;
      #(clk_high);
      clk_change = $realtime;
      clk_next   = $realtime + clk_low;
      clk        = 1'b0;
      #(clk_low);
    end
  endtask

  task automatic run_cfg_clk(real start);
    cfg_next = start;
    #(start);
    forever begin
      cfg_rise   = $realtime;
      cfg_change = $realtime;
      cfg_next   = $realtime + cfg_period / 2.0;
      cfg_clk    = 1'b1;
      #(cfg_period / 2.0);
      cfg_change = $realtime;
      cfg_next   = $realtime + cfg_period / 2.0;
      cfg_clk    = 1'b0;
      #(cfg_period / 2.0);
    end
  endtask

  // Asynchronous inputs are moved off clock edges, because a zero-delay
  // simulation would otherwise order them against the edge at random.
  task automatic clear_of_edges();
    while ($realtime - clk_change < 0.02 || clk_next - $realtime < 0.02
           || $realtime - cfg_change < 0.02 || cfg_next - $realtime < 0.02)
      #0.007;
  endtask

  // ============================================================================
  // Edge records
  // ============================================================================

  function automatic bit main_low();
    return rst_n !== 1'b1 && test_mode !== 1'b1;
  endfunction

  function automatic bit side_low();
    return cfg_rst_n !== 1'b1 && test_mode !== 1'b1;
  endfunction

  longint               clk_edges = 0;
  logic [28*SLICES-1:0] slice_at  [DEPTH];
  bit                   sysref_at [DEPTH];
  bit                   rst_n_at  [DEPTH];
  realtime              time_at   [DEPTH];

  always @(posedge clk) begin
    int slot;
    clk_edges++;
    slot            = int'(clk_edges % DEPTH);
    slice_at[slot]  = slice_data;
    sysref_at[slot] = sysref === 1'b1;
    rst_n_at[slot]  = !main_low();
    time_at[slot]   = $realtime;
  end

  longint    cfg_edges       = 0;
  bit        in_taken        = 1'b0;
  bit        in_taken_lost   = 1'b0;
  bit [31:0] in_word         = '0;
  bit        out_taken       = 1'b0;
  int        main_fall_edges = 0;

  always @(posedge cfg_clk) begin
    cfg_edges++;
    in_taken      = cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1;
    in_taken_lost = main_low() || side_low();
    in_word       = cfg_in_data;
    out_taken     = cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1;
    if (main_low()) main_fall_edges++;
  end

  // ============================================================================
  // Failure and summary
  // ============================================================================

  longint lane_cycles       = 0;
  longint valid_lane_cycles = 0;
  longint samples_checked   = 0;
  longint hold_off_checked  = 0;
  longint frames_seen       = 0;
  longint words_sent        = 0;
  longint responses_checked = 0;
  int     resets_applied    = 0;
  int     restarts_seen     = 0;
  longint data_moves_idle   = 0;
  int     stalls_judged     = 0;
  int     stall_most        = 0;

  function automatic void summary();
    $display("RUN %s: %0d clk cycles, %0d cfg_clk cycles, %0d frames, %0d resets, %0d restarts",
             test_name, clk_edges, cfg_edges, frames_seen, resets_applied, restarts_seen);
    $display("RUN %s: %0d lane cycles judged, %0d with a valid lane, %0d samples checked",
             test_name, lane_cycles, valid_lane_cycles, samples_checked);
    $display("RUN %s: %0d samples checked in a hold-off that kept the skew buffers",
             test_name, hold_off_checked);
    $display("RUN %s: %0d words sent in %0d packets, %0d response words checked",
             test_name, words_sent, engine.packets, responses_checked);
    $display("RUN %s: cfg_out_data moved %0d times away from a cfg_clk edge while cfg_out_valid was low",
             test_name, data_moves_idle);
    $display("RUN %s: %0d writes judged for the engine stall, at most %0d words taken before a response",
             test_name, stalls_judged, stall_most);
  endfunction

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("ERROR at %0.3f ns, clk edge %0d: %s", $realtime, clk_edges, message);
    summary();
    $display("BENCH FAIL");
    $error("the run failed");
    $finish;
  endfunction

  // ============================================================================
  // Slice traffic
  // ============================================================================

  function automatic logic [13:0] random_sample();
    logic [12:0] code;
    int          pick;
    pick = $urandom_range(15);
    if (pick == 0) code = 13'h0FFF;
    else if (pick == 1) code = 13'h1000;
    else if (pick == 2) code = 13'(signed'($urandom_range(6)) - 3);
    else code = 13'($urandom);
    return {1'($urandom), code};
  endfunction

  always @(negedge clk) begin
    for (int j = 0; j < SAMPLES; j++) slice_data[14*j +: 14] = random_sample();
  end

  // ============================================================================
  // Lane scoreboard
  // ============================================================================

  tpl_hypothesis    hyps     [$];
  tpl_pending       pendings [$];
  tpl_status_window windows  [$];
  bit               lanes_on      = 1'b0;
  longint           last_lane_edge = 0;
  realtime          last_start_time = -1.0;
  longint           lanes_from    = 0;
  bit               in_reset      = 1'b0;
  longint           release_edge  = 0;
  int               pending_base  = 0;
  bit               sysref_flag   = 1'b0;
  bit [1:0]         ring_valid  [16];
  bit [1:0]         ring_sysref [16];

  // workload figures
  bit     measuring      = 1'b0;
  bit     window_open    = 1'b0;
  longint window_cycles  = 0;
  longint window_samples = 0;
  int     latency_max    = -1;
  realtime window_start  = 0.0;
  realtime window_end    = 0.0;

  function automatic void model_reset();
    tpl_hypothesis first = new();
    hyps.delete();
    pending_base       = pendings.size();
    first.next_pending = pending_base;
    hyps.push_back(first);
    sysref_flag = 1'b0;
  endfunction

  function automatic int predict(tpl_tables set, int p, longint e, int latency);
    int     j;
    int     s;
    longint n;
    j = set.position[p];
    s = j / 2;
    if (j >= SAMPLES || !set.slice_mask[s]) return 0;
    n = e + 1 - latency - set.delay[s];
    return reconcile(slice_at[int'(n % DEPTH)][28*s + 14*(j % 2) +: 14], set.trim_value(s));
  endfunction

  function automatic string describe(tpl_hypothesis h);
    string text;
    text = $sformatf("frame %0d, cycle %0d of %0d, hold-off %0d, factor %0d, table sets %0d",
                     h.frame_count, h.frame_pos, h.frame_len, h.hold_off, h.active.factor, h.next_pending);
    if (h.next_pending > pending_base && h.applied_edge.exists(h.next_pending - 1))
      text = {text, $sformatf(", last set applied at edge %0d", h.applied_edge[h.next_pending - 1])};
    return text;
  endfunction

  function automatic string compare(tpl_hypothesis h, longint e);
    int lanes;
    lanes = h.active.lanes();
    if (!h.started && e - release_edge + 1 > 16)
      return "no lane frame start within 16 cycles of the reset";
    if (lane_frame_start !== h.start_now)
      return $sformatf("lane_frame_start is %b, expected %b", lane_frame_start, h.start_now);
    if (lane_frame_count !== 8'(h.frame_count))
      return $sformatf("lane_frame_count is %0d, expected %0d", lane_frame_count, h.frame_count);
    for (int l = 0; l < LANES; l++) begin
      bit valid;
      valid = l < lanes && h.lanes_valid();
      if (lane_valid[l] !== valid)
        return $sformatf("lane_valid[%0d] is %b, expected %b", l, lane_valid[l], valid);
      if (l >= lanes) begin
        if (lane_data[48*l +: 48] !== 48'd0)
          return $sformatf("inactive lane %0d carries %h", l, lane_data[48*l +: 48]);
      end else if (h.samples_known()) begin
        for (int k = 0; k < 4; k++) begin
          int expected;
          expected = predict(h.active, 4*l + k, e, 10);
          if (lane_data[48*l + 12*k +: 12] !== 12'(expected))
            return $sformatf("lane %0d slot %0d (position %0d, sample %0d) is %0d, expected %0d%s",
                             l, k, 4*l + k, h.active.position[4*l + k],
                             $signed(lane_data[48*l + 12*k +: 12]), expected, valid ? "" : " in a hold-off");
        end
      end
    end
    return "";
  endfunction

  // A response must not arrive before its table set has reached the lanes
  function automatic string confirm_problem(tpl_hypothesis h, realtime now);
    int first;
    first = h.next_pending - 8 > pending_base ? h.next_pending - 8 : pending_base;
    for (int q = first; q < pendings.size(); q++) begin
      if (pendings[q].confirmed < 0.0) continue;
      if (q >= h.next_pending) begin
        if (now > pendings[q].confirmed)
          return $sformatf("the response of table set %0d came before any frame start that used it", q);
      end else if (h.applied_time[q] < 0.0 || h.applied_time[q] > pendings[q].confirmed) begin
        return $sformatf("table set %0d was answered before its frame start", q);
      end
    end
    return "";
  endfunction

  function automatic bit settled(realtime now);
    for (int q = pending_base; q < pendings.size(); q++)
      if (!pendings[q].settled(now)) return 0;
    return 1;
  endfunction

  function automatic void measure(longint e);
    bit found;
    if (!measuring || hyps.size() != 1) return;
    if (lane_valid === {LANES{1'b1}} && !window_open) begin
      window_open  = 1'b1;
      window_start = time_at[int'(e % DEPTH)];
    end
    if (!window_open) return;
    window_cycles++;
    window_end = time_at[int'(e % DEPTH)];
    for (int l = 0; l < LANES; l++) if (lane_valid[l] === 1'b1) window_samples += 4;
    if (e % 4 != 0 || lane_valid !== {LANES{1'b1}}) return;

    // the delay beyond the programmed one at which every position matches
    found = 1'b0;
    for (int step = 0; step <= 24 && !found; step++) begin
      int latency;
      bit match;
      latency = step == 0 ? 10 : step - 1;
      match   = 1'b1;
      for (int p = 0; p < SAMPLES && match; p++)
        if (lane_data[12*p +: 12] !== 12'(predict(hyps[0].active, p, e, latency))) match = 1'b0;
      if (match) begin
        found = 1'b1;
        if (latency > latency_max) latency_max = latency;
      end
    end
    if (!found) fail("no latency from 0 to 23 cycles explains the lane samples");
  endfunction

  function automatic void status_step(longint e, bit [1:0] valid_bits, bit [1:0] sysref_bits);
    tpl_status_window keep [$];
    ring_valid[int'(e % 16)]  = valid_bits;
    ring_sysref[int'(e % 16)] = sysref_bits;
    foreach (windows[i]) begin
      tpl_status_window w = windows[i];
      if (w.sampled_by < 0 || e <= w.sampled_by) begin
        for (int v = 0; v < 2; v++) begin
          if (valid_bits[v]) w.valid_seen[v] = 1'b1;
          if (sysref_bits[v]) w.sysref_seen[v] = 1'b1;
        end
      end
      if (w.close_edge >= 0 && e >= w.close_edge) begin
        if (w.observed[30:2] != 0 || !w.valid_seen[w.observed[0]] || !w.sysref_seen[w.observed[1]])
          fail($sformatf("STATUS read as %h, but LANES_VALID took only %b and SYSREF_SEEN only %b (bit 1 = value 1) around the read",
                         w.observed, {w.valid_seen[1], w.valid_seen[0]}, {w.sysref_seen[1], w.sysref_seen[0]}));
      end else begin
        keep.push_back(w);
      end
    end
    windows = keep;
  endfunction

  function automatic void lane_step();
    longint          e;
    int              slot;
    realtime         now;
    bit              restart;
    tpl_hypothesis   next  [$];
    tpl_hypothesis   alive [$];
    string           why   [$];
    bit [1:0]        valid_bits;

    if (!lanes_on || failed || clk_edges < lanes_from) return;
    e    = clk_edges;
    slot = int'(e % DEPTH);
    now  = time_at[slot];
    last_lane_edge = e;
    lane_cycles++;

    // reset
    if (!rst_n_at[slot]) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        model_reset();
      end
      if (lane_data !== '0 || lane_valid !== '0 || lane_frame_start !== 1'b0 || lane_frame_count !== 8'd0)
        fail($sformatf("lane outputs are not 0 while rst_n is low (valid %b, start %b, count %h)",
                       lane_valid, lane_frame_start, lane_frame_count));
      status_step(e, 2'b01, 2'b01);
      return;
    end
    if (in_reset) begin
      in_reset     = 1'b0;
      release_edge = e;
    end

    // SYSREF capture and frame restart
    if (e - 1 >= release_edge + 3 && sysref_at[slot] && !sysref_at[int'((e - 1) % DEPTH)])
      sysref_flag = 1'b1;
    restart = e - 10 >= release_edge + 3 && sysref_at[int'((e - 9) % DEPTH)] && !sysref_at[int'((e - 10) % DEPTH)];
    if (restart) restarts_seen++;

    // frame starts, with a second reading wherever a table set may apply
    foreach (hyps[i]) begin
      tpl_hypothesis h;
      tpl_pending    set;
      bit            first;
      int            index;
      h     = hyps[i];
      set   = null;
      first = 1'b0;
      index = h.next_pending;
      h.start_now = 1'b0;

      if (index < pendings.size() && pendings[index].deadline >= 0.0 && now > pendings[index].deadline) begin
        h.drop(index);
        index++;
      end
      if (index < pendings.size() && now > pendings[index].eligible) set = pendings[index];

      if (!h.started) begin
        if (lane_frame_start === 1'b1) begin
          h.start_now   = 1'b1;
          h.started     = 1'b1;
          h.frame_count = 0;
          first         = 1'b1;
        end
      end else if (restart) begin
        h.start_now   = 1'b1;
        h.frame_count = 0;
      end else if (h.frame_pos >= h.frame_len) begin
        h.start_now   = 1'b1;
        h.frame_count = (h.frame_count + 1) % 256;
      end

      if (h.start_now) begin
        h.frame_pos = 0;
        if (first) begin
          h.hold_off = HOLD_OFF;
          h.refill   = HOLD_OFF;
        end
        if (set != null) begin
          tpl_hypothesis other;
          other = h.clone();
          other.apply(set, index, e, now);
          other.frame_len = other.active.length();
          next.push_back(other);
        end
        h.frame_len = h.active.length();
      end
      next.push_back(h);
    end

    // judge every reading against the pins
    foreach (next[i]) begin
      string problem;
      problem = confirm_problem(next[i], now);
      if (problem == "") problem = compare(next[i], e);
      if (problem == "") alive.push_back(next[i]);
      else why.push_back({problem, " (", describe(next[i]), ")"});
    end
    if (alive.size() == 0) begin
      for (int i = 0; i < why.size() && i < 3; i++) $display("  reading %0d: %s", i, why[i]);
      fail($sformatf("lane cycle of edge %0d: %s", e, why[0]));
      return;
    end

    // merge readings that can no longer be told apart
    if (alive.size() > 1 && settled(now)) begin
      tpl_hypothesis merged [$];
      foreach (alive[i]) begin
        bit twin;
        twin = 1'b0;
        foreach (merged[m]) if (merged[m].same(alive[i])) twin = 1'b1;
        if (!twin) merged.push_back(alive[i]);
      end
      alive = merged;
    end
    if (alive.size() > 64) fail("more than 64 readings of the table sets remain open");

    // statistics and figures
    if (alive[0].start_now) begin
      frames_seen++;
      last_start_time = now;
    end
    if (lane_valid !== '0) valid_lane_cycles++;
    for (int l = 0; l < alive[0].active.lanes(); l++) begin
      if (alive[0].lanes_valid()) samples_checked += 4;
      else if (alive[0].samples_known()) hold_off_checked += 4;
    end
    for (int q = pendings.size() - 4; q < pendings.size(); q++) begin
      if (q >= pending_base && pendings[q].boundary_offset < 0 && alive[0].start_now && now > pendings[q].eligible)
        pendings[q].boundary_offset = $rtoi((now - pendings[q].eligible) / clk_period);
    end
    measure(e);

    valid_bits = 2'b00;
    foreach (alive[i]) valid_bits[alive[i].lanes_valid()] = 1'b1;
    status_step(e, valid_bits, sysref_flag ? 2'b10 : 2'b01);

    foreach (alive[i]) begin
      alive[i].frame_pos++;
      if (alive[i].hold_off > 0) alive[i].hold_off--;
      if (alive[i].refill > 0) alive[i].refill--;
    end
    hyps = alive;
  endfunction

  always @(negedge clk) lane_step();

  // Lane outputs must change only on clk edges
  always @(lane_data or lane_valid or lane_frame_start or lane_frame_count) begin
    if (lanes_on && !in_reset_start && $realtime != clk_rise)
      fail($sformatf("a lane output changed at %0.3f ns, away from a clk edge", $realtime));
  end

  // ============================================================================
  // Configuration host
  // ============================================================================

  bit        host_on        = 1'b0;
  bit [31:0] tx        [$];
  longint    tx_after  [$];
  int        in_gap_pct     = 0;
  int        out_stall_pct  = 0;
  bit        host_keeps_words = 1'b0;
  bit        main_flushed   = 1'b1;
  int        reset_events   = 0;
  int        seen_events    = 0;
  bit        prev_valid     = 1'b0;
  bit [31:0] prev_data      = '0;

  // Words taken between the last word of a write and its response. Only a
  // write whose response has nothing ahead of it is judged.
  int        stall_set      = -1;
  int        stall_words    = 0;

  function automatic void flush_responses();
    tpl_status_window keep [$];
    engine.expected.delete();
    foreach (windows[i]) if (windows[i].observed >= 0) keep.push_back(windows[i]);
    windows = keep;
  endfunction

  function automatic void open_read(tpl_read read);
    foreach (hyps[i]) begin
      bit known;
      known = 1'b0;
      foreach (read.candidates[c]) if (read.candidates[c].same(hyps[i].active)) known = 1'b1;
      if (!known) read.candidates.push_back(hyps[i].active.copy());
    end
  endfunction

  function automatic void engine_take(bit [31:0] word, realtime when);
    tpl_pending set;
    set = engine.take(word, pendings.size());
    if (set != null) begin
      set.eligible = when;
      if (last_start_time > when) set.boundary_offset = $rtoi((last_start_time - when) / clk_period);
      pendings.push_back(set);
      stall_set   = engine.expected.size() == 1 ? pendings.size() - 1 : -1;
      stall_words = 0;
    end
    if (engine.last_read != null) begin
      tpl_read read;
      read = engine.last_read;
      open_read(read);
      if (read.addr <= ADDR_STATUS && read.addr + read.len > ADDR_STATUS) begin
        read.status = new();
        for (int i = 0; i < 16; i++) begin
          for (int v = 0; v < 2; v++) begin
            if (ring_valid[i][v]) read.status.valid_seen[v] = 1'b1;
            if (ring_sysref[i][v]) read.status.sysref_seen[v] = 1'b1;
          end
        end
        windows.push_back(read.status);
      end
    end
  endfunction

  function automatic void judge_data(tpl_response item, bit [31:0] word);
    tpl_tables keep [$];
    int        value;
    value = int'(word[30:0]);
    if (word[31]) fail($sformatf("read data word %h has bit 31 set", word));
    if (item.addr == ADDR_STATUS) begin
      item.read.status.observed   = value;
      item.read.status.close_edge = clk_edges + 16;
      return;
    end
    foreach (item.read.candidates[c]) if (item.read.candidates[c].read(item.addr) == value) keep.push_back(item.read.candidates[c]);
    if (keep.size() == 0)
      fail($sformatf("register %h read as %h, expected %h", item.addr, value, item.read.candidates[0].read(item.addr)));
    item.read.candidates = keep;

    // once no table set is in flight, a read also settles the readings
    if (settled($realtime)) begin
      tpl_hypothesis alive [$];
      foreach (hyps[i]) if (hyps[i].active.read(item.addr) == value) alive.push_back(hyps[i]);
      if (alive.size() == 0) fail($sformatf("register %h read as %h, which no reading of the lanes allows", item.addr, value));
      else hyps = alive;
    end
  endfunction

  function automatic void judge_response(bit [31:0] word);
    tpl_response item;
    if (engine.expected.size() == 0) begin
      fail($sformatf("response word %h was not expected", word));
      return;
    end
    item = engine.expected[0];
    if (item.seen) return;
    item.seen = 1'b1;
    responses_checked++;
    if (item.is_data) begin
      judge_data(item, word);
      return;
    end
    if (word !== item.word) begin
      fail($sformatf("response header is %h, expected %h (rst_n fell last at %0.3f ns, cfg_rst_n at %0.3f ns)",
                     word, item.word, main_rst_fall, cfg_rst_fall));
      return;
    end
    if (item.pending >= pending_base && item.pending < pendings.size()) pendings[item.pending].confirmed = cfg_rise;
    if (item.read != null) open_read(item.read);

    // the packet engine takes no word between a write and its response, so
    // no more than the 8 words of the command FIFO can have been taken
    if (item.pending >= 0 && item.pending == stall_set) begin
      stalls_judged++;
      if (stall_words > stall_most) stall_most = stall_words;
      if (stall_words > 8)
        fail($sformatf("%0d words were taken between the last word of a write and its response", stall_words));
      stall_set = -1;
    end
  endfunction

  // Words moved on the last cfg_clk edge, accounted before anything that a
  // reset pin changes between edges
  bit taken_out = 1'b0;

  function automatic void account_transfers();
    bit taken_in;
    taken_in  = in_taken;
    taken_out = out_taken;
    in_taken  = 1'b0;
    out_taken = 1'b0;
    if (!host_on || failed) return;
    if (taken_in) begin
      if (tx.size() == 0 || tx[0] != in_word) begin
        fail($sformatf("cfg_in took %h, which the host did not offer", in_word));
        return;
      end
      tx.pop_front();
      tx_after.pop_front();
      words_sent++;
      stall_words++;
      if (!in_taken_lost && main_flushed) engine_take(in_word, cfg_rise);
    end
    if (taken_out) begin
      if (engine.expected.size() == 0) fail("a response word was taken that was never offered");
      else void'(engine.expected.pop_front());
    end
  endfunction

  function automatic void host_step();
    bit quiet;
    bit steady;
    account_transfers();
    if (!host_on || failed) return;

    // rst_n alone reaches the cfg_clk side within three edges
    if (main_low() && main_fall_edges >= 3 && !main_flushed) begin
      flush_responses();
      main_flushed = 1'b1;
    end

    // response stream, which a reset may cut at any point
    steady = seen_events == reset_events && !main_low() && !side_low();
    quiet  = side_low() || (main_low() && main_fall_edges >= 3);
    if (quiet) begin
      if (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0)
        fail($sformatf("cfg_in_ready is %b and cfg_out_valid %b in reset", cfg_in_ready, cfg_out_valid));
      prev_valid = 1'b0;
    end else begin
      if (cfg_in_ready !== 1'b0 && cfg_in_ready !== 1'b1) fail("cfg_in_ready is unknown");
      if (cfg_out_valid === 1'b1) begin
        if (prev_valid && !taken_out && steady && cfg_out_data !== prev_data)
          fail($sformatf("cfg_out_data changed from %h to %h before it was taken", prev_data, cfg_out_data));
        judge_response(cfg_out_data);
      end else if (cfg_out_valid !== 1'b0) begin
        fail("cfg_out_valid is unknown");
      end else if (prev_valid && !taken_out && steady) begin
        fail("cfg_out_valid fell before its word was taken");
      end
    end
    prev_valid  = cfg_out_valid === 1'b1;
    prev_data   = cfg_out_data;
    seen_events = reset_events;

    // next offer
    if (tx.size() > 0 && cfg_edges + 1 >= tx_after[0] && $urandom_range(99) >= in_gap_pct) begin
      cfg_in_valid = 1'b1;
      cfg_in_data  = tx[0];
    end else begin
      cfg_in_valid = 1'b0;
      cfg_in_data  = $urandom;
    end
    cfg_out_ready = $urandom_range(99) >= out_stall_pct;
  endfunction

  always @(negedge cfg_clk) host_step();

  function automatic void main_falls();
    if (!lanes_on) lanes_from = clk_edges + 1;
    lanes_on        = 1'b1;
    host_on         = 1'b1;
    main_fall_edges = 0;
    main_flushed    = 1'b0;
    stall_set       = -1;
    reset_events++;
    engine.reset();
  endfunction

  function automatic void side_falls();
    int longest;
    host_on   = 1'b1;
    stall_set = -1;
    reset_events++;
    engine.reset();
    flush_responses();
    if (!host_keeps_words) begin
      tx.delete();
      tx_after.delete();
      cfg_in_valid = 1'b0;
    end

    // a table set already sent may still apply, but only within a frame
    longest = 8;
    foreach (hyps[i]) if (hyps[i].frame_len > longest) longest = hyps[i].frame_len;
    foreach (pendings[q]) begin
      if (q >= pending_base && pendings[q].confirmed < 0.0 && pendings[q].deadline < 0.0)
        pendings[q].deadline = $realtime + (longest + 48) * clk_period;
    end
  endfunction

  always @(negedge rst_n) begin
    account_transfers();
    if (test_mode !== 1'b1) main_falls();
  end

  always @(negedge cfg_rst_n) begin
    account_transfers();
    if (test_mode !== 1'b1) begin
      side_falls();
      #0.001;
      if (!in_reset_start && (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0))
        fail("cfg_in_ready or cfg_out_valid did not fall at once with cfg_rst_n");
    end
  end

  // Configuration ports must change only on cfg_clk edges. cfg_rst_n resets
  // the host as well, so the handshakes fall with it and the data may move.
  function automatic void cfg_port_changed(string name, logic value, bit handshake);
    if (!host_on || in_reset_start || $realtime == cfg_rise) return;
    if ($realtime == cfg_rst_fall && (!handshake || value === 1'b0)) return;
    fail($sformatf("%s changed at %0.3f ns, away from a cfg_clk edge (cfg_out_valid %b, rst_n %b, cfg_rst_n %b, last clk edge %0.3f ns)",
                   name, $realtime, cfg_out_valid, rst_n, cfg_rst_n, clk_rise));
  endfunction

  always @(cfg_in_ready)  cfg_port_changed("cfg_in_ready", cfg_in_ready, 1'b1);
  always @(cfg_out_valid) cfg_port_changed("cfg_out_valid", cfg_out_valid, 1'b1);

  // While cfg_out_valid is low the response data may also move on clk edges
  always @(cfg_out_data) begin
    if (cfg_out_valid !== 1'b0) begin
      cfg_port_changed("cfg_out_data", 1'b1, 1'b0);
    end else if (host_on && !in_reset_start && $realtime != cfg_rise) begin
      data_moves_idle++;
      if ($realtime != clk_rise)
        fail($sformatf("cfg_out_data changed at %0.3f ns with cfg_out_valid low, away from any clock edge", $realtime));
    end
  end

  // ============================================================================
  // Host and lane tasks
  // ============================================================================

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  function automatic bit [31:0] header(int op, int len, int addr);
    return {1'b1, 2'(op), 5'($urandom), 8'(len), 16'(addr)};
  endfunction

  function automatic bit [31:0] payload(int value);
    return {1'b0, 31'(value)};
  endfunction

  function automatic void send(bit [31:0] word, longint after = 0);
    tx.push_back(word);
    tx_after.push_back(after);
  endfunction

  // Register values get random bits above their width, which must be ignored
  function automatic void write_regs(int addr, int values [$]);
    send(header(OP_WRITE, values.size(), addr));
    foreach (values[i]) begin
      int junk;
      junk = int'($urandom) << tpl_tables::width(addr + i);
      send(payload(values[i] | (tpl_tables::width(addr + i) < 31 && $urandom_range(1) ? junk : 0)));
    end
  endfunction

  function automatic void write_reg(int addr, int value);
    int values [$];
    values.push_back(value);
    write_regs(addr, values);
  endfunction

  function automatic void read_regs(int addr, int len);
    send(header(OP_READ, len, addr));
  endfunction

  function automatic void read_all();
    read_regs(ADDR_ID, 5);
    read_regs(ADDR_DELAY, SLICES);
    read_regs(ADDR_TRIM, SLICES);
    read_regs(ADDR_POSITION, SAMPLES);
  endfunction

  // A value other than the one in force, within the register's width
  function automatic int changed(int addr);
    int range;
    range = 1 << tpl_tables::width(addr);
    return (hyps[0].active.read(addr) + $urandom_range(1, range - 1)) % range;
  endfunction

  // Every register of the range but the last gets a new value, so the packet
  // is still open when the next header or a reset cuts it
  function automatic void cut_write(int addr, int len);
    send(header(OP_WRITE, len, addr));
    for (int i = 0; i < len - 1; i++) send(payload(changed(addr + i)));
  endfunction

  function automatic bit busy();
    return tx.size() > 0 || engine.expected.size() > 0 || engine.state == IN_PAYLOAD || !settled($realtime);
  endfunction

  task automatic settle(int limit = 600);
    int waited;
    waited = 0;
    while (busy()) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("configuration traffic still open after %0d cfg_clk cycles (%0d words to send, %0d responses due)",
                       limit, tx.size(), engine.expected.size()));
        return;
      end
    end
  endtask

  task automatic wait_valid(int limit = 800);
    int waited;
    waited = 0;
    while (hyps.size() == 0 || !hyps[0].lanes_valid() || hyps.size() > 1) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("lanes not valid %0d cycles after the last change", limit));
        return;
      end
    end
  endtask

  // Lane cycles until the next frame start, as the model sees it
  function automatic int cycles_to_frame();
    if (hyps.size() == 0 || !hyps[0].started) return -1;
    return hyps[0].frame_len - hyps[0].frame_pos + 1;
  endfunction

  task automatic sysref_pulse(int high_cycles);
    @(negedge clk);
    sysref = 1'b1;
    clk_cycles(high_cycles);
    sysref = 1'b0;
  endtask

  // ============================================================================
  // Resets
  // ============================================================================

  localparam real RESET_CFG_CYCLES = 16.0;

  task automatic reset_pins(bit main, bit side);
    clear_of_edges();
    if (main && !test_mode) main_rst_fall = $realtime;
    if (side && !test_mode) cfg_rst_fall = $realtime;
    if (main) rst_n = 1'b0;
    if (side) cfg_rst_n = 1'b0;
  endtask

  task automatic release_pins(bit main, bit side);
    clear_of_edges();
    if (main) rst_n = 1'b1;
    if (side) cfg_rst_n = 1'b1;
  endtask

  // One reset of the shortest allowed length, 16 cfg_clk cycles
  task automatic reset_pulse(bit main, bit side, real extra_ns = 0.0);
    resets_applied++;
    reset_pins(main, side);
    #(RESET_CFG_CYCLES * cfg_period + 0.05 + extra_ns);
    release_pins(main, side);
  endtask

  task automatic wait_started(int limit = 40);
    int waited;
    waited = 0;
    while (hyps.size() == 0 || !hyps[0].started || in_reset) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("no frame start after the reset");
        return;
      end
    end
  endtask

  // Random inputs and clock phases, then both resets at the shortest length
  task automatic start_up(bit shortest);
    cfg_in_data   = $urandom;
    cfg_in_valid  = 1'($urandom);
    cfg_out_ready = 1'($urandom);
    sysref        = 1'b0;
    #($urandom_range(200, 3000) / 1000.0);
    resets_applied++;
    reset_pins(1'b1, 1'b1);
    cfg_in_valid = 1'b0;
    #(RESET_CFG_CYCLES * cfg_period + 0.05 + (shortest ? 0.0 : $urandom_range(0, 16000) / 1000.0));
    if ($urandom_range(1)) begin
      release_pins(1'b1, 1'b0);
      #($urandom_range(0, 3000) / 1000.0);
      release_pins(1'b0, 1'b1);
    end else begin
      release_pins(1'b0, 1'b1);
      #($urandom_range(0, 3000) / 1000.0);
      release_pins(1'b1, 1'b0);
    end
    in_reset_start = 1'b0;
    wait_started();
  endtask

  // ============================================================================
  // Test: workload
  // ============================================================================

  task automatic test_workload();
    int delays    [$];
    int trims     [$];
    int positions [$];

    start_up(1'b0);
    write_reg(ADDR_FRAME_LEN, 96);
    settle();

    for (int s = 0; s < SLICES; s++) begin
      delays.push_back(s == 0 ? 0 : s == 1 ? 127 : $urandom_range(127));
      trims.push_back($urandom_range(1023));
    end
    for (int p = 0; p < SAMPLES; p++) positions.push_back(p);
    positions.shuffle();
    write_regs(ADDR_DELAY, delays);
    write_regs(ADDR_TRIM, trims);
    write_regs(ADDR_POSITION, positions);
    read_regs(ADDR_DELAY, SLICES);
    read_regs(ADDR_POSITION, SAMPLES);
    settle();
    sysref_pulse(4);
    wait_valid();

    measuring = 1'b1;
    clk_cycles(1600);
    measuring = 1'b0;
    if (window_cycles == 0) fail("no cycle with every lane valid");
    else begin
      $display("FIGURE samples_per_cycle %0.3f", real'(window_samples) / real'(window_cycles));
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE window_start_ns %0.3f", window_start);
      $display("FIGURE window_end_ns %0.3f", window_end);
    end
  endtask

  // ============================================================================
  // Test: delays
  // ============================================================================

  // STATUS is read once inside the hold-off and once after it
  task automatic program_delays(int delays [$]);
    write_regs(ADDR_DELAY, delays);
    settle();
    read_regs(ADDR_STATUS, 1);
    settle();
    wait_valid();
    clk_cycles(24);
    read_regs(ADDR_STATUS, 1);
    settle();
  endtask

  task automatic test_delays();
    int delays [$];
    int steps  [$];
    int parity [2];
    int changes;

    start_up(1'b0);
    write_reg(ADDR_FRAME_LEN, 9);
    settle();

    // uniform and mixed delays
    steps = '{0, 1, 2, 126, 127};
    foreach (steps[i]) begin
      delays.delete();
      repeat (SLICES) delays.push_back(steps[i]);
      program_delays(delays);
    end
    delays.delete();
    for (int s = 0; s < SLICES; s++) delays.push_back(s < 5 ? steps[s] : $urandom_range(127));
    delays.shuffle();
    program_delays(delays);

    // changes that switch at a frame start on each parity of the pair counter
    parity  = '{0, 0};
    changes = 0;
    steps   = '{10, 0, 1};
    while (changes < 12 && (changes < 4 || parity[0] == 0 || parity[1] == 0)) begin
      int edge_number;
      delays.delete();
      repeat (SLICES) delays.push_back(steps[changes % 3]);
      in_gap_pct = $urandom_range(60);
      cfg_cycles($urandom_range(3));
      program_delays(delays);
      edge_number = int'(hyps[0].applied_edge[pendings.size() - 1] - release_edge);
      parity[edge_number % 2]++;
      changes++;
    end
    in_gap_pct = 0;
    $display("RUN delays: %0d delay changes applied on even edges and %0d on odd edges", parity[0], parity[1]);
    if (parity[0] == 0 || parity[1] == 0) fail("the delay changes did not reach both edge parities");
  endtask

  // ============================================================================
  // Test: factor
  // ============================================================================

  task automatic program_factor(int factor, int mask, int slices_used);
    int fields    [$];
    int positions [$];
    fields = '{factor, mask};
    write_regs(ADDR_FACTOR, fields);
    for (int p = 0; p < SAMPLES; p++) positions.push_back(2 * (p % slices_used) + (p / slices_used) % 2);
    write_regs(ADDR_POSITION, positions);
    read_regs(ADDR_FACTOR, 3);
    settle();
    wait_valid();
    clk_cycles(40);
  endtask

  task automatic test_factor();
    start_up(1'b0);
    write_reg(ADDR_FRAME_LEN, 32);
    settle();
    wait_valid();
    clk_cycles(20);

    // half, with the reset position table and slice 0 off
    write_regs(ADDR_FACTOR, '{1, 'hFFFFFE});
    read_regs(ADDR_FACTOR, 2);
    settle();
    wait_valid();
    clk_cycles(30);

    // rst_n alone at half factor, in mid-traffic
    reset_pulse(1'b1, 1'b0);
    wait_started();
    read_regs(ADDR_FACTOR, 3);
    settle();
    wait_valid();
    clk_cycles(20);

    program_factor(1, 'h000FFF, 12);
    program_factor(2, 'h00003F, 6);
    program_factor(3, 'h0000FF, 6);
    program_factor(0, 'hFFFFFF, 24);
    program_factor(2, 'hFFFFFF, 24);
    program_factor(0, 'hF0F0F0, 24);

    // FACTOR alone, so the lanes that it switches on carry samples from the
    // frame start that brings it in, through the hold-off
    program_factor(1, 'hFFFFFF, 24);
    program_factor(0, 'hFFFFFF, 24);
    program_factor(3, 'hFFFFFF, 24);
    program_factor(0, 'hFFFFFF, 24);
  endtask

  // ============================================================================
  // Test: tables
  // ============================================================================

  function automatic void random_table_packet(bit with_delay);
    int values [$];
    int pick;
    int count;
    pick  = with_delay ? 2 : $urandom_range(1);
    count = $urandom_range(1, 4);
    repeat (count) values.push_back(pick == 0 ? $urandom_range(1023) : pick == 1 ? $urandom_range(63) : $urandom_range(127));
    if (pick == 0) write_regs(ADDR_TRIM + $urandom_range(SLICES - count), values);
    else if (pick == 1) write_regs(ADDR_POSITION + $urandom_range(SAMPLES - count), values);
    else write_regs(ADDR_DELAY + $urandom_range(SLICES - count), values);
  endfunction

  // The last payload word is held back to the cfg_clk edge that lands it the
  // wanted number of clk cycles ahead of a lane frame start.
  task automatic timed_packet(int ahead);
    bit [31:0] last;
    real       period;
    real       first_start;
    longint    chosen;
    random_table_packet(1'b0);
    last = tx[tx.size() - 1];
    void'(tx.pop_back());
    void'(tx_after.pop_back());
    settle_words();
    @(negedge cfg_clk);
    period      = clk_high + clk_low;
    first_start = time_at[int'(last_lane_edge % DEPTH)] + (hyps[0].frame_len - hyps[0].frame_pos + 1) * period;
    chosen      = cfg_edges + 2;
    for (int n = 2; n < 40; n++) begin
      real landing;
      real next_start;
      landing    = cfg_rise + n * cfg_period;
      next_start = first_start;
      while (next_start <= landing) next_start += hyps[0].frame_len * period;
      if ($rtoi((next_start - landing) / period) == ahead) begin
        chosen = cfg_edges + n;
        break;
      end
    end
    send(last, chosen);
  endtask

  task automatic settle_words();
    int waited;
    waited = 0;
    while (tx.size() > 0) begin
      @(negedge cfg_clk);
      if (++waited > 400) begin
        fail("words not taken");
        return;
      end
    end
  endtask

  task automatic test_tables();
    int offsets [32];

    start_up(1'b0);
    write_reg(ADDR_FRAME_LEN, 24);
    settle();
    wait_valid();

    // last payload word at each distance from a frame start
    foreach (offsets[i]) offsets[i] = 0;
    for (int round = 0; round < 40; round++) begin
      int wanted;
      wanted = round % 21;
      for (int k = 20; k >= 0; k--) if (offsets[k] == 0) wanted = k;
      if (round >= 21 && offsets[wanted] > 0) break;
      timed_packet(wanted);
      if ($urandom_range(1)) read_regs(ADDR_TRIM, SLICES);
      settle();
      if (pendings[pendings.size() - 1].boundary_offset inside {[0:31]}) offsets[pendings[pendings.size() - 1].boundary_offset]++;
    end
    begin
      string line;
      line = "";
      for (int k = 0; k < 24; k++) line = {line, $sformatf(" %0d", offsets[k])};
      $display("RUN tables: packets by cycles from last word to frame start (0 to 23):%s", line);
    end
    for (int k = 0; k <= 20; k++) if (offsets[k] == 0) fail($sformatf("no packet ended %0d cycles before a frame start", k));

    // back-to-back packets, each followed by a read of what it wrote
    in_gap_pct    = 20;
    out_stall_pct = 30;
    for (int burst = 0; burst < 6; burst++) begin
      for (int i = 0; i < 4; i++) begin
        random_table_packet(burst == 3 && i == 1);
        if ($urandom_range(1)) read_regs(ADDR_POSITION, SAMPLES);
      end
      read_regs(ADDR_DELAY, SLICES);
      read_regs(ADDR_TRIM, SLICES);
      settle(1200);
      if (burst == 3) wait_valid();
    end
    in_gap_pct    = 0;
    out_stall_pct = 0;

    // reads queued behind a write that waits most of a long frame
    write_reg(ADDR_FRAME_LEN, 400);
    settle();
    for (int round = 0; round < 3; round++) begin
      int judged;
      judged = stalls_judged;
      while (cycles_to_frame() < 300) @(negedge clk);
      write_reg(ADDR_TRIM + round, $urandom_range(1023));
      repeat (14) read_regs(ADDR_ID, 1);
      while (stalls_judged == judged && !failed) @(negedge cfg_clk);
      if (tx.size() == 0) fail("the response of a write came before the host had offered 8 more words");
      settle(1200);
    end

    read_regs(ADDR_ID, 5);
    settle();
    wait_valid();
    clk_cycles(30);
  endtask

  // ============================================================================
  // Test: sysref
  // ============================================================================

  task automatic test_sysref();
    int long_frames [$];
    long_frames = '{257, 513, 1025, 2049, 4097, 8193, 16385, 32769, 65535};
    start_up(1'b0);
    read_regs(ADDR_ID, 2);
    settle();

    // frame count wraps at the shortest frame, below the minimum as written
    write_reg(ADDR_FRAME_LEN, 5);
    settle();
    for (int round = 0; round < 20; round++) begin
      write_reg(ADDR_TRIM + $urandom_range(SLICES - 1), $urandom_range(1023));
      read_regs(ADDR_STATUS, 1);
      settle();
    end
    while (frames_seen < 262) clk_cycles(8);
    write_reg(ADDR_FRAME_LEN, 0);
    settle();
    clk_cycles(40);
    write_reg(ADDR_FRAME_LEN, 7);
    settle();
    clk_cycles(40);

    // restarts at each phase of an 8-cycle frame, and one held high
    write_reg(ADDR_FRAME_LEN, 8);
    settle();
    for (int k = 0; k < 12; k++) begin
      while (cycles_to_frame() != 1 + k % 8) @(negedge clk);
      sysref_pulse($urandom_range(1, 3));
      clk_cycles(14);
    end
    read_regs(ADDR_STATUS, 1);
    settle();
    sysref_pulse(60);
    clk_cycles(30);

    // long frames, each ended by a restart that brings in the next length
    write_reg(ADDR_FRAME_LEN, 8);
    settle();
    foreach (long_frames[i]) begin
      write_reg(ADDR_FRAME_LEN, long_frames[i]);
      settle();
      clk_cycles(60);
      write_reg(ADDR_FRAME_LEN, 8);
      settle_words();
      clk_cycles(24);
      sysref_pulse(2);
      settle();
    end

    // restarts close to a pending table set, from 4 cycles before its last
    // word to 16 cycles after it
    write_reg(ADDR_FRAME_LEN, 40);
    settle();
    for (int k = -4; k <= 16; k++) begin
      bit [31:0] last;
      real       landing;
      write_reg(ADDR_TRIM + $urandom_range(SLICES - 1), $urandom_range(1023));
      last = tx[1];
      void'(tx.pop_back());
      void'(tx_after.pop_back());
      settle_words();
      while (cycles_to_frame() < 20) @(negedge clk);
      @(negedge cfg_clk);
      send(last, cfg_edges + 3);
      landing = cfg_rise + 3.0 * cfg_period;
      while ($realtime < landing + (k - 1) * clk_period) @(negedge clk);
      sysref = 1'b1;
      clk_cycles(2);
      sysref = 1'b0;
      settle();
    end
    write_reg(ADDR_FRAME_LEN, 17);
    read_regs(ADDR_ID, 5);
    settle();
    clk_cycles(60);

    // SYSREF_SEEN is cleared by rst_n alone and kept through cfg_rst_n alone
    reset_pulse(1'b1, 1'b0);
    access_after_release();
    settle();
    wait_started();

    // The restart comes while a read of STATUS waits behind a full response
    // FIFO. The seven words of the first read and the header of the second
    // fill it, so STATUS has been sampled before the restart.
    out_stall_pct = 100;
    read_regs(ADDR_TRIM, 6);
    read_regs(ADDR_STATUS, 1);
    settle_words();
    cfg_cycles(8);
    if (windows.size() == 0 || windows[windows.size() - 1].observed >= 0) fail("the read of STATUS has no open window");
    else windows[windows.size() - 1].sampled_by = clk_edges;
    sysref_pulse(2);
    clk_cycles(30);
    out_stall_pct = 0;
    settle();
    reset_pulse(1'b0, 1'b1);
    access_after_release();
    settle();
    clk_cycles(30);
  endtask

  // ============================================================================
  // Test: packets
  // ============================================================================

  task automatic follow_up();
    read_regs($urandom_range(1) ? ADDR_FACTOR : ADDR_TRIM + $urandom_range(SLICES - 1), 1);
  endtask

  task automatic test_packets();
    int values [$];

    start_up(1'b0);
    write_reg(ADDR_FRAME_LEN, 8);
    settle();
    in_gap_pct    = 30;
    out_stall_pct = 40;

    // malformed
    send({1'b1, 2'd2, 5'd0, 8'd1, 16'(ADDR_FACTOR)});
    follow_up();
    send({1'b1, 2'd3, 5'd7, 8'd2, 16'(ADDR_TRIM)});
    send(payload(header(OP_READ, 1, ADDR_ID)));
    send(payload(5));
    follow_up();
    send(header(OP_WRITE, 0, ADDR_FACTOR));
    send(payload(1));
    follow_up();
    send(header(OP_READ, 0, ADDR_ID));
    follow_up();
    settle();

    // too long
    send(header(OP_WRITE, 65, ADDR_POSITION));
    repeat (3) send(payload($urandom_range(47)));
    follow_up();
    send(header(OP_READ, 200, ADDR_DELAY));
    follow_up();
    send(header(OP_READ, 255, ADDR_ID));
    follow_up();
    send(header(OP_READ, 64, ADDR_POSITION));
    follow_up();
    settle();

    // unmapped, and read-only in a write
    send(header(OP_WRITE, 1, 'h0005));
    send(payload(1));
    follow_up();
    read_regs('h0005, 1);
    follow_up();
    write_reg(ADDR_ID, 3);
    follow_up();
    write_reg(ADDR_STATUS, 3);
    follow_up();
    values = '{1, 'hFFFFFF, 64};
    write_regs(ADDR_FACTOR, values);
    follow_up();
    values = '{0, 1, 2};
    write_regs(ADDR_FACTOR - 1, values);
    follow_up();
    read_regs(ADDR_DELAY + SLICES - 2, 3);
    follow_up();
    read_regs(ADDR_TRIM - 1, 2);
    follow_up();
    read_regs(ADDR_POSITION + SAMPLES - 1, 2);
    follow_up();
    read_regs('hFFFF, 1);
    follow_up();
    read_regs('h0400, 4);
    follow_up();
    settle();

    // cut writes and surplus payload words
    values = '{11, 22, 33, 44, 55};
    write_regs(ADDR_TRIM + 3, values);
    repeat (3) begin
      void'(tx.pop_back());
      void'(tx_after.pop_back());
    end
    follow_up();
    read_regs(ADDR_TRIM, SLICES);
    values = '{7, 8};
    write_regs(ADDR_TRIM + 10, values);
    send(payload(99));
    send(payload(98));
    follow_up();
    send(header(OP_WRITE, 4, ADDR_DELAY + 8));
    send(payload(3));
    send(payload(4));
    send(header(OP_WRITE, 2, ADDR_POSITION));
    send(payload(1));
    send(payload(2));
    follow_up();
    read_regs(ADDR_DELAY, SLICES);
    read_regs(ADDR_POSITION, SAMPLES);
    settle();

    // cuts over whole tables, each followed by a one-word write that applies
    // the shadow
    cut_write(ADDR_FACTOR, 3);
    write_reg(ADDR_TRIM + 1, $urandom_range(1023));
    settle();
    cut_write(ADDR_DELAY, SLICES);
    write_reg(ADDR_TRIM + 2, $urandom_range(1023));
    settle();
    cut_write(ADDR_TRIM, SLICES);
    write_reg(ADDR_POSITION + 5, $urandom_range(47));
    settle();
    cut_write(ADDR_POSITION, SAMPLES);
    write_reg(ADDR_TRIM + 3, $urandom_range(1023));
    read_all();
    settle(1000);
    clk_cycles(20);

    // reads and writes that end with a request of random address bits at the
    // head of the command FIFO, each followed by a write that applies the
    // shadow
    in_gap_pct = 0;
    values.delete();
    for (int s = 0; s < SLICES; s++) values.push_back($urandom_range(1, 127));
    write_regs(ADDR_DELAY, values);
    values.delete();
    for (int s = 0; s < SLICES; s++) values.push_back($urandom_range(1, 1023));
    write_regs(ADDR_TRIM, values);
    values.delete();
    for (int p = 0; p < SAMPLES; p++) values.push_back($urandom_range(1, 63));
    write_regs(ADDR_POSITION, values);
    settle();
    for (int round = 0; round < 8; round++) begin
      int table_base;
      int table_size;
      table_base = round % 4 == 0 ? ADDR_FACTOR : round % 4 == 1 ? ADDR_DELAY : round % 4 == 2 ? ADDR_TRIM : ADDR_POSITION;
      table_size = round % 4 == 0 ? 3 : round % 4 == 3 ? SAMPLES : SLICES;
      if (round < 4) begin
        read_regs(table_base, table_size);
      end else begin
        values.delete();
        repeat ($urandom_range(1, table_size - 1)) values.push_back($urandom_range(1, 63));
        write_regs(table_base, values);
      end
      read_regs('h0400 + $urandom_range('hFBFF), 1);
      write_reg(ADDR_TRIM + $urandom_range(SLICES - 1), $urandom_range(1023));
      read_all();
      settle(1000);
    end
    in_gap_pct = 30;
    clk_cycles(20);

    // rejected writes over the delays leave them and the lanes alone
    send(header(OP_WRITE, 16, ADDR_DELAY + 9));
    repeat (16) send(payload(5));
    follow_up();
    send({1'b1, 2'd2, 5'd0, 8'd2, 16'(ADDR_DELAY + 9)});
    repeat (2) send(payload(6));
    follow_up();
    send(header(OP_WRITE, 70, ADDR_DELAY));
    repeat (3) send(payload(7));
    follow_up();
    send(header(OP_WRITE, 0, ADDR_DELAY + 9));
    send(payload(8));
    follow_up();
    write_reg(ADDR_TRIM + 9, $urandom_range(1023));
    read_regs(ADDR_DELAY, SLICES);
    settle();
    clk_cycles(30);

    // payload words where a header is expected
    send(payload(header(OP_READ, 1, ADDR_ID)));
    follow_up();
    send(payload(0));
    send(payload(1));
    send(header(OP_READ, 1, ADDR_FACTOR));
    follow_up();
    settle();

    // full-length packets under heavy back pressure
    out_stall_pct = 90;
    values.delete();
    for (int p = 0; p < SAMPLES; p++) values.push_back((p * 7 + 3) % 64);
    write_regs(ADDR_POSITION, values);
    read_regs(ADDR_POSITION, SAMPLES);
    read_regs(ADDR_POSITION, SAMPLES);
    read_regs(ADDR_ID, 5);
    settle(3000);

    // responses held back until cfg_in stops, with the response FIFO full at
    // each kind of response
    for (int fill = 0; fill < 8; fill++) begin
      out_stall_pct = 100;
      repeat (fill) read_regs(ADDR_ID, 1);
      send({1'b1, 2'd3, 5'd0, 8'd1, 16'(ADDR_FACTOR)});
      send(header(OP_READ, 65, ADDR_TRIM));
      read_regs('h0005, 1);
      send(header(OP_WRITE, 3, ADDR_TRIM));
      send(payload(1));
      write_reg(ADDR_TRIM + fill, $urandom_range(1023));
      read_regs(ADDR_TRIM, 4);
      send(payload(9));
      read_regs(ADDR_STATUS, 1);
      cfg_cycles(40 + 10 * fill);
      out_stall_pct = fill % 2 ? 0 : 50;
      settle(1000);
    end
    out_stall_pct = 100;
    repeat (12) read_regs(ADDR_TRIM, 8);
    cfg_cycles(150);
    out_stall_pct = 20;
    in_gap_pct    = 60;
    settle(3000);
    in_gap_pct    = 0;
    out_stall_pct = 0;
    clk_cycles(40);
  endtask

  // ============================================================================
  // Test: resets
  // ============================================================================

  // Payload words that would be taken for a read of ID if bit 31 were ignored
  function automatic bit [31:0] header_like();
    return payload(header(OP_READ, 1, ADDR_ID));
  endfunction

  // Offered from the moment the reset ends, so it is taken on the first edge
  // at which cfg_in_ready rises
  task automatic access_after_release();
    read_regs(ADDR_STATUS, 4);
    if (tx.size() == 1) begin
      cfg_in_valid = 1'b1;
      cfg_in_data  = tx[0];
    end
  endtask

  task automatic test_resets();
    int values [$];
    int applied;

    start_up(1'b0);
    read_all();
    settle();
    values = '{2, 'hFFFFFE, 16};
    write_regs(ADDR_FACTOR, values);
    values.delete();
    for (int s = 0; s < SLICES; s++) values.push_back($urandom_range(1, 127));
    write_regs(ADDR_DELAY, values);
    values.delete();
    for (int s = 0; s < SLICES; s++) values.push_back($urandom_range(1, 1023));
    write_regs(ADDR_TRIM, values);
    values.delete();
    for (int p = 0; p < SAMPLES; p++) values.push_back((p + 5) % 48);
    write_regs(ADDR_POSITION, values);
    settle();
    wait_valid();

    // rst_n alone in mid-packet, with responses held back
    out_stall_pct = 100;
    repeat (3) read_regs(ADDR_TRIM, 4);
    cfg_cycles(20);
    send(header(OP_WRITE, 10, ADDR_TRIM));
    repeat (4) send(payload($urandom_range(1023)));
    repeat (6) send(header_like());
    while (tx.size() > 8) @(negedge cfg_clk);
    @(negedge cfg_clk);
    #(cfg_period * $urandom_range(10, 40) / 100.0);
    reset_pulse(1'b1, 1'b0);
    out_stall_pct = 30;
    access_after_release();
    settle();
    read_regs(ADDR_ID, 5);
    read_regs(ADDR_TRIM, SLICES);
    read_regs(ADDR_DELAY, SLICES);
    read_regs(ADDR_POSITION, SAMPLES);
    settle();
    wait_valid();

    // cfg_rst_n alone in mid-packet, with the next payload word held across it
    values.delete();
    for (int s = 0; s < SLICES; s++) values.push_back($urandom_range(1, 127));
    write_regs(ADDR_DELAY, values);
    while (tx.size() > 14) @(negedge cfg_clk);
    host_keeps_words = 1'b1;
    clk_cycles($urandom_range(1, 3));
    reset_pulse(1'b0, 1'b1);
    host_keeps_words = 1'b0;
    repeat (3) send(header_like());
    access_after_release();
    settle();
    read_regs(ADDR_DELAY, SLICES);
    settle();
    clk_cycles(40);

    // cfg_rst_n alone with all delays but the last written to the shadow
    cut_write(ADDR_DELAY, SLICES);
    settle_words();
    cfg_cycles(6);
    reset_pulse(1'b0, 1'b1);
    access_after_release();
    write_reg(ADDR_TRIM + 7, $urandom_range(1023));
    read_regs(ADDR_DELAY, SLICES);
    settle();
    clk_cycles(40);

    // rst_n falls between cfg_clk edges with 1 to 20 response words waiting,
    // while the host holds them back or takes them
    for (int k = 0; k < 8; k++) begin
      int words;
      words = k / 2 == 0 ? 1 : k / 2 == 1 ? 3 : k / 2 == 2 ? 8 : 20;
      out_stall_pct = 100;
      if (words == 1) read_regs(ADDR_ID, 1);
      else read_regs(ADDR_TRIM, words - 1);
      cfg_cycles(12 + words);
      out_stall_pct = k % 2 ? 0 : 100;
      @(negedge cfg_clk);
      #(cfg_period * (k % 4 == 0 ? 0.1 : k % 4 == 1 ? 0.3 : k % 4 == 2 ? 0.65 : 0.85));
      reset_pulse(1'b1, 1'b0, $urandom_range(0, 3000) / 1000.0);
      out_stall_pct = 0;
      access_after_release();
      settle();
    end
    wait_valid();

    // cfg_rst_n alone just after a table set has started to apply
    write_reg(ADDR_FRAME_LEN, 64);
    settle();
    applied = 0;
    for (int k = 0; k < 10; k++) begin
      int        set_index;
      bit [31:0] last;
      real       landing;
      values.delete();
      for (int i = 0; i < 4; i++) values.push_back($urandom_range(1023));
      write_regs(ADDR_TRIM + 4 * (k % 6), values);
      last = tx[tx.size() - 1];
      void'(tx.pop_back());
      void'(tx_after.pop_back());
      settle_words();
      set_index = pendings.size();
      @(negedge cfg_clk);
      send(last, cfg_edges + 2);
      landing = cfg_rise + 2.0 * cfg_period;
      #(landing - $realtime + 0.1 + 1.2 * k);
      reset_pulse(1'b0, 1'b1);
      access_after_release();
      settle();
      read_regs(ADDR_TRIM, SLICES);
      settle();
      if (pendings.size() != set_index + 1) fail("the cut table set was not sent whole");
      else if (hyps.size() == 1 && hyps[0].applied_edge.exists(set_index) && hyps[0].applied_edge[set_index] >= 0) applied++;
    end
    $display("RUN resets: %0d of 10 table sets cut by cfg_rst_n were applied whole", applied);
    if (applied == 0 || applied == 10) fail("cfg_rst_n never fell on both sides of the start of an apply");

    // rst_n alone with every register bit away from its reset value. The
    // frame length goes last, because its frames are 65,279 cycles long.
    values.delete();
    repeat (SLICES) values.push_back(127);
    write_regs(ADDR_DELAY, values);
    values.delete();
    repeat (SLICES) values.push_back(1023);
    write_regs(ADDR_TRIM, values);
    values.delete();
    for (int p = 0; p < SAMPLES; p++) values.push_back(~(2 * (p % SLICES) + p / SLICES) & 63);
    write_regs(ADDR_POSITION, values);
    write_regs(ADDR_FACTOR, '{3, 0, 'hFEFF});
    read_all();
    settle(1000);
    reset_pulse(1'b1, 1'b0);
    access_after_release();
    read_all();
    settle();
    wait_valid();
    clk_cycles(40);

    // both resets together, with a write in flight
    values = '{1, 'hFFF, 8};
    write_regs(ADDR_FACTOR, values);
    cfg_cycles(2);
    reset_pulse(1'b1, 1'b1);
    access_after_release();
    settle();
    wait_valid();
    clk_cycles(30);
  endtask

  // ============================================================================
  // Test: reset_min
  // ============================================================================

  // Each reset meets a read at a different point of its path through the two
  // FIFOs and the packet engine.
  task automatic test_reset_min();
    bit kinds [3][2];
    kinds = '{'{1, 0}, '{0, 1}, '{1, 1}};
    start_up(1'b1);
    write_reg(ADDR_FRAME_LEN, 12);
    settle();

    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 24; k++) begin
        int packets_before;
        packets_before = engine.packets;
        out_stall_pct = k % 4 == 3 ? 100 : 0;
        if (k % 3 == 2) write_reg(ADDR_TRIM + k % 20, $urandom_range(1023));
        else read_regs(ADDR_TRIM + k % 20, 2);
        while (engine.packets == packets_before || tx.size() > 0) @(negedge clk);
        clk_cycles(k);
        #($urandom_range(20, 900) / 1000.0);
        if (kinds[kind][0] && kinds[kind][1] && k % 2) begin
          resets_applied++;
          reset_pins(1'b1, 1'b0);
          #($urandom_range(0, 6000) / 1000.0);
          reset_pins(1'b0, 1'b1);
          #(RESET_CFG_CYCLES * cfg_period + 0.05);
          release_pins(1'b1, 1'b0);
          #($urandom_range(0, 6000) / 1000.0);
          release_pins(1'b0, 1'b1);
        end else begin
          reset_pulse(kinds[kind][0], kinds[kind][1]);
        end
        out_stall_pct = 0;
        access_after_release();
        settle();
        if (kinds[kind][0]) wait_started();
      end
    end
    read_regs(ADDR_ID, 5);
    read_regs(ADDR_TRIM, SLICES);
    settle();
    clk_cycles(20);
  endtask

  // ============================================================================
  // Test: crossbar
  // ============================================================================

  // Every position takes every source once, then sources that carry zeros
  task automatic test_crossbar();
    int positions [$];
    start_up(1'b0);
    write_reg(ADDR_FRAME_LEN, 8);
    settle();
    wait_valid();
    for (int round = 0; round < SAMPLES + 2; round++) begin
      positions.delete();
      for (int p = 0; p < SAMPLES; p++)
        positions.push_back(round < SAMPLES ? (p + round) % SAMPLES : SAMPLES + (p + round) % 16);
      write_regs(ADDR_POSITION, positions);
      settle();
      clk_cycles(8);
    end
    write_regs(ADDR_FACTOR, '{0, 'h5A5A5A});
    settle();
    wait_valid();
    clk_cycles(16);
  endtask

  // ============================================================================
  // Test: scan_mode
  // ============================================================================

  // With test_mode high every reset synchronizer is held released, so neither
  // reset pin may reach the lanes, the tables or the packet engine.
  task automatic test_scan_mode();
    int values [$];
    start_up(1'b0);
    write_reg(ADDR_FRAME_LEN, 16);
    for (int s = 0; s < SLICES; s++) values.push_back($urandom_range(1023));
    write_regs(ADDR_TRIM, values);
    settle();
    wait_valid();

    @(negedge clk);
    test_mode = 1'b1;
    clk_cycles(40);
    read_regs(ADDR_TRIM, SLICES);
    settle();

    // with scan_en low the block works as in function
    program_factor(1, 'h000FFF, 12);
    values.delete();
    for (int s = 0; s < SLICES; s++) values.push_back($urandom_range(127));
    write_regs(ADDR_DELAY, values);
    settle();
    sysref_pulse(2);
    read_regs(ADDR_STATUS, 1);
    settle();
    wait_valid();
    clk_cycles(20);
    program_factor(0, 'hFFFFFF, 24);

    send(header(OP_WRITE, 4, ADDR_TRIM));
    repeat (4) send(payload($urandom_range(1023)));
    read_regs(ADDR_STATUS, 4);
    reset_pulse(1'b1, 1'b0);
    settle();
    send(header(OP_WRITE, 4, ADDR_TRIM + 4));
    repeat (4) send(payload($urandom_range(1023)));
    read_regs(ADDR_TRIM, 8);
    reset_pulse(1'b0, 1'b1);
    settle();
    reset_pulse(1'b1, 1'b1);
    read_regs(ADDR_ID, 5);
    settle();
    clk_cycles(40);

    @(negedge clk);
    test_mode = 1'b0;
    read_regs(ADDR_TRIM, SLICES);
    settle();
    clk_cycles(40);
  endtask

  // ============================================================================
  // Run
  // ============================================================================

  function automatic int name_seed(string name);
    int hash;
    hash = 17;
    for (int i = 0; i < name.len(); i++) hash = hash * 31 + int'(name[i]);
    return hash;
  endfunction

  initial begin : main
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) seed = name_seed(test_name);
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));

    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    clk_high  = (period_ps / 2) / 1000.0;
    clk_low   = (period_ps - period_ps / 2) / 1000.0;

    fork
      run_clk($urandom_range(10, 900) / 1000.0);
      run_cfg_clk($urandom_range(10, 3900) / 1000.0);
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
      end
    join_none

    case (test_name)
      "workload":  test_workload();
      "delays":    test_delays();
      "factor":    test_factor();
      "tables":    test_tables();
      "sysref":    test_sysref();
      "packets":   test_packets();
      "resets":    test_resets();
      "reset_min": test_reset_min();
      "crossbar":  test_crossbar();
      "scan_mode": test_scan_mode();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    settle();
    clk_cycles(24);
    if (!failed) begin
      if (tx.size() > 0 || engine.expected.size() > 0) fail("configuration traffic left over at the end");
      summary();
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
