--- a/tb/tb_andernach_tpl.sv
+++ b/tb/tb_andernach_tpl.sv
@@ -2856,6 +2856,8 @@
       "sysref_cfg_reset": test_sysref_cfg_reset();
       "sysref_rst":       test_sysref_rst();
       "sysref_range":     test_sysref_range();
+      "reset_order":      test_reset_order();
+      "reset_write":      test_reset_write();
       default:            fail($sformatf("unknown test %s", name));
     endcase
   endtask
