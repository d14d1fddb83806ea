// One bank of the clamp-map cache
//
// The bank holds a data and a tag SRAM, the valid bits of its 256 lines and
// the index it read last. A lookup of that index skips the SRAM, because the
// wrapper holds its read data until the next read, and a fill write or an
// invalidate forgets it. Decode names the pixel that leads the lookup, so
// every compare that needs the lookup's line is made for each pixel first
// and the leader only selects among the results.
module ktex_cmap_bank
  import ktex_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      invalidate,

  // lookup from decode
  input  logic                                      lookup_valid,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0]           lookup_leader,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0][LINE_ADDR_BITS-1:0] pixel_line,

  // open pending MSHRs of each pixel's line, for joins
  input  logic [QUAD_BITS/PIXEL_BITS-1:0][MSHRS-1:0] pixel_match,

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

  localparam int LANES = QUAD_BITS / PIXEL_BITS;
  localparam int INDEX_LSB = 2;
  localparam int TAG_LSB = LINE_ADDR_BITS - TAG_BITS;
  localparam int GROUPS = 16;

  logic [LINES_PER_BANK-1:0] line_valid;
  logic last_valid;
  logic [7:0] last_index;
  logic sram_read;
  logic sram_enable;
  logic [7:0] sram_address;
  logic [31:0] tag_out;

  // Lookup selected by its leader
  logic [LINE_ADDR_BITS-1:0] lookup_line;
  logic [7:0] lookup_index;
  logic [1:0] lookup_first;
  logic [MSHRS-1:0] lookup_match;
  logic lookup_last;
  logic lookup_follows;

  always_comb begin
    lookup_line = '0;
    lookup_first = '0;
    lookup_match = '0;
    lookup_last = 1'b0;
    lookup_follows = 1'b0;
    for (int p = 0; p < LANES; p++) begin
      logic is_last;
      logic follows;
      is_last = last_valid && last_index == pixel_line[p][INDEX_LSB +: 8];
      follows = read_valid && read_line == pixel_line[p];
      lookup_line = lookup_line | ({LINE_ADDR_BITS{lookup_leader[p]}} & pixel_line[p]);
      lookup_first = lookup_first | ({2{lookup_leader[p]}} & 2'(p));
      lookup_match = lookup_match | ({MSHRS{lookup_leader[p]}} & pixel_match[p]);
      lookup_last = lookup_last || (lookup_leader[p] && is_last);
      lookup_follows = lookup_follows || (lookup_leader[p] && follows);
    end
  end

  assign lookup_index = lookup_line[INDEX_LSB +: 8];

  // SRAM access
  assign sram_read = lookup_valid && !lookup_last;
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

  // The valid bit is read in two halves of the index. Decode selects one bit
  // in each group of 16 lines by the low index bits, and the compare stage
  // picks the group, which keeps the 256-way select off the decode path.
  logic [GROUPS-1:0] valid_part;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      valid_part[g] = line_valid[GROUPS * g + int'(lookup_index[3:0])];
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

  logic [GROUPS-1:0] read_valid_part;

  always_ff @(posedge read_clock) begin
    read_line <= lookup_line;
    read_first <= lookup_first;
    read_valid_part <= valid_part;
    read_follows <= lookup_follows;
    read_match <= lookup_match;
  end

  assign read_hit = read_valid && read_valid_part[read_line[INDEX_LSB+4 +: 4]]
                 && tag_out[TAG_BITS-1:0] == read_line[TAG_LSB +: TAG_BITS];

endmodule
