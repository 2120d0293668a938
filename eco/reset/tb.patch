--- a/tb/tb_andernach_tpl.sv
+++ b/tb/tb_andernach_tpl.sv
@@ -2508,6 +2508,314 @@
   endtask
 
   // ============================================================================
+  // Test: reset_order
+  // ============================================================================
+
+  // Transfers seen after the release of a reset_order round, and words that
+  // cfg_in took while rst_n was low
+  bit        order_watch      = 1'b0;
+  int        order_edges      = 0;
+  int        order_taken      = -1;
+  int        order_late_words = 0;
+  bit [31:0] order_words [$];
+
+  always @(posedge cfg_clk) begin
+    if (rst_n === 1'b0 && test_mode !== 1'b1 && cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1)
+      order_late_words++;
+    if (order_watch) begin
+      order_edges++;
+      if (order_taken < 0 && cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1) order_taken = order_edges;
+      if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) order_words.push_back(cfg_out_data);
+    end
+  end
+
+  // The cfg_clk side leaves reset on the second or third edge after the
+  // release, the command FIFO's registered ready rises on the next, and the
+  // edge after that takes the word.
+  localparam int ORDER_ACCESS_EDGES = 5;
+
+  // From power-up when the test is the first of its run, else from both
+  // resets, then the given frame length
+  task automatic start_from_reset(int frame_len);
+    in_gap_pct    = 0;
+    out_stall_pct = 0;
+    sysref        = 1'b0;
+    if (in_reset_start) begin
+      start_up(1'b0);
+    end else begin
+      reset_pulse(1'b1, 1'b1);
+      wait_started();
+    end
+    write_reg(ADDR_FRAME_LEN, frame_len);
+    settle();
+  endtask
+
+  // rst_n alone falls at spread times after a cfg_clk edge while cfg_in takes
+  // words back to back. The read of ID offered at the release must be taken
+  // within ORDER_ACCESS_EDGES and answered first, with LOST set.
+  task automatic test_reset_order();
+    real       offsets [$];
+    bit [31:0] answer;
+
+    offsets = '{0.1, 1.0, 2.0, 3.0, 3.9};
+    repeat (3) offsets.push_back($urandom_range(50, 3950) / 1000.0);
+    answer = {1'b1, 2'(OP_READ), 3'(STATUS_OK), 1'b1, 1'b0, 8'd1, 16'(ADDR_ID)};
+    start_from_reset(64);
+    order_late_words = 0;
+
+    foreach (offsets[i]) begin
+      int  sent;
+      real offset;
+
+      // reads of ID, a stray payload word and a longer read
+      out_stall_pct = 0;
+      in_gap_pct    = 0;
+      for (int k = 0; k < 12; k++) begin
+        if (k == 5) send(header_like());
+        else if (k == 8) read_regs(ADDR_FACTOR, 3);
+        else read_regs(ADDR_ID, 1);
+      end
+      sent = int'(words_sent);
+      while (words_sent < sent + 3) @(negedge cfg_clk);
+
+      // rst_n alone, with the words still queued dropped once the ports close
+      @(posedge cfg_clk);
+      #(offsets[i]);
+      resets_applied++;
+      reset_pins(1'b1, 1'b0);
+      offset = main_rst_fall - cfg_rise;
+      do @(negedge cfg_clk); while (!main_flushed);
+      tx.delete();
+      tx_after.delete();
+      #(RESET_CFG_CYCLES * cfg_period + 0.05 - ($realtime - main_rst_fall));
+      release_pins(1'b1, 1'b0);
+
+      // read of ID offered from the release on
+      order_words.delete();
+      order_taken = -1;
+      order_edges = 0;
+      order_watch = 1'b1;
+      read_regs(ADDR_ID, 1);
+      cfg_in_valid = 1'b1;
+      cfg_in_data  = tx[0];
+      repeat (3) read_regs(ADDR_ID, 1);
+      settle();
+      order_watch = 1'b0;
+
+      $display("RUN reset_order: rst_n fell %0.3f ns after a cfg_clk edge, read taken on edge %0d after the release, answered %h %h",
+               offset, order_taken, order_words.size() > 0 ? order_words[0] : 32'hx, order_words.size() > 1 ? order_words[1] : 32'hx);
+      if (order_taken < 0 || order_taken > ORDER_ACCESS_EDGES)
+        fail($sformatf("the read offered at the release of rst_n was taken on cfg_clk edge %0d after it, expected edge %0d at the latest",
+                       order_taken, ORDER_ACCESS_EDGES));
+      else if (order_words.size() < 2 || order_words[0] !== answer || order_words[1] !== payload(ID_VALUE))
+        fail($sformatf("the first response after rst_n began %h %h, expected %h %h with LOST set",
+                       order_words.size() > 0 ? order_words[0] : 32'hx, order_words.size() > 1 ? order_words[1] : 32'hx,
+                       answer, payload(ID_VALUE)));
+    end
+
+    $display("RUN reset_order: %0d words taken on cfg_in while rst_n was low", order_late_words);
+    if (order_late_words == 0) fail("cfg_in took no word after rst_n fell, so no round met the ports open");
+  endtask
+
+  // ============================================================================
+  // Test: reset_write
+  // ============================================================================
+
+  // A write whose last payload word was transferred this many clk cycles or
+  // more before cfg_rst_n fell must be applied whole.
+  localparam real WRITE_WHOLE_CYCLES = 4.0;
+
+  bit        readback_on = 1'b0;
+  bit [31:0] readback_words [$];
+
+  always @(posedge cfg_clk) begin
+    if (readback_on && cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) readback_words.push_back(cfg_out_data);
+  end
+
+  int write_judged  = 0;
+  int write_whole   = 0;
+  int write_none    = 0;
+  int write_bounded = 0;
+  int write_whole_by_table [string];
+  int write_none_by_table  [string];
+
+  // The table's values as a read returns them, from the data words that
+  // follow the read's response header
+  task automatic read_table(int addr, int count, output int values [$]);
+    int at;
+    values.delete();
+    readback_words.delete();
+    readback_on = 1'b1;
+    read_regs(addr, count);
+    settle();
+    readback_on = 1'b0;
+
+    at = -1;
+    foreach (readback_words[i]) begin
+      if (at < 0 && readback_words[i][31] && readback_words[i][30:29] == 2'(OP_READ)
+          && readback_words[i][23:16] == 8'(count) && readback_words[i][15:0] == 16'(addr))
+        at = i;
+    end
+    if (at < 0 || readback_words.size() < at + 1 + count) begin
+      fail($sformatf("the read of %0d registers from %h returned %0d words, with %s header",
+                     count, addr, readback_words.size(), at < 0 ? "no" : "its"));
+      return;
+    end
+    if (readback_words[at][28:26] != 3'(STATUS_OK)) begin
+      fail($sformatf("the read of %0d registers from %h was answered %h", count, addr, readback_words[at]));
+      return;
+    end
+    for (int i = 0; i < count; i++) values.push_back(int'(readback_words[at + 1 + i][30:0]));
+  endtask
+
+  // The write's last payload word is held back and offered alone, so that
+  // its transfer on cfg_in is seen. cfg_rst_n alone falls the given fraction
+  // of a clk period ahead of the given clk edge after that transfer. Once it
+  // is released and a frame start has passed, the table must read as written
+  // or as before, and as written if the fall came WRITE_WHOLE_CYCLES or more
+  // after the transfer.
+  task automatic write_round(string name, int addr, int written [$], int previous [$], int edge_number, real fraction,
+                             output bit whole);
+    bit [31:0] last;
+    real       period;
+    realtime   taken;
+    realtime   base;
+    realtime   fall;
+    real       lead;
+    int        waited;
+    int        after [$];
+    int        as_written;
+    int        as_before;
+
+    whole  = 1'b0;
+    period = clk_high + clk_low;
+    write_regs(addr, written);
+    last = tx[tx.size() - 1];
+    void'(tx.pop_back());
+    void'(tx_after.pop_back());
+    settle_words();
+    @(negedge cfg_clk);
+    send(last);
+
+    // transfer of the last word, seen before the edge updates the ports
+    waited = 0;
+    do begin
+      @(posedge cfg_clk);
+      if (++waited > 40) begin
+        fail($sformatf("the last payload word of the %s write was not taken", name));
+        return;
+      end
+    end while (!(cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1));
+    taken = $realtime;
+    if (cfg_in_data !== last) fail($sformatf("cfg_in took %h where the %s write's last word %h was offered", cfg_in_data, name, last));
+
+    // clk edges after the transfer, and the fall ahead of the chosen one
+    base = clk_rise;
+    while (base + period <= taken) base += period;
+    fall = base + edge_number * period - fraction * period;
+    if (fall < taken + 0.03) begin
+      fall += period;
+      edge_number++;
+    end
+    #(fall - $realtime);
+    resets_applied++;
+    reset_pins(1'b0, 1'b1);
+    lead = (cfg_rst_fall - taken) / period;
+    #(RESET_CFG_CYCLES * cfg_period + 0.05);
+    release_pins(1'b0, 1'b1);
+
+    waited = 0;
+    do begin
+      @(negedge clk);
+      if (++waited > 200) begin
+        fail("no lane frame start after the release of cfg_rst_n");
+        return;
+      end
+    end while (lane_frame_start !== 1'b1);
+
+    // judgement of the read-back
+    read_table(addr, written.size(), after);
+    if (failed) return;
+    as_written = 0;
+    as_before  = 0;
+    foreach (after[i]) begin
+      if (after[i] == written[i]) as_written++;
+      if (after[i] == previous[i]) as_before++;
+    end
+    write_judged++;
+    if (lead >= WRITE_WHOLE_CYCLES) write_bounded++;
+    $display("RUN reset_write: %s write, cfg_rst_n fell %0.3f ns before clk edge %0d and %0.3f cycles after the last word: %0d of %0d registers as written, %0d as before",
+             name, base + edge_number * period - cfg_rst_fall, edge_number, lead, as_written, written.size(), as_before);
+    if (as_written != written.size() && as_before != written.size()) begin
+      fail($sformatf("the %s write was applied in part: %0d of %0d registers as written and %0d as before, with cfg_rst_n falling %0.3f clk cycles after its last payload word",
+                     name, as_written, written.size(), as_before, lead));
+    end else if (as_written != written.size() && lead >= WRITE_WHOLE_CYCLES) begin
+      fail($sformatf("the %s write was not applied, though its last payload word was transferred %0.3f clk cycles before cfg_rst_n fell",
+                     name, lead));
+    end else if (as_written == written.size()) begin
+      write_whole++;
+      write_whole_by_table[name]++;
+      whole = 1'b1;
+    end else begin
+      write_none++;
+      write_none_by_table[name]++;
+    end
+  endtask
+
+  // Writes of one table at one clk edge after the last word, one for each
+  // fraction. Every register gets a value other than its own, and POSITION
+  // gets 47 - p whenever that differs from the table in every position.
+  task automatic write_rounds(string name, int addr, int range, real fractions [$], int edge_number,
+                              inout int current [$]);
+    foreach (fractions[f]) begin
+      int written [$];
+      bit reversed;
+      bit whole;
+      if (failed) return;
+      reversed = name == "POSITION";
+      foreach (current[i]) if (current[i] == SAMPLES - 1 - i) reversed = 1'b0;
+      foreach (current[i]) begin
+        int value;
+        value = reversed ? SAMPLES - 1 - i : $urandom_range(range - 1);
+        if (value == current[i]) value = (value + 1) % range;
+        written.push_back(value);
+      end
+      write_round(name, addr, written, current, edge_number, fractions[f], whole);
+      if (whole) current = written;
+      settle();
+    end
+  endtask
+
+  task automatic test_reset_write();
+    int    positions          [$];
+    int    trims              [$];
+    real   position_fractions [$];
+    real   trim_fractions     [$];
+    string table_names        [$];
+
+    position_fractions = '{0.03, 0.08, 0.13, 0.6};
+    trim_fractions     = '{0.05, 0.35, 0.8};
+    table_names        = '{"POSITION", "TRIM"};
+    start_from_reset(16);
+    read_table(ADDR_POSITION, SAMPLES, positions);
+    read_table(ADDR_TRIM, SLICES, trims);
+
+    for (int edge_number = 1; edge_number <= 6; edge_number++) begin
+      write_rounds("POSITION", ADDR_POSITION, SAMPLES, position_fractions, edge_number, positions);
+      write_rounds("TRIM", ADDR_TRIM, 1024, trim_fractions, edge_number, trims);
+    end
+
+    $display("RUN reset_write: %0d writes judged, %0d applied whole, %0d not at all, %0d with the last word %0.0f or more cycles ahead",
+             write_judged, write_whole, write_none, write_bounded, WRITE_WHOLE_CYCLES);
+    if (write_judged == 0) fail("no write was judged");
+    else if (write_bounded == 0) fail($sformatf("no write ended %0.0f or more clk cycles before cfg_rst_n fell", WRITE_WHOLE_CYCLES));
+    foreach (table_names[t]) begin
+      if (!write_whole_by_table.exists(table_names[t]) || !write_none_by_table.exists(table_names[t]))
+        fail($sformatf("cfg_rst_n did not fall on both sides of the store of a %s write", table_names[t]));
+    end
+  endtask
+
+  // ============================================================================
   // Run
   // ============================================================================
 
