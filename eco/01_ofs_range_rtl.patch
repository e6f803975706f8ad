--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -40,6 +40,9 @@
   localparam logic [5:0] ADDRESS_DROP_COUNT = 6'h07;
   localparam logic [5:0] ADDRESS_ENGINE_IDLE = 6'h08;
 
+  // 0.12 of the symbol rate, in 1/65536 of a turn per symbol
+  localparam logic signed [15:0] OFS_LIMIT = 16'sd7864;
+
   logic rst;
   logic write;
   logic [15:0] drop_count;
@@ -47,6 +50,8 @@
   logic [15:0] read_value;
   logic known;
   logic reply_unknown;
+  logic ofs_outside;
+  logic ofs_range;
 
   // stage the core reset
   always_ff @(posedge clk) begin
@@ -101,6 +106,18 @@
     ofs_wdata <= access_wdata;
   end
 
+  // flag an offset beyond the acquisition range until the next offset write
+  // The write clears the flag in the cycle that loads the estimator, so the old estimate does not set it again.
+  assign ofs_outside = ($signed(ofs_value) > OFS_LIMIT) || ($signed(ofs_value) < -OFS_LIMIT);
+
+  always_ff @(posedge clk) begin
+    if (rst || ofs_write) begin
+      ofs_range <= 1'b0;
+    end else if (ofs_outside) begin
+      ofs_range <= 1'b1;
+    end
+  end
+
   // count dropped blocks, cleared by any write
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -144,7 +161,7 @@
         read_value = ofs_value;
       end
       ADDRESS_STATUS: begin
-        read_value[6:0] = {dropped, started, aligned, lane_reset};
+        read_value[7:0] = {ofs_range, dropped, started, aligned, lane_reset};
       end
       ADDRESS_DROP_COUNT: begin
         read_value = drop_count;
