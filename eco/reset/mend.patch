--- a/rtl/andernach_tpl.sv
+++ b/rtl/andernach_tpl.sv
@@ -50,14 +50,16 @@
         .rst_n     (datapath_rst_n)
     );
 
-    // The packet engine and the FIFO halves on clk follow the cfg_clk side:
-    // cfg_rst_n clears them at once, with the host side, and rst_n reaches
-    // them only through host_rst_n, after the ports have closed. They leave
-    // reset two or three clk edges after the host side, before the next
-    // cfg_clk edge at which a port can transfer.
+    // The packet engine and the FIFO halves on clk follow the cfg_clk side
+    // through host_rst_n alone: they enter reset two or three clk edges after
+    // the ports have closed, on either reset pin, and leave it two or three
+    // clk edges after the host side, before the next cfg_clk edge at which a
+    // port can transfer. Nothing clears the synchronizer at once, so that
+    // engine_rst_n and all that the engine drives into the register file
+    // change on clk edges alone, as the register file's writes need.
     tpl_reset_sync u_rst_sync_cfg_main (
         .clk       (clk),
-        .clear_n   (cfg_rst_n),
+        .clear_n   (1'b1),
         .data      (host_rst_n),
         .test_mode (test_mode),
         .rst_n     (engine_rst_n)
