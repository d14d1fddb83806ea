// Weight register 9: running weight of the issue, the last tap's weight and the tap port format
module ktex_lane_weight
  import ktex_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                           clk_core,
  input  logic                           rst_core_n,
  input  logic                           scan_en,
  input  logic                           stall,
  input  logic                           slots_valid,
  input  logic [1:0]                     slots_kind,
  input  logic                           slots_last,
  input  logic [9:0]                     slots_partial_sum,
  input  logic [9:0]                     slots_partial_carry,
  input  logic [SLOTS-1:0][TAP_BITS-1:0] slots_word,
  output logic                           format_valid,
  output logic [TAP_PORT_BITS-1:0]       format_data
);

  // We keep what is left of 1.0 rather than the sum, so that the loop and the last tap's weight share
  // one subtraction.
  logic [9:0] weight_left;
  logic [9:0] weight_after;
  logic       advance;

  assign weight_after = weight_left - slots_partial_sum - slots_partial_carry;
  assign advance = slots_valid && !stall;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      weight_left <= 10'd512;
    end else if (advance) begin
      weight_left <= slots_last ? 10'd512 : weight_after;
    end
  end

  // format
  logic [TAP_PORT_BITS-1:0] data;

  always_comb begin
    data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      data[s * TAP_BITS +: TAP_BITS] = slots_word[s];
      if (slots_word[s][TAP_LAST_BIT] && slots_kind != KIND_CONFIRM) begin
        data[s * TAP_BITS + TAP_WEIGHT_LSB +: 10] = weight_after;
      end
    end
  end

  // register 9
  logic format_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      format_valid <= 1'b0;
    end else if (!stall) begin
      format_valid <= slots_valid;
    end
  end

  ktex_clock_gate u_gate (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (format_clk)
  );

  always_ff @(posedge format_clk) begin
    format_data <= data;
  end

endmodule
