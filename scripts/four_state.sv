`timescale 1ns/1ps
// Reset of the top from an unknown state: no control output unknown after it
module four_state_tb;

  localparam realtime RESET_NS = 40.0;
  localparam realtime RUN_NS = 400.0;
  localparam int SETTLE_EDGES = 2;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_sns = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_sns_n = 1'b0;

  always #0.444 clk_core = ~clk_core;
  always #1.0 clk_fab = ~clk_fab;
  always #5.0 clk_sns = ~clk_sns;

  logic quad_ready;
  logic [3:0] tap_valid;
  logic [191:0] tap_data [0:3];
  logic fill_req_valid;
  logic [63:0] fill_req_data;
  logic fill_rsp_ready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic pm_trip;
  logic [23:0] scan_out;

  // every input at 0 but the resets
  ktex_top dut (
    .clk_core       (clk_core),
    .clk_fab        (clk_fab),
    .clk_sns        (clk_sns),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .rst_sns_n      (rst_sns_n),
    .quad_valid     (1'b0),
    .quad_data      (512'd0),
    .quad_ready     (quad_ready),
    .tap0_valid     (tap_valid[0]),
    .tap0_data      (tap_data[0]),
    .tap0_ready     (1'b0),
    .tap1_valid     (tap_valid[1]),
    .tap1_data      (tap_data[1]),
    .tap1_ready     (1'b0),
    .tap2_valid     (tap_valid[2]),
    .tap2_data      (tap_data[2]),
    .tap2_ready     (1'b0),
    .tap3_valid     (tap_valid[3]),
    .tap3_data      (tap_data[3]),
    .tap3_ready     (1'b0),
    .fill_req_valid (fill_req_valid),
    .fill_req_data  (fill_req_data),
    .fill_req_ready (1'b0),
    .fill_rsp_valid (1'b0),
    .fill_rsp_data  (64'd0),
    .fill_rsp_ready (fill_rsp_ready),
    .hsel           (1'b0),
    .haddr          (12'd0),
    .htrans         (2'd0),
    .hwrite         (1'b0),
    .hsize          (3'd0),
    .hwdata         (32'd0),
    .hready         (1'b0),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .pm_trip        (pm_trip),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  logic released = 1'b0;

  // Resets at their minimum length, released together. The design's
  // assertions are off until the release, while its state is unknown. The
  // cmap's would hold without this too, since each waits until its module
  // has seen a reset at a clock edge.
  initial begin
    $timeformat(-9, 3, " ns", 12);
    $assertoff(0, dut);
    #(RESET_NS);
    $asserton(0, dut);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_sns_n = 1'b1;
    released = 1'b1;
  end

  // edges of each domain since the release
  int core_edges = 0;
  int fab_edges = 0;
  int sns_edges = 0;
  int samples = 0;
  int unknown = 0;

  task automatic sample(input string name, input logic [31:0] value, input int width);
    samples++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown++;
        if (unknown <= 20) begin
          $display("%t: %s bit %0d is %b", $realtime, name, bit_index, value[bit_index]);
        end
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (released) begin
      core_edges++;
      if (core_edges > SETTLE_EDGES) begin
        sample("quad_ready", quad_ready, 1);
        sample("tapN_valid", tap_valid, 4);
        sample("fill_req_valid", fill_req_valid, 1);
        sample("fill_rsp_ready", fill_rsp_ready, 1);
        sample("scan_out[23:0]", scan_out, 24);
      end
    end
  end

  always @(posedge clk_fab) begin
    if (released) begin
      fab_edges++;
      if (fab_edges > SETTLE_EDGES) begin
        sample("hreadyout", hreadyout, 1);
        sample("hresp", hresp, 1);
        sample("pm_trip", pm_trip, 1);
        sample("scan_out[23:0]", scan_out, 24);
      end
    end
  end

  always @(posedge clk_sns) begin
    if (released) begin
      sns_edges++;
      if (sns_edges > SETTLE_EDGES) begin
        sample("scan_out[23:0]", scan_out, 24);
      end
    end
  end

  initial begin
    #(RESET_NS + RUN_NS);
    $display("%0d clk_core, %0d clk_fab and %0d clk_sns edges after the reset", core_edges, fab_edges, sns_edges);
    if (unknown != 0 || samples == 0) begin
      $error("four-state reset: FAIL, %0d unknown bits in %0d samples", unknown, samples);
    end else begin
      $display("four-state reset: PASS, %0d samples", samples);
    end
    $finish;
  end

endmodule
