--- a/rtl/ktex_top_regs.sv
+++ b/rtl/ktex_top_regs.sv
@@ -66,6 +66,7 @@
   logic sns_ctrl_write;
   logic trip_level_write;
   logic disable_write;
+  logic status_write;
 
   logic clamp_en;
   logic [2:0] max_aniso;
@@ -91,6 +92,7 @@
   logic [11:0] reading_temp_next;
   logic [7:0] reading_droop_next;
   logic [11:0] trip_level_next;
+  logic trip_seen;
   logic [31:0] read_value;
   logic [31:0] read_hold;
 
@@ -116,6 +118,7 @@
   assign sns_ctrl_write = write_now & (phase_addr == ADDR_SNS_CTRL);
   assign trip_level_write = write_now & (phase_addr == ADDR_TRIP_LEVEL);
   assign disable_write = sns_ctrl_write & ~hwdata[0];
+  assign status_write = write_now & (phase_addr == ADDR_STATUS);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -230,6 +233,16 @@
     end
   end
 
+  // STATUS.trip_seen follows pm_trip one edge later and holds until a write
+  // of 1 clears it. A trip in the cycle of the clear keeps it set.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      trip_seen <= 1'b0;
+    end else begin
+      trip_seen <= pm_trip | (trip_seen & ~(status_write & hwdata[5]));
+    end
+  end
+
   // read data
   always_comb begin
     read_value = 32'd0;
@@ -237,7 +250,7 @@
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CTRL: read_value = {16'd0, lod_bias, 1'b0, max_aniso, 3'd0, clamp_en};
       ADDR_INVALIDATE: read_value = {31'd0, invalidate_pending | invalidate_in_flight};
-      ADDR_STATUS: read_value = {27'd0, pm_trip, reading_valid, ~sensor_running, ~core_running, core_configured};
+      ADDR_STATUS: read_value = {26'd0, trip_seen, pm_trip, reading_valid, ~sensor_running, ~core_running, core_configured};
       ADDR_SNS_CTRL: read_value = {18'd0, sns_trim, 7'd0, sns_en};
       ADDR_SNS_TEMP: read_value = {reading_valid, 19'd0, reading_temp};
       ADDR_SNS_DROOP: read_value = {reading_valid, 23'd0, reading_droop};
