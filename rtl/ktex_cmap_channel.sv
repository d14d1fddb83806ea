// Channel from the cmap to one lane
//
// The lane's pixel is assembled in the compare cycle from its bank's result
// and goes into the output register, or into a small FIFO behind it when the
// register is busy. A FILL is sent as soon as every pixel ahead of its
// boundary has been sent, and a GRANT once the lane holds and all its accepted
// pixels have gone. We also keep the lane's replay credits and an estimate of
// the work ahead of a new pixel, in expander cycles, split into the part still
// in the cmap and the part already in the lane.
module ktex_cmap_channel
  import ktex_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // pixel leaving decode
  input  logic                                      pixel_valid,
  input  logic [PX_TRI_BIT:0]                       pixel_fields,
  input  logic [2:0]                                pixel_word,
  input  logic [1:0]                                pixel_bank,

  // compare results of the banks
  input  logic [BANKS-1:0]                          bank_hit,
  input  logic [BANKS-1:0][63:0]                    bank_data,
  input  logic [BANKS-1:0][MSHR_BITS-1:0]           bank_mshr,

  // FILL queue
  input  logic                                      queue_valid,
  input  logic [MSHR_BITS-1:0]                      queue_mshr,
  input  logic [63:0]                               queue_data,
  input  logic [3:0]                                queue_boundary,
  output logic                                      queue_advance,

  input  logic [3:0]                                quad_sequence,
  input  logic                                      quad_ready,

  // admission
  input  logic                                      captured,
  input  logic [2:0]                                captured_aniso,
  input  logic                                      fill_added,
  output logic [5:0]                                cmap_base,
  output logic [6:0]                                total_base,
  output logic [3:0]                                captured_cost,
  output logic                                      credit_one,
  output logic                                      credit_two,
  output logic                                      hold,
  output logic                                      grant_owed,

  // lane ports
  output logic                                      pix_valid,
  output logic [PIX_MSG_BITS-1:0]                   pix_data,
  input  logic                                      pix_ready,
  input  logic                                      rel_valid,
  input  logic [MSHR_BITS-1:0]                      rel_mshr,
  input  logic                                      rel_credit,
  input  logic                                      rel_hold,
  input  logic                                      rel_expand,
  input  logic                                      rel_idle,

  output logic                                      release_valid,
  output logic [MSHR_BITS-1:0]                      release_mshr
);

  localparam int FIELD_BITS = PX_TRI_BIT + 1;
  localparam int ENTRY_BITS = FIELD_BITS + 9;
  // The admission limit lets at most six of this lane's pixels into the cmap
  // at once, so five entries and the output register always have room and
  // decode never waits for the lane.
  localparam int FIFO_DEPTH = 5;
  localparam int QUIET_CYCLES = 4;
  localparam int CREDIT_BITS = $clog2(QUEUE_ENTRIES) + 1;

  function automatic logic [3:0] expand_cycles(input logic [2:0] aniso);
    case (aniso)
      3'd0, 3'd1: expand_cycles = 4'd1;
      3'd2: expand_cycles = 4'd2;
      3'd3: expand_cycles = 4'd4;
      default: expand_cycles = 4'd8;
    endcase
  endfunction

  // Lane inputs, registered at the partition edge
  logic credit_returned;
  logic expanded;
  logic hold_before;
  logic lane_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      credit_returned <= 1'b0;
      expanded <= 1'b0;
      lane_idle <= 1'b1;
      hold <= 1'b0;
      hold_before <= 1'b0;
    end else begin
      release_valid <= rel_valid;
      credit_returned <= rel_credit;
      expanded <= rel_expand;
      lane_idle <= rel_idle;
      hold <= rel_hold;
      hold_before <= hold;
    end
    release_mshr <= rel_mshr;
  end

  // Read stage
  logic read_valid;
  logic [FIELD_BITS-1:0] read_fields;
  logic [2:0] read_word;
  logic [1:0] read_bank;

  logic read_clock;

  ktex_clock_gate u_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pixel_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pixel_valid;
    end
  end

  always_ff @(posedge read_clock) begin
    read_fields <= pixel_fields;
    read_word <= pixel_word;
    read_bank <= pixel_bank;
  end

  // PIXEL payload, in the compare cycle
  logic hit;
  logic [63:0] line;
  logic [7:0] payload;
  logic [ENTRY_BITS-1:0] entry;

  assign hit = bank_hit[read_bank];
  assign line = bank_data[read_bank];
  assign payload = hit ? line[8*read_word +: 8] : {1'b0, read_word, bank_mshr[read_bank]};
  assign entry = {payload, hit, read_fields};

  // Output register and FIFO
  logic [ENTRY_BITS-1:0] fifo [FIFO_DEPTH];
  logic [2:0] fifo_count;
  logic [2:0] fifo_read;
  logic [2:0] fifo_write;
  logic [3:0] sent_sequence;
  logic taken;
  logic register_free;
  logic fill_due;
  logic grant_due;
  logic pick_fill;
  logic pick_fifo;
  logic pick_new;
  logic load;
  logic load_fill;
  logic load_fifo;
  logic load_new;
  logic load_grant;
  logic push;
  logic pop;
  logic [ENTRY_BITS-1:0] fifo_head;

  assign taken = pix_valid && pix_ready;
  assign register_free = !pix_valid || taken;
  assign fill_due = queue_valid && queue_boundary == sent_sequence;
  assign grant_due = grant_owed && !quad_ready && sent_sequence == quad_sequence;

  // The next message is chosen from registers, so pix_ready only enables
  // the output register.
  assign pick_fill = fill_due;
  assign pick_fifo = !fill_due && fifo_count != 3'd0;
  assign pick_new = !fill_due && fifo_count == 3'd0 && read_valid;
  assign load = register_free && (fill_due || fifo_count != 3'd0 || read_valid || grant_due);

  assign load_fill = register_free && pick_fill;
  assign load_fifo = register_free && pick_fifo;
  assign load_new = register_free && pick_new;
  assign load_grant = register_free && !fill_due && fifo_count == 3'd0 && !read_valid && grant_due;
  assign push = read_valid && !load_new;
  assign pop = load_fifo;
  assign queue_advance = load_fill;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(FIFO_DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  always_comb begin
    fifo_head = fifo[0];
    for (int k = 1; k < FIFO_DEPTH; k++) begin
      if (fifo_read == 3'(k)) begin
        fifo_head = fifo[k];
      end
    end
  end

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_slot
    logic slot_clock;

    ktex_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (push && fifo_write == 3'(k)),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge slot_clock) begin
      stored <= entry;
    end

    assign fifo[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_read <= '0;
      fifo_write <= '0;
      sent_sequence <= '0;
      pix_valid <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
      if (push) begin
        fifo_write <= next_slot(fifo_write);
      end
      if (pop) begin
        fifo_read <= next_slot(fifo_read);
      end
      sent_sequence <= sent_sequence + 4'(load_fifo || load_new);
      pix_valid <= load || !register_free;
    end
  end

  // pix_cost is what the message in the register adds to the lane's work
  logic [3:0] pix_cost;
  logic message_clock;

  ktex_clock_gate u_message_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (message_clock)
  );

  always_ff @(posedge message_clock) begin
    if (pick_fill) begin
      pix_data <= {18'd0, queue_data, queue_mshr, MSG_FILL};
      pix_cost <= 4'd1;
    end else if (pick_fifo) begin
      pix_data <= {1'b0, fifo_head, MSG_PIXEL};
      pix_cost <= expand_cycles(fifo_head[PX_ANISO_LSB +: 3]);
    end else if (pick_new) begin
      pix_data <= {1'b0, entry, MSG_PIXEL};
      pix_cost <= expand_cycles(entry[PX_ANISO_LSB +: 3]);
    end else begin
      pix_data <= {86'd0, MSG_GRANT};
      pix_cost <= 4'd0;
    end
  end

  // GRANT, once per rise of the lane's hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_owed <= 1'b0;
    end else if (hold && !hold_before) begin
      grant_owed <= 1'b1;
    end else if (load_grant) begin
      grant_owed <= 1'b0;
    end
  end

  // Quad captured at the last edge
  // Its reservation and work are booked in the cycle after its capture, from
  // the skid entry that holds it. The admission logic adds its cost to ours
  // last, because it comes from the skid's fields.
  assign captured_cost = captured ? expand_cycles(captured_aniso) : 4'd0;

  // Credits
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_kept;

  assign credits_kept = credits + CREDIT_BITS'(credit_returned) - CREDIT_BITS'(captured);
  assign credit_one = credits_kept >= CREDIT_BITS'(1);
  assign credit_two = credits_kept >= CREDIT_BITS'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(QUEUE_ENTRIES);
    end else begin
      credits <= credits_kept + CREDIT_BITS'(read_valid && hit);
    end
  end

  // Work estimate
  // The lane's share counts up by the expander cycles of each pixel it takes
  // and down by its rel_expand pulses. A lane that took no pixel and sent no
  // pulse for QUIET_CYCLES, and reports no new pixel waiting or expanding,
  // has nothing of ours left, so its share is cleared. This also removes the
  // excess counted for pixels that CTRL.max_aniso caps. A tap stall stops
  // the pulses while a pixel is still in the expander, which is why the quiet
  // count alone is not enough. rel_idle and rel_expand arrive with the same
  // delay, so both describe the same lane cycle.
  // A message taken at the last edge is booked one cycle late, because
  // pix_ready arrives late, and the reported figures include it. It moves
  // from our part to the lane's, so the total does not change.
  logic sent;
  logic sent_pixel;
  logic [3:0] sent_cost;
  logic [5:0] cmap_booked;
  logic [5:0] lane_booked;
  logic [5:0] cmap_work;
  logic [2:0] quiet;
  logic [3:0] sent_pixel_cost;
  logic [6:0] lane_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= taken;
    end
    sent_pixel <= pix_data[1:0] == MSG_PIXEL;
    sent_cost <= pix_cost;
  end

  assign cmap_base = cmap_booked - (sent ? 6'(sent_cost) : 6'd0);
  assign total_base = 7'(cmap_booked) + 7'(lane_booked);
  assign cmap_work = cmap_base + 6'(captured_cost);
  assign sent_pixel_cost = (sent && sent_pixel) ? sent_cost : 4'd0;
  assign lane_sum = (quiet == 3'(QUIET_CYCLES) && lane_idle) ? 7'(sent_pixel_cost)
                                                             : 7'(lane_booked) + 7'(sent_pixel_cost);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmap_booked <= '0;
      lane_booked <= '0;
      quiet <= '0;
    end else begin
      cmap_booked <= cmap_work + 6'(fill_added);
      if (sent_pixel_cost != 4'd0 || expanded) begin
        quiet <= '0;
      end else if (quiet != 3'(QUIET_CYCLES)) begin
        quiet <= quiet + 3'd1;
      end
      lane_booked <= (lane_sum <= 7'(expanded)) ? 6'd0 : 6'(lane_sum - 7'(expanded));
    end
  end

endmodule
