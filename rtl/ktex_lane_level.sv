// Level register 7: LOD bias, min-LOD clamp, level pair and trilinear weights
module ktex_lane_level
  import ktex_pkg::*;
#(
  parameter int PROBES = 2
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    scan_en,
  input  logic                    stall,
  input  logic                    clamp_en,
  input  logic [7:0]              lod_bias,
  input  logic                    group_valid,
  input  logic [1:0]              group_kind,
  input  logic                    group_last,
  input  logic [7:0]              group_lod,
  input  logic                    group_tri,
  input  logic [7:0]              group_minlod,
  input  logic [2:0]              group_probe_log,
  input  logic [PROBES-1:0]       group_probe_valid,
  input  logic [PROBES-1:0][15:0] group_probe_u,
  input  logic [PROBES-1:0][15:0] group_probe_v,
  input  logic [PROBES-1:0][3:0]  group_probe_weight,
  output logic                    level_valid,
  output logic [1:0]              level_kind,
  output logic                    level_last,
  output logic                    level_trilinear,
  output logic [3:0]              level_base,
  output logic [4:0]              level_weight0,
  output logic [3:0]              level_weight1,
  output logic [2:0]              level_probe_log,
  output logic [PROBES-1:0]       level_probe_valid,
  output logic [PROBES-1:0][15:0] level_probe_u,
  output logic [PROBES-1:0][15:0] level_probe_v,
  output logic [PROBES-1:0][3:0]  level_probe_weight
);

  // biased level
  logic [9:0] lod_sum;
  logic [7:0] lod_biased;

  assign lod_sum = {2'b00, group_lod} + {{2{lod_bias[7]}}, lod_bias};

  always_comb begin
    if (lod_sum[9]) begin
      lod_biased = 8'd0;
    end else if (lod_sum[8]) begin
      lod_biased = 8'd255;
    end else begin
      lod_biased = lod_sum[7:0];
    end
  end

  // We compare the min-LOD with the unsaturated sum, which gives the same answer as the saturated
  // level once a zero min-LOD is excluded, and keeps the compare beside the add.
  logic       clamp;
  logic [9:0] lod_excess;
  logic       raise;
  logic [7:0] lod_clamped;

  assign clamp = clamp_en && (group_kind == KIND_FINAL || group_kind == KIND_REPLAY);
  assign lod_excess = {2'b00, group_minlod} - {2'b00, group_lod} - {{2{lod_bias[7]}}, lod_bias};
  assign raise = clamp && !lod_excess[9] && lod_excess != 10'd0 && group_minlod != 8'd0;
  assign lod_clamped = raise ? group_minlod : lod_biased;

  // level pair
  logic [3:0] base;
  logic [3:0] fraction;
  logic       trilinear;

  assign base = lod_clamped[7:4];
  assign fraction = lod_clamped[3:0];
  assign trilinear = group_tri && fraction != 4'd0 && base != 4'd15;

  // register 7
  logic level_clk;
  logic advance;

  assign advance = group_valid && !stall;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      level_valid <= 1'b0;
    end else if (!stall) begin
      level_valid <= group_valid;
    end
  end

  ktex_clock_gate u_gate (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (level_clk)
  );

  always_ff @(posedge level_clk) begin
    level_kind <= group_kind;
    level_last <= group_last;
    level_trilinear <= trilinear;
    level_base <= base;
    level_weight0 <= trilinear ? 5'd16 - 5'(fraction) : 5'd16;
    level_weight1 <= fraction;
    level_probe_log <= group_probe_log;
    level_probe_valid <= group_probe_valid;
    level_probe_u <= group_probe_u;
    level_probe_v <= group_probe_v;
    level_probe_weight <= group_probe_weight;
  end

endmodule
