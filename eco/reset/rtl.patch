--- a/rtl/andernach_tpl.sv
+++ b/rtl/andernach_tpl.sv
@@ -50,10 +50,15 @@
         .rst_n     (datapath_rst_n)
     );
 
+    // The packet engine and the FIFO halves on clk follow the cfg_clk side:
+    // cfg_rst_n clears them at once, with the host side, and rst_n reaches
+    // them only through host_rst_n, after the ports have closed. They leave
+    // reset two or three clk edges after the host side, before the next
+    // cfg_clk edge at which a port can transfer.
     tpl_reset_sync u_rst_sync_cfg_main (
         .clk       (clk),
-        .clear_n   (rst_n),
-        .data      (cfg_rst_n),
+        .clear_n   (cfg_rst_n),
+        .data      (host_rst_n),
         .test_mode (test_mode),
         .rst_n     (engine_rst_n)
     );
