// Reset sequencing of one clock domain.
// The synchronized reset closes the domain's ports at once, and a register
// one edge later passes it to the logic. On release the logic leaves reset
// first and the ports open one edge after it.
module ktex_top_reset (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic logic_rst_n,
  output logic running,
  output logic port_open
);

  logic synced_rst_n;
  logic port_open_q;

  ktex_reset_sync u_sync (
    .clk         (clk),
    .reset_in_n  (reset_in_n),
    .scan_mode   (scan_mode),
    .reset_out_n (synced_rst_n)
  );

  always_ff @(posedge clk) begin
    running <= synced_rst_n;
    port_open_q <= synced_rst_n & running;
  end

  // In scan mode the reset input acts on the logic directly
  ktex_scan_mux u_bypass (
    .scan_mode (scan_mode),
    .test_in   (reset_in_n),
    .func_in   (running),
    .mux_out   (logic_rst_n)
  );

  // port outputs change only after a clock edge
  assign port_open = synced_rst_n & port_open_q;

endmodule
