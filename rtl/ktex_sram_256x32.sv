// 256 x 32 single-port SRAM with its clock gated by the access enable
module ktex_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clk;
  logic chip_enable;
  logic write_enable;

  ktex_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // No access during scan shift
  assign chip_enable = enable & ~scan_en;
  assign write_enable = write_en & ~scan_en;

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
