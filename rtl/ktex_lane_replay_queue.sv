// Replay queue: 128 missing pixels in two register files, with the head kept in flip-flops.
// Entries are written at the tail and read ahead into the head register, so the head's MSHR can be
// checked every cycle without an SRAM read in the way. The register files' read data is held until the
// next read and serves as a second stage behind the head, which lets the queue pop once a cycle.
module ktex_lane_replay_queue #(
  parameter int ENTRY_BITS = 83
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [ENTRY_BITS-1:0] push_entry,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head_entry,
  output logic                  empty
);

  localparam int ADDRESS_BITS = 7;

  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] read_pointer;
  logic                  fetched;
  logic                  unread;
  logic                  advance;
  logic                  fetch;
  logic [127:0]          write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0]          read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic                  head_clk;

  // fetch ahead
  assign unread = write_pointer != read_pointer;
  assign advance = fetched && (pop || !head_valid);
  assign fetch = unread && (!fetched || advance);
  assign empty = !head_valid && !fetched && !unread;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fetched <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fetched <= fetch || (fetched && !advance);
      head_valid <= advance || (head_valid && !pop);
    end
  end

  // storage
  assign write_data = {{(128 - ENTRY_BITS){1'b0}}, push_entry};

  ktex_rf_128x64 u_low (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .write_en   (push),
    .write_addr (write_pointer[ADDRESS_BITS-1:0]),
    .write_data (write_data[63:0]),
    .read_en    (fetch),
    .read_addr  (read_pointer[ADDRESS_BITS-1:0]),
    .read_data  (read_data[63:0])
  );

  ktex_rf_128x64 u_high (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .write_en   (push),
    .write_addr (write_pointer[ADDRESS_BITS-1:0]),
    .write_data (write_data[127:64]),
    .read_en    (fetch),
    .read_addr  (read_pointer[ADDRESS_BITS-1:0]),
    .read_data  (read_data[127:64])
  );

  // head
  ktex_clock_gate u_head_gate (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= read_data[ENTRY_BITS-1:0];
  end

endmodule
