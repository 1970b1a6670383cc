Rehearsal of a metal-only change, made to qualify the ECO stage on the routed
block of release 2.2. No release contains it. It needs two revision bits, two
kinds of spare gate and one spare flop on clk: revision 0x03 in place of 0x05,
and FRAME_ERR bit 15 becomes ERR_SEEN, set by the first framing error since
the core's reset.

diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -25,7 +25,7 @@
 
   // block code and interface version; the revision comes from tie cells
   localparam logic [23:0] BLOCK_CODE = 24'h5E10_01;
-  localparam logic [7:0]  REVISION   = 8'h05;
+  localparam logic [7:0]  REVISION   = 8'h03;
 
   localparam logic [5:0] ADDR_ID          = 6'd0;
   localparam logic [5:0] ADDR_CTRL        = 6'd1;
@@ -285,10 +285,22 @@
     end
   end
 
+  // ECO rehearsal: FRAME_ERR bit 15 becomes ERR_SEEN, set by the first framing
+  // error since the core's reset and made from spare cells in the layout
+  logic err_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      err_seen <= 1'b0;
+    end else begin
+      err_seen <= err_seen | stat_frame_err[0];
+    end
+  end
+
   // the snapshot has no reset, so a core reset cannot change it while it is read
   always_ff @(posedge core_cfg_clk) begin
     if (stat_capture) begin
-      stat_held <= {cfg_valid, stat_tiles_in, stat_tiles_out, stat_frame_err, stat_set_latency};
+      stat_held <= {cfg_valid, stat_tiles_in, stat_tiles_out, err_seen, stat_frame_err[14:0], stat_set_latency};
     end
   end
 
diff -ru a/tb/tb_sepiolite_enc.sv b/tb/tb_sepiolite_enc.sv
--- a/tb/tb_sepiolite_enc.sv
+++ b/tb/tb_sepiolite_enc.sv
@@ -65,7 +65,7 @@
   localparam logic [5:0] REG_TILES_OUT = 6'd6;
   localparam logic [5:0] REG_FRAME_ERR = 6'd7;
   localparam logic [5:0] REG_SET_LATENCY = 6'd8;
-  localparam logic [31:0] ID_VALUE = 32'h5E10_0105;
+  localparam logic [31:0] ID_VALUE = 32'h5E10_0103;
 
   localparam int SMOOTH0 = 0;
   localparam int SMOOTH1 = 1;
@@ -393,6 +393,20 @@
     end
   endfunction
 
+  // ECO rehearsal: FRAME_ERR holds ERR_SEEN in bit 15 over the count's low 15 bits
+  function automatic logic [31:0] frame_err_value(int count);
+    return {16'd0, count != 0, 15'(count)};
+  endfunction
+
+  // A snapshot can catch the one cycle in which the count has reached 1 and
+  // ERR_SEEN is not yet set. Otherwise the flag must say whether the count is 0.
+  function automatic int frame_err_count(logic [31:0] value, string what);
+    if (value[15] !== (value[14:0] != 15'd0) && value[14:0] != 15'd1) begin
+      fail($sformatf("%s: FRAME_ERR reads %08h, ERR_SEEN does not follow the count", what, value));
+    end
+    return int'(value[14:0]);
+  endfunction
+
   // random streams
 
   function automatic int unsigned random_next(int stream);
@@ -1395,6 +1409,7 @@
       REG_FRAME_ERR: begin
         low = counter_ring[oldest][2];
         high = model_frame_err;
+        value = frame_err_count(value, what);
       end
       default: begin
         low = 0;
@@ -1441,7 +1456,7 @@
     wait_hk_cycles(SNAPSHOT_HK_CYCLES + 2);
     reg_expect(REG_TILES_IN, 32'(model_tiles_in & 16'hffff), {what, ", TILES_IN"});
     reg_expect(REG_TILES_OUT, 32'(model_tiles_out & 16'hffff), {what, ", TILES_OUT"});
-    reg_expect(REG_FRAME_ERR, 32'(model_frame_err & 16'hffff), {what, ", FRAME_ERR"});
+    reg_expect(REG_FRAME_ERR, frame_err_value(model_frame_err), {what, ", FRAME_ERR"});
   endtask
 
   task automatic check_latency();
@@ -2017,6 +2032,10 @@
       fail($sformatf("bench fault: framing model counted %0d tiles and %0d errors", model_tiles_in,
                      model_frame_err));
     end
+
+    // ECO rehearsal: ERR_SEEN, set since the first restart, clears with the count
+    core_reset_pulse();
+    check_counters("core reset after the framing errors");
   endtask
 
   function automatic logic [31:0] reset_value(int address);
@@ -2349,6 +2368,9 @@
     // the status registers hold their last snapshot until the release
     for (int counter = 0; counter < 3; counter++) begin
       reg_read(6'(REG_TILES_IN + counter), data);
+      if (6'(REG_TILES_IN + counter) == REG_FRAME_ERR) begin
+        data = frame_err_count(data, "FRAME_ERR while the core is in reset");
+      end
       if (data < snapshot_low[counter] || data > snapshot_high[counter]) begin
         fail($sformatf("register %0d reads %0d while the core is in reset, expected %0d to %0d",
                        int'(REG_TILES_IN) + counter, data, snapshot_low[counter], snapshot_high[counter]));
