// 32-bit event counter built as two 16-bit halves with a registered carry
module ktex_top_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  increment,
  output logic [31:0] value,
  output logic        carry_pending
);

  logic [15:0] low_half;
  logic [15:0] high_half;
  logic [16:0] low_sum;

  assign low_sum = {1'b0, low_half} + 17'(increment);

  // The high half takes the carry one cycle late, so value is short by
  // 2^16 while carry_pending is 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_half <= 16'd0;
      high_half <= 16'd0;
      carry_pending <= 1'b0;
    end else begin
      low_half <= low_sum[15:0];
      carry_pending <= low_sum[16];
      high_half <= high_half + 16'(carry_pending);
    end
  end

  assign value = {high_half, low_half};

endmodule
