diff -ruN a/model/ktex_model.sv b/model/ktex_model.sv
--- a/model/ktex_model.sv
+++ b/model/ktex_model.sv
@@ -48,6 +48,16 @@
     end
   endfunction
 
+  // A failed check that the simulator reports as an error as well
+  function automatic void fail_error(string message);
+    failures++;
+    $error("BENCH FAIL at %0t ps: %s", $time, message);
+    if (failures >= failure_limit) begin
+      $display("BENCH FAIL stopped after %0d failures", failures);
+      $fatal(1);
+    end
+  endfunction
+
   // configuration
   function automatic config_t ctrl_config(bit [31:0] ctrl);
     config_t c;
@@ -1244,4 +1254,62 @@
     endfunction
   endclass
 
+  // STATUS bits 4 and 5 as every read must show them (interface
+  // specification, Configuration and registers). trip_seen takes pm_trip at
+  // each clk_fab edge, and a write of 1 to bit 5 clears it at the edge that
+  // ends its data phase unless pm_trip was 1 in that phase.
+  class trip_shadow;
+    localparam bit [9:0] STATUS_WORD = 10'h003;
+
+    bit known;
+    bit seen;
+    bit phase_valid;
+    bit phase_write;
+    bit phase_status;
+    longint reads_checked;
+
+    function new();
+      known = 0;
+      seen = 0;
+      phase_valid = 0;
+      reads_checked = 0;
+    endfunction
+
+    // scan shift leaves the bit undefined until the next fabric reset
+    function void lost();
+      known = 0;
+      phase_valid = 0;
+    endfunction
+
+    function void reset();
+      known = 1;
+      seen = 0;
+      phase_valid = 0;
+    endfunction
+
+    // One clk_fab edge, with the bus and pm_trip as the slave samples them
+    function void edge_seen(bit hready, bit hsel, bit [1:0] htrans, bit hwrite, bit [11:0] haddr, bit [31:0] hwdata,
+                            logic [31:0] hrdata, logic pm_trip, longint now);
+      bit clear;
+      clear = 0;
+      if (hready) begin
+        if (phase_valid && phase_status && phase_write)
+          clear = hwdata[5];
+        // after a mismatch the shadow waits for the next fabric reset
+        if (phase_valid && phase_status && !phase_write && known) begin
+          reads_checked++;
+          if (hrdata[5] !== seen || hrdata[4] !== pm_trip) begin
+            fail_error($sformatf("STATUS read ending at fabric cycle %0d: trip_seen %b and trip %b, expected %b and %b",
+                                 now, hrdata[5], hrdata[4], seen, pm_trip));
+            known = 0;
+          end
+        end
+        phase_valid = hsel && htrans[1];
+        phase_write = hwrite;
+        phase_status = haddr[11:2] == STATUS_WORD;
+      end
+      seen = pm_trip === 1'b1 || (seen && !clear);
+    endfunction
+  endclass
+
 endpackage
diff -ruN a/tb/ktex_tb.sv b/tb/ktex_tb.sv
--- a/tb/ktex_tb.sv
+++ b/tb/ktex_tb.sv
@@ -287,6 +287,14 @@
   bit fab_judged = 1'b0;
   bit trip_must_be_low = 1'b0;
 
+  // STATUS.trip_seen and the edges of pm_trip, numbered by clk_fab edge
+  trip_shadow trip_model = new();
+  longint fab_cycle = 0;
+  longint trip_rose = -1;
+  longint trip_fell = -1;
+  longint trip_high_cycles = 0;
+  bit trip_before = 1'b0;
+
   // core domain monitors, then drivers for the next edge
   always @(posedge clk_core) begin
     longint now;
@@ -431,6 +439,23 @@
 
   // fabric domain checks
   always @(posedge clk_fab) begin
+    fab_cycle++;
+    if (shifting)
+      trip_model.lost();
+    else if (!rst_fab_n && fab_reset_edges >= 4)
+      trip_model.reset();
+    else
+      trip_model.edge_seen(hreadyout === 1'b1, hsel, htrans, hwrite, haddr, hwdata, hrdata, pm_trip, fab_cycle);
+    if ((pm_trip === 1'b1) != trip_before) begin
+      if (pm_trip === 1'b1)
+        trip_rose = fab_cycle - 1;
+      else
+        trip_fell = fab_cycle - 1;
+    end
+    trip_before = pm_trip === 1'b1;
+    if (trip_before)
+      trip_high_cycles++;
+
     if (shifting) begin
       fab_reset_edges = 0;
     end else if (!rst_fab_n) begin
@@ -524,6 +549,67 @@
       fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
   endtask
 
+  typedef struct {
+    bit        write;
+    bit [11:0] address;
+    bit [31:0] data;
+  } transfer_t;
+
+  function automatic transfer_t ahb_transfer(bit write, bit [11:0] address, bit [31:0] data = 32'd0);
+    transfer_t transfer;
+    transfer.write = write;
+    transfer.address = address;
+    transfer.data = data;
+    return transfer;
+  endfunction
+
+  // each transfer of the last burst: read data, pm_trip and the clk_fab edge
+  // that began its data phase
+  bit [31:0] burst_read[$];
+  bit burst_trip[$];
+  longint burst_start[$];
+
+  // Transfers back to back, each address phase in the data phase of the one
+  // before. Reads put ones on hwdata, which must write nothing. With at_once
+  // the first address goes out at the call, which must then lie between
+  // clock edges.
+  task automatic ahb_burst(input transfer_t transfers[$], input bit at_once = 1'b0);
+    burst_read = {};
+    burst_trip = {};
+    burst_start = {};
+    if (!at_once) begin
+      @(posedge clk_fab);
+      #0.1;
+    end
+    for (int i = 0; i <= transfers.size(); i++) begin
+      bit [31:0] data;
+      bit trip;
+      if (i < transfers.size()) begin
+        hsel <= 1'b1;
+        haddr <= transfers[i].address;
+        htrans <= 2'b10;
+        hwrite <= transfers[i].write;
+        hsize <= 3'd2;
+      end else begin
+        hsel <= 1'b0;
+        htrans <= 2'b00;
+        hwrite <= 1'b0;
+        haddr <= 12'(random32());
+      end
+      if (i > 0)
+        hwdata <= transfers[i - 1].write ? transfers[i - 1].data : 32'hffff_ffff;
+      do @(posedge clk_fab); while (hreadyout !== 1'b1);
+      data = hrdata;
+      trip = pm_trip === 1'b1;
+      #0.1;
+      if (i > 0) begin
+        burst_read.push_back(data);
+        burst_trip.push_back(trip);
+        burst_start.push_back(fab_cycle - 1);
+      end
+    end
+  endtask
+
   // Poll a register until it shows the value, and fail after the limit
   task automatic poll_register(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] value,
                                input real limit_ns, input string what);
@@ -2247,6 +2333,224 @@
     check_counters();
   endtask
 
+  // STATUS.trip_seen
+  localparam bit [11:0] COOL_CODE = 12'h3a0;
+  localparam bit [11:0] HOT_CODE = 12'h9c0;
+
+  // The sensor model strobes every 8 clk_sns cycles (80 ns), and the reading
+  // crosses to the fabric more often than that. A hot reading that crosses
+  // only once gives the shortest pm_trip, shorter than this.
+  localparam int STROBE_FAB_CYCLES = 40;
+
+  task automatic expect_status(input bit [31:0] mask, input bit [31:0] value, input string what);
+    bit [31:0] data;
+    ahb_read(ADDR_STATUS, data);
+    if ((data & mask) !== (value & mask))
+      fail_error($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, data, value, mask));
+  endtask
+
+  task automatic expect_burst_status(input int index, input bit [31:0] mask, input bit [31:0] value,
+                                     input string what);
+    if ((burst_read[index] & mask) !== (value & mask))
+      fail_error($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, burst_read[index], value, mask));
+  endtask
+
+  // Wait until the fabric monitor has seen pm_trip at the level, so that
+  // trip_rose and trip_fell are up to date
+  task automatic wait_trip(input bit level, input string what);
+    #0.1;
+    for (int i = 0; i < 4 * STROBE_FAB_CYCLES && trip_before != level; i++) begin
+      @(posedge clk_fab);
+      #0.1;
+    end
+    if (trip_before != level)
+      fail_error($sformatf("bench: pm_trip not %b after %0d cycles %s", level, 4 * STROBE_FAB_CYCLES, what));
+  endtask
+
+  // one hot reading, then cool ones
+  task automatic short_trip(input string what);
+    set_sensor(HOT_CODE, 8'h20);
+    wait_trip(1'b1, what);
+    set_sensor(COOL_CODE, 8'h10);
+    wait_trip(1'b0, what);
+  endtask
+
+  task automatic test_trip_seen();
+    transfer_t transfers[$];
+    bit [11:0] others[$];
+    bit last_clear;
+    longint high_before;
+
+    ahb_write(ADDR_TRIP_LEVEL, 32'h0000_0800);
+    set_sensor(COOL_CODE, 8'h10);
+    write_sns_ctrl(32'h0000_2001);
+    expect_reading(COOL_CODE, 8'h10);
+    #200;
+    expect_status(32'h0000_0038, 32'h0000_0008, "a valid reading below the trip level");
+
+    // A single hot reading under back-to-back reads. The read in the cycle
+    // after pm_trip rose still shows trip_seen 0, and the next one shows 1.
+    // A hot reading may cross twice, and then the bit is cleared and the
+    // trip repeated with a later strobe.
+    repeat (120)
+      transfers.push_back(ahb_transfer(1'b0, ADDR_STATUS));
+    for (int attempt = 0; attempt < 12; attempt++) begin
+      if (attempt > 0) begin
+        ahb_write(ADDR_STATUS, 32'h0000_0020);
+        #(7.0 * attempt);
+      end
+      set_sensor(HOT_CODE, 8'h20);
+      fork
+        ahb_burst(transfers);
+        begin
+          wait_trip(1'b1, "after a hot code");
+          set_sensor(COOL_CODE, 8'h10);
+        end
+      join
+      wait_trip(1'b0, "after one hot reading");
+      if (trip_rose <= burst_start[0] || trip_rose + 1 > burst_start[burst_start.size() - 1])
+        fail_error($sformatf("bench: pm_trip rose at cycle %0d, outside the reads from %0d to %0d", trip_rose,
+                             burst_start[0], burst_start[burst_start.size() - 1]));
+      foreach (burst_read[i]) begin
+        bit seen;
+        bit trip;
+        seen = burst_start[i] > trip_rose;
+        trip = burst_start[i] >= trip_rose && burst_start[i] < trip_fell;
+        if (burst_read[i][5:4] !== {seen, trip}) begin
+          fail_error($sformatf("read in cycle %0d after pm_trip rose: trip_seen %b and trip %b, expected %b and %b",
+                               burst_start[i] - trip_rose, burst_read[i][5], burst_read[i][4], seen, trip));
+          break;
+        end
+      end
+      if (trip_fell - trip_rose < STROBE_FAB_CYCLES)
+        break;
+    end
+    if (trip_fell - trip_rose >= STROBE_FAB_CYCLES)
+      fail_error($sformatf("bench: every hot reading kept pm_trip up for %0d cycles or more", STROBE_FAB_CYCLES));
+    expect_status(32'h0000_0030, 32'h0000_0020, "trip_seen after the temperature fell");
+    #400;
+    expect_status(32'h0000_0030, 32'h0000_0020, "trip_seen five strobes after the trip");
+
+    // writes that leave the bit
+    ahb_write(ADDR_STATUS, 32'hffff_ffdf);
+    expect_status(32'h0000_003f, 32'h0000_0029, "STATUS after a write of 0 to bit 5 and 1 to the others");
+    ahb_write(ADDR_TRIP_LEVEL, 32'h0000_0820);
+    expect_status(32'h0000_0020, 32'h0000_0020, "trip_seen after a TRIP_LEVEL write with bit 5 set");
+    ahb_write(ADDR_INVALIDATE, 32'h0000_0020);
+    expect_status(32'h0000_0020, 32'h0000_0020, "trip_seen after an INVALIDATE write with bit 5 set");
+    others = '{ADDR_ID, ADDR_SNS_TEMP, 12'h034, 12'h40c, 12'h80c};
+    foreach (others[i]) begin
+      ahb_write(others[i], 32'hffff_ffff);
+      expect_status(32'h0000_0020, 32'h0000_0020, $sformatf("trip_seen after a write of ones to %h", others[i]));
+    end
+
+    // the clear, with reads in the cycles before and after its data phase
+    transfers = {};
+    transfers.push_back(ahb_transfer(1'b0, ADDR_STATUS));
+    transfers.push_back(ahb_transfer(1'b1, ADDR_STATUS, 32'h0000_0020));
+    transfers.push_back(ahb_transfer(1'b0, ADDR_STATUS));
+    transfers.push_back(ahb_transfer(1'b0, ADDR_STATUS));
+    ahb_burst(transfers);
+    if (burst_trip[1])
+      fail_error("bench: pm_trip high during the clear");
+    expect_burst_status(0, 32'h0000_003f, 32'h0000_0029, "read just before the clear");
+    expect_burst_status(2, 32'h0000_003f, 32'h0000_0009, "read just after the clear");
+    expect_burst_status(3, 32'h0000_003f, 32'h0000_0009, "second read after the clear");
+    #200;
+    expect_status(32'h0000_0030, 32'h0000_0000, "trip_seen with cool readings after the clear");
+
+    // a clear while pm_trip holds loses to the set
+    set_sensor(HOT_CODE, 8'h20);
+    wait_trip(1'b1, "for a clear during a trip");
+    transfers = {};
+    transfers.push_back(ahb_transfer(1'b1, ADDR_STATUS, 32'h0000_0020));
+    transfers.push_back(ahb_transfer(1'b0, ADDR_STATUS));
+    transfers.push_back(ahb_transfer(1'b0, ADDR_STATUS));
+    ahb_burst(transfers);
+    if (!burst_trip[0])
+      fail_error("bench: pm_trip low during a clear meant to meet a trip");
+    expect_burst_status(1, 32'h0000_0030, 32'h0000_0030, "read just after a clear during a trip");
+    expect_burst_status(2, 32'h0000_0030, 32'h0000_0030, "second read after a clear during a trip");
+
+    // Clears and reads in turn while the trip ends, so that one clear falls
+    // in its last cycle. The first attempt guesses that the trip lasts an
+    // even number of cycles and the second takes the other parity.
+    last_clear = 1'b0;
+    transfers = {};
+    repeat (60) begin
+      transfers.push_back(ahb_transfer(1'b1, ADDR_STATUS, 32'h0000_0020));
+      transfers.push_back(ahb_transfer(1'b0, ADDR_STATUS));
+    end
+    for (int attempt = 0; attempt < 2 && !last_clear; attempt++) begin
+      set_sensor(HOT_CODE, 8'h20);
+      wait_trip(1'b1, "for the clears at the end of a trip");
+      set_sensor(COOL_CODE, 8'h10);
+      if ((fab_cycle - trip_rose + attempt) % 2 == 0) begin
+        @(posedge clk_fab);
+        #0.1;
+      end
+      ahb_burst(transfers);
+      wait_trip(1'b0, "after the clears at the end of a trip");
+      foreach (burst_read[i]) begin
+        bit seen;
+        if (transfers[i].write) begin
+          if (burst_start[i] == trip_fell - 1)
+            last_clear = burst_trip[i];
+          continue;
+        end
+        seen = burst_start[i] <= trip_fell;
+        if (burst_read[i][5] !== seen) begin
+          fail_error($sformatf("read in cycle %0d after pm_trip fell, between clears: trip_seen %b, expected %b",
+                               burst_start[i] - trip_fell, burst_read[i][5], seen));
+          break;
+        end
+      end
+      if (burst_start[burst_start.size() - 1] < trip_fell + 2)
+        fail_error($sformatf("bench: pm_trip fell at cycle %0d, after the clears", trip_fell));
+      expect_status(32'h0000_0030, 32'h0000_0000, "trip_seen after clears that outlast the trip");
+    end
+    if (!last_clear)
+      fail_error("bench: no clear in the last cycle of a trip");
+
+    // Each reset alone at its minimum length, with a read of STATUS waiting
+    // in the first cycle after it. pm_trip stays 0, so only the reset can
+    // change the bit.
+    short_trip("before the resets");
+    expect_status(32'h0000_0030, 32'h0000_0020, "trip_seen before the resets");
+    high_before = trip_high_cycles;
+    transfers = {};
+    transfers.push_back(ahb_transfer(1'b0, ADDR_STATUS));
+
+    pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN_NS);
+    ahb_burst(transfers, 1'b1);
+    expect_burst_status(0, 32'h0000_0020, 32'h0000_0020, "read in the first cycle after a sensor reset");
+    expect_reading(COOL_CODE, 8'h10);
+    expect_status(32'h0000_0020, 32'h0000_0020, "trip_seen once the reading is back after a sensor reset");
+
+    pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
+    ahb_burst(transfers, 1'b1);
+    expect_burst_status(0, 32'h0000_0020, 32'h0000_0020, "read in the first cycle after a core reset");
+    wait_configured();
+    expect_status(32'h0000_0020, 32'h0000_0020, "trip_seen once the core is configured after its reset");
+
+    pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
+    trip_must_be_low = 1'b1;
+    ahb_burst(transfers, 1'b1);
+    expect_burst_status(0, 32'h0000_0020, 32'h0000_0000, "read in the first cycle after a fabric reset");
+    if (trip_high_cycles != high_before)
+      fail_error("bench: pm_trip rose during the reset checks");
+    wait_configured();
+
+    // set again after the fabric reset
+    ahb_write(ADDR_TRIP_LEVEL, 32'h0000_0800);
+    write_sns_ctrl(32'h0000_2001);
+    expect_reading(COOL_CODE, 8'h10);
+    expect_status(32'h0000_0030, 32'h0000_0000, "trip_seen with cool readings after the fabric reset");
+    short_trip("after the fabric reset");
+    expect_status(32'h0000_0030, 32'h0000_0020, "trip_seen after a trip that followed the fabric reset");
+    write_sns_ctrl(32'h0000_2000);
+  endtask
+
   // watchdog
   initial begin
     #400us;
@@ -2276,7 +2580,14 @@
       "aniso16": test_aniso16();
       "backpressure": test_backpressure();
       "invalidate": test_invalidate();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        ahb_write(ADDR_TRIP_LEVEL, 32'h0000_0fff);
+        set_sensor(COOL_CODE, 8'h10);
+        wait_trip(1'b0, "before the trip_seen cases");
+        ahb_write(ADDR_STATUS, 32'h0000_0020);
+        test_trip_seen();
+      end
       "resets": test_resets();
       "reset_min": test_reset_min();
       "scan": test_scan();
@@ -2284,6 +2595,7 @@
       "mixed": test_mixed();
       "stall_backlog": test_stall_backlog();
       "stall_limit": test_stall_limit();
+      "trip_seen": test_trip_seen();
       default: fail($sformatf("unknown test %s", test));
     endcase
 
@@ -2297,6 +2609,7 @@
              board.admission.edges_checked, board.admission.ready_rises_checked);
     $display("ktex_tb: quad_ready held to the decode backlog in %0d cycles, %0d of them over the limit",
              board.decode.edges_checked, board.decode.edges_over);
+    $display("ktex_tb: %0d STATUS reads checked against trip_seen", trip_model.reads_checked);
     $display("FIGURE cycles %0d", core_cycle);
 
     // worst hit latency of every run that timed an all-hit quad
