// Tap register 8: per-level tap coordinates, raw weights and their partial sum
module ktex_lane_tap
  import ktex_pkg::*;
#(
  parameter int PROBES = 2
) (
  input  logic                                 clk_core,
  input  logic                                 rst_core_n,
  input  logic                                 scan_en,
  input  logic                                 stall,
  input  logic                                 level_valid,
  input  logic [1:0]                           level_kind,
  input  logic                                 level_last,
  input  logic                                 level_trilinear,
  input  logic [3:0]                           level_base,
  input  logic [4:0]                           level_weight0,
  input  logic [3:0]                           level_weight1,
  input  logic [2:0]                           level_probe_log,
  input  logic [PROBES-1:0]                    level_probe_valid,
  input  logic [PROBES-1:0][15:0]              level_probe_u,
  input  logic [PROBES-1:0][15:0]              level_probe_v,
  input  logic [PROBES-1:0][3:0]               level_probe_weight,
  output logic                                 slots_valid,
  output logic [1:0]                           slots_kind,
  output logic                                 slots_last,
  output logic [9:0]                           slots_partial_sum,
  output logic [9:0]                           slots_partial_carry,
  output logic [2*PROBES-1:0][TAP_BITS-1:0]    slots_word
);

  localparam int SLOTS = 2 * PROBES;

  logic                           confirm;
  logic [SLOTS-1:0]               valid;
  logic [SLOTS-1:0]               last_tap;
  logic [SLOTS-1:0][9:0]          weight;
  logic [SLOTS-1:0][TAP_BITS-1:0] word;
  logic [SLOTS-1:0][9:0]          counted;
  logic [9:0]                     partial_sum;
  logic [9:0]                     partial_carry;

  assign confirm = level_kind == KIND_CONFIRM;

  // Slots take L0 and L1 of each probe when trilinear, else L0 of one probe each.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      int          probe;
      logic        upper;
      logic [3:0]  level;
      logic [14:0] u_texel;
      logic [14:0] v_texel;
      logic [4:0]  level_weight;
      logic [8:0]  product;

      if (level_trilinear) begin
        probe = s / 2;
        upper = s % 2 == 1;
        valid[s] = level_probe_valid[s / 2];
      end else begin
        probe = s < PROBES ? s : 0;
        upper = 1'b0;
        valid[s] = s < PROBES && level_probe_valid[s < PROBES ? s : 0];
      end

      // coordinates at the tap's level, half a texel back
      level = level_base + 4'(upper);
      u_texel = 15'((level_probe_u[probe] >> level) - 16'd8);
      v_texel = 15'((level_probe_v[probe] >> level) - 16'd8);

      // The weights are small multiples of powers of two, so wa * wt shrinks to tk times the 5-bit
      // trilinear factor, shifted by the probe count.
      level_weight = upper ? {1'b0, level_weight1} : level_weight0;
      product = 9'(level_probe_weight[probe] * level_weight);
      case (level_probe_log)
        3'd0: weight[s] = 10'(product) << 5;
        3'd1: weight[s] = 10'(product) << 4;
        3'd2: weight[s] = 10'(product) << 2;
        3'd3: weight[s] = 10'(product);
        default: weight[s] = 10'(product >> 2);
      endcase

      word[s] = '0;
      word[s][TAP_WEIGHT_LSB +: 10] = weight[s];
      word[s][TAP_VFRAC_LSB +: 4] = v_texel[3:0];
      word[s][TAP_UFRAC_LSB +: 4] = u_texel[3:0];
      word[s][TAP_VINT_LSB +: 11] = v_texel[14:4];
      word[s][TAP_UINT_LSB +: 11] = u_texel[14:4];
      word[s][TAP_LEVEL_LSB +: 4] = level;
      word[s][TAP_KIND_LSB +: 2] = level_kind;
      word[s][TAP_VALID_BIT] = 1'b1;
    end

    // last tap of the issue
    last_tap = valid & ~(valid >> 1) & {SLOTS{level_last}};
    for (int s = 0; s < SLOTS; s++) begin
      word[s][TAP_LAST_BIT] = last_tap[s];
      if (!valid[s]) begin
        word[s] = '0;
      end
    end

    // A confirm is a bare slot 0.
    if (confirm) begin
      word = '0;
      word[0][TAP_LAST_BIT] = 1'b1;
      word[0][TAP_KIND_LSB +: 2] = KIND_CONFIRM;
      word[0][TAP_VALID_BIT] = 1'b1;
    end
  end

  // Every weight but the issue's last is counted, in carry-save form.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      counted[s] = valid[s] && !last_tap[s] && !confirm ? weight[s] : 10'd0;
    end
  end

  always_comb begin
    partial_sum = counted[0];
    partial_carry = '0;
    for (int s = 1; s < SLOTS; s++) begin
      logic [9:0] sum_bits;
      logic [8:0] carry_bits;

      sum_bits = partial_sum ^ partial_carry ^ counted[s];
      carry_bits = (partial_sum[8:0] & partial_carry[8:0])
                 | (partial_sum[8:0] & counted[s][8:0])
                 | (partial_carry[8:0] & counted[s][8:0]);
      partial_sum = sum_bits;
      partial_carry = {carry_bits, 1'b0};
    end
  end

  // register 8
  logic slots_clk;
  logic advance;

  assign advance = level_valid && !stall;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      slots_valid <= 1'b0;
    end else if (!stall) begin
      slots_valid <= level_valid;
    end
  end

  ktex_clock_gate u_gate (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (slots_clk)
  );

  always_ff @(posedge slots_clk) begin
    slots_kind <= level_kind;
    slots_last <= level_last;
    slots_partial_sum <= partial_sum;
    slots_partial_carry <= partial_carry;
    slots_word <= word;
  end

endmodule
