// Clock gate built on the kit's integrated clock gating cell
module ktex_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_open;

  // Held open in reset, so registers behind the gate see a synchronous reset
  assign gate_open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (gate_open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
