diff --git a/design.json b/design.json
index e676f3e..76712b9 100644
--- a/design.json
+++ b/design.json
@@ -97,7 +97,7 @@
       "+test=engine_off",
       "+test=overrun",
       "+test=engine_off_reset",
-      "+test=registers"
+      "+test=ofs_range"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/foulard_hdm_tb.sv b/tb/foulard_hdm_tb.sv
index b708a93..340a705 100644
--- a/tb/foulard_hdm_tb.sv
+++ b/tb/foulard_hdm_tb.sv
@@ -68,8 +68,16 @@ module foulard_hdm_tb;
   localparam logic [15:0] STATUS_STARTED = 16'h0020;
   localparam logic [15:0] STATUS_DROPPED = 16'h0040;
   localparam logic [15:0] STATUS_LANE_RESET = 16'h000F;
+  localparam logic [15:0] STATUS_OFS_RANGE = 16'h0080;
   localparam logic [15:0] EST_HOLD = 16'h0010;
 
+  // Largest OFS magnitude that leaves STATUS.OFS_RANGE clear, 0.12 of the symbol rate
+  localparam int OFS_LIMIT = 7864;
+
+  // Core rises from the first of a block's data words reaching the core to the
+  // publication of its offset, which the specification leaves to the sequencer
+  localparam longint PUBLISH_WINDOW = 20;
+
   // Register defaults
   localparam logic [15:0] ENGINE_EN_RESET = 16'h00FF & ENGINE_MASK;
   localparam logic [15:0] LMS_STEP_RESET = 16'h0001;
@@ -110,11 +118,15 @@ module foulard_hdm_tb;
   logic [15:0]  ter_seg0 [MAX_TER];
   logic [15:0]  ter_seg1 [MAX_TER];
   logic [63:0]  blocks_seg0 [MAX_FEC];
+  logic [15:0]  ofs_seg0 [MAX_BLOCKS];
+  logic [15:0]  ofs_seg1 [MAX_BLOCKS];
 
   int n_adc [2] = '{0, 0};
   int n_fec [2] = '{0, 0};
   int n_ter [2] = '{0, 0};
   int n_blocks = 0;
+  int n_ofs [2] = '{0, 0};
+  int ofs_outside_block [2] = '{-1, -1};
   int data_start [2] = '{0, 0};
 
   // Run selection
@@ -124,6 +136,7 @@ module foulard_hdm_tb;
   bit setup_done = 1'b0;
   bit uses_seg1 = 1'b0;
   bit uses_blocks = 1'b0;
+  bit uses_ofs = 1'b0;
   int errors = 0;
 
   // Clock placement
@@ -195,6 +208,10 @@ module foulard_hdm_tb;
   int blocks_skipped = 0;
   int fec_ignored = 0;
 
+  // STATUS.OFS_RANGE against the published estimates
+  int ofs_range_judged = 0;
+  int ofs_range_unjudged = 0;
+
   // Ring host
   bit ring_trace = 1'b0;
   bit ring_rst_prev = 1'b1;
@@ -945,6 +962,73 @@ module foulard_hdm_tb;
       error($sformatf("register %02h reads %04h, expected %04h", address, value, want));
   endtask
 
+  // Read STATUS and give the core rise that took the read
+  task automatic status_read(output logic [15:0] value, output longint take);
+    logic [5:0] tag;
+    logic [1:0] status;
+    bit close;
+    ring_request(1'b0, REG_STATUS, 16'h0, 1'b0, tag);
+    ring_wait(tag, 1'b0, status, value);
+    if (status != ST_DONE)
+      error($sformatf("read of STATUS: status %02b, expected 00", status));
+    take = core_rise_after(ring_rise_ps(tag_sent[tag] + 1), close) + 2;
+  endtask
+
+  function automatic bit ofs_outside(input logic [15:0] value);
+    return int'($signed(value)) > OFS_LIMIT || int'($signed(value)) < -OFS_LIMIT;
+  endfunction
+
+  // STATUS.OFS_RANGE that the published estimates of a segment give for a read
+  // taken at core rise take. The bit is not known inside the publish window of
+  // the first estimate beyond the range, nor once the segment's last block has
+  // been published, since later estimates are not in the case.
+  function automatic bit ofs_range_due(input int seg, input longint take, output bit known);
+    int first;
+    longint reached;
+    bit close;
+    first = ofs_outside_block[seg];
+    known = 1'b1;
+    if (first >= 0 && data_sent[seg] > first * BLOCK_STRIDE) begin
+      reached = data_rise(seg, first * BLOCK_STRIDE, close);
+      if (take > reached + PUBLISH_WINDOW)
+        return 1'b1;
+      if (take >= reached)
+        known = 1'b0;
+      return 1'b0;
+    end
+    if (first < 0 && data_sent[seg] > n_ofs[seg] * BLOCK_STRIDE) begin
+      reached = data_rise(seg, n_ofs[seg] * BLOCK_STRIDE, close);
+      if (take >= reached)
+        known = 1'b0;
+    end
+    return 1'b0;
+  endfunction
+
+  // Read STATUS and hold OFS_RANGE to the published estimates
+  task automatic check_ofs_range(input int seg);
+    logic [15:0] value;
+    longint take;
+    bit known;
+    bit due;
+    status_read(value, take);
+    due = ofs_range_due(seg, take, known);
+    if (!known) begin
+      ofs_range_unjudged++;
+      return;
+    end
+    ofs_range_judged++;
+    if (value[7] != due)
+      error($sformatf("STATUS reads %04h at core rise %0d, %0d data words of segment %0d sent: OFS_RANGE %0b, expected %0b (%s)",
+                      value, take, data_sent[seg], seg, value[7], due,
+                      ofs_outside_block[seg] < 0 ? "no published estimate beyond the range"
+                      : $sformatf("estimates beyond the range from block %0d", ofs_outside_block[seg])));
+  endtask
+
+  // STATUS.OFS_RANGE at the end of a segment
+  function automatic logic [15:0] ofs_range_final(input int seg);
+    return uses_ofs && ofs_outside_block[seg] >= 0 ? STATUS_OFS_RANGE : 16'h0;
+  endfunction
+
   // Poll a register until it shows a value, as long as a bound allows
   task automatic reg_poll(input logic [5:0] address, input logic [15:0] mask, input logic [15:0] want,
                           input int tries, output logic [15:0] value);
@@ -1028,6 +1112,24 @@ module foulard_hdm_tb;
       `LOAD_HEX(ter_seg1, path, n_ter[1], MAX_TER)
     end
 
+    // Find the first block of each segment whose published estimate lies beyond the range
+    if (uses_ofs) begin
+      path = case_path(0, "ofs");
+      `LOAD_HEX(ofs_seg0, path, n_ofs[0], MAX_BLOCKS)
+      if (uses_seg1) begin
+        path = case_path(1, "ofs");
+        `LOAD_HEX(ofs_seg1, path, n_ofs[1], MAX_BLOCKS)
+      end
+      for (int seg = 0; seg < (uses_seg1 ? 2 : 1); seg++) begin
+        for (int n = n_ofs[seg] - 1; n >= 0; n--)
+          if (ofs_outside(seg == 0 ? ofs_seg0[n + 1] : ofs_seg1[n + 1]))
+            ofs_outside_block[seg] = n;
+        note($sformatf("segment %0d: %0d published estimates, %s", seg, n_ofs[seg],
+                       ofs_outside_block[seg] < 0 ? "none beyond the range"
+                       : $sformatf("beyond the range from block %0d", ofs_outside_block[seg])));
+      end
+    end
+
     // Each segment opens with whole training periods
     for (int seg = 0; seg < (uses_seg1 ? 2 : 1); seg++) begin
       data_start[seg] = find_data_start(seg);
@@ -1222,7 +1324,7 @@ module foulard_hdm_tb;
 
   task automatic check_no_drop();
     reg_expect(REG_DROP_COUNT, 16'h0);
-    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED);
+    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED | ofs_range_final(fec_seg));
     reg_expect(REG_ENGINE_IDLE, 16'h0);
   endtask
 
@@ -1319,6 +1421,9 @@ module foulard_hdm_tb;
     if ($signed(value - OFS_WRITTEN) <= 0)
       error($sformatf("OFS reads %04h after block 14, expected the positive update of block 2 on the written %04h",
                       value, OFS_WRITTEN));
+    reg_read(REG_STATUS, value);
+    if ((value & STATUS_OFS_RANGE) == 16'h0)
+      error($sformatf("STATUS reads %04h after a write of OFS %04h, beyond the range: OFS_RANGE clear", value, OFS_WRITTEN));
     replay_after_reset();
   endtask
 
@@ -1467,7 +1572,7 @@ module foulard_hdm_tb;
       if (mark > last)
         mark = last;
       while (data_sent[0] < mark * BLOCK_STRIDE)
-        @(posedge core_clk);
+        check_ofs_range(0);
       reg_read(REG_OFS, value);
       block = data_sent[0] / BLOCK_STRIDE;
       estimate = real'($signed(value)) / 65536.0;
@@ -1486,6 +1591,79 @@ module foulard_hdm_tb;
                       turns(estimate), turns(estimate - expected), turns(expected), tolerance));
     wait_all(0);
     check_no_drop();
+    note($sformatf("%0d reads of STATUS.OFS_RANGE judged against the published estimates, %0d in a publish window or past the case",
+                   ofs_range_judged, ofs_range_unjudged));
+  endtask
+
+  // The estimate leaves the range by itself on segment 0's ramp. Held there,
+  // it meets writes that clear the flag and writes beyond the range that set it
+  // again. A core reset clears it, and segment 1 keeps the estimate just inside.
+  task automatic run_ofs_range();
+    logic [15:0] value;
+    logic [15:0] written [8] = '{16'd7865, 16'd7864, 16'hE147, 16'hE148, 16'h8000, 16'h7FFF, 16'hFFFF, 16'h7FFF};
+    if (ofs_outside_block[0] < 0 || ofs_outside_block[1] >= 0)
+      fatal("case ofs_range must leave the range in segment 0 and stay inside in segment 1");
+    bring_up();
+    start_traffic();
+
+    // Poll STATUS through the ramp
+    note("phase: offset ramp past 0.12 of the symbol rate, STATUS polled");
+    while (!(fec_seg == 0 && fec_pos >= n_fec[0] && ter_pos >= n_ter[0]))
+      check_ofs_range(0);
+    wait_all(0);
+    reg_read(REG_OFS, value);
+    note($sformatf("OFS reads %0d at the end of the ramp, %0d reads of STATUS judged", $signed(value), ofs_range_judged));
+    check_no_drop();
+
+    // Hold the estimate, so that only writes move it
+    note("phase: estimate held beyond the range, OFS written");
+    reg_write(REG_EST_CTRL, EST_CTRL_RESET | EST_HOLD);
+    reg_read(REG_OFS, value);
+    if (!ofs_outside(value))
+      error($sformatf("OFS reads %0d once held, expected beyond the range", $signed(value)));
+    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED | STATUS_OFS_RANGE);
+
+    // The write lands while the estimate is still beyond the range, so the
+    // cycle that takes it also samples an estimate that sets the flag
+    reg_write(REG_OFS, 16'h1000);
+    reg_expect(REG_OFS, 16'h1000);
+    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED);
+    note("a write inside the range over an estimate beyond it leaves OFS_RANGE clear");
+
+    // Write each side of both limits and the ends of the range
+    for (int i = 0; i < 8; i++) begin
+      reg_write(REG_OFS, written[i]);
+      reg_expect(REG_OFS, written[i]);
+      reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED | (ofs_outside(written[i]) ? STATUS_OFS_RANGE : 16'h0));
+    end
+    note("OFS written at 7865, 7864, -7865, -7864, -32768, 32767, -1 and 32767");
+
+    // Reset the core with the flag set
+    note("phase: core reset with OFS_RANGE set, then segment 1");
+    stall_watch = 1'b0;
+    switch_seg = 1;
+    switch_on_reset = 1'b1;
+    pulse_core_reset(cycle + 4, 20);
+    while (switch_on_reset)
+      @(posedge core_clk);
+    reg_poll(REG_STATUS, STATUS_LANE_RESET, 16'h0, 20, value);
+    if (value != 16'h0)
+      error($sformatf("STATUS reads %04h once the lanes left the core reset, expected 0 with OFS_RANGE clear", value));
+    reg_expect(REG_OFS, 16'h0);
+    reg_expect(REG_EST_CTRL, EST_CTRL_RESET);
+
+    // Keep the estimate just inside the range and poll STATUS
+    note("phase: segment 1, an offset just inside the range, STATUS polled");
+    ofs_range_judged = 0;
+    start_seg1 = 1'b1;
+    last_progress = cycle;
+    stall_watch = 1'b1;
+    while (!(fec_seg == 1 && fec_pos >= n_fec[1] && ter_pos >= n_ter[1]))
+      check_ofs_range(1);
+    wait_all(1);
+    reg_read(REG_OFS, value);
+    note($sformatf("OFS reads %0d at the end of segment 1, %0d reads of STATUS judged", $signed(value), ofs_range_judged));
+    check_no_drop();
   endtask
 
   task automatic run_ring_reset();
@@ -1495,6 +1673,7 @@ module foulard_hdm_tb;
     logic [15:0] value;
     longint sent;
     bring_up();
+    register_phases();
     same_blocks_phase();
     carrier_phase();
     start_traffic();
@@ -2039,13 +2218,12 @@ module foulard_hdm_tb;
     reg_expect(REG_ENGINE_IDLE, 16'h0000);
   endtask
 
-  task automatic run_registers();
+  task automatic register_phases();
     logic [5:0] tag;
     logic [5:0] tag_busy;
     logic [1:0] status;
     logic [15:0] value;
     logic [5:0] unknown [4] = '{6'h09, 6'h10, 6'h20, 6'h3F};
-    bring_up();
 
     // A core reset with one fclk held leaves that lane in reset until it runs
     // A core reset with two fclks held leaves those lanes in reset until each runs
@@ -2190,13 +2368,6 @@ module foulard_hdm_tb;
       @(posedge ring_clk);
     reg_expect(REG_ENV_MID, ENV_MID_RESET);
     reg_expect(REG_RING_TARGET, RING_TARGET_RESET);
-
-    // The registers left no trace on the data path
-    start_traffic();
-    wait_fec(0, n_fec[0] / 2);
-    reg_expect(REG_STATUS, STATUS_ALIGNED | STATUS_STARTED);
-    wait_all(0);
-    check_no_drop();
   endtask
 
   // Run selection
@@ -2227,14 +2398,21 @@ module foulard_hdm_tb;
     ring_trace = $test$plusargs("ring_trace");
 
     case (test_name)
-      "workload", "ring_reset", "registers":
+      "workload", "ring_reset":
         case_name = "workload";
       "core_reset_short", "core_reset_long", "ring_in_core_reset": begin
         case_name = "core_reset";
         uses_seg1 = 1'b1;
       end
-      "offset_pos", "offset_neg", "offset_drift":
+      "offset_pos", "offset_neg", "offset_drift": begin
         case_name = test_name;
+        uses_ofs = 1'b1;
+      end
+      "ofs_range": begin
+        case_name = test_name;
+        uses_seg1 = 1'b1;
+        uses_ofs = 1'b1;
+      end
       "engine_off", "overrun": begin
         case_name = test_name;
         uses_blocks = 1'b1;
@@ -2287,7 +2465,7 @@ module foulard_hdm_tb;
       "offset_drift": run_offset(0.12, -0.12, 0.015, 1'b0);
       "engine_off": run_drops(1'b0);
       "overrun": run_drops(1'b1);
-      "registers": run_registers();
+      "ofs_range": run_ofs_range();
       default: ;
     endcase
     finish_run();
