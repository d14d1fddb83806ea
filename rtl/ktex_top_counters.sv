// Event counters of the core domain, 32 bits, wrapping
module ktex_top_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        evt_quad,
  input  logic [2:0]  evt_miss,
  input  logic        evt_fill,
  input  logic [3:0]  evt_replay,
  input  logic [3:0]  evt_confirm,
  output logic [31:0] quads,
  output logic [31:0] misses,
  output logic [31:0] fills,
  output logic [31:0] replays,
  output logic [31:0] confirms,
  output logic        settled
);

  logic quad_q;
  logic [2:0] miss_q;
  logic fill_q;
  logic [3:0] replay_q;
  logic [3:0] confirm_q;
  logic [2:0] replay_count;
  logic [2:0] confirm_count;
  logic [4:0] carry_pending;

  // events registered once, because they come across the partition boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_q <= 1'b0;
      miss_q <= 3'd0;
      fill_q <= 1'b0;
      replay_q <= 4'd0;
      confirm_q <= 4'd0;
    end else begin
      quad_q <= evt_quad;
      miss_q <= evt_miss;
      fill_q <= evt_fill;
      replay_q <= evt_replay;
      confirm_q <= evt_confirm;
    end
  end

  assign replay_count = 3'(replay_q[0]) + 3'(replay_q[1]) + 3'(replay_q[2]) + 3'(replay_q[3]);
  assign confirm_count = 3'(confirm_q[0]) + 3'(confirm_q[1]) + 3'(confirm_q[2]) + 3'(confirm_q[3]);

  ktex_top_event_counter u_quads (
    .clk           (clk),
    .rst_n         (rst_n),
    .increment     (3'(quad_q)),
    .value         (quads),
    .carry_pending (carry_pending[0])
  );

  ktex_top_event_counter u_misses (
    .clk           (clk),
    .rst_n         (rst_n),
    .increment     (miss_q),
    .value         (misses),
    .carry_pending (carry_pending[1])
  );

  ktex_top_event_counter u_fills (
    .clk           (clk),
    .rst_n         (rst_n),
    .increment     (3'(fill_q)),
    .value         (fills),
    .carry_pending (carry_pending[2])
  );

  ktex_top_event_counter u_replays (
    .clk           (clk),
    .rst_n         (rst_n),
    .increment     (replay_count),
    .value         (replays),
    .carry_pending (carry_pending[3])
  );

  ktex_top_event_counter u_confirms (
    .clk           (clk),
    .rst_n         (rst_n),
    .increment     (confirm_count),
    .value         (confirms),
    .carry_pending (carry_pending[4])
  );

  // the values are whole only when no carry is on its way to a high half
  assign settled = ~|carry_pending;

endmodule
