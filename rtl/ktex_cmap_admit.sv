// Quad admission and the registered quad_ready
//
// quad_ready is decided one cycle ahead, so every check counts the quad that
// may be captured at the coming edge as well. A quad is offered a slot only
// when it will start decode within one cycle, when MSHRs and one replay credit
// per lane are free for it, and when no lane has more queued work than lets
// its hits meet the latency bound. Holding lanes stop admission until their
// GRANT has been sent and their hold has fallen.
module ktex_cmap_admit
  import ktex_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      enable,

  input  logic                                      accept,
  input  logic                                      incoming_two_lines,
  input  logic                                      incoming_three_lines,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0][2:0]      incoming_aniso,
  input  logic [3:0]                                decode_backlog,
  input  logic                                      steal_risk,
  input  logic                                      fill_added,
  input  logic                                      mshrs_ok_idle,
  input  logic                                      mshrs_ok_accept,

  input  logic [QUAD_BITS/PIXEL_BITS-1:0]           lane_hold,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0]           lane_grant_owed,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0]           lane_credit_one,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0]           lane_credit_two,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0][5:0]      lane_cmap_work,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0][6:0]      lane_total_work,

  output logic                                      quad_ready
);

  localparam int LANES = QUAD_BITS / PIXEL_BITS;

  // Limits for the 15-cycle hit bound. Decode of a new quad may start at most
  // one cycle late, and its own lookups and a forced fill write add at most 4,
  // so its pixels can enter the expander 9 cycles after capture. The work
  // ahead of them must end by then too. That bounds all of it
  // (TOTAL_WORK_LIMIT) and the part still in the cmap, which can reach the
  // expander as late as cycle 4 (CMAP_WORK_LIMIT).
  localparam int DECODE_LIMIT = 2;
  localparam int CMAP_WORK_LIMIT = 5;
  localparam int TOTAL_WORK_LIMIT = 9;

  function automatic logic [3:0] expand_cycles(input logic [2:0] aniso);
    case (aniso)
      3'd0, 3'd1: expand_cycles = 4'd1;
      3'd2: expand_cycles = 4'd2;
      3'd3: expand_cycles = 4'd4;
      default: expand_cycles = 4'd8;
    endcase
  endfunction

  // Every check below is formed twice from registers, for a quad captured at
  // the coming edge and for none, and accept and the incoming quad's fields
  // select between them last. They arrive late from the quad pins.

  // Decode start
  // decode_backlog is the decode work left after this cycle without the
  // incoming quad. A quad captured at the edge after next then waits at most
  // one cycle, or none when a forced fill write may steal one.
  logic [3:0] limit;
  logic room_alone;
  logic room_one;
  logic room_two;

  assign limit = steal_risk ? 4'(DECODE_LIMIT - 1) : 4'(DECODE_LIMIT);
  assign room_alone = decode_backlog <= limit;
  assign room_one = decode_backlog + 4'd1 <= limit;
  assign room_two = decode_backlog + 4'd2 <= limit;

  // Lane work
  logic work_idle;
  logic [QUAD_BITS/PIXEL_BITS-1:0][7:0] work_by_aniso;

  always_comb begin
    work_idle = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      logic [7:0] cmap_used;
      logic [7:0] total_used;
      cmap_used = 8'(lane_cmap_work[i]) + 8'(fill_added);
      total_used = 8'(lane_total_work[i]) + 8'(fill_added);
      if (cmap_used > 8'(CMAP_WORK_LIMIT) || total_used > 8'(TOTAL_WORK_LIMIT)) begin
        work_idle = 1'b0;
      end
      for (int a = 0; a < 8; a++) begin
        work_by_aniso[i][a] = cmap_used + 8'(expand_cycles(3'(a))) <= 8'(CMAP_WORK_LIMIT)
                           && total_used + 8'(expand_cycles(3'(a))) <= 8'(TOTAL_WORK_LIMIT);
      end
    end
  end

  logic ready_idle;
  logic ready_accept;
  logic work_accept;

  always_comb begin
    work_accept = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      work_accept = work_accept && work_by_aniso[i][incoming_aniso[i]];
    end
  end

  assign ready_idle = room_alone && work_idle && mshrs_ok_idle && &lane_credit_one;
  assign ready_accept = room_one && mshrs_ok_accept && &lane_credit_two
                     && (room_two || !incoming_two_lines) && !incoming_three_lines && work_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_ready <= 1'b0;
    end else begin
      quad_ready <= enable && !(|lane_hold) && !(|lane_grant_owed) && (accept ? ready_accept : ready_idle);
    end
  end

endmodule
