--- a/rtl/tpl_config.sv
+++ b/rtl/tpl_config.sv
@@ -24,6 +24,8 @@
     input  logic                      apply_done,
     input  logic                      lanes_valid,
     input  logic                      sysref_seen,
+    input  logic [1:0]                sysref_mode,
+    input  logic                      sysref_armed,
 
     output logic                      apply_request,
     output logic                      holdoff_request,
@@ -33,7 +35,9 @@
     output logic [15:0]               shadow_frame_length,
     output logic [7*NUM_SLICES-1:0]   shadow_delay,
     output logic [10*NUM_SLICES-1:0]  shadow_trim,
-    output logic [6*2*NUM_SLICES-1:0] shadow_position
+    output logic [6*2*NUM_SLICES-1:0] shadow_position,
+    output logic                      sysref_mode_written,
+    output logic [1:0]                shadow_sysref_mode
 );
 
     localparam int POSITIONS     = 2 * NUM_SLICES;
@@ -49,6 +53,7 @@
     localparam logic [15:0] ADDRESS_FACTOR       = 16'h0002;
     localparam logic [15:0] ADDRESS_MASK         = 16'h0003;
     localparam logic [15:0] ADDRESS_FRAME_LENGTH = 16'h0004;
+    localparam logic [15:0] ADDRESS_SYSREF_CTRL  = 16'h0005;
     localparam logic [15:0] ADDRESS_DELAY        = 16'h0100;
     localparam logic [15:0] ADDRESS_TRIM         = 16'h0200;
     localparam logic [15:0] ADDRESS_POSITION     = 16'h0300;
@@ -125,11 +130,11 @@
     assign first     = {1'b0, address_q};
     assign malformed = op_q[1] || length_q == 8'd0;
     assign too_long  = length_q > 8'd64;
-    assign readable  = covers(first, last_q, 17'(ADDRESS_ID), 17'd5) ||
+    assign readable  = covers(first, last_q, 17'(ADDRESS_ID), 17'd6) ||
                        covers(first, last_q, 17'(ADDRESS_DELAY), 17'(NUM_SLICES)) ||
                        covers(first, last_q, 17'(ADDRESS_TRIM), 17'(NUM_SLICES)) ||
                        covers(first, last_q, 17'(ADDRESS_POSITION), 17'(POSITIONS));
-    assign writable  = covers(first, last_q, 17'(ADDRESS_FACTOR), 17'd3) ||
+    assign writable  = covers(first, last_q, 17'(ADDRESS_FACTOR), 17'd4) ||
                        covers(first, last_q, 17'(ADDRESS_DELAY), 17'(NUM_SLICES)) ||
                        covers(first, last_q, 17'(ADDRESS_TRIM), 17'(NUM_SLICES)) ||
                        covers(first, last_q, 17'(ADDRESS_POSITION), 17'(POSITIONS));
@@ -280,6 +285,33 @@
     assign shadow_mask         = shadow_mask_q;
     assign shadow_frame_length = shadow_length_q;
 
+    // SYSREF mode
+    // The shadow mode has no reload. Its written bit alone decides whether a
+    // set brings it in, and that bit is kept through a configuration reset
+    // once the set is committed, so the set is applied whole.
+    logic [1:0] shadow_sysref_mode_q;
+    logic       sysref_mode_written_q;
+    logic       sysref_mode_store;
+
+    assign sysref_mode_store = store && region == 2'd0 && cursor_q[2:0] == ADDRESS_SYSREF_CTRL[2:0];
+
+    always_ff @(posedge clk) begin
+        if (sysref_mode_store) begin
+            shadow_sysref_mode_q <= command[1:0];
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (sysref_mode_store) begin
+            sysref_mode_written_q <= 1'b1;
+        end else if (state_q == CHECK) begin
+            sysref_mode_written_q <= 1'b0;
+        end
+    end
+
+    assign shadow_sysref_mode  = shadow_sysref_mode_q;
+    assign sysref_mode_written = sysref_mode_written_q;
+
     // Slice tables
     for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice_table
         logic [6:0] shadow_delay_q;
@@ -358,9 +390,10 @@
             2'd0: begin
                 case (cursor_q[2:0])
                     3'd0:    read_value = ID;
-                    3'd1:    read_value = {22'd0, sysref_seen, lanes_valid};
+                    3'd1:    read_value = {21'd0, sysref_armed, sysref_seen, lanes_valid};
                     3'd2:    read_value = {22'd0, active_factor_q};
                     3'd3:    read_value = 24'(active_mask_q);
+                    3'd5:    read_value = {22'd0, sysref_mode};
                     default: read_value = {8'd0, active_length_q};
                 endcase
             end
--- a/rtl/tpl_frame_timer.sv
+++ b/rtl/tpl_frame_timer.sv
@@ -11,6 +11,8 @@
     input  logic        apply_request,
     input  logic        holdoff_request,
     input  logic [15:0] next_frame_length,
+    input  logic        sysref_mode_written,
+    input  logic [1:0]  next_sysref_mode,
 
     output logic        apply_slice,
     output logic        apply_crossbar,
@@ -20,13 +22,18 @@
     output logic        frame_zero_lane,
     output logic        frame_valid_lane,
     output logic        lanes_valid,
-    output logic        sysref_seen
+    output logic        sysref_seen,
+    output logic [1:0]  sysref_mode,
+    output logic        sysref_armed
 );
 
     // Cycles without valid lanes from a frame start that begins a hold-off,
     // less the frame-start cycle itself
     localparam logic [7:0] HOLDOFF_CYCLES = 8'd135;
 
+    localparam logic [1:0] MODE_EVERY = 2'd0;
+    localparam logic [1:0] MODE_ONCE  = 2'd1;
+
     // ------------------------------------------------------------------------
     // SYSREF capture and rising edge
     // ------------------------------------------------------------------------
@@ -61,12 +68,17 @@
     logic [15:0] length_q;
     logic        seen_q;
 
+    logic [1:0]  mode_q;
+    logic        armed_q;
+
+    logic        restart_taken;
     logic        restart;
     logic        start;
     logic        apply;
     logic [15:0] next_length;
 
-    assign restart     = restart_q[1] | first_q;
+    assign restart_taken = restart_q[1] & (mode_q == MODE_EVERY | (mode_q == MODE_ONCE & armed_q));
+    assign restart       = restart_taken | first_q;
     assign start       = restart | left_q == 16'd0;
     assign apply       = start & apply_request & ~apply_q;
     assign next_length = next_frame_length < 16'd8 ? 16'd7 : next_frame_length - 16'd1;
@@ -95,13 +107,32 @@
             end else begin
                 left_q <= length_q;
             end
-            if (restart_q[1]) begin
+            if (restart_taken) begin
                 seen_q <= 1'b1;
             end
         end
     end
 
     // ------------------------------------------------------------------------
+    // SYSREF mode and one-shot
+    // ------------------------------------------------------------------------
+
+    // A set that writes the mode is taken with the apply, in the cycle that
+    // judges an edge by the old mode, so an arming set re-arms the one-shot
+    // even when that edge used it.
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            mode_q  <= MODE_EVERY;
+            armed_q <= 1'b0;
+        end else if (apply & sysref_mode_written) begin
+            mode_q  <= next_sysref_mode;
+            armed_q <= next_sysref_mode == MODE_ONCE;
+        end else if (restart_taken) begin
+            armed_q <= 1'b0;
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Hold-off
     // ------------------------------------------------------------------------
 
@@ -164,5 +195,7 @@
     assign frame_valid_lane = valid_pipe_q[4];
     assign lanes_valid      = valid_pipe_q[5];
     assign sysref_seen      = seen_q;
+    assign sysref_mode      = mode_q;
+    assign sysref_armed     = armed_q;
 
 endmodule
--- a/rtl/andernach_tpl.sv
+++ b/rtl/andernach_tpl.sv
@@ -100,6 +100,10 @@
     logic                       frame_valid_lane;
     logic                       lanes_valid;
     logic                       sysref_seen;
+    logic [1:0]                 sysref_mode;
+    logic                       sysref_armed;
+    logic                       sysref_mode_written;
+    logic [1:0]                 shadow_sysref_mode;
 
     // No transfer while the host side is in reset
     assign cfg_in_ready  = cmd_ready & host_rst_n;
@@ -151,6 +155,8 @@
         .apply_done          (apply_done),
         .lanes_valid         (lanes_valid),
         .sysref_seen         (sysref_seen),
+        .sysref_mode         (sysref_mode),
+        .sysref_armed        (sysref_armed),
         .apply_request       (apply_request),
         .holdoff_request     (holdoff_request),
         .pending             (pending),
@@ -159,25 +165,31 @@
         .shadow_frame_length (shadow_frame_length),
         .shadow_delay        (shadow_delay),
         .shadow_trim         (shadow_trim),
-        .shadow_position     (shadow_position)
+        .shadow_position     (shadow_position),
+        .sysref_mode_written (sysref_mode_written),
+        .shadow_sysref_mode  (shadow_sysref_mode)
     );
 
     tpl_frame_timer u_frame_timer (
-        .clk               (clk),
-        .rst_n             (datapath_rst_n),
-        .sysref            (sysref),
-        .apply_request     (apply_request),
-        .holdoff_request   (holdoff_request),
-        .next_frame_length (shadow_frame_length),
-        .apply_slice       (apply_slice),
-        .apply_crossbar    (apply_crossbar),
-        .apply_lane        (apply_lane),
-        .apply_done        (apply_done),
-        .frame_start_lane  (frame_start_lane),
-        .frame_zero_lane   (frame_zero_lane),
-        .frame_valid_lane  (frame_valid_lane),
-        .lanes_valid       (lanes_valid),
-        .sysref_seen       (sysref_seen)
+        .clk                 (clk),
+        .rst_n               (datapath_rst_n),
+        .sysref              (sysref),
+        .apply_request       (apply_request),
+        .holdoff_request     (holdoff_request),
+        .next_frame_length   (shadow_frame_length),
+        .sysref_mode_written (sysref_mode_written),
+        .next_sysref_mode    (shadow_sysref_mode),
+        .apply_slice         (apply_slice),
+        .apply_crossbar      (apply_crossbar),
+        .apply_lane          (apply_lane),
+        .apply_done          (apply_done),
+        .frame_start_lane    (frame_start_lane),
+        .frame_zero_lane     (frame_zero_lane),
+        .frame_valid_lane    (frame_valid_lane),
+        .lanes_valid         (lanes_valid),
+        .sysref_seen         (sysref_seen),
+        .sysref_mode         (sysref_mode),
+        .sysref_armed        (sysref_armed)
     );
 
     // ------------------------------------------------------------------------
