// Fill responses, their bank writes and the FILL queue toward the lanes
//
// A response waits in one register until its bank has a cycle without a
// lookup, or for at most 4 cycles, after which it takes the bank and that
// bank's lookup waits. The written line goes into a queue shared by the four
// lane channels. Each entry records the number of quads captured up to the
// write, and a lane sends it once every pixel of those quads has gone ahead.
module ktex_cmap_fill
  import ktex_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // response port
  input  logic                                      fill_rsp_valid,
  input  logic [63:0]                               fill_rsp_data,
  output logic                                      fill_rsp_ready,

  // request order, from the MSHR ring
  input  logic [MSHR_BITS-1:0]                      response_mshr,
  input  logic [LINE_ADDR_BITS-1:0]                 response_line,
  input  logic                                      response_expected,
  output logic                                      response_taken,

  // bank arbitration
  input  logic [BANKS-1:0]                          bank_needed,
  output logic [BANKS-1:0]                          bank_stolen,
  output logic                                      write_forced,
  output logic                                      steal_risk,

  // bank write
  output logic                                      write_go,
  output logic [BANKS-1:0]                          write_bank,
  output logic [7:0]                                write_index,
  output logic [TAG_BITS-1:0]                       write_tag,
  output logic [63:0]                               write_data,
  output logic [MSHR_BITS-1:0]                      write_mshr,

  // FILL queue
  input  logic [3:0]                                write_boundary,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0]           queue_advance,
  output logic [QUAD_BITS/PIXEL_BITS-1:0]           queue_valid,
  output logic [QUAD_BITS/PIXEL_BITS-1:0][MSHR_BITS-1:0] queue_mshr,
  output logic [QUAD_BITS/PIXEL_BITS-1:0][63:0]     queue_data,
  output logic [QUAD_BITS/PIXEL_BITS-1:0][3:0]      queue_boundary
);

  localparam int LANES = QUAD_BITS / PIXEL_BITS;
  localparam int POINTER_BITS = MSHR_BITS + 1;
  localparam logic [2:0] WAIT_LIMIT = 3'd4;

  // Response register
  logic held;
  logic [2:0] waited;
  logic [BANKS-1:0] held_bank;
  logic forced;
  logic held_next;
  logic [1:0] bank_number;

  assign response_taken = fill_rsp_valid && fill_rsp_ready;
  assign bank_number = response_line[1:0] ^ response_line[3:2] ^ response_line[5:4]
                     ^ response_line[7:6] ^ response_line[9:8];

  // The next response's MSHR, bank, index and tag are staged a cycle ahead,
  // so a response only enables registers. Responses are at least two cycles
  // apart, which leaves the stage a cycle to follow the ring.
  logic [MSHR_BITS-1:0] next_mshr;
  logic [BANKS-1:0] next_bank;
  logic [7:0] next_index;
  logic [TAG_BITS-1:0] next_tag;

  always_ff @(posedge clk) begin
    next_mshr <= response_mshr;
    next_bank <= BANKS'(1) << bank_number;
    next_index <= response_line[2 +: 8];
    next_tag <= response_line[LINE_ADDR_BITS-TAG_BITS +: TAG_BITS];
  end

  assign forced = waited == WAIT_LIMIT;
  assign write_forced = held && forced;
  assign write_go = held && (forced || !(|(bank_needed & held_bank)));
  assign write_bank = write_go ? held_bank : '0;

  // Only a forced write can take a bank that a lookup needs.
  assign bank_stolen = write_forced ? (bank_needed & held_bank) : '0;
  assign held_next = response_taken || (held && !write_go);

  // a forced write can fall in either of the next two cycles
  assign steal_risk = held && (waited == WAIT_LIMIT - 3'd1 || waited == WAIT_LIMIT - 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      fill_rsp_ready <= 1'b0;
    end else begin
      held <= held_next;
      fill_rsp_ready <= !held_next && response_expected;
    end
  end

  always_ff @(posedge clk) begin
    if (response_taken) begin
      waited <= '0;
    end else if (held && !write_go) begin
      waited <= waited + 3'd1;
    end
  end

  logic response_clock;

  ktex_clock_gate u_response_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (response_taken),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock) begin
    held_bank <= next_bank;
    write_index <= next_index;
    write_tag <= next_tag;
    write_mshr <= next_mshr;
    write_data <= fill_rsp_data;
  end

  // FILL queue
  // An entry lives until every lane has sent it, and every lane must send
  // FILL(m) before it releases m, so at most MSHRS entries are ever held.
  logic [MSHRS-1:0][63:0] entry_data;
  logic [MSHRS-1:0][MSHR_BITS-1:0] entry_mshr;
  logic [MSHRS-1:0][3:0] entry_boundary;
  logic [POINTER_BITS-1:0] queue_write;
  logic [LANES-1:0][POINTER_BITS-1:0] queue_read;

  for (genvar k = 0; k < MSHRS; k++) begin : g_entry
    logic entry_clock;

    ktex_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write_go && queue_write[MSHR_BITS-1:0] == MSHR_BITS'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic [63:0] stored_data;
    logic [MSHR_BITS-1:0] stored_mshr;
    logic [3:0] stored_boundary;

    always_ff @(posedge entry_clock) begin
      stored_data <= write_data;
      stored_mshr <= write_mshr;
      stored_boundary <= write_boundary;
    end

    assign entry_data[k] = stored_data;
    assign entry_mshr[k] = stored_mshr;
    assign entry_boundary[k] = stored_boundary;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_write <= queue_write + POINTER_BITS'(write_go);
      for (int i = 0; i < LANES; i++) begin
        queue_read[i] <= queue_read[i] + POINTER_BITS'(queue_advance[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      queue_valid[i] = queue_read[i] != queue_write;
      queue_mshr[i] = entry_mshr[queue_read[i][MSHR_BITS-1:0]];
      queue_data[i] = entry_data[queue_read[i][MSHR_BITS-1:0]];
      queue_boundary[i] = entry_boundary[queue_read[i][MSHR_BITS-1:0]];
    end
  end

endmodule
