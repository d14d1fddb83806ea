// One bank of the clamp-map cache
//
// The bank holds a data and a tag SRAM, the valid bits of its 256 lines and
// the index it read last. A lookup of that index skips the SRAM, because the
// wrapper holds its read data until the next read, and a fill write or an
// invalidate forgets it. The lookup's line is compared with the MSHRs in the
// decode cycle, and the hit is decided in the cycle after, on the SRAM output.
module ktex_cmap_bank
  import ktex_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      invalidate,

  // lookup from decode
  input  logic                                      lookup_valid,
  input  logic [LINE_ADDR_BITS-1:0]                 lookup_line,
  input  logic [1:0]                                lookup_first,

  // MSHR table, for joins
  input  logic [MSHRS-1:0][LINE_ADDR_BITS-1:0]      mshr_line,
  input  logic [MSHRS-1:0]                          mshr_joinable,

  // fill write
  input  logic                                      write_enable,
  input  logic                                      write_sets_valid,
  input  logic [7:0]                                write_index,
  input  logic [TAG_BITS-1:0]                       write_tag,
  input  logic [63:0]                               write_data,

  // compare stage
  output logic                                      read_valid,
  output logic [LINE_ADDR_BITS-1:0]                 read_line,
  output logic [1:0]                                read_first,
  output logic [MSHRS-1:0]                          read_match,
  output logic                                      read_follows,
  output logic                                      read_hit,
  output logic [63:0]                               read_data
);

  localparam int INDEX_LSB = 2;
  localparam int TAG_LSB = LINE_ADDR_BITS - TAG_BITS;

  logic [7:0] lookup_index;
  logic [LINES_PER_BANK-1:0] line_valid;
  logic last_valid;
  logic [7:0] last_index;
  logic sram_read;
  logic sram_enable;
  logic [7:0] sram_address;
  logic [31:0] tag_out;
  logic read_line_valid;

  assign lookup_index = lookup_line[INDEX_LSB +: 8];

  // SRAM access
  assign sram_read = lookup_valid && !(last_valid && last_index == lookup_index);
  assign sram_enable = sram_read || write_enable;
  assign sram_address = write_enable ? write_index : lookup_index;

  ktex_sram_256x64 u_data (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write_en   (write_enable),
    .addr       (sram_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  ktex_sram_256x32 u_tag (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write_en   (write_enable),
    .addr       (sram_address),
    .write_data (32'(write_tag)),
    .read_data  (tag_out)
  );

  // last line read
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate || write_enable) begin
      last_valid <= 1'b0;
    end else if (sram_read) begin
      last_valid <= 1'b1;
    end
    if (sram_read) begin
      last_index <= lookup_index;
    end
  end

  // valid bits, where a clear wins over a fill's set
  always_ff @(posedge clk) begin
    if (invalidate) begin
      line_valid <= '0;
    end else if (write_enable && write_sets_valid) begin
      line_valid[write_index] <= 1'b1;
    end
  end

  // read stage
  logic read_clock;

  ktex_clock_gate u_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge read_clock) begin
    read_line <= lookup_line;
    read_first <= lookup_first;
    read_line_valid <= line_valid[lookup_index];
    read_follows <= read_valid && read_line == lookup_line;
    for (int m = 0; m < MSHRS; m++) begin
      read_match[m] <= mshr_joinable[m] && mshr_line[m] == lookup_line;
    end
  end

  assign read_hit = read_valid && read_line_valid && tag_out[TAG_BITS-1:0] == read_line[TAG_LSB +: TAG_BITS];

  // Decode keeps lookups off a bank that a fill is writing.
  exclusive : assert property (@(posedge clk) disable iff (!rst_n) !(lookup_valid && write_enable));

endmodule
