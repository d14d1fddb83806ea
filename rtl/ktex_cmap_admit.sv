// Quad admission and the registered quad_ready
//
// quad_ready is decided one cycle ahead, so every check counts the quad that
// may be captured at the coming edge as well. A quad is offered a slot only
// when it will start decode within one cycle, when MSHRs and one replay credit
// per lane are free for it, and when no lane has more queued work than lets
// its hits meet the latency bound. Of the incoming quad only two flags are
// seen, and a quad with either one is not followed at the next edge, so it is
// counted from registers before the next slot is offered. Holding lanes stop
// admission until their GRANT has been sent and their hold has fallen.
module ktex_cmap_admit
  import ktex_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      enable,

  input  logic                                      accept,
  input  logic                                      incoming_two_lines,
  input  logic                                      incoming_wide,
  input  logic [2:0]                                backlog_within,
  input  logic                                      steal_risk,
  input  logic                                      fill_added,
  input  logic                                      mshrs_ok_idle,
  input  logic                                      mshrs_ok_accept,

  input  logic [QUAD_BITS/PIXEL_BITS-1:0]           lane_hold,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0]           lane_grant_owed,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0]           lane_credit_one,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0]           lane_credit_two,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0][5:0]      lane_cmap_base,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0][6:0]      lane_total_base,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0][3:0]      lane_captured_cost,

  output logic                                      quad_ready
);

  localparam int LANES = QUAD_BITS / PIXEL_BITS;

  // Limits for the 15-cycle hit bound. Decode of a new quad may start at most
  // one cycle late, and its own lookups and a forced fill write add at most 4,
  // so its pixels can enter the expander 9 cycles after capture. The work
  // ahead of them must end by then too. That bounds all of it
  // (TOTAL_WORK_LIMIT) and the part still in the cmap, which can reach the
  // expander as late as cycle 4 (CMAP_WORK_LIMIT).
  // A lane whose tap port reopens at the capture edge starts its expander one
  // edge later, and its reports reach us too late to see that, so the total
  // keeps one cycle in reserve for every lane.
  localparam int DECODE_LIMIT = 2;
  localparam int CMAP_WORK_LIMIT = 5;
  localparam int TOTAL_WORK_LIMIT = 8;

  // Every check below is formed twice from registers, for a quad captured at
  // the coming edge and for none, and accept and the incoming quad's two
  // flags select between them last. They arrive late from the quad pins.

  // Decode start
  // backlog_within[n] says that the decode work left after this cycle,
  // without the incoming quad, is at most n cycles. A quad captured at the
  // edge after next then waits at most one cycle, or none when a forced fill
  // write may steal one.
  logic room_alone;
  logic room_one;

  assign room_alone = steal_risk ? backlog_within[DECODE_LIMIT-1] : backlog_within[DECODE_LIMIT];
  assign room_one = steal_risk ? backlog_within[DECODE_LIMIT-2] : backlog_within[DECODE_LIMIT-1];

  // Lane work
  // room is what a lane can still take under both limits, from registers.
  // The cost of the quad captured at the last edge is compared with it last.
  // An incoming quad without the wide flag costs one expander cycle a lane.
  logic work_idle;
  logic work_accept;

  always_comb begin
    work_idle = 1'b1;
    work_accept = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      logic signed [8:0] cmap_room;
      logic signed [8:0] total_room;
      logic signed [8:0] room;
      cmap_room = 9'(CMAP_WORK_LIMIT) - 9'(lane_cmap_base[i]) - 9'(fill_added);
      total_room = 9'(TOTAL_WORK_LIMIT) - 9'(lane_total_base[i]) - 9'(fill_added);
      room = (cmap_room < total_room) ? cmap_room : total_room;
      if (room < $signed(9'(lane_captured_cost[i]))) begin
        work_idle = 1'b0;
      end
      if (room < $signed(9'(lane_captured_cost[i]) + 9'sd1)) begin
        work_accept = 1'b0;
      end
    end
  end

  // The flags of the incoming quad come last.
  logic allowed;
  logic ready_idle;
  logic ready_plain;

  assign allowed = enable && !(|lane_hold) && !(|lane_grant_owed);
  assign ready_idle = allowed && room_alone && work_idle && mshrs_ok_idle && &lane_credit_one;
  assign ready_plain = allowed && room_one && mshrs_ok_accept && &lane_credit_two && work_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_ready <= 1'b0;
    end else if (accept) begin
      quad_ready <= ready_plain && !incoming_two_lines && !incoming_wide;
    end else begin
      quad_ready <= ready_idle;
    end
  end

endmodule
