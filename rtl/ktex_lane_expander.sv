// Footprint expansion along the anisotropy axis, registers 5 and 6.
// A loaded pixel sits in the probe register with its coordinates and an offset along (du, dv) that steps
// by PROBES probes a cycle, so its N probes take N / PROBES cycles (one for a confirm). Each cycle passes
// a group of probes, with their coordinates and probe weights tk, to the group register. The probe
// register is ready for the next pixel in the last cycle of the current one.
module ktex_lane_expander
  import ktex_pkg::*;
#(
  parameter int PROBES = 2
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    scan_en,
  input  logic                    stall,
  input  logic                    load,
  input  logic [1:0]              load_kind,
  input  logic [15:0]             load_u,
  input  logic [15:0]             load_v,
  input  logic [15:0]             load_du,
  input  logic [15:0]             load_dv,
  input  logic [7:0]              load_lod,
  input  logic [2:0]              load_probe_log,
  input  logic [16:0]             load_u_offset,
  input  logic [16:0]             load_v_offset,
  input  logic                    load_tri,
  input  logic [7:0]              load_minlod,
  output logic                    ready,
  output logic                    expanding_pixel,
  output logic                    busy_pixel,
  output logic                    busy_resolution,
  output logic                    group_valid,
  output logic [1:0]              group_kind,
  output logic                    group_last,
  output logic [7:0]              group_lod,
  output logic                    group_tri,
  output logic [7:0]              group_minlod,
  output logic [2:0]              group_probe_log,
  output logic [PROBES-1:0]       probe_valid,
  output logic [PROBES-1:0][15:0] probe_u,
  output logic [PROBES-1:0][15:0] probe_v,
  output logic [PROBES-1:0][3:0]  probe_weight
);

  localparam int PROBE_SHIFT = PROBES == 2 ? 1 : 0;

  logic load_single;

  assign load_single = load_kind == KIND_CONFIRM || load_probe_log <= 3'(PROBE_SHIFT);

  // probe register control
  logic       busy;
  logic       last;
  logic [3:0] pass;
  logic       advance;
  logic [2:0] probe_log;
  logic [4:0] probe_count;
  logic [4:0] pass_count;
  logic       next_last;

  assign advance = busy && !stall;
  assign probe_count = 5'd1 << probe_log;
  assign pass_count = probe_count >> PROBE_SHIFT;
  assign next_last = {1'b0, pass} + 5'd2 == pass_count;

  // ready is kept as a register of its own because it reaches pix_ready
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      last <= 1'b0;
      ready <= 1'b1;
      pass <= '0;
    end else if (load) begin
      busy <= 1'b1;
      last <= load_single;
      ready <= load_single;
      pass <= '0;
    end else if (advance) begin
      busy <= !last;
      last <= next_last;
      ready <= last || next_last;
      pass <= pass + 1'b1;
    end
  end

  // Offsets are kept doubled, as (2k + 1 - N) * du mod 2^17 for the first probe k of the pass, so that
  // the group stage gets u + ((2k + 1 - N) * du >>> 1) from one sum with 2u.
  logic        probe_clk;
  logic [1:0]  kind;
  logic [15:0] u;
  logic [15:0] v;
  logic [15:0] du;
  logic [15:0] dv;
  logic [16:0] u_offset;
  logic [16:0] v_offset;
  logic [7:0]  lod;
  logic        trilinear;
  logic [7:0]  minlod;

  assign expanding_pixel = advance && (kind == KIND_FINAL || kind == KIND_PROVISIONAL);
  assign busy_pixel = busy && (kind == KIND_FINAL || kind == KIND_PROVISIONAL);
  assign busy_resolution = busy && (kind == KIND_REPLAY || kind == KIND_CONFIRM);

  ktex_clock_gate u_probe_gate (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (load || advance),
    .scan_en   (scan_en),
    .gated_clk (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    if (load) begin
      kind <= load_kind;
      u <= load_u;
      v <= load_v;
      du <= load_du;
      dv <= load_dv;
      u_offset <= load_u_offset;
      v_offset <= load_v_offset;
      lod <= load_lod;
      trilinear <= load_tri;
      minlod <= load_minlod;
      probe_log <= load_probe_log;
    end else begin
      u_offset <= u_offset + 17'(2 * PROBES) * {du[15], du};
      v_offset <= v_offset + 17'(2 * PROBES) * {dv[15], dv};
    end
  end

  // group of probes
  logic [PROBES-1:0]       next_valid;
  logic [PROBES-1:0][15:0] next_u;
  logic [PROBES-1:0][15:0] next_v;
  logic [PROBES-1:0][3:0]  next_weight;

  // Probe k has weight tk = N - |2k + 1 - N|, a 4-bit value that the tap stage scales by N.
  always_comb begin
    for (int i = 0; i < PROBES; i++) begin
      logic [4:0] index;
      logic [5:0] twice;
      logic [5:0] distance;

      index = 5'(pass) * 5'(PROBES) + 5'(i);
      twice = {index, 1'b1};
      distance = twice >= 6'(probe_count) ? twice - 6'(probe_count) : 6'(probe_count) - twice;
      next_valid[i] = index < probe_count;
      next_weight[i] = 4'(6'(probe_count) - distance);
      next_u[i] = 16'(({u, 1'b0} + u_offset + 17'(2 * i) * {du[15], du}) >> 1);
      next_v[i] = 16'(({v, 1'b0} + v_offset + 17'(2 * i) * {dv[15], dv}) >> 1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      group_valid <= 1'b0;
    end else if (!stall) begin
      group_valid <= busy;
    end
  end

  logic group_clk;

  ktex_clock_gate u_group_gate (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_kind <= kind;
    group_last <= last;
    group_lod <= lod;
    group_tri <= trilinear;
    group_minlod <= minlod;
    group_probe_log <= probe_log;
    probe_valid <= next_valid;
    probe_u <= next_u;
    probe_v <= next_v;
    probe_weight <= next_weight;
  end

endmodule
