diff --git a/rtl/lrc_cfg_regs.v b/rtl/lrc_cfg_regs.v
--- a/rtl/lrc_cfg_regs.v
+++ b/rtl/lrc_cfg_regs.v
@@ -50,7 +50,9 @@
   );
 
   // registers
-  reg [5:0]  errors;
+  // revision 2: ERROR bit 6 records a stall that the saturated stall counter could not count
+  reg [6:0]  errors;
+  wire       stall_lost;
   wire [31:0] beats;
   wire [31:0] rows;
   wire [31:0] stalls;
@@ -139,10 +141,10 @@
 
   always @(posedge clock) begin
     if (!reset_n) begin
-      errors <= 6'd0;
+      errors <= 7'd0;
       written <= 5'd0;
     end else begin
-      errors <= (errors & ~((write_now && (cfg_addr == 8'h02)) ? cfg_wdata[5:0] : 6'd0)) | {commit & start & !commit_ok, error_tlast, error_parity_set, error_opcode, error_range, error_profile};
+      errors <= (errors & ~((write_now && (cfg_addr == 8'h02)) ? cfg_wdata[6:0] : 7'd0)) | {stall_lost, commit & start & !commit_ok, error_tlast, error_parity_set, error_opcode, error_range, error_profile};
       if (write_now && (cfg_addr == 8'h08)) begin
         written[0] <= 1'b1;
       end
@@ -272,6 +274,11 @@
   assign stalls = gen_counter[2].counter;
   assign stalls_saturated = (&gen_counter[2].counter[31:24]) & (&gen_counter[2].full);
 
+  // revision 2: a stall event that the saturated counter masks sets ERROR bit 6; the bit
+  // is cleared like bits 5 to 0, by a write of 1 or a core reset, and a set wins over a clear
+  // in the same cycle
+  assign stall_lost = stall_event & stalls_saturated;
+
   // revision 1: the layout revision, from a pair of tie cells a bit
   wire [3:0] revision;
 
@@ -286,7 +293,7 @@
     case (cfg_addr)
       8'h00: register_value = IDENTITY;
       8'h01: register_value = {28'd0, queue_empty, flush_running, update_open, initialized};
-      8'h02: register_value = {26'd0, errors};
+      8'h02: register_value = {25'd0, errors};
       8'h04: register_value = beats;
       8'h05: register_value = rows;
       8'h06: register_value = stalls;
diff --git a/rtl/lrc_revision.v b/rtl/lrc_revision.v
--- a/rtl/lrc_revision.v
+++ b/rtl/lrc_revision.v
@@ -17,7 +17,7 @@
     end
   endgenerate
 
-  // revision 1: bit 0 high, bits 3 to 1 low
-  assign revision = {low[3], low[2], low[1], high[0]};
+  // revision 2: bit 1 high, bits 3, 2 and 0 low
+  assign revision = {low[3], low[2], high[1], low[0]};
 
 endmodule
