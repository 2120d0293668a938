--- a/tb/tb_andernach_tpl.sv
+++ b/tb/tb_andernach_tpl.sv
@@ -2508,6 +2508,100 @@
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
+    begin_test(64);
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
   // Run
   // ============================================================================
 
