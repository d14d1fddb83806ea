// Reset synchronizer, two stages on assertion and on release
module ktex_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  // Bypassed in scan mode so that the reset input controls the domain directly
  ktex_scan_mux u_bypass (
    .scan_mode (scan_mode),
    .test_in   (reset_in_n),
    .func_in   (second_stage),
    .mux_out   (reset_out_n)
  );

endmodule
