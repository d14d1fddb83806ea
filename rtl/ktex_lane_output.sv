// Tap port register 10 with a one-entry skid; a full skid is the pipeline's stall
module ktex_lane_output
  import ktex_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     scan_en,
  input  logic                     format_valid,
  input  logic [TAP_PORT_BITS-1:0] format_data,
  output logic                     tap_valid,
  input  logic                     tap_ready,
  output logic [TAP_PORT_BITS-1:0] tap_data,
  output logic                     stall
);

  logic                     skid_valid;
  logic [TAP_PORT_BITS-1:0] skid_data;
  logic                     open;
  logic                     skid_clk;
  logic [TAP_SLOTS-1:0]     out_clk;

  // tap_ready arrives late, so it reaches only the output gate's enable and the two valid bits
  assign open = tap_ready || !tap_valid;
  assign stall = skid_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tap_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (open) begin
      tap_valid <= skid_valid || format_valid;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || format_valid;
    end
  end

  // skid, loaded whenever it is empty
  ktex_clock_gate u_skid_gate (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (format_valid && !skid_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= format_data;
  end

  // Output register, with a clock gate for each tap slot. Behind one gate
  // the subtree to 192 registers put the gate's clock pin about 150 ps ahead
  // of them, too early for tap_ready at its enable: flat timing missed that
  // path by 19 ps.
  for (genvar slot = 0; slot < TAP_SLOTS; slot++) begin : g_slot
    ktex_clock_gate u_out_gate (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .enable    (open && (skid_valid || format_valid)),
      .scan_en   (scan_en),
      .gated_clk (out_clk[slot])
    );

    always_ff @(posedge out_clk[slot]) begin
      tap_data[slot*TAP_BITS +: TAP_BITS] <= skid_valid ? skid_data[slot*TAP_BITS +: TAP_BITS] : format_data[slot*TAP_BITS +: TAP_BITS];
    end
  end

endmodule
