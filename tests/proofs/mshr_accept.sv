// Invariant behind cmap mutant 104 (ktex_cmap_mshr.sv:297). The mutant makes
// mshrs_ok_accept true whenever all four banks return their reservation in
// one cycle. The flag is read only when a quad is accepted at the coming
// edge, and then the real term for four returns must be true as well.
module ktex_mshr_accept_check (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        accept,
  input logic        quad_ready,
  input logic        captured,
  input logic [4:0]  unreserved,
  input logic [2:0]  returns,
  input logic [6:0]  unreserved_base,
  input logic [15:0] busy,
  input logic [2:0]  freed_last,
  input logic [2:0]  merged_return,
  input logic        head_valid,
  input logic        head_fresh,
  input logic [3:0]  head_pending,
  input logic [3:0][3:0] head_same_matrix,
  input logic        second_valid,
  input logic [3:0]  read_valid
);

  // from a reset, in functional mode
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    assume (!scan_en);
    if (!started)
      assume (!rst_n);
  end

  always_comb begin
    if (started && rst_n && accept && returns >= 3'd4)
      assert (7'(unreserved_base + 7'd4) >= 7'd8);
  end

  // The mutant's case at the lowest count, for the cover task. Without it a
  // proof could pass on constraints that never let four returns meet an
  // accepted quad.
  always_comb begin
    if (started && rst_n)
      cover (accept && returns >= 3'd4 && unreserved_base == 7'd4);
  end

  // The step of the argument. quad_ready was set at the last edge from the
  // count of the cycle before plus its returns, which is now unreserved: at
  // least 8 after an accepted quad (now captured) and at least 4 after none.
  always_comb begin
    if (started && quad_ready)
      assert (unreserved >= (captured ? 5'd8 : 5'd4));
  end

  // A captured quad was offered on a count of at least 4, so its four
  // reservations never take unreserved_base below zero.
  always_comb begin
    if (started && captured)
      assert (unreserved >= 5'd4);
  end

  // Reservation count
  // Every MSHR is free and unreserved, busy, counted in freed_last, or held
  // as a reservation by a quad on its way through the skid, decode and the
  // compare stage. A fresh head holds four. Once it has decoded its first
  // cycle it holds one for each line among its pending pixels, and the rest
  // wait in merged_return for a cycle. Each valid compare stage holds one,
  // which it returns or spends on an MSHR in that cycle. The quad captured
  // at the last edge is already in the skid but not yet taken off
  // unreserved, hence the term for captured. The sum is an upper bound
  // rather than exact, because a quad accepted into a full skid would be
  // dropped with its four reservations taken.
  logic [2:0] head_lines;
  logic [2:0] head_held;
  logic [4:0] busy_count;
  logic [2:0] compares;
  logic [7:0] accounted;

  always_comb begin
    head_lines = '0;
    for (int p = 0; p < 4; p++) begin
      logic repeated;
      repeated = 1'b0;
      for (int q = 0; q < p; q++)
        repeated = repeated || (head_pending[q] && head_same_matrix[p][q]);
      head_lines = head_lines + 3'(head_pending[p] && !repeated);
    end
    head_held = !head_valid ? 3'd0 : head_fresh ? 3'd4 : head_lines;

    busy_count = '0;
    for (int m = 0; m < 16; m++)
      busy_count = busy_count + 5'(busy[m]);

    compares = '0;
    for (int b = 0; b < 4; b++)
      compares = compares + 3'(read_valid[b]);

    accounted = 8'(unreserved) + 8'(freed_last) + 8'(busy_count) + 8'(merged_return)
              + 8'(head_held) + (second_valid ? 8'd4 : 8'd0) + 8'(compares);
  end

  always_comb begin
    if (started)
      assert (accounted <= (captured ? 8'd20 : 8'd16));
  end

endmodule

bind ktex_cmap ktex_mshr_accept_check u_accept_check (
  .clk              (clk_core),
  .rst_n            (rst_core_n),
  .scan_en          (scan_en),
  .accept           (accept),
  .quad_ready       (quad_ready),
  .captured         (captured),
  .unreserved       (u_mshr.unreserved),
  .returns          (u_mshr.returns),
  .unreserved_base  (u_mshr.unreserved_base),
  .busy             (u_mshr.busy),
  .freed_last       (u_mshr.freed_last),
  .merged_return    (merged_return),
  .head_valid       (u_skid.head_valid),
  .head_fresh       (u_skid.head_fresh),
  .head_pending     (u_skid.head_pending),
  .head_same_matrix (u_skid.head_same_matrix),
  .second_valid     (u_skid.second_valid),
  .read_valid       (read_valid)
);
