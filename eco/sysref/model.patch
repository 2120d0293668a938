--- a/model/andernach_tpl_model.py
+++ b/model/andernach_tpl_model.py
@@ -6,6 +6,7 @@
 from dataclasses import dataclass
 
 from packet_engine import (
+    ADDR_SYSREF_CTRL,
     NUM_POSITIONS,
     NUM_SLICES,
     PacketEngine,
@@ -165,6 +166,7 @@
         self.hold_off_end = None
         self.refill_end = None
         self.sysref_seen = False
+        self.sysref_armed = False
         self.apply_edge = None
 
     # --------------------------------------------------------------------------
@@ -201,7 +203,16 @@
         testbench should allow a few edges around a change. The model has no
         response FIFO and samples at the header, as the block does while the
         FIFO has room."""
-        return int(self.lanes_valid()) | (int(self.sysref_seen) << 1)
+        return int(self.lanes_valid()) | (int(self.sysref_seen) << 1) | (int(self.sysref_armed) << 2)
+
+    def sysref_mode(self):
+        return self.registers.active.values[ADDR_SYSREF_CTRL]
+
+    def restart_allowed(self):
+        """Whether a captured rise restarts the frames, judged by the set in
+        force for the lane cycle before the frame start it would make."""
+        mode = self.sysref_mode()
+        return mode == 0 or (mode == 1 and self.sysref_armed)
 
     # --------------------------------------------------------------------------
     # Clock edge
@@ -228,7 +239,7 @@
         self.sysref_last = sysref
 
         # Frame start
-        restart = edge in self.restarts
+        restart = edge in self.restarts and self.restart_allowed()
         self.restarts.discard(edge)
         frame_start = restart or edge == self.next_frame_start
         if frame_start:
@@ -243,6 +254,7 @@
             self.frame_count = (self.frame_count + 1) % FRAME_COUNT_MOD
         if restart:
             self.sysref_seen = True
+            self.sysref_armed = False
         if not self.frame_started:
             self.hold_off_end = edge + HOLD_OFF
             self.refill_end = edge + HOLD_OFF
@@ -250,8 +262,11 @@
 
         if self.registers.apply_pending and edge >= self.apply_edge:
             before = self.registers.active
+            writes_mode = self.registers.apply_writes_mode
             if self.registers.apply():
                 self.hold_off_end = edge + HOLD_OFF
+            if writes_mode:
+                self.sysref_armed = self.sysref_mode() == 1
             if not self.registers.active.same_buffers(before):
                 self.refill_end = edge + HOLD_OFF
             self.engine.applied()
--- a/model/packet_engine.py
+++ b/model/packet_engine.py
@@ -23,6 +23,7 @@
 ADDR_FACTOR     = 0x0002
 ADDR_SLICE_MASK = 0x0003
 ADDR_FRAME_LEN  = 0x0004
+ADDR_SYSREF_CTRL = 0x0005
 ADDR_DELAY      = 0x0100
 ADDR_TRIM       = 0x0200
 ADDR_POSITION   = 0x0300
@@ -40,6 +41,7 @@
         ADDR_FACTOR:     (2,  0),
         ADDR_SLICE_MASK: (24, 0xFF_FFFF),
         ADDR_FRAME_LEN:  (16, 256),
+        ADDR_SYSREF_CTRL: (2, 0),
     }
     for s in range(NUM_SLICES):
         registers[ADDR_DELAY + s] = (7, 0)
@@ -122,15 +124,17 @@
         self.shadow = TableSet()
         self.apply_pending = False
         self.apply_holds_off = False
+        self.apply_writes_mode = False
 
     def reload_shadow(self):
         # A set waiting for its frame start is left to complete.
         if not self.apply_pending:
             self.shadow = self.active.copy()
 
-    def request_apply(self, holds_off):
+    def request_apply(self, holds_off, writes_mode=False):
         self.apply_pending = True
         self.apply_holds_off = holds_off
+        self.apply_writes_mode = writes_mode
 
     def apply(self):
         """Make the shadow active and return True if it starts a hold-off."""
@@ -236,6 +240,7 @@
             self.write_address = address
             self.write_count = 0
             self.write_holds_off = False
+            self.write_mode = False
             self.state = EXPECT_PAYLOAD
 
     def payload(self, word):
@@ -243,10 +248,12 @@
         self.registers.shadow.write(address, word & 0x7FFF_FFFF)
         if address in HOLD_OFF_ADDRESSES:
             self.write_holds_off = True
+        if address == ADDR_SYSREF_CTRL:
+            self.write_mode = True
         self.write_count += 1
 
         if self.write_count == self.write_length:
-            self.registers.request_apply(self.write_holds_off)
+            self.registers.request_apply(self.write_holds_off, self.write_mode)
             self.waiting_write = (OP_WRITE, self.write_length, self.write_address)
             self.state = EXPECT_HEADER
 
