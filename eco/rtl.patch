--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -126,6 +126,26 @@
   assign cfg_set   = committed_q;
 
   // ==========================================================================
+  // Unmapped access
+  // ==========================================================================
+
+  // CFG_STATUS[1] is set by an answered frame to an address outside the map
+  // and cleared by an answered read of CFG_STATUS, which still returns it.
+  logic mapped;
+  logic unmapped_q;
+
+  assign mapped = (reg_addr <= ADDR_CFG_STATUS)
+                | ((reg_addr >= ADDR_RES_SEQ) & (reg_addr <= ADDR_RES_LAST));
+
+  always_ff @(posedge clk)
+    if (rst)
+      unmapped_q <= 1'b0;
+    else if ((reg_write | reg_read) & ~mapped)
+      unmapped_q <= 1'b1;
+    else if (reg_read & (reg_addr == ADDR_CFG_STATUS))
+      unmapped_q <= 1'b0;
+
+  // ==========================================================================
   // Results
   // ==========================================================================
 
@@ -170,7 +190,7 @@
       ADDR_WIN_START:  reg_rdata = {6'd0, win_start_q};
       ADDR_WIN_LEN:    reg_rdata = {13'd0, win_len_q};
       ADDR_FACTOR:     reg_rdata = {8'd0, factor_q};
-      ADDR_CFG_STATUS: reg_rdata = {15'd0, delivered_q};
+      ADDR_CFG_STATUS: reg_rdata = {14'd0, unmapped_q, delivered_q};
       ADDR_RES_SEQ:    reg_rdata = res_live[15:0];
       default:
         if (reg_addr >= ADDR_RES_FIRST && reg_addr <= ADDR_RES_LAST)
