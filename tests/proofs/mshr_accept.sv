// Invariant behind cmap mutant 104 (ktex_cmap_mshr.sv:297). The mutant makes
// mshrs_ok_accept true whenever all four banks return their reservation in
// one cycle. The flag is read only when a quad is accepted at the coming
// edge, and then the real term for four returns must be true as well.
module ktex_mshr_accept_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       accept,
  input logic       quad_ready,
  input logic       captured,
  input logic [4:0] unreserved,
  input logic [2:0] returns,
  input logic [6:0] unreserved_base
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

  // The step that induction needs. quad_ready was set at the last edge from
  // the count of the cycle before plus its returns, which is now unreserved:
  // at least 8 after an accepted quad (now captured) and at least 4 after
  // none.
  always_comb begin
    if (started && quad_ready)
      assert (unreserved >= (captured ? 5'd8 : 5'd4));
  end

  // no more MSHRs unreserved than there are
  always_comb begin
    if (started)
      assert (unreserved <= 5'd16);
  end

endmodule

bind ktex_cmap ktex_mshr_accept_check u_accept_check (
  .clk             (clk_core),
  .rst_n           (rst_core_n),
  .scan_en         (scan_en),
  .accept          (accept),
  .quad_ready      (quad_ready),
  .captured        (captured),
  .unreserved      (u_mshr.unreserved),
  .returns         (u_mshr.returns),
  .unreserved_base (u_mshr.unreserved_base)
);
