// Decoder and clamp-map cache partition
//
// Quads go from the pins straight into a skid and are decoded into at most
// one lookup per bank a cycle (register 1). Each bank reads its tag and data
// SRAMs (register 2), and in the next cycle the hit, the min-LOD word and the
// MSHR outcome are formed and written toward the lanes (register 3). Misses take MSHRs whose
// fill requests and responses run in allocation order, and a written fill is
// sent to every lane as a FILL behind the pixels that looked it up before.
// Quads are admitted only with MSHRs, replay credits and lane capacity
// reserved, so nothing after decode ever waits.
module ktex_cmap
  import ktex_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,

  input  logic                        quad_valid,
  output logic                        quad_ready,
  input  logic [QUAD_BITS-1:0]        quad_data,

  output logic                        lane0_pix_valid,
  input  logic                        lane0_pix_ready,
  output logic [PIX_MSG_BITS-1:0]     lane0_pix_data,
  input  logic                        lane0_rel_valid,
  input  logic [MSHR_BITS-1:0]        lane0_rel_mshr,
  input  logic                        lane0_rel_credit,
  input  logic                        lane0_rel_hold,
  input  logic                        lane0_rel_expand,
  input  logic                        lane0_rel_idle,

  output logic                        lane1_pix_valid,
  input  logic                        lane1_pix_ready,
  output logic [PIX_MSG_BITS-1:0]     lane1_pix_data,
  input  logic                        lane1_rel_valid,
  input  logic [MSHR_BITS-1:0]        lane1_rel_mshr,
  input  logic                        lane1_rel_credit,
  input  logic                        lane1_rel_hold,
  input  logic                        lane1_rel_expand,
  input  logic                        lane1_rel_idle,

  output logic                        lane2_pix_valid,
  input  logic                        lane2_pix_ready,
  output logic [PIX_MSG_BITS-1:0]     lane2_pix_data,
  input  logic                        lane2_rel_valid,
  input  logic [MSHR_BITS-1:0]        lane2_rel_mshr,
  input  logic                        lane2_rel_credit,
  input  logic                        lane2_rel_hold,
  input  logic                        lane2_rel_expand,
  input  logic                        lane2_rel_idle,

  output logic                        lane3_pix_valid,
  input  logic                        lane3_pix_ready,
  output logic [PIX_MSG_BITS-1:0]     lane3_pix_data,
  input  logic                        lane3_rel_valid,
  input  logic [MSHR_BITS-1:0]        lane3_rel_mshr,
  input  logic                        lane3_rel_credit,
  input  logic                        lane3_rel_hold,
  input  logic                        lane3_rel_expand,
  input  logic                        lane3_rel_idle,

  output logic                        fill_req_valid,
  input  logic                        fill_req_ready,
  output logic [63:0]                 fill_req_data,
  input  logic                        fill_rsp_valid,
  output logic                        fill_rsp_ready,
  input  logic [63:0]                 fill_rsp_data,

  input  logic                        cfg_enable,
  input  logic                        cfg_invalidate,

  output logic                        evt_quad,
  output logic [2:0]                  evt_miss,
  output logic                        evt_fill,

  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out
);

  localparam int LANES = QUAD_BITS / PIXEL_BITS;
  localparam int FIELD_BITS = PX_TRI_BIT + 1;

  // Lane ports as arrays
  logic [LANES-1:0] pix_valid;
  logic [LANES-1:0] pix_ready;
  logic [LANES-1:0][PIX_MSG_BITS-1:0] pix_data;
  logic [LANES-1:0] rel_valid;
  logic [LANES-1:0][MSHR_BITS-1:0] rel_mshr;
  logic [LANES-1:0] rel_credit;
  logic [LANES-1:0] rel_hold;
  logic [LANES-1:0] rel_expand;
  logic [LANES-1:0] rel_idle;

  assign lane0_pix_valid = pix_valid[0];
  assign lane1_pix_valid = pix_valid[1];
  assign lane2_pix_valid = pix_valid[2];
  assign lane3_pix_valid = pix_valid[3];
  assign lane0_pix_data = pix_data[0];
  assign lane1_pix_data = pix_data[1];
  assign lane2_pix_data = pix_data[2];
  assign lane3_pix_data = pix_data[3];
  assign pix_ready = {lane3_pix_ready, lane2_pix_ready, lane1_pix_ready, lane0_pix_ready};
  assign rel_valid = {lane3_rel_valid, lane2_rel_valid, lane1_rel_valid, lane0_rel_valid};
  assign rel_mshr = {lane3_rel_mshr, lane2_rel_mshr, lane1_rel_mshr, lane0_rel_mshr};
  assign rel_credit = {lane3_rel_credit, lane2_rel_credit, lane1_rel_credit, lane0_rel_credit};
  assign rel_hold = {lane3_rel_hold, lane2_rel_hold, lane1_rel_hold, lane0_rel_hold};
  assign rel_expand = {lane3_rel_expand, lane2_rel_expand, lane1_rel_expand, lane0_rel_expand};
  assign rel_idle = {lane3_rel_idle, lane2_rel_idle, lane1_rel_idle, lane0_rel_idle};

  // Invalidate, and the same clear in reset
  // The 1,024 valid bits take their clear from this register rather than
  // from rst_core_n, to keep the reset's fanout off them.
  logic invalidate;

  always_ff @(posedge clk_core) begin
    invalidate <= !rst_core_n || cfg_invalidate;
  end

  // Input register, skid and decode
  logic accept;
  logic captured;
  logic incoming_two_lines;
  logic incoming_wide;
  logic [2:0] backlog_within;
  logic [2:0] merged_return;
  logic [3:0] quad_sequence;
  logic [LANES-1:0][2:0] captured_aniso;
  logic [BANKS-1:0] bank_needed;
  logic [BANKS-1:0] bank_stolen;
  logic write_forced;
  logic [BANKS-1:0] lookup_valid;
  logic [BANKS-1:0][LANES-1:0] lookup_leader;
  logic [LANES-1:0][LINE_ADDR_BITS-1:0] pixel_line;
  logic [LANES-1:0] pixel_valid;
  logic [LANES-1:0][FIELD_BITS-1:0] pixel_fields;
  logic [LANES-1:0][2:0] pixel_word;
  logic [LANES-1:0][1:0] pixel_bank;

  ktex_cmap_skid u_skid (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .scan_en              (scan_en),
    .quad_valid           (quad_valid),
    .quad_data            (quad_data),
    .quad_ready           (quad_ready),
    .accept               (accept),
    .incoming_two_lines   (incoming_two_lines),
    .incoming_wide        (incoming_wide),
    .backlog_within       (backlog_within),
    .merged_return        (merged_return),
    .quad_sequence        (quad_sequence),
    .captured_aniso       (captured_aniso),
    .bank_needed          (bank_needed),
    .bank_stolen          (bank_stolen),
    .write_forced         (write_forced),
    .lookup_valid         (lookup_valid),
    .lookup_leader        (lookup_leader),
    .pixel_line           (pixel_line),
    .pixel_valid          (pixel_valid),
    .pixel_fields         (pixel_fields),
    .pixel_word           (pixel_word),
    .pixel_bank           (pixel_bank)
  );

  // quad captured at the last edge
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      captured <= 1'b0;
    end else begin
      captured <= accept;
    end
  end

  // Banks
  logic [LANES-1:0][MSHRS-1:0] pixel_match;
  logic write_go;
  logic [BANKS-1:0] write_bank;
  logic [7:0] write_index;
  logic [TAG_BITS-1:0] write_tag;
  logic [63:0] write_data;
  logic [MSHR_BITS-1:0] write_mshr;
  logic fill_open;
  logic [BANKS-1:0] read_valid;
  logic [BANKS-1:0][LINE_ADDR_BITS-1:0] read_line;
  logic [BANKS-1:0][1:0] read_first;
  logic [BANKS-1:0][MSHRS-1:0] read_match;
  logic [BANKS-1:0] read_follows;
  logic [BANKS-1:0] read_hit;
  logic [BANKS-1:0][63:0] read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ktex_cmap_bank u_bank (
      .clk              (clk_core),
      .rst_n            (rst_core_n),
      .scan_en          (scan_en),
      .invalidate       (invalidate),
      .lookup_valid     (lookup_valid[b]),
      .lookup_leader    (lookup_leader[b]),
      .pixel_line       (pixel_line),
      .pixel_match      (pixel_match),
      .write_enable     (write_bank[b]),
      .write_sets_valid (fill_open),
      .write_index      (write_index),
      .write_tag        (write_tag),
      .write_data       (write_data),
      .read_valid       (read_valid[b]),
      .read_line        (read_line[b]),
      .read_first       (read_first[b]),
      .read_match       (read_match[b]),
      .read_follows     (read_follows[b]),
      .read_hit         (read_hit[b]),
      .read_data        (read_data[b])
    );
  end

  // MSHRs and fill requests
  logic [BANKS-1:0][MSHR_BITS-1:0] miss_mshr;
  logic [2:0] new_count;
  logic [LANES-1:0] release_valid;
  logic [LANES-1:0][MSHR_BITS-1:0] release_mshr;
  logic mshrs_ok_idle;
  logic mshrs_ok_accept;
  logic response_taken;
  logic [MSHR_BITS-1:0] response_mshr;
  logic [LINE_ADDR_BITS-1:0] response_line;
  logic response_expected;

  ktex_cmap_mshr u_mshr (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .invalidate        (invalidate),
    .read_valid        (read_valid),
    .read_line         (read_line),
    .read_first        (read_first),
    .read_match        (read_match),
    .read_follows      (read_follows),
    .read_hit          (read_hit),
    .miss_mshr         (miss_mshr),
    .new_count         (new_count),
    .pixel_line        (pixel_line),
    .pixel_match       (pixel_match),
    .fill_write        (write_go),
    .fill_mshr         (write_mshr),
    .fill_open         (fill_open),
    .release_valid     (release_valid),
    .release_mshr      (release_mshr),
    .captured          (captured),
    .merged_return     (merged_return),
    .mshrs_ok_idle     (mshrs_ok_idle),
    .mshrs_ok_accept   (mshrs_ok_accept),
    .fill_req_valid    (fill_req_valid),
    .fill_req_data     (fill_req_data),
    .fill_req_ready    (fill_req_ready),
    .response_taken    (response_taken),
    .response_mshr     (response_mshr),
    .response_line     (response_line),
    .response_expected (response_expected)
  );

  // Fill responses and the FILL queue
  logic steal_risk;
  logic [LANES-1:0] queue_advance;
  logic [LANES-1:0] queue_valid;
  logic [LANES-1:0][MSHR_BITS-1:0] queue_mshr;
  logic [LANES-1:0][63:0] queue_data;
  logic [LANES-1:0][3:0] queue_boundary;

  ktex_cmap_fill u_fill (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .fill_rsp_valid    (fill_rsp_valid),
    .fill_rsp_data     (fill_rsp_data),
    .fill_rsp_ready    (fill_rsp_ready),
    .response_mshr     (response_mshr),
    .response_line     (response_line),
    .response_expected (response_expected),
    .response_taken    (response_taken),
    .bank_needed       (bank_needed),
    .bank_stolen       (bank_stolen),
    .write_forced      (write_forced),
    .steal_risk        (steal_risk),
    .write_go          (write_go),
    .write_bank        (write_bank),
    .write_index       (write_index),
    .write_tag         (write_tag),
    .write_data        (write_data),
    .write_mshr        (write_mshr),
    .write_boundary    (quad_sequence + 4'(accept)),
    .queue_advance     (queue_advance),
    .queue_valid       (queue_valid),
    .queue_mshr        (queue_mshr),
    .queue_data        (queue_data),
    .queue_boundary    (queue_boundary)
  );

  // Lane channels
  logic [LANES-1:0][5:0] lane_cmap_base;
  logic [LANES-1:0][6:0] lane_total_base;
  logic [LANES-1:0][3:0] lane_captured_cost;
  logic [LANES-1:0] lane_credit_one;
  logic [LANES-1:0] lane_credit_two;
  logic [LANES-1:0] lane_hold;
  logic [LANES-1:0] lane_grant_owed;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    ktex_cmap_channel u_channel (
      .clk            (clk_core),
      .rst_n          (rst_core_n),
      .scan_en        (scan_en),
      .pixel_valid    (pixel_valid[i]),
      .pixel_fields   (pixel_fields[i]),
      .pixel_word     (pixel_word[i]),
      .pixel_bank     (pixel_bank[i]),
      .bank_hit       (read_hit),
      .bank_data      (read_data),
      .bank_mshr      (miss_mshr),
      .queue_valid    (queue_valid[i]),
      .queue_mshr     (queue_mshr[i]),
      .queue_data     (queue_data[i]),
      .queue_boundary (queue_boundary[i]),
      .queue_advance  (queue_advance[i]),
      .quad_sequence  (quad_sequence),
      .quad_ready     (quad_ready),
      .captured       (captured),
      .captured_aniso (captured_aniso[i]),
      .fill_added     (write_go),
      .cmap_base      (lane_cmap_base[i]),
      .total_base     (lane_total_base[i]),
      .captured_cost  (lane_captured_cost[i]),
      .credit_one     (lane_credit_one[i]),
      .credit_two     (lane_credit_two[i]),
      .hold           (lane_hold[i]),
      .grant_owed     (lane_grant_owed[i]),
      .pix_valid      (pix_valid[i]),
      .pix_data       (pix_data[i]),
      .pix_ready      (pix_ready[i]),
      .rel_valid      (rel_valid[i]),
      .rel_mshr       (rel_mshr[i]),
      .rel_credit     (rel_credit[i]),
      .rel_hold       (rel_hold[i]),
      .rel_expand     (rel_expand[i]),
      .rel_idle       (rel_idle[i]),
      .release_valid  (release_valid[i]),
      .release_mshr   (release_mshr[i])
    );
  end

  // Admission
  ktex_cmap_admit u_admit (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .enable               (cfg_enable),
    .accept               (accept),
    .incoming_two_lines   (incoming_two_lines),
    .incoming_wide        (incoming_wide),
    .backlog_within       (backlog_within),
    .steal_risk           (steal_risk),
    .fill_added           (write_go),
    .mshrs_ok_idle        (mshrs_ok_idle),
    .mshrs_ok_accept      (mshrs_ok_accept),
    .lane_hold            (lane_hold),
    .lane_grant_owed      (lane_grant_owed),
    .lane_credit_one      (lane_credit_one),
    .lane_credit_two      (lane_credit_two),
    .lane_cmap_base       (lane_cmap_base),
    .lane_total_base      (lane_total_base),
    .lane_captured_cost   (lane_captured_cost),
    .quad_ready           (quad_ready)
  );

  // Events
  assign evt_quad = captured;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      evt_miss <= '0;
      evt_fill <= 1'b0;
    end else begin
      evt_miss <= new_count;
      evt_fill <= write_go;
    end
  end

  // The chains are stitched in the layout, so scan_in and scan_mode have no
  // function in the RTL.
  assign scan_out = '0;

endmodule
