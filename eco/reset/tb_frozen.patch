--- a/tb/tb_andernach_tpl.sv
+++ b/tb/tb_andernach_tpl.sv
@@ -2233,6 +2233,8 @@
       "reset_min": test_reset_min();
       "crossbar":  test_crossbar();
       "scan_mode": test_scan_mode();
+      "reset_order": test_reset_order();
+      "reset_write": test_reset_write();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
 
