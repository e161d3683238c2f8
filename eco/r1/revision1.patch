diff --git a/rtl/files.f b/rtl/files.f
index 53844e6..2289e36 100644
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -1,6 +1,7 @@
 rtl/lrc_reset_sync.v
 rtl/lrc_sync.v
 rtl/lrc_icg.v
+rtl/lrc_revision.v
 rtl/lrc_acc_ram.v
 rtl/lrc_profile_ram.v
 rtl/lrc_dirty_ram.v
diff --git a/rtl/lrc_cfg_regs.v b/rtl/lrc_cfg_regs.v
index fb3d022..d628b8f 100644
--- a/rtl/lrc_cfg_regs.v
+++ b/rtl/lrc_cfg_regs.v
@@ -203,7 +203,11 @@ module lrc_cfg_regs #(
 
   // a flag per counter byte records that the byte is all ones, so that the carry
   // into a byte is a short AND and not a chain through every lower bit
-  wire [2:0] events = {stall_event, row_event, beat_event};
+  // revision 1: the stall counter saturates; its event is masked when the counter is all
+  // ones (byte 3 all ones and the three lower flags set), ahead of all four carries, so
+  // that no byte gate opens at saturation
+  wire       stalls_saturated;
+  wire [2:0] events = {stall_event & !stalls_saturated, row_event, beat_event};
 
   genvar which;
   genvar byte_index;
@@ -266,6 +270,14 @@ module lrc_cfg_regs #(
   assign beats = gen_counter[0].counter;
   assign rows = gen_counter[1].counter;
   assign stalls = gen_counter[2].counter;
+  assign stalls_saturated = (&gen_counter[2].counter[31:24]) & (&gen_counter[2].full);
+
+  // revision 1: the layout revision, from a pair of tie cells a bit
+  wire [3:0] revision;
+
+  lrc_revision u_revision (
+    .revision (revision)
+  );
 
   // read data, kept through a core reset so that a performed access can still be acknowledged
   reg [31:0] register_value;
@@ -284,6 +296,7 @@ module lrc_cfg_regs #(
       8'h0B: register_value = part[2];
       8'h0C: register_value = part[3];
       8'h0D: register_value = {27'd0, written};
+      8'h15: register_value = {28'd0, revision};
       default: register_value = 32'd0;
     endcase
   end
diff --git a/rtl/lrc_revision.v b/rtl/lrc_revision.v
new file mode 100644
index 0000000..7b62a73
--- /dev/null
+++ b/rtl/lrc_revision.v
@@ -0,0 +1,23 @@
+// Layout revision, read in the REVISION register (0x15). Each bit has a tie-high and a
+// tie-low cell placed side by side, and the revision's value picks the cell that drives the
+// bit, so that a later change in metal alone can set another revision. The other cell of
+// each pair drives nothing.
+module lrc_revision (
+  output wire [3:0] revision
+);
+
+  wire [3:0] high;
+  wire [3:0] low;
+
+  genvar bit_index;
+  generate
+    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : gen_bit
+      TIEHIx1_ASAP7_75t_L u_high (.H(high[bit_index]));
+      TIELOx1_ASAP7_75t_L u_low  (.L(low[bit_index]));
+    end
+  endgenerate
+
+  // revision 1: bit 0 high, bits 3 to 1 low
+  assign revision = {low[3], low[2], low[1], high[0]};
+
+endmodule
