// Lane partition: expands one pixel at a time into clamped, reweighted taps.
// Messages from the cmap land in a one-entry input register, where FILL and GRANT are absorbed at once and
// a PIXEL waits for the expander. A missing pixel is issued as provisional and kept in the replay queue,
// and after a GRANT each resolved head is staged with its min-LOD and expanded again as a replay or a
// confirm. A full skid at the tap port stalls the whole pipeline.
module ktex_lane
  import ktex_pkg::*;
#(
  parameter int REWEIGHT_UNITS = 4
) (
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     pix_valid,
  output logic                     pix_ready,
  input  logic [PIX_MSG_BITS-1:0]  pix_data,
  output logic                     rel_valid,
  output logic [MSHR_BITS-1:0]     rel_mshr,
  output logic                     rel_credit,
  output logic                     rel_hold,
  output logic                     rel_expand,
  output logic                     rel_idle,
  output logic                     tap_valid,
  input  logic                     tap_ready,
  output logic [TAP_PORT_BITS-1:0] tap_data,
  input  logic                     cfg_clamp_en,
  input  logic [2:0]               cfg_max_aniso,
  input  logic [7:0]               cfg_lod_bias,
  output logic                     evt_replay,
  output logic                     evt_confirm,
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                     scan_mode,
  input  logic [3:0]               scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]               scan_out
);

  localparam int PROBES = REWEIGHT_UNITS / 2;
  localparam int SLOTS = REWEIGHT_UNITS;

  if (REWEIGHT_UNITS != 2 && REWEIGHT_UNITS != 4) begin : g_unsupported
    $error("ktex_lane: REWEIGHT_UNITS must be 2 or 4");
  end

  // Pixel fields in the order of message bits 77:2, so that a queue entry is a plain slice of the message.
  typedef struct packed {
    logic        trilinear;
    logic [2:0]  aniso;
    logic [7:0]  lod;
    logic [15:0] dv;
    logic [15:0] du;
    logic [15:0] v;
    logic [15:0] u;
  } pixel_t;

  // what the expander takes from a pixel besides its probe count
  typedef struct packed {
    logic        trilinear;
    logic [7:0]  lod;
    logic [15:0] dv;
    logic [15:0] du;
    logic [15:0] v;
    logic [15:0] u;
  } source_t;

  typedef struct packed {
    logic [2:0]           word;
    logic [MSHR_BITS-1:0] mshr;
    pixel_t               pixel;
  } entry_t;

  localparam int FIELD_BITS = MSG_TRI_BIT - MSG_U_LSB + 1;
  localparam int ENTRY_BITS = 3 + MSHR_BITS + FIELD_BITS;

  // chains are stitched in layout
  assign scan_out = '0;

  // configuration
  logic       clamp_en;
  logic [2:0] max_aniso;
  logic [7:0] lod_bias;

  always_ff @(posedge clk_core) begin
    clamp_en <= cfg_clamp_en;
    max_aniso <= cfg_max_aniso;
    lod_bias <= cfg_lod_bias;
  end

  // input register
  logic                    in_valid;
  logic [PIX_MSG_BITS-1:0] in_data;
  logic                    in_clk;
  logic [1:0]              in_kind;
  logic                    in_pixel;
  logic                    in_fill;
  logic                    in_grant;
  logic                    in_hit;
  pixel_t                  in_fields;
  entry_t                  in_entry;

  logic stall;
  logic expander_ready;
  logic expander_free;
  logic take_pixel;
  logic take_replay;
  logic push;

  assign in_kind = in_data[1:0];
  assign in_fill = in_valid && in_kind == MSG_FILL;
  assign in_grant = in_valid && in_kind == MSG_GRANT;
  assign in_hit = in_data[MSG_HIT_BIT];
  assign in_fields = in_data[MSG_TRI_BIT:MSG_U_LSB];
  assign in_entry.word = in_data[MSG_WORD_LSB +: 3];
  assign in_entry.mshr = in_data[MSG_MSHR_LSB +: MSHR_BITS];
  assign in_entry.pixel = in_fields;

  // Every message other than a waiting PIXEL leaves the register in its first cycle, so pix_ready
  // needs only three flip-flops: in_pixel, the expander's ready and the stall.
  assign expander_free = expander_ready && !stall;
  assign take_pixel = in_pixel && expander_free;
  assign pix_ready = !in_pixel || expander_free;
  assign push = take_pixel && !in_hit;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      in_valid <= 1'b0;
      in_pixel <= 1'b0;
    end else if (pix_ready) begin
      in_valid <= pix_valid;
      in_pixel <= pix_valid && pix_data[1:0] == MSG_PIXEL;
    end
  end

  ktex_clock_gate u_in_gate (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (pix_ready),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= pix_data;
  end

  // replay queue and fill table
  logic                  pop;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head_bits;
  entry_t                head;
  logic                  head_filled;
  logic [7:0]            head_minlod;
  logic                  queue_empty;

  assign head = head_bits;

  ktex_lane_replay_queue #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_replay_queue (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_entry (in_entry),
    .pop        (pop),
    .head_valid (head_valid),
    .head_entry (head_bits),
    .empty      (queue_empty)
  );

  ktex_lane_fill_table u_fill_table (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .fill            (in_fill),
    .fill_mshr       (in_data[MSG_FILL_MSHR_LSB +: MSHR_BITS]),
    .fill_line       (in_data[MSG_FILL_LINE_LSB +: 64]),
    .count_up        (push),
    .count_up_mshr   (in_entry.mshr),
    .count_down      (pop),
    .count_down_mshr (head.mshr),
    .head_mshr       (head.mshr),
    .head_word       (head.word),
    .head_filled     (head_filled),
    .head_minlod     (head_minlod),
    .rel_valid       (rel_valid),
    .rel_mshr        (rel_mshr)
  );

  // head resolution
  logic       head_resolved;
  logic [9:0] head_lod_sum;
  logic [7:0] head_lod_biased;
  logic       head_raise;

  assign head_resolved = head_valid && head_filled;
  assign head_lod_sum = {2'b00, head.pixel.lod} + {{2{lod_bias[7]}}, lod_bias};

  always_comb begin
    if (head_lod_sum[9]) begin
      head_lod_biased = 8'd0;
    end else if (head_lod_sum[8]) begin
      head_lod_biased = 8'd255;
    end else begin
      head_lod_biased = head_lod_sum[7:0];
    end
  end

  assign head_raise = clamp_en && head_minlod > head_lod_biased;

  // staged head
  logic        staged_valid;
  logic        staged_clk;
  source_t     staged_source;
  logic [7:0]  staged_minlod;
  logic        staged_raise;
  logic [2:0]  staged_probe_log;
  logic [16:0] staged_u_offset;
  logic [16:0] staged_v_offset;
  logic [2:0]  head_probe_log;
  logic [16:0] head_u_offset;
  logic [16:0] head_v_offset;

  ktex_lane_axis u_head_axis (
    .du        (head.pixel.du),
    .dv        (head.pixel.dv),
    .aniso     (head.pixel.aniso),
    .max_aniso (max_aniso),
    .probe_log (head_probe_log),
    .u_offset  (head_u_offset),
    .v_offset  (head_v_offset)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      staged_valid <= 1'b0;
    end else if (pop) begin
      staged_valid <= 1'b1;
    end else if (take_replay) begin
      staged_valid <= 1'b0;
    end
  end

  ktex_clock_gate u_staged_gate (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_source <= {head.pixel.trilinear, head.pixel.lod, head.pixel.dv, head.pixel.du, head.pixel.v, head.pixel.u};
    staged_minlod <= head_minlod;
    staged_raise <= head_raise;
    staged_probe_log <= head_probe_log;
    staged_u_offset <= head_u_offset;
    staged_v_offset <= head_v_offset;
  end

  // grant
  // The hold stays up until the last replay or confirm has left the expander, because the cmap's work
  // estimate counts only new pixels and admission reopens when the hold falls.
  logic granted;
  logic replays_done;
  logic busy_resolution;

  assign take_replay = !in_pixel && expander_free && staged_valid;
  assign replays_done = !staged_valid && !busy_resolution && (queue_empty || (head_valid && !head_filled));
  assign pop = granted && head_resolved && (!staged_valid || take_replay);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      granted <= 1'b0;
      rel_hold <= 1'b0;
    end else begin
      granted <= in_grant || (granted && !replays_done);
      if (granted) begin
        rel_hold <= !replays_done;
      end else begin
        rel_hold <= head_resolved;
      end
    end
  end

  // expander load
  logic        load;
  logic [1:0]  load_kind;
  source_t     load_source;
  logic [7:0]  load_minlod;
  logic [2:0]  load_probe_log;
  logic [16:0] load_u_offset;
  logic [16:0] load_v_offset;
  logic [2:0]  in_probe_log;
  logic [16:0] in_u_offset;
  logic [16:0] in_v_offset;
  logic        expanding_pixel;
  logic        busy_pixel;

  // Both sources get their own offsets, so that the choice between them comes after the arithmetic.
  ktex_lane_axis u_in_axis (
    .du        (in_fields.du),
    .dv        (in_fields.dv),
    .aniso     (in_fields.aniso),
    .max_aniso (max_aniso),
    .probe_log (in_probe_log),
    .u_offset  (in_u_offset),
    .v_offset  (in_v_offset)
  );

  assign load = take_pixel || take_replay;

  always_comb begin
    if (take_pixel) begin
      load_kind = in_hit ? KIND_FINAL : KIND_PROVISIONAL;
      load_source = {in_fields.trilinear, in_fields.lod, in_fields.dv, in_fields.du, in_fields.v, in_fields.u};
      load_minlod = in_data[MSG_MINLOD_LSB +: 8];
      load_probe_log = in_probe_log;
      load_u_offset = in_u_offset;
      load_v_offset = in_v_offset;
    end else begin
      load_kind = staged_raise ? KIND_REPLAY : KIND_CONFIRM;
      load_source = staged_source;
      load_minlod = staged_minlod;
      load_probe_log = staged_probe_log;
      load_u_offset = staged_u_offset;
      load_v_offset = staged_v_offset;
    end
  end

  // events
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rel_credit <= 1'b0;
      rel_expand <= 1'b0;
      rel_idle <= 1'b1;
      evt_replay <= 1'b0;
      evt_confirm <= 1'b0;
    end else begin
      rel_credit <= pop;
      rel_expand <= expanding_pixel;
      rel_idle <= !in_pixel && !busy_pixel;
      evt_replay <= take_replay && staged_raise;
      evt_confirm <= take_replay && !staged_raise;
    end
  end

  // expander, registers 5 and 6
  logic                    group_valid;
  logic [1:0]              group_kind;
  logic                    group_last;
  logic [7:0]              group_lod;
  logic                    group_tri;
  logic [7:0]              group_minlod;
  logic [2:0]              group_probe_log;
  logic [PROBES-1:0]       group_probe_valid;
  logic [PROBES-1:0][15:0] group_probe_u;
  logic [PROBES-1:0][15:0] group_probe_v;
  logic [PROBES-1:0][3:0]  group_probe_weight;

  ktex_lane_expander #(
    .PROBES (PROBES)
  ) u_expander (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .stall           (stall),
    .load            (load),
    .load_kind       (load_kind),
    .load_u          (load_source.u),
    .load_v          (load_source.v),
    .load_du         (load_source.du),
    .load_dv         (load_source.dv),
    .load_lod        (load_source.lod),
    .load_probe_log  (load_probe_log),
    .load_u_offset   (load_u_offset),
    .load_v_offset   (load_v_offset),
    .load_tri        (load_source.trilinear),
    .load_minlod     (load_minlod),
    .ready           (expander_ready),
    .expanding_pixel (expanding_pixel),
    .busy_pixel      (busy_pixel),
    .busy_resolution (busy_resolution),
    .group_valid     (group_valid),
    .group_kind      (group_kind),
    .group_last      (group_last),
    .group_lod       (group_lod),
    .group_tri       (group_tri),
    .group_minlod    (group_minlod),
    .group_probe_log (group_probe_log),
    .probe_valid     (group_probe_valid),
    .probe_u         (group_probe_u),
    .probe_v         (group_probe_v),
    .probe_weight    (group_probe_weight)
  );

  // levels, register 7
  logic                    level_valid;
  logic [1:0]              level_kind;
  logic                    level_last;
  logic                    level_trilinear;
  logic [3:0]              level_base;
  logic [4:0]              level_weight0;
  logic [3:0]              level_weight1;
  logic [2:0]              level_probe_log;
  logic [PROBES-1:0]       level_probe_valid;
  logic [PROBES-1:0][15:0] level_probe_u;
  logic [PROBES-1:0][15:0] level_probe_v;
  logic [PROBES-1:0][3:0]  level_probe_weight;

  ktex_lane_level #(
    .PROBES (PROBES)
  ) u_level (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .scan_en            (scan_en),
    .stall              (stall),
    .clamp_en           (clamp_en),
    .lod_bias           (lod_bias),
    .group_valid        (group_valid),
    .group_kind         (group_kind),
    .group_last         (group_last),
    .group_lod          (group_lod),
    .group_tri          (group_tri),
    .group_minlod       (group_minlod),
    .group_probe_log    (group_probe_log),
    .group_probe_valid  (group_probe_valid),
    .group_probe_u      (group_probe_u),
    .group_probe_v      (group_probe_v),
    .group_probe_weight (group_probe_weight),
    .level_valid        (level_valid),
    .level_kind         (level_kind),
    .level_last         (level_last),
    .level_trilinear    (level_trilinear),
    .level_base         (level_base),
    .level_weight0      (level_weight0),
    .level_weight1      (level_weight1),
    .level_probe_log    (level_probe_log),
    .level_probe_valid  (level_probe_valid),
    .level_probe_u      (level_probe_u),
    .level_probe_v      (level_probe_v),
    .level_probe_weight (level_probe_weight)
  );

  // taps, register 8
  logic                           slots_valid;
  logic [1:0]                     slots_kind;
  logic                           slots_last;
  logic [9:0]                     slots_partial_sum;
  logic [9:0]                     slots_partial_carry;
  logic [SLOTS-1:0][TAP_BITS-1:0] slots_word;

  ktex_lane_tap #(
    .PROBES (PROBES)
  ) u_tap (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .stall               (stall),
    .level_valid         (level_valid),
    .level_kind          (level_kind),
    .level_last          (level_last),
    .level_trilinear     (level_trilinear),
    .level_base          (level_base),
    .level_weight0       (level_weight0),
    .level_weight1       (level_weight1),
    .level_probe_log     (level_probe_log),
    .level_probe_valid   (level_probe_valid),
    .level_probe_u       (level_probe_u),
    .level_probe_v       (level_probe_v),
    .level_probe_weight  (level_probe_weight),
    .slots_valid         (slots_valid),
    .slots_kind          (slots_kind),
    .slots_last          (slots_last),
    .slots_partial_sum   (slots_partial_sum),
    .slots_partial_carry (slots_partial_carry),
    .slots_word          (slots_word)
  );

  // weight sum and format, register 9
  logic                     format_valid;
  logic [TAP_PORT_BITS-1:0] format_data;

  ktex_lane_weight #(
    .SLOTS (SLOTS)
  ) u_weight (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .stall               (stall),
    .slots_valid         (slots_valid),
    .slots_kind          (slots_kind),
    .slots_last          (slots_last),
    .slots_partial_sum   (slots_partial_sum),
    .slots_partial_carry (slots_partial_carry),
    .slots_word          (slots_word),
    .format_valid        (format_valid),
    .format_data         (format_data)
  );

  // tap port, register 10
  ktex_lane_output u_output (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .format_valid (format_valid),
    .format_data  (format_data),
    .tap_valid    (tap_valid),
    .tap_ready    (tap_ready),
    .tap_data     (tap_data),
    .stall        (stall)
  );

endmodule
