// 128 x 64 register file, one write and one read port, each clock gated by its enable
module ktex_rf_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;
  logic write_enable;
  logic read_enable;

  ktex_clock_gate u_write_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_en),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  ktex_clock_gate u_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_en),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // No access during scan shift
  assign write_enable = write_en & ~scan_en;
  assign read_enable = read_en & ~scan_en;

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_addr),
    .raddr_in  (read_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
