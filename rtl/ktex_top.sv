// Kariba-TEX top level.
// The clamp-map partition and the four lanes run on clk_core, the register
// file on clk_fab and the sensor interface on clk_sns. Configuration, event
// counts and sensor readings cross between the three through four-phase
// handshakes, and each domain has its own reset sequencing and port gating.
module ktex_top (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         clk_sns,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         rst_sns_n,

  input  logic         quad_valid,
  input  logic [511:0] quad_data,
  output logic         quad_ready,

  output logic         tap0_valid,
  output logic [191:0] tap0_data,
  input  logic         tap0_ready,
  output logic         tap1_valid,
  output logic [191:0] tap1_data,
  input  logic         tap1_ready,
  output logic         tap2_valid,
  output logic [191:0] tap2_data,
  input  logic         tap2_ready,
  output logic         tap3_valid,
  output logic [191:0] tap3_data,
  input  logic         tap3_ready,

  output logic         fill_req_valid,
  output logic [63:0]  fill_req_data,
  input  logic         fill_req_ready,
  input  logic         fill_rsp_valid,
  input  logic [63:0]  fill_rsp_data,
  output logic         fill_rsp_ready,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         pm_trip,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam int LANES = 4;
  localparam int CONFIG_BITS = 13;
  localparam int COPY_BITS = 161;
  localparam int SENSOR_CONFIG_BITS = 9;
  localparam int READING_BITS = 22;

  // resets
  logic core_rst_n;
  logic core_running;
  logic core_port_open;
  logic fab_rst_n;
  logic fab_port_open;
  logic sns_rst_n;
  logic sns_running;
  logic sns_port_open;

  ktex_top_reset u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .logic_rst_n (core_rst_n),
    .running     (core_running),
    .port_open   (core_port_open)
  );

  ktex_top_reset u_fab_reset (
    .clk         (clk_fab),
    .reset_in_n  (rst_fab_n),
    .scan_mode   (scan_mode),
    .logic_rst_n (fab_rst_n),
    .running     (),
    .port_open   (fab_port_open)
  );

  ktex_top_reset u_sns_reset (
    .clk         (clk_sns),
    .reset_in_n  (rst_sns_n),
    .scan_mode   (scan_mode),
    .logic_rst_n (sns_rst_n),
    .running     (sns_running),
    .port_open   (sns_port_open)
  );

  // core domain signals
  logic cmap_quad_valid;
  logic cmap_quad_ready;
  logic [LANES-1:0] pix_valid;
  logic [LANES-1:0] pix_ready;
  logic [87:0] pix_data [LANES];
  logic [LANES-1:0] rel_valid;
  logic [3:0] rel_mshr [LANES];
  logic [LANES-1:0] rel_credit;
  logic [LANES-1:0] rel_hold;
  logic [LANES-1:0] rel_expand;
  logic [LANES-1:0] rel_idle;
  logic [LANES-1:0] lane_tap_valid;
  logic [LANES-1:0] lane_tap_ready;
  logic [191:0] lane_tap_data [LANES];
  logic [LANES-1:0] evt_replay;
  logic [LANES-1:0] evt_confirm;
  logic evt_quad;
  logic [2:0] evt_miss;
  logic evt_fill;
  logic cmap_fill_req_valid;
  logic cmap_fill_req_ready;
  logic [63:0] cmap_fill_req_data;
  logic cmap_fill_rsp_valid;
  logic cmap_fill_rsp_ready;
  logic [63:0] cmap_fill_rsp_data;
  logic buffer_req_valid;
  logic buffer_rsp_valid;
  logic buffer_rsp_ready;
  logic [CONFIG_BITS-1:0] core_config;
  logic core_config_update;
  logic core_configured;
  logic cfg_invalidate;
  logic [31:0] quads;
  logic [31:0] misses;
  logic [31:0] fills;
  logic [31:0] replays;
  logic [31:0] confirms;
  logic counters_settled;

  // quad link
  assign cmap_quad_valid = quad_valid & core_port_open;
  assign quad_ready = cmap_quad_ready & core_port_open;

  // clamp-map partition
  ktex_cmap u_cmap (
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .quad_valid        (cmap_quad_valid),
    .quad_ready        (cmap_quad_ready),
    .quad_data         (quad_data),
    .lane0_pix_valid   (pix_valid[0]),
    .lane0_pix_ready   (pix_ready[0]),
    .lane0_pix_data    (pix_data[0]),
    .lane0_rel_valid   (rel_valid[0]),
    .lane0_rel_mshr    (rel_mshr[0]),
    .lane0_rel_credit  (rel_credit[0]),
    .lane0_rel_hold    (rel_hold[0]),
    .lane0_rel_expand  (rel_expand[0]),
    .lane0_rel_idle    (rel_idle[0]),
    .lane1_pix_valid   (pix_valid[1]),
    .lane1_pix_ready   (pix_ready[1]),
    .lane1_pix_data    (pix_data[1]),
    .lane1_rel_valid   (rel_valid[1]),
    .lane1_rel_mshr    (rel_mshr[1]),
    .lane1_rel_credit  (rel_credit[1]),
    .lane1_rel_hold    (rel_hold[1]),
    .lane1_rel_expand  (rel_expand[1]),
    .lane1_rel_idle    (rel_idle[1]),
    .lane2_pix_valid   (pix_valid[2]),
    .lane2_pix_ready   (pix_ready[2]),
    .lane2_pix_data    (pix_data[2]),
    .lane2_rel_valid   (rel_valid[2]),
    .lane2_rel_mshr    (rel_mshr[2]),
    .lane2_rel_credit  (rel_credit[2]),
    .lane2_rel_hold    (rel_hold[2]),
    .lane2_rel_expand  (rel_expand[2]),
    .lane2_rel_idle    (rel_idle[2]),
    .lane3_pix_valid   (pix_valid[3]),
    .lane3_pix_ready   (pix_ready[3]),
    .lane3_pix_data    (pix_data[3]),
    .lane3_rel_valid   (rel_valid[3]),
    .lane3_rel_mshr    (rel_mshr[3]),
    .lane3_rel_credit  (rel_credit[3]),
    .lane3_rel_hold    (rel_hold[3]),
    .lane3_rel_expand  (rel_expand[3]),
    .lane3_rel_idle    (rel_idle[3]),
    .fill_req_valid    (cmap_fill_req_valid),
    .fill_req_ready    (cmap_fill_req_ready),
    .fill_req_data     (cmap_fill_req_data),
    .fill_rsp_valid    (cmap_fill_rsp_valid),
    .fill_rsp_ready    (cmap_fill_rsp_ready),
    .fill_rsp_data     (cmap_fill_rsp_data),
    .cfg_enable        (core_configured),
    .cfg_invalidate    (cfg_invalidate),
    .evt_quad          (evt_quad),
    .evt_miss          (evt_miss),
    .evt_fill          (evt_fill),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  // lanes
  ktex_lane u_lane0 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .pix_valid     (pix_valid[0]),
    .pix_ready     (pix_ready[0]),
    .pix_data      (pix_data[0]),
    .rel_valid     (rel_valid[0]),
    .rel_mshr      (rel_mshr[0]),
    .rel_credit    (rel_credit[0]),
    .rel_hold      (rel_hold[0]),
    .rel_expand    (rel_expand[0]),
    .rel_idle      (rel_idle[0]),
    .tap_valid     (lane_tap_valid[0]),
    .tap_ready     (lane_tap_ready[0]),
    .tap_data      (lane_tap_data[0]),
    .cfg_clamp_en  (core_config[0]),
    .cfg_max_aniso (core_config[3:1]),
    .cfg_lod_bias  (core_config[11:4]),
    .evt_replay    (evt_replay[0]),
    .evt_confirm   (evt_confirm[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  ktex_lane u_lane1 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .pix_valid     (pix_valid[1]),
    .pix_ready     (pix_ready[1]),
    .pix_data      (pix_data[1]),
    .rel_valid     (rel_valid[1]),
    .rel_mshr      (rel_mshr[1]),
    .rel_credit    (rel_credit[1]),
    .rel_hold      (rel_hold[1]),
    .rel_expand    (rel_expand[1]),
    .rel_idle      (rel_idle[1]),
    .tap_valid     (lane_tap_valid[1]),
    .tap_ready     (lane_tap_ready[1]),
    .tap_data      (lane_tap_data[1]),
    .cfg_clamp_en  (core_config[0]),
    .cfg_max_aniso (core_config[3:1]),
    .cfg_lod_bias  (core_config[11:4]),
    .evt_replay    (evt_replay[1]),
    .evt_confirm   (evt_confirm[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  ktex_lane u_lane2 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .pix_valid     (pix_valid[2]),
    .pix_ready     (pix_ready[2]),
    .pix_data      (pix_data[2]),
    .rel_valid     (rel_valid[2]),
    .rel_mshr      (rel_mshr[2]),
    .rel_credit    (rel_credit[2]),
    .rel_hold      (rel_hold[2]),
    .rel_expand    (rel_expand[2]),
    .rel_idle      (rel_idle[2]),
    .tap_valid     (lane_tap_valid[2]),
    .tap_ready     (lane_tap_ready[2]),
    .tap_data      (lane_tap_data[2]),
    .cfg_clamp_en  (core_config[0]),
    .cfg_max_aniso (core_config[3:1]),
    .cfg_lod_bias  (core_config[11:4]),
    .evt_replay    (evt_replay[2]),
    .evt_confirm   (evt_confirm[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  ktex_lane u_lane3 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .pix_valid     (pix_valid[3]),
    .pix_ready     (pix_ready[3]),
    .pix_data      (pix_data[3]),
    .rel_valid     (rel_valid[3]),
    .rel_mshr      (rel_mshr[3]),
    .rel_credit    (rel_credit[3]),
    .rel_hold      (rel_hold[3]),
    .rel_expand    (rel_expand[3]),
    .rel_idle      (rel_idle[3]),
    .tap_valid     (lane_tap_valid[3]),
    .tap_ready     (lane_tap_ready[3]),
    .tap_data      (lane_tap_data[3]),
    .cfg_clamp_en  (core_config[0]),
    .cfg_max_aniso (core_config[3:1]),
    .cfg_lod_bias  (core_config[11:4]),
    .evt_replay    (evt_replay[3]),
    .evt_confirm   (evt_confirm[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // tap ports
  assign tap0_valid = lane_tap_valid[0] & core_port_open;
  assign tap1_valid = lane_tap_valid[1] & core_port_open;
  assign tap2_valid = lane_tap_valid[2] & core_port_open;
  assign tap3_valid = lane_tap_valid[3] & core_port_open;
  assign lane_tap_ready[0] = tap0_ready & core_port_open;
  assign lane_tap_ready[1] = tap1_ready & core_port_open;
  assign lane_tap_ready[2] = tap2_ready & core_port_open;
  assign lane_tap_ready[3] = tap3_ready & core_port_open;
  assign tap0_data = lane_tap_data[0];
  assign tap1_data = lane_tap_data[1];
  assign tap2_data = lane_tap_data[2];
  assign tap3_data = lane_tap_data[3];

  // fill ports
  ktex_top_fill_buffer #(
    .WIDTH (64)
  ) u_fill_req_buffer (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (cmap_fill_req_valid),
    .in_ready  (cmap_fill_req_ready),
    .in_data   (cmap_fill_req_data),
    .out_valid (buffer_req_valid),
    .out_ready (fill_req_ready & core_port_open),
    .out_data  (fill_req_data)
  );

  assign fill_req_valid = buffer_req_valid & core_port_open;

  ktex_top_fill_buffer #(
    .WIDTH (64)
  ) u_fill_rsp_buffer (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (buffer_rsp_valid),
    .in_ready  (buffer_rsp_ready),
    .in_data   (fill_rsp_data),
    .out_valid (cmap_fill_rsp_valid),
    .out_ready (cmap_fill_rsp_ready),
    .out_data  (cmap_fill_rsp_data)
  );

  assign buffer_rsp_valid = fill_rsp_valid & core_port_open;
  assign fill_rsp_ready = buffer_rsp_ready & core_port_open;

  // event counters
  ktex_top_counters u_counters (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .evt_quad    (evt_quad),
    .evt_miss    (evt_miss),
    .evt_fill    (evt_fill),
    .evt_replay  (evt_replay),
    .evt_confirm (evt_confirm),
    .quads       (quads),
    .misses      (misses),
    .fills       (fills),
    .replays     (replays),
    .confirms    (confirms),
    .settled     (counters_settled)
  );

  // configuration applied in the core
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_configured <= 1'b0;
    end else if (core_config_update) begin
      core_configured <= 1'b1;
    end
  end

  assign cfg_invalidate = core_config_update & core_config[12];

  // fabric domain
  logic core_running_fab;
  logic sns_running_fab;
  logic fab_core_send;
  logic [CONFIG_BITS-1:0] fab_core_config;
  logic fab_core_start;
  logic fab_core_done;
  logic [COPY_BITS-1:0] core_copy;
  logic fab_sensor_send;
  logic [SENSOR_CONFIG_BITS-1:0] fab_sensor_config;
  logic fab_sensor_start;
  logic [READING_BITS-1:0] fab_reading;
  logic fab_reading_update;

  ktex_sync u_core_running_sync (
    .clk   (clk_fab),
    .rst_n (fab_rst_n),
    .d     (core_running),
    .q     (core_running_fab)
  );

  ktex_sync u_sns_running_sync (
    .clk   (clk_fab),
    .rst_n (fab_rst_n),
    .d     (sns_running),
    .q     (sns_running_fab)
  );

  ktex_top_regs u_regs (
    .clk             (clk_fab),
    .rst_n           (fab_rst_n),
    .port_open       (fab_port_open),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .pm_trip         (pm_trip),
    .core_running    (core_running_fab),
    .core_configured (core_copy[160]),
    .quads           (core_copy[31:0]),
    .misses          (core_copy[63:32]),
    .fills           (core_copy[95:64]),
    .replays         (core_copy[127:96]),
    .confirms        (core_copy[159:128]),
    .core_send       (fab_core_send),
    .core_config     (fab_core_config),
    .core_start      (fab_core_start),
    .core_done       (fab_core_done),
    .sensor_running  (sns_running_fab),
    .sensor_send     (fab_sensor_send),
    .sensor_config   (fab_sensor_config),
    .sensor_start    (fab_sensor_start),
    .sensor_reading  (fab_reading),
    .sensor_update   (fab_reading_update)
  );

  // crossings
  ktex_top_handshake #(
    .WIDTH       (CONFIG_BITS),
    .RESET_VALUE ({1'b0, 8'h00, 3'd4, 1'b1})
  ) u_config_crossing (
    .source_clk   (clk_fab),
    .source_rst_n (fab_rst_n),
    .source_send  (fab_core_send),
    .source_data  (fab_core_config),
    .source_start (fab_core_start),
    .source_done  (fab_core_done),
    .dest_clk     (clk_core),
    .dest_rst_n   (core_rst_n),
    .dest_clear   (1'b0),
    .dest_data    (core_config),
    .dest_update  (core_config_update)
  );

  ktex_top_handshake #(
    .WIDTH       (COPY_BITS),
    .RESET_VALUE ('0)
  ) u_counter_crossing (
    .source_clk   (clk_core),
    .source_rst_n (core_rst_n),
    .source_send  (counters_settled),
    .source_data  ({core_configured, confirms, replays, fills, misses, quads}),
    .source_start (),
    .source_done  (),
    .dest_clk     (clk_fab),
    .dest_rst_n   (fab_rst_n),
    .dest_clear   (~core_running_fab),
    .dest_data    (core_copy),
    .dest_update  ()
  );

  // sensor domain
  logic [SENSOR_CONFIG_BITS-1:0] sns_config;
  logic sns_config_update;
  logic [READING_BITS-1:0] sns_reading;
  logic sensor_en;
  logic [5:0] sensor_trim;
  logic [11:0] sensor_temp;
  logic [7:0] sensor_droop;
  logic sensor_strobe;

  ktex_top_handshake #(
    .WIDTH       (SENSOR_CONFIG_BITS),
    .RESET_VALUE ({1'b0, 1'b0, 1'b0, 6'h20})
  ) u_sensor_config_crossing (
    .source_clk   (clk_fab),
    .source_rst_n (fab_rst_n),
    .source_send  (fab_sensor_send),
    .source_data  (fab_sensor_config),
    .source_start (fab_sensor_start),
    .source_done  (),
    .dest_clk     (clk_sns),
    .dest_rst_n   (sns_rst_n),
    .dest_clear   (1'b0),
    .dest_data    (sns_config),
    .dest_update  (sns_config_update)
  );

  ktex_top_handshake #(
    .WIDTH       (READING_BITS),
    .RESET_VALUE ('0)
  ) u_reading_crossing (
    .source_clk   (clk_sns),
    .source_rst_n (sns_rst_n),
    .source_send  (1'b1),
    .source_data  (sns_reading),
    .source_start (),
    .source_done  (),
    .dest_clk     (clk_fab),
    .dest_rst_n   (fab_rst_n),
    .dest_clear   (~sns_running_fab),
    .dest_data    (fab_reading),
    .dest_update  (fab_reading_update)
  );

  ktex_top_sensor_if u_sensor_if (
    .clk           (clk_sns),
    .rst_n         (sns_rst_n),
    .port_open     (sns_port_open),
    .config_word   (sns_config),
    .config_update (sns_config_update),
    .sensor_en     (sensor_en),
    .sensor_trim   (sensor_trim),
    .sensor_temp   (sensor_temp),
    .sensor_droop  (sensor_droop),
    .sensor_strobe (sensor_strobe),
    .reading       (sns_reading)
  );

  tdsensor u_sensor (
    .clk    (clk_sns),
    .en     (sensor_en),
    .trim   (sensor_trim),
    .temp   (sensor_temp),
    .droop  (sensor_droop),
    .strobe (sensor_strobe)
  );

  // top chains are stitched in layout
  assign scan_out[23:20] = 4'd0;

endmodule
