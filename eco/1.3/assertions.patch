--- a/rtl/ktex_cmap_bank.sv
+++ b/rtl/ktex_cmap_bank.sv
@@ -172,4 +172,19 @@
   assign read_hit = read_valid && read_valid_part[read_line[INDEX_LSB+4 +: 4]]
                  && tag_out[TAG_BITS-1:0] == read_line[TAG_LSB +: TAG_BITS];
 
+`ifndef SYNTHESIS
+  // The checks wait for a reset seen at a clock edge, because a random start
+  // can begin with the reset synchronizer already released.
+  logic reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // Decode keeps lookups off a bank that a fill is writing.
+  exclusive : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(lookup_valid && write_enable));
+`endif
+
 endmodule
--- a/rtl/ktex_cmap_channel.sv
+++ b/rtl/ktex_cmap_channel.sv
@@ -357,4 +357,18 @@
     end
   end
 
+`ifndef SYNTHESIS
+  // The checks wait for a reset seen at a clock edge, because a random start
+  // can begin with the reset synchronizer already released.
+  logic reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  fifo_room : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && fifo_count == 3'(FIFO_DEPTH)));
+`endif
+
 endmodule
--- a/rtl/ktex_cmap_fill.sv
+++ b/rtl/ktex_cmap_fill.sv
@@ -181,4 +181,20 @@
     end
   end
 
+`ifndef SYNTHESIS
+  // The checks wait for a reset seen at a clock edge, because a random start
+  // can begin with the reset synchronizer already released.
+  logic reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  never_full : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    write_go -> (queue_write - queue_read[0]) != POINTER_BITS'(MSHRS) && (queue_write - queue_read[1]) != POINTER_BITS'(MSHRS)
+             && (queue_write - queue_read[2]) != POINTER_BITS'(MSHRS) && (queue_write - queue_read[3]) != POINTER_BITS'(MSHRS));
+`endif
+
 endmodule
--- a/rtl/ktex_cmap_mshr.sv
+++ b/rtl/ktex_cmap_mshr.sv
@@ -384,4 +384,22 @@
     end
   end
 
+`ifndef SYNTHESIS
+  // The checks wait for a reset seen at a clock edge, because a random start
+  // can begin with the reset synchronizer already released.
+  logic reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // Reservations made at acceptance guarantee a free MSHR for every take.
+  enough_free : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) 32'(new_count) <= 32'($countones(~busy)));
+  release_after_fill : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    (release_valid[0] -> filled[release_mshr[0]]) && (release_valid[1] -> filled[release_mshr[1]])
+    && (release_valid[2] -> filled[release_mshr[2]]) && (release_valid[3] -> filled[release_mshr[3]]));
+`endif
+
 endmodule
--- a/rtl/ktex_cmap_skid.sv
+++ b/rtl/ktex_cmap_skid.sv
@@ -330,4 +330,19 @@
     second_record <= in_record;
   end
 
+`ifndef SYNTHESIS
+  // The checks wait for a reset seen at a clock edge, because a random start
+  // can begin with the reset synchronizer already released.
+  logic reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // The admission logic must never offer a quad the skid cannot hold.
+  overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(quad_ready && head_stays && second_valid));
+`endif
+
 endmodule
