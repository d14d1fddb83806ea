// Probe count and doubled first-probe offsets of a pixel along its anisotropy axis
module ktex_lane_axis (
  input  logic [15:0] du,
  input  logic [15:0] dv,
  input  logic [2:0]  aniso,
  input  logic [2:0]  max_aniso,
  output logic [2:0]  probe_log,
  output logic [16:0] u_offset,
  output logic [16:0] v_offset
);

  logic [2:0]  aniso_capped;
  logic [16:0] du_wide;
  logic [16:0] dv_wide;

  assign aniso_capped = aniso < max_aniso ? aniso : max_aniso;
  assign probe_log = aniso_capped > 3'd4 ? 3'd4 : aniso_capped;

  // (1 - N) * du, modulo 2^17
  assign du_wide = {du[15], du};
  assign dv_wide = {dv[15], dv};
  assign u_offset = du_wide - (du_wide << probe_log);
  assign v_offset = dv_wide - (dv_wide << probe_log);

endmodule
