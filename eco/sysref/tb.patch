--- a/tb/tpl_bench_pkg.sv
+++ b/tb/tpl_bench_pkg.sv
@@ -23,6 +23,7 @@
   localparam int ADDR_FACTOR    = 'h0002;
   localparam int ADDR_MASK      = 'h0003;
   localparam int ADDR_FRAME_LEN = 'h0004;
+  localparam int ADDR_SYSREF    = 'h0005;
   localparam int ADDR_DELAY     = 'h0100;
   localparam int ADDR_TRIM      = 'h0200;
   localparam int ADDR_POSITION  = 'h0300;
@@ -71,6 +72,7 @@
     int factor     = 0;
     int slice_mask = 'hFF_FFFF;
     int frame_len  = 256;
+    int mode       = 0;
     int delay    [SLICES];
     int trim     [SLICES];
     int position [SAMPLES];
@@ -88,6 +90,7 @@
       other.factor     = factor;
       other.slice_mask = slice_mask;
       other.frame_len  = frame_len;
+      other.mode       = mode;
       other.delay      = delay;
       other.trim       = trim;
       other.position   = position;
@@ -96,10 +99,11 @@
 
     static function int width(int addr);
       if (addr == ADDR_ID) return 31;
-      if (addr == ADDR_STATUS) return 2;
+      if (addr == ADDR_STATUS) return 3;
       if (addr == ADDR_FACTOR) return 2;
       if (addr == ADDR_MASK) return SLICES;
       if (addr == ADDR_FRAME_LEN) return 16;
+      if (addr == ADDR_SYSREF) return 2;
       if (addr >= ADDR_DELAY && addr < ADDR_DELAY + SLICES) return 7;
       if (addr >= ADDR_TRIM && addr < ADDR_TRIM + SLICES) return 10;
       if (addr >= ADDR_POSITION && addr < ADDR_POSITION + SAMPLES) return 6;
@@ -120,6 +124,7 @@
       if (addr == ADDR_FACTOR) factor = field;
       else if (addr == ADDR_MASK) slice_mask = field;
       else if (addr == ADDR_FRAME_LEN) frame_len = field;
+      else if (addr == ADDR_SYSREF) mode = field;
       else if (addr >= ADDR_DELAY && addr < ADDR_DELAY + SLICES) delay[addr - ADDR_DELAY] = field;
       else if (addr >= ADDR_TRIM && addr < ADDR_TRIM + SLICES) trim[addr - ADDR_TRIM] = field;
       else if (addr >= ADDR_POSITION && addr < ADDR_POSITION + SAMPLES) position[addr - ADDR_POSITION] = field;
@@ -131,6 +136,7 @@
       if (addr == ADDR_FACTOR) return factor;
       if (addr == ADDR_MASK) return slice_mask;
       if (addr == ADDR_FRAME_LEN) return frame_len;
+      if (addr == ADDR_SYSREF) return mode;
       if (addr >= ADDR_DELAY && addr < ADDR_DELAY + SLICES) return delay[addr - ADDR_DELAY];
       if (addr >= ADDR_TRIM && addr < ADDR_TRIM + SLICES) return trim[addr - ADDR_TRIM];
       if (addr >= ADDR_POSITION && addr < ADDR_POSITION + SAMPLES) return position[addr - ADDR_POSITION];
@@ -147,6 +153,11 @@
       return frame_len < 8 ? 8 : frame_len;
     endfunction
 
+    // MODE 0 takes every edge, MODE 1 only an armed one, 2 and 3 none
+    function bit takes_edge(bit armed);
+      return mode == 0 || (mode == 1 && armed);
+    endfunction
+
     function int trim_value(int s);
       return (trim[s] ^ 512) - 512;
     endfunction
@@ -160,6 +171,7 @@
 
     function bit same(tpl_tables other);
       if (factor != other.factor || slice_mask != other.slice_mask || frame_len != other.frame_len) return 0;
+      if (mode != other.mode) return 0;
       foreach (delay[s]) if (delay[s] != other.delay[s] || trim[s] != other.trim[s]) return 0;
       foreach (position[p]) if (position[p] != other.position[p]) return 0;
       return 1;
@@ -174,6 +186,7 @@
     int      addrs  [$];
     int      values [$];
     bit      hold_off  = 0;
+    bit      sets_mode = 0;
     realtime eligible  = 0.0;
     realtime confirmed = -1.0;
     realtime deadline  = -1.0;
@@ -200,6 +213,9 @@
     int        frame_count = 0;
     int        hold_off    = 0;
     int        refill      = 0;
+    bit        armed       = 0;
+    bit        seen        = 0;
+    bit        restarted   = 0;
     int        next_pending = 0;
     longint    applied_edge [int];
     realtime   applied_time [int];
@@ -214,6 +230,9 @@
       other.frame_count  = frame_count;
       other.hold_off     = hold_off;
       other.refill       = refill;
+      other.armed        = armed;
+      other.seen         = seen;
+      other.restarted    = restarted;
       other.next_pending = next_pending;
       other.applied_edge = applied_edge;
       other.applied_time = applied_time;
@@ -225,6 +244,7 @@
       foreach (set.addrs[i]) active.write(set.addrs[i], set.values[i]);
       if (set.hold_off) hold_off = HOLD_OFF;
       if (!active.same_buffers(earlier)) refill = HOLD_OFF;
+      if (set.sets_mode) armed = active.mode == 1;
       applied_edge[index] = edge_number;
       applied_time[index] = now;
       next_pending = index + 1;
@@ -249,6 +269,7 @@
     function bit same(tpl_hypothesis other);
       return started == other.started && frame_pos == other.frame_pos && frame_len == other.frame_len
           && frame_count == other.frame_count && hold_off == other.hold_off && refill == other.refill
+          && armed == other.armed && seen == other.seen
           && next_pending == other.next_pending && active.same(other.active);
     endfunction
   endclass
@@ -262,6 +283,7 @@
   class tpl_status_window;
     bit     valid_seen  [2];
     bit     sysref_seen [2];
+    bit     armed_seen  [2];
     int     observed   = -1;
     longint close_edge = -1;
     longint sampled_by = -1;
@@ -269,6 +291,7 @@
     function new();
       valid_seen  = '{0, 0};
       sysref_seen = '{0, 0};
+      armed_seen  = '{0, 0};
     endfunction
   endclass
 
@@ -350,6 +373,7 @@
         set.addrs  = addrs;
         set.values = values;
         foreach (addrs[i]) if (tpl_tables::stops_lanes(addrs[i])) set.hold_off = 1;
+        foreach (addrs[i]) if (addrs[i] == ADDR_SYSREF) set.sets_mode = 1;
         respond(write_header, STATUS_OK, next_index, null);
         state = EXPECT_HEADER;
         return set;
--- a/tb/tb_andernach_tpl.sv
+++ b/tb/tb_andernach_tpl.sv
@@ -246,9 +246,9 @@
   bit               in_reset      = 1'b0;
   longint           release_edge  = 0;
   int               pending_base  = 0;
-  bit               sysref_flag   = 1'b0;
   bit [1:0]         ring_valid  [16];
   bit [1:0]         ring_sysref [16];
+  bit [1:0]         ring_armed  [16];
 
   // workload figures
   bit     measuring      = 1'b0;
@@ -265,7 +265,6 @@
     pending_base       = pendings.size();
     first.next_pending = pending_base;
     hyps.push_back(first);
-    sysref_flag = 1'b0;
   endfunction
 
   function automatic int predict(tpl_tables set, int p, longint e, int latency);
@@ -371,22 +370,26 @@
     if (!found) fail("no latency from 0 to 23 cycles explains the lane samples");
   endfunction
 
-  function automatic void status_step(longint e, bit [1:0] valid_bits, bit [1:0] sysref_bits);
+  function automatic void status_step(longint e, bit [1:0] valid_bits, bit [1:0] sysref_bits, bit [1:0] armed_bits);
     tpl_status_window keep [$];
     ring_valid[int'(e % 16)]  = valid_bits;
     ring_sysref[int'(e % 16)] = sysref_bits;
+    ring_armed[int'(e % 16)]  = armed_bits;
     foreach (windows[i]) begin
       tpl_status_window w = windows[i];
       if (w.sampled_by < 0 || e <= w.sampled_by) begin
         for (int v = 0; v < 2; v++) begin
           if (valid_bits[v]) w.valid_seen[v] = 1'b1;
           if (sysref_bits[v]) w.sysref_seen[v] = 1'b1;
+          if (armed_bits[v]) w.armed_seen[v] = 1'b1;
         end
       end
       if (w.close_edge >= 0 && e >= w.close_edge) begin
-        if (w.observed[30:2] != 0 || !w.valid_seen[w.observed[0]] || !w.sysref_seen[w.observed[1]])
-          fail($sformatf("STATUS read as %h, but LANES_VALID took only %b and SYSREF_SEEN only %b (bit 1 = value 1) around the read",
-                         w.observed, {w.valid_seen[1], w.valid_seen[0]}, {w.sysref_seen[1], w.sysref_seen[0]}));
+        if (w.observed[30:3] != 0 || !w.valid_seen[w.observed[0]] || !w.sysref_seen[w.observed[1]]
+            || !w.armed_seen[w.observed[2]])
+          fail($sformatf("STATUS read as %h, but LANES_VALID took only %b, SYSREF_SEEN only %b and SYSREF_ARMED only %b (bit 1 = value 1) around the read",
+                         w.observed, {w.valid_seen[1], w.valid_seen[0]}, {w.sysref_seen[1], w.sysref_seen[0]},
+                         {w.armed_seen[1], w.armed_seen[0]}));
       end else begin
         keep.push_back(w);
       end
@@ -398,11 +401,13 @@
     longint          e;
     int              slot;
     realtime         now;
-    bit              restart;
+    bit              rising;
     tpl_hypothesis   next  [$];
     tpl_hypothesis   alive [$];
     string           why   [$];
     bit [1:0]        valid_bits;
+    bit [1:0]        sysref_bits;
+    bit [1:0]        armed_bits;
 
     if (!lanes_on || failed || clk_edges < lanes_from) return;
     e    = clk_edges;
@@ -420,7 +425,7 @@
       if (lane_data !== '0 || lane_valid !== '0 || lane_frame_start !== 1'b0 || lane_frame_count !== 8'd0)
         fail($sformatf("lane outputs are not 0 while rst_n is low (valid %b, start %b, count %h)",
                        lane_valid, lane_frame_start, lane_frame_count));
-      status_step(e, 2'b01, 2'b01);
+      status_step(e, 2'b01, 2'b01, 2'b01);
       return;
     end
     if (in_reset) begin
@@ -428,11 +433,9 @@
       release_edge = e;
     end
 
-    // SYSREF capture and frame restart
-    if (e - 1 >= release_edge + 3 && sysref_at[slot] && !sysref_at[int'((e - 1) % DEPTH)])
-      sysref_flag = 1'b1;
-    restart = e - 10 >= release_edge + 3 && sysref_at[int'((e - 9) % DEPTH)] && !sysref_at[int'((e - 10) % DEPTH)];
-    if (restart) restarts_seen++;
+    // SYSREF edge whose restart would fall on this lane cycle. Each reading
+    // judges it by the MODE and arming in force for the lane cycle before.
+    rising = e - 10 >= release_edge + 3 && sysref_at[int'((e - 9) % DEPTH)] && !sysref_at[int'((e - 10) % DEPTH)];
 
     // frame starts, with a second reading wherever a table set may apply
     foreach (hyps[i]) begin
@@ -445,6 +448,11 @@
       first = 1'b0;
       index = h.next_pending;
       h.start_now = 1'b0;
+      h.restarted = rising && h.started && h.active.takes_edge(h.armed);
+      if (h.restarted) begin
+        h.seen = 1'b1;
+        if (h.active.mode == 1) h.armed = 1'b0;
+      end
 
       if (index < pendings.size() && pendings[index].deadline >= 0.0 && now > pendings[index].deadline) begin
         h.drop(index);
@@ -459,7 +467,7 @@
           h.frame_count = 0;
           first         = 1'b1;
         end
-      end else if (restart) begin
+      end else if (h.restarted) begin
         h.start_now   = 1'b1;
         h.frame_count = 0;
       end else if (h.frame_pos >= h.frame_len) begin
@@ -513,6 +521,7 @@
     if (alive.size() > 64) fail("more than 64 readings of the table sets remain open");
 
     // statistics and figures
+    if (alive[0].restarted) restarts_seen++;
     if (alive[0].start_now) begin
       frames_seen++;
       last_start_time = now;
@@ -528,9 +537,15 @@
     end
     measure(e);
 
-    valid_bits = 2'b00;
-    foreach (alive[i]) valid_bits[alive[i].lanes_valid()] = 1'b1;
-    status_step(e, valid_bits, sysref_flag ? 2'b10 : 2'b01);
+    valid_bits  = 2'b00;
+    sysref_bits = 2'b00;
+    armed_bits  = 2'b00;
+    foreach (alive[i]) begin
+      valid_bits[alive[i].lanes_valid()] = 1'b1;
+      sysref_bits[alive[i].seen]         = 1'b1;
+      armed_bits[alive[i].armed]         = 1'b1;
+    end
+    status_step(e, valid_bits, sysref_bits, armed_bits);
 
     foreach (alive[i]) begin
       alive[i].frame_pos++;
@@ -605,6 +620,7 @@
           for (int v = 0; v < 2; v++) begin
             if (ring_valid[i][v]) read.status.valid_seen[v] = 1'b1;
             if (ring_sysref[i][v]) read.status.sysref_seen[v] = 1'b1;
+            if (ring_armed[i][v]) read.status.armed_seen[v] = 1'b1;
           end
         end
         windows.push_back(read.status);
@@ -612,11 +628,15 @@
     end
   endfunction
 
+  // Last value read from each register, for the tests' own checks
+  int read_values [int];
+
   function automatic void judge_data(tpl_response item, bit [31:0] word);
     tpl_tables keep [$];
     int        value;
     value = int'(word[30:0]);
     if (word[31]) fail($sformatf("read data word %h has bit 31 set", word));
+    read_values[item.addr] = value;
     if (item.addr == ADDR_STATUS) begin
       item.read.status.observed   = value;
       item.read.status.close_edge = clk_edges + 16;
@@ -969,6 +989,10 @@
 
   // Random inputs and clock phases, then both resets at the shortest length
   task automatic start_up(bit shortest);
+    if (!in_reset_start) begin
+      fail("a test that starts from power-up must come first in its run");
+      return;
+    end
     cfg_in_data   = $urandom;
     cfg_in_valid  = 1'($urandom);
     cfg_out_ready = 1'($urandom);
@@ -1415,7 +1439,7 @@
     follow_up();
     settle();
 
-    // unmapped, and read-only in a write
+    // SYSREF_CTRL, then unmapped, and read-only in a write
     send(header(OP_WRITE, 1, 'h0005));
     send(payload(1));
     follow_up();
@@ -1884,9 +1908,650 @@
   endtask
 
   // ============================================================================
+  // SYSREF tests: steps
+  // ============================================================================
+
+  // The SYSREF tests hand their timed steps to one process, so that the
+  // simulator keeps one copy of each step rather than one in every place
+  // that uses it.
+  typedef enum int {
+    STEP_BEGIN, STEP_SETTLE, STEP_SETTLE_WORDS, STEP_WAIT_STARTED, STEP_RESET, STEP_SET_MODE,
+    STEP_EXPECT_MODE, STEP_EXPECT_STATUS, STEP_EDGE, STEP_EDGE_RESET, STEP_EARLY_WRITE
+  } step_kind_t;
+
+  typedef struct {
+    step_kind_t kind;
+    longint     first;
+    longint     second;
+    longint     third;
+  } step_t;
+
+  step_t  steps [$];
+  int     steps_sent = 0;
+  int     steps_done = 0;
+
+  // Values of an early write, and its set's index and frame start
+  int     early_values [$];
+  int     early_index  = -1;
+  longint early_frame  = -1;
+
+  task automatic step(step_kind_t kind, longint first = 0, longint second = 0, longint third = 0);
+    step_t item;
+    int    number;
+    item.kind   = kind;
+    item.first  = first;
+    item.second = second;
+    item.third  = third;
+    steps.push_back(item);
+    number = ++steps_sent;
+    while (steps_done < number) @(steps_done);
+  endtask
+
+  initial begin : stepper
+    forever begin
+      step_t item;
+      wait (steps_done < steps_sent);
+      item = steps.pop_front();
+      case (item.kind)
+
+        // from power-up when the test is the first of its run, else from
+        // both resets
+        STEP_BEGIN: begin
+          in_gap_pct    = 0;
+          out_stall_pct = 0;
+          sysref        = 1'b0;
+          if (in_reset_start) begin
+            start_up(1'b0);
+          end else begin
+            reset_pulse(1'b1, 1'b1);
+            wait_started();
+          end
+          write_reg(ADDR_FRAME_LEN, int'(item.first));
+          settle();
+        end
+
+        STEP_SETTLE:       settle(1000);
+        STEP_SETTLE_WORDS: settle_words();
+        STEP_WAIT_STARTED: wait_started();
+        STEP_RESET:        reset_pulse(item.first != 0, item.second != 0);
+
+        STEP_SET_MODE: begin
+          write_reg(ADDR_SYSREF, int'(item.first));
+          settle();
+        end
+
+        STEP_EXPECT_MODE: begin
+          read_values.delete(ADDR_SYSREF);
+          read_regs(ADDR_SYSREF, 1);
+          settle();
+          if (!read_values.exists(ADDR_SYSREF)) fail("no SYSREF_CTRL word came back");
+          else if (read_values[ADDR_SYSREF] != item.first)
+            fail($sformatf("SYSREF_CTRL read as %h, expected MODE %0d", read_values[ADDR_SYSREF], item.first));
+        end
+
+        // The read comes 20 cycles after the last change, beyond the 16
+        // cycles by which STATUS may lag.
+        STEP_EXPECT_STATUS: begin
+          int value;
+          clk_cycles(20);
+          read_values.delete(ADDR_STATUS);
+          read_regs(ADDR_STATUS, 1);
+          settle();
+          value = read_values.exists(ADDR_STATUS) ? read_values[ADDR_STATUS] : -1;
+          if (value < 0 || ((value >> 1) & 1) != item.first || ((value >> 2) & 1) != item.second)
+            fail($sformatf("STATUS read as %h, expected SYSREF_SEEN %0d and SYSREF_ARMED %0d",
+                           value, item.first, item.second));
+        end
+
+        // sysref rises in time to be captured high on edge s (first), and
+        // falls after the given cycles (second), or stays high with 0. The
+        // lane cycle loaded on edge s + 9 shows whether the frames restarted
+        // there, against the expectation (third).
+        STEP_EDGE: begin
+          longint s;
+          bit     restarted;
+          s = item.first;
+          if (clk_edges >= s || sysref !== 1'b0) begin
+            fail($sformatf("a sysref edge on clk edge %0d cannot be made at edge %0d", s, clk_edges));
+          end else begin
+            while (clk_edges < s - 1) @(negedge clk);
+            sysref = 1'b1;
+            while (clk_edges < s + 9 || (sysref && item.second > 0)) begin
+              @(negedge clk);
+              if (clk_edges == s + item.second - 1) sysref = 1'b0;
+              if (clk_edges == s + 9) begin
+                restarted = lane_frame_start === 1'b1 && lane_frame_count === 8'd0;
+                if (restarted != item.third)
+                  fail($sformatf("sysref captured on clk edge %0d %s the frames, expected %s",
+                                 s, restarted ? "restarted" : "did not restart",
+                                 item.third ? "a restart" : "none"));
+              end
+            end
+          end
+        end
+
+        // sysref rises in time to be captured high on edge s (first), and
+        // rst_n falls near the lane cycle of edge s + 9, which its restart
+        // would start, offset by the given tenths of a cycle (second)
+        STEP_EDGE_RESET: begin
+          realtime fall;
+          while (clk_edges < item.first - 1) @(negedge clk);
+          sysref = 1'b1;
+          @(negedge clk);
+          fall = clk_rise + (9.0 + item.second / 10.0) * clk_period;
+          @(negedge clk);
+          sysref = 1'b0;
+          #(fall - $realtime);
+          reset_pulse(1'b1, 1'b0);
+        end
+
+        // The write goes out just after a lane frame start, so that its set
+        // waits most of a frame, and the next regular frame start must
+        // bring it in.
+        STEP_EARLY_WRITE: begin
+          while (hyps.size() != 1 || cycles_to_frame() < hyps[0].frame_len - 2) @(negedge clk);
+          write_regs(int'(item.first), early_values);
+          settle_words();
+          early_index = pendings.size() - 1;
+          early_frame = last_lane_edge + cycles_to_frame();
+        end
+      endcase
+      steps_done++;
+    end
+  end
+
+  // ============================================================================
+  // SYSREF tests: helpers
+  // ============================================================================
+
+  task automatic begin_test(int frame_len);
+    step(STEP_BEGIN, frame_len);
+  endtask
+
+  task automatic set_mode(int mode);
+    step(STEP_SET_MODE, mode);
+  endtask
+
+  task automatic expect_mode(int mode);
+    step(STEP_EXPECT_MODE, mode);
+  endtask
+
+  task automatic expect_status(bit seen, bit armed);
+    step(STEP_EXPECT_STATUS, seen, armed);
+  endtask
+
+  task automatic sysref_edge(longint s, int high_cycles, bit restarts);
+    step(STEP_EDGE, s, high_cycles, restarts);
+  endtask
+
+  // An edge two cycles ahead, then the cycles that its restart needs
+  task automatic sysref_now(bit restarts);
+    step(STEP_EDGE, clk_edges + 2, 2, restarts);
+    clk_cycles(4);
+  endtask
+
+  task automatic early_write(int addr, int values [$]);
+    early_values = values;
+    step(STEP_EARLY_WRITE, addr);
+  endtask
+
+  task automatic early_mode(int mode);
+    early_values = '{mode};
+    step(STEP_EARLY_WRITE, ADDR_SYSREF);
+  endtask
+
+  function automatic bit takes_edge();
+    return hyps[0].active.takes_edge(hyps[0].armed);
+  endfunction
+
+  function automatic void check_applied(int index, longint frame_start);
+    foreach (hyps[i]) begin
+      if (!hyps[i].applied_edge.exists(index) || hyps[i].applied_edge[index] != frame_start) begin
+        fail($sformatf("table set %0d came in at the lane cycle of edge %0d, expected %0d", index,
+                       hyps[i].applied_edge.exists(index) ? hyps[i].applied_edge[index] : -1, frame_start));
+        return;
+      end
+    end
+  endfunction
+
+  function automatic void check_values(int addr, int values [$]);
+    foreach (values[i]) begin
+      int expected;
+      expected = values[i] & ((1 << tpl_tables::width(addr + i)) - 1);
+      if (!read_values.exists(addr + i) || read_values[addr + i] != expected)
+        fail($sformatf("register %h read as %h, expected %h", addr + i,
+                       read_values.exists(addr + i) ? read_values[addr + i] : -1, expected));
+    end
+  endfunction
+
+  // ============================================================================
+  // Test: sysref_modes
+  // ============================================================================
+
+  task automatic test_sysref_modes();
+    int mode_list [$];
+    begin_test(24);
+    expect_mode(0);
+
+    // MODE 2 and 3 ignore every edge, short or held
+    for (int mode = 2; mode <= 3; mode++) begin
+      set_mode(mode);
+      expect_mode(mode);
+      sysref_now(1'b0);
+      sysref_edge(clk_edges + 3, 30, 1'b0);
+      clk_cycles(4);
+      expect_status(1'b0, 1'b0);
+    end
+
+    // MODE 1 takes the first edge after the arming, and no other
+    set_mode(1);
+    expect_mode(1);
+    expect_status(1'b0, 1'b1);
+    sysref_now(1'b1);
+    expect_status(1'b1, 1'b0);
+    sysref_now(1'b0);
+
+    // writes without SYSREF_CTRL never re-arm
+    write_reg(ADDR_TRIM + 5, $urandom_range(1023));
+    step(STEP_SETTLE);
+    sysref_now(1'b0);
+    write_regs(ADDR_FACTOR, '{0, 'hFFFFFF, 24});
+    step(STEP_SETTLE);
+    sysref_now(1'b0);
+    expect_status(1'b1, 1'b0);
+    expect_mode(1);
+
+    // MODE 1 written again re-arms, once however often it is written
+    for (int writes = 1; writes <= 2; writes++) begin
+      repeat (writes) set_mode(1);
+      expect_status(1'b1, 1'b1);
+      sysref_now(1'b1);
+      sysref_now(1'b0);
+    end
+
+    // an armed one-shot is dropped by MODE 2, and by MODE 0, which takes
+    // every edge
+    mode_list = '{2, 0};
+    foreach (mode_list[i]) begin
+      set_mode(1);
+      set_mode(mode_list[i]);
+      expect_status(1'b1, 1'b0);
+      repeat (2) sysref_now(mode_list[i] == 0);
+    end
+    expect_mode(0);
+  endtask
+
+  // ============================================================================
+  // Test: sysref_status
+  // ============================================================================
+
+  // SYSREF_SEEN and SYSREF_ARMED through ignored edges and each reset
+  task automatic test_sysref_status();
+    begin_test(16);
+    expect_status(1'b0, 1'b0);
+
+    // an ignored edge sets no SYSREF_SEEN
+    set_mode(3);
+    sysref_now(1'b0);
+    expect_status(1'b0, 1'b0);
+    set_mode(1);
+    expect_status(1'b0, 1'b1);
+
+    // cfg_rst_n alone keeps MODE, the arming and SYSREF_SEEN
+    for (int round = 0; round < 2; round++) begin
+      step(STEP_RESET, 0, 1);
+      expect_status(round == 1, 1'b1);
+      expect_mode(1);
+      if (round == 0) begin
+        sysref_now(1'b1);
+        expect_status(1'b1, 1'b0);
+        set_mode(1);
+      end
+    end
+
+    // rst_n clears both, and STATUS read in a range shows them
+    step(STEP_RESET, 1, 0);
+    step(STEP_WAIT_STARTED);
+    expect_status(1'b0, 1'b0);
+    expect_mode(0);
+    read_regs(ADDR_ID, 6);
+    step(STEP_SETTLE);
+    if (read_values[ADDR_STATUS] >> 1 != 0 || read_values[ADDR_SYSREF] != 0)
+      fail($sformatf("STATUS read as %h and SYSREF_CTRL as %h after rst_n", read_values[ADDR_STATUS],
+                     read_values[ADDR_SYSREF]));
+    sysref_now(1'b1);
+    expect_status(1'b1, 1'b0);
+  endtask
+
+  // ============================================================================
+  // Test: sysref_apply
+  // ============================================================================
+
+  // An edge whose frame start brings in a set that arms or disarms, first
+  // by its own restart and then by a regular frame start in the same cycle.
+  // The old setting judges the edge, and a set that arms stays armed.
+  task automatic test_sysref_apply();
+    int old_modes [$];
+    int new_modes [$];
+    begin_test(128);
+    old_modes = '{0, 0, 1, 1, 1, 2, 2, 0, 1, 1};
+    new_modes = '{2, 1, 1, 0, 3, 1, 0, 3, 1, 2};
+    foreach (old_modes[i]) begin
+      bit     own;
+      bit     takes;
+      longint s;
+      own = i < 5;
+      set_mode(old_modes[i]);
+      takes = takes_edge();
+      early_mode(new_modes[i]);
+      if (own) begin
+        clk_cycles(40);
+        s = clk_edges + 2;
+        if (s + 9 > early_frame - 8) fail("no room for a restart ahead of the regular frame start");
+      end else begin
+        s = early_frame - 9;
+      end
+      sysref_edge(s, 2, takes);
+      step(STEP_SETTLE);
+      check_applied(early_index, s + 9);
+      expect_mode(new_modes[i]);
+      expect_status(hyps[0].seen, new_modes[i] == 1);
+      sysref_now(new_modes[i] <= 1);
+      if (new_modes[i] == 1) sysref_now(1'b0);
+    end
+  endtask
+
+  // ============================================================================
+  // Test: sysref_boundary
+  // ============================================================================
+
+  // A set comes in at the regular frame start F. The edge captured on s is
+  // judged by the old setting when s + 8 is F - 1, and by the new one when
+  // s + 8 is F or F + 1.
+  task automatic test_sysref_boundary();
+    int old_modes [$];
+    int new_modes [$];
+    begin_test(96);
+    old_modes = '{0, 2, 2, 1};
+    new_modes = '{2, 0, 1, 3};
+    for (int offset = -1; offset <= 1; offset++) begin
+      foreach (old_modes[i]) begin
+        bit takes;
+        set_mode(old_modes[i]);
+        takes = offset < 0 ? takes_edge() : new_modes[i] <= 1;
+        early_mode(new_modes[i]);
+        sysref_edge(early_frame - 8 + offset, 2, takes);
+        step(STEP_SETTLE);
+        check_applied(early_index, early_frame);
+        expect_status(hyps[0].seen, new_modes[i] == 1 && !(offset >= 0 && takes));
+      end
+    end
+  endtask
+
+  // ============================================================================
+  // Test: sysref_pending
+  // ============================================================================
+
+  // An edge while a write of SYSREF_CTRL waits for its frame start is judged
+  // by the old setting, and a restart that it makes brings the write in
+  task automatic test_sysref_pending();
+    int old_modes [$];
+    int new_modes [$];
+    begin_test(128);
+    old_modes = '{2, 0, 1, 3, 1};
+    new_modes = '{0, 2, 3, 1, 0};
+    foreach (old_modes[i]) begin
+      bit     takes;
+      longint s;
+      set_mode(old_modes[i]);
+      takes = takes_edge();
+      early_mode(new_modes[i]);
+      clk_cycles(30);
+      s = clk_edges + 2;
+      if (s + 9 > early_frame - 8) fail("no room for an edge ahead of the regular frame start");
+      sysref_edge(s, 3, takes);
+      step(STEP_SETTLE);
+      check_applied(early_index, takes ? s + 9 : early_frame);
+      expect_mode(new_modes[i]);
+      sysref_now(new_modes[i] <= 1);
+    end
+    expect_status(1'b1, 1'b0);
+  endtask
+
+  // ============================================================================
+  // Test: sysref_held
+  // ============================================================================
+
+  // sysref held high across an arming gives no restart until it has been
+  // captured low and then high again
+  task automatic test_sysref_held();
+    int old_modes [$];
+    begin_test(32);
+    old_modes = '{2, 0, 1};
+    foreach (old_modes[i]) begin
+      int restarts;
+      bit takes;
+      set_mode(old_modes[i]);
+      takes    = takes_edge();
+      restarts = restarts_seen;
+      sysref_edge(clk_edges + 2, 0, takes);
+      set_mode(1);
+      expect_status(hyps[0].seen, 1'b1);
+      clk_cycles(40);
+      if (restarts_seen != restarts + int'(takes))
+        fail($sformatf("%0d restarts while sysref was held high, expected %0d", restarts_seen - restarts, takes));
+      sysref = 1'b0;
+      clk_cycles(2);
+      sysref_now(1'b1);
+      expect_status(1'b1, 1'b0);
+      sysref_now(1'b0);
+    end
+  endtask
+
+  // ============================================================================
+  // Test: sysref_cfg_reset
+  // ============================================================================
+
+  task automatic test_sysref_cfg_reset();
+    int kept [$];
+    begin_test(300);
+
+    // cfg_rst_n alone after the last payload word: the set comes in whole at
+    // its frame start, MODE and arming included, and its response is lost
+    set_mode(2);
+    kept = '{1, 'hFF0FFF, 40, 1};
+    early_write(ADDR_FACTOR, kept);
+    cfg_cycles(8);
+    step(STEP_RESET, 0, 1);
+    read_values.delete();
+    read_regs(ADDR_SYSREF, 1);
+    read_regs(ADDR_FACTOR, 4);
+    step(STEP_SETTLE);
+    check_applied(early_index, early_frame);
+    check_values(ADDR_FACTOR, kept);
+    expect_status(1'b0, 1'b1);
+    sysref_now(1'b1);
+    sysref_now(1'b0);
+
+    // cfg_rst_n alone before the last payload word: nothing of the write
+    // takes effect, and the arming stays as it was, armed or not
+    for (int round = 0; round < 2; round++) begin
+      if (round == 0) set_mode(1);
+      write_regs(ADDR_FACTOR, '{2, 'h00FFFF, 24, round == 0 ? 2 : 1});
+      void'(tx.pop_back());
+      void'(tx_after.pop_back());
+      step(STEP_SETTLE_WORDS);
+      cfg_cycles(4);
+      step(STEP_RESET, 0, 1);
+      write_reg(ADDR_TRIM + 2, $urandom_range(1023));
+      read_values.delete();
+      read_regs(ADDR_FACTOR, 4);
+      step(STEP_SETTLE);
+      check_values(ADDR_FACTOR, kept);
+      expect_status(1'b1, round == 0);
+      sysref_now(round == 0);
+      sysref_now(1'b0);
+    end
+  endtask
+
+  // ============================================================================
+  // Test: sysref_rst
+  // ============================================================================
+
+  task automatic test_sysref_rst();
+    begin_test(64);
+
+    // rst_n alone puts MODE back to 0, disarmed, and drops a set that waits
+    // for its frame start, here one that would arm
+    for (int round = 0; round < 2; round++) begin
+      if (round == 0) begin
+        set_mode(1);
+        expect_status(1'b0, 1'b1);
+      end else begin
+        set_mode(2);
+        write_reg(ADDR_FRAME_LEN, 300);
+        step(STEP_SETTLE);
+        early_mode(1);
+        cfg_cycles(8);
+      end
+      step(STEP_RESET, 1, 0);
+      step(STEP_WAIT_STARTED);
+      if (round == 1) clk_cycles(270);
+      expect_mode(0);
+      expect_status(1'b0, 1'b0);
+      repeat (2) sysref_now(1'b1);
+    end
+
+    // rst_n near the restart that would bring in a set that arms, on each
+    // clk edge from six cycles before that restart to one after it, leaves
+    // every register at its reset value
+    for (int offset = -6; offset <= 1; offset++) begin
+      int values [$];
+      values = '{1, $urandom_range(1, 'hFFFFFF), 40, 1};
+      early_write(ADDR_FACTOR, values);
+      clk_cycles(30);
+      step(STEP_EDGE_RESET, clk_edges + 2, 10 * offset + 5);
+      step(STEP_WAIT_STARTED);
+      read_values.delete();
+      read_regs(ADDR_FACTOR, 4);
+      step(STEP_SETTLE);
+      if (read_values[ADDR_SYSREF] != 0) fail($sformatf("SYSREF_CTRL read as %h after rst_n", read_values[ADDR_SYSREF]));
+    end
+  endtask
+
+  // ============================================================================
+  // Test: sysref_range
+  // ============================================================================
+
+  // Reads of 0x0000 to 0x0005 and writes of 0x0002 to 0x0005 are OK, and
+  // any other range near them UNMAPPED
+  function automatic int range_status(int op, int first, int last);
+    if (op == OP_READ) return last <= ADDR_SYSREF ? STATUS_OK : STATUS_UNMAPPED;
+    return first >= ADDR_FACTOR && last <= ADDR_SYSREF ? STATUS_OK : STATUS_UNMAPPED;
+  endfunction
+
+  function automatic void range_request(int op, int first, int last);
+    bit [31:0] word;
+    word = header(op, last - first + 1, first);
+    if (tpl_engine::check(word) != range_status(op, first, last))
+      fail($sformatf("the register map gives %h status %0d, the range rule %0d", word,
+                     tpl_engine::check(word), range_status(op, first, last)));
+    send(word);
+    if (op == OP_WRITE) begin
+      for (int addr = first; addr <= last; addr++) begin
+        int value;
+        value = $urandom;
+        if (addr == ADDR_FACTOR) value = $urandom_range(3);
+        if (addr == ADDR_MASK) value = $urandom_range(1, 'hFFFFFF);
+        if (addr == ADDR_FRAME_LEN) value = $urandom_range(8, 40);
+        if (addr == ADDR_SYSREF) value = $urandom_range(3) | ($urandom << 2);
+        send(payload(value));
+      end
+    end
+  endfunction
+
+  task automatic test_sysref_range();
+    int modes [$];
+    begin_test(24);
+
+    // every read and every write from 0x0000 to 0x0006
+    for (int first = 0; first <= 6; first++)
+      for (int last = first; last <= 6; last++) range_request(OP_READ, first, last);
+    step(STEP_SETTLE);
+    for (int first = 0; first <= 6; first++) begin
+      for (int last = first; last <= 6; last++) begin
+        range_request(OP_WRITE, first, last);
+        read_regs(ADDR_ID, 6);
+      end
+      step(STEP_SETTLE);
+    end
+
+    // bits above MODE are ignored on write and read as 0
+    modes = '{'h7FFF_FFFE, 'h5555_5555};
+    foreach (modes[i]) begin
+      send(header(OP_WRITE, 1, ADDR_SYSREF));
+      send(payload(modes[i]));
+      expect_mode(modes[i] & 3);
+    end
+
+    // UNMAPPED at each fill of the response FIFO
+    for (int fill = 0; fill < 8; fill++) begin
+      out_stall_pct = 100;
+      repeat (fill) read_regs(ADDR_ID, 1);
+      range_request(OP_READ, 6, 6);
+      range_request(OP_WRITE, 5, 6);
+      range_request(OP_READ, 5, 5);
+      cfg_cycles(20 + 4 * fill);
+      out_stall_pct = 0;
+      step(STEP_SETTLE);
+    end
+  endtask
+
+  // ============================================================================
   // Run
   // ============================================================================
 
+  // A run may name several tests, separated by commas, which run one after
+  // the other. The seed comes from the first name, so that a test keeps its
+  // stimulus when others are added behind it.
+  string test_names [$];
+
+  function automatic void split_names(string text);
+    int from;
+    from = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == ",") begin
+        test_names.push_back(text.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload":         test_workload();
+      "delays":           test_delays();
+      "factor":           test_factor();
+      "tables":           test_tables();
+      "sysref":           test_sysref();
+      "packets":          test_packets();
+      "resets":           test_resets();
+      "reset_min":        test_reset_min();
+      "crossbar":         test_crossbar();
+      "scan_mode":        test_scan_mode();
+      "sysref_modes":     test_sysref_modes();
+      "sysref_status":    test_sysref_status();
+      "sysref_apply":     test_sysref_apply();
+      "sysref_boundary":  test_sysref_boundary();
+      "sysref_pending":   test_sysref_pending();
+      "sysref_held":      test_sysref_held();
+      "sysref_cfg_reset": test_sysref_cfg_reset();
+      "sysref_rst":       test_sysref_rst();
+      "sysref_range":     test_sysref_range();
+      default:            fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   function automatic int name_seed(string name);
     int hash;
     hash = 17;
@@ -1897,7 +2562,8 @@
   initial begin : main
     int period_ps;
     void'($value$plusargs("test=%s", test_name));
-    if (!$value$plusargs("seed=%d", seed)) seed = name_seed(test_name);
+    split_names(test_name);
+    if (!$value$plusargs("seed=%d", seed)) seed = name_seed(test_names[0]);
     void'($value$plusargs("period_ns=%f", clk_period));
     void'($urandom(seed));
 
@@ -1914,22 +2580,11 @@
       end
     join_none
 
-    case (test_name)
-      "workload":  test_workload();
-      "delays":    test_delays();
-      "factor":    test_factor();
-      "tables":    test_tables();
-      "sysref":    test_sysref();
-      "packets":   test_packets();
-      "resets":    test_resets();
-      "reset_min": test_reset_min();
-      "crossbar":  test_crossbar();
-      "scan_mode": test_scan_mode();
-      default:     fail($sformatf("unknown test %s", test_name));
-    endcase
-
-    settle();
-    clk_cycles(24);
+    foreach (test_names[i]) begin
+      run_test(test_names[i]);
+      settle();
+      clk_cycles(24);
+    end
     if (!failed) begin
       if (tx.size() > 0 || engine.expected.size() > 0) fail("configuration traffic left over at the end");
       summary();
