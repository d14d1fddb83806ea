// Quad input register, skid and lookup scheduling of the clamp-map cache
//
// A quad is captured into a two-entry skid, the head and a second entry.
// Equal lines and lines that share a bank are found on the input already, so
// the admission logic knows how many decode cycles the incoming quad needs.
// The head is decoded from the cycle after its capture. Pixels of one line
// share a lookup, every bank issues one lookup a cycle, and the lines of one
// bank go in the order of their lowest pending pixel.
module ktex_cmap_skid
  import ktex_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic                                      quad_valid,
  input  logic [QUAD_BITS-1:0]                      quad_data,
  input  logic                                      quad_ready,

  // admission
  output logic                                      accept,
  output logic                                      incoming_two_lines,
  output logic                                      incoming_three_lines,
  output logic [QUAD_BITS/PIXEL_BITS-1:0][2:0]      incoming_aniso,
  output logic [3:0]                                decode_backlog,
  output logic [2:0]                                merged_return,
  output logic [3:0]                                quad_sequence,

  // fill write arbitration
  output logic [BANKS-1:0]                          bank_needed,
  input  logic [BANKS-1:0]                          bank_stolen,

  // one lookup per bank
  output logic [BANKS-1:0]                          lookup_valid,
  output logic [BANKS-1:0][LINE_ADDR_BITS-1:0]      lookup_line,
  output logic [BANKS-1:0][1:0]                     lookup_first,

  // one pixel per lane
  output logic [QUAD_BITS/PIXEL_BITS-1:0]           pixel_valid,
  output logic [QUAD_BITS/PIXEL_BITS-1:0][PX_TRI_BIT:0] pixel_fields,
  output logic [QUAD_BITS/PIXEL_BITS-1:0][2:0]      pixel_word,
  output logic [QUAD_BITS/PIXEL_BITS-1:0][1:0]      pixel_bank
);

  localparam int LANES = QUAD_BITS / PIXEL_BITS;
  localparam int FIELD_BITS = PX_TRI_BIT + 1;

  // pairs of pixels, in the order 01 02 03 12 13 23
  function automatic int pair_low(input int k);
    return (k < 3) ? 0 : (k < 5) ? 1 : 2;
  endfunction

  function automatic int pair_high(input int k);
    return (k < 3) ? k + 1 : (k < 5) ? k - 1 : 3;
  endfunction

  function automatic logic [LANES-1:0][LANES-1:0] pair_matrix(input logic [5:0] pairs);
    logic [LANES-1:0][LANES-1:0] matrix;
    matrix = '0;
    for (int p = 0; p < LANES; p++) begin
      matrix[p][p] = 1'b1;
    end
    matrix[0][1] = pairs[0];
    matrix[0][2] = pairs[1];
    matrix[0][3] = pairs[2];
    matrix[1][2] = pairs[3];
    matrix[1][3] = pairs[4];
    matrix[2][3] = pairs[5];
    for (int p = 0; p < LANES; p++) begin
      for (int q = 0; q < p; q++) begin
        matrix[p][q] = matrix[q][p];
      end
    end
    return matrix;
  endfunction

  // Input pre-decode
  // This path starts at the quad pins and ends at quad_ready, so the decode
  // depth is built from pairs, triples and the quadruple of lines that share
  // a bank, not from counts of lines per bank.

  logic [LANES-1:0][LINE_ADDR_BITS-1:0] in_line;
  logic [LANES-1:0][2:0] in_word;
  logic [LANES-1:0][BANKS-1:0] in_bank;
  logic [LANES-1:0][FIELD_BITS-1:0] in_fields;
  logic [5:0] in_same;
  logic incoming_four_lines;
  logic [2:0] in_depth;
  logic [2:0] in_merged;

  always_comb begin
    logic [1:0] bank;
    logic [5:0] apart;
    logic [2:0] repeats;

    for (int p = 0; p < LANES; p++) begin
      in_line[p] = quad_data[p*PIXEL_BITS+PX_REGION_LSB+3 +: LINE_ADDR_BITS];
      in_word[p] = quad_data[p*PIXEL_BITS+PX_REGION_LSB +: 3];
      in_fields[p] = quad_data[p*PIXEL_BITS +: FIELD_BITS];
      bank = in_line[p][1:0] ^ in_line[p][3:2] ^ in_line[p][5:4] ^ in_line[p][7:6] ^ in_line[p][9:8];
      in_bank[p] = BANKS'(1) << bank;
      incoming_aniso[p] = quad_data[p*PIXEL_BITS+PX_ANISO_LSB +: 3];
    end

    // Two pixels with the same bank and unequal lines are apart. Both tests
    // are taken from one XOR of the two lines, to keep this path short.
    for (int k = 0; k < 6; k++) begin
      logic [LINE_ADDR_BITS-1:0] difference;
      difference = in_line[pair_low(k)] ^ in_line[pair_high(k)];
      in_same[k] = difference == '0;
      apart[k] = (difference[1:0] ^ difference[3:2] ^ difference[5:4] ^ difference[7:6] ^ difference[9:8]) == 2'b00
              && difference != '0;
    end

    incoming_two_lines = |apart;
    incoming_three_lines = (apart[0] && apart[1] && apart[3]) || (apart[0] && apart[2] && apart[4])
                        || (apart[1] && apart[2] && apart[5]) || (apart[3] && apart[4] && apart[5]);
    incoming_four_lines = &apart;
    // The flags nest (four lines imply three, three imply two), so the depth
    // of 1 to 4 is coded from them without an adder.
    in_depth[0] = !incoming_two_lines || (incoming_three_lines && !incoming_four_lines);
    in_depth[1] = incoming_two_lines && !incoming_four_lines;
    in_depth[2] = incoming_four_lines;

    // pixels that repeat a line of a lower pixel return their MSHR reservation
    repeats[0] = in_same[0];
    repeats[1] = in_same[1] || in_same[3];
    repeats[2] = in_same[2] || in_same[4] || in_same[5];
    in_merged = {1'b0, (repeats[0] && repeats[1]) || (repeats[0] && repeats[2]) || (repeats[1] && repeats[2]),
                 ^repeats};
  end

  assign accept = quad_valid && quad_ready;

  // Skid entries

  logic head_valid;
  logic head_fresh;
  logic [2:0] head_left;
  logic [2:0] head_merged;
  logic [LANES-1:0] head_pending;
  logic [LANES-1:0][LINE_ADDR_BITS-1:0] head_line;
  logic [LANES-1:0][2:0] head_word;
  logic [LANES-1:0][BANKS-1:0] head_bank;
  logic [LANES-1:0][FIELD_BITS-1:0] head_fields;
  logic [5:0] head_same;

  logic second_valid;
  logic [LANES-1:0][LINE_ADDR_BITS-1:0] second_line;
  logic [LANES-1:0][2:0] second_word;
  logic [LANES-1:0][BANKS-1:0] second_bank;
  logic [LANES-1:0][FIELD_BITS-1:0] second_fields;
  logic [5:0] second_same;
  logic [2:0] second_depth;
  logic [2:0] second_merged;

  // Head decode
  // head_left counts the decode cycles the head still needs. It is not
  // lowered in a cycle in which a fill steals a bank, so it may stay one
  // above the truth until the head leaves.

  logic [LANES-1:0][LANES-1:0] head_same_matrix;
  logic [BANKS-1:0][LANES-1:0] candidates;
  logic [BANKS-1:0][LANES-1:0] leader;
  logic [BANKS-1:0][LANES-1:0] group;
  logic [LANES-1:0] issued;
  logic [LANES-1:0] pending_next;
  logic head_done;
  logic [2:0] head_left_next;

  assign head_same_matrix = pair_matrix(head_same);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < LANES; p++) begin
        candidates[b][p] = head_valid && head_pending[p] && head_bank[p][b];
      end
      bank_needed[b] = |candidates[b];
      leader[b] = candidates[b] & (~candidates[b] + LANES'(1));
      lookup_first[b] = '0;
      lookup_line[b] = '0;
      group[b] = '0;
      for (int p = 0; p < LANES; p++) begin
        if (leader[b][p]) begin
          lookup_first[b] = 2'(p);
          lookup_line[b] = head_line[p];
          group[b] = candidates[b] & head_same_matrix[p];
        end
      end
    end
  end

  assign lookup_valid = bank_needed & ~bank_stolen;

  always_comb begin
    issued = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (lookup_valid[b]) begin
        issued = issued | group[b];
      end
    end
    pending_next = head_pending & ~issued;
    head_done = head_valid && pending_next == '0;
  end

  assign head_left_next = (|bank_stolen) ? head_left : head_left - 3'd1;
  assign decode_backlog = (head_valid ? 4'(head_left_next) : 4'd0) + (second_valid ? 4'(second_depth) : 4'd0);
  assign merged_return = (head_valid && head_fresh) ? head_merged : 3'd0;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      pixel_valid[p] = issued[p];
      pixel_fields[p] = head_fields[p];
      pixel_word[p] = head_word[p];
      pixel_bank[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (head_bank[p][b]) begin
          pixel_bank[p] = 2'(b);
        end
      end
    end
  end

  // Skid update

  logic head_stays;
  logic load_head_from_second;
  logic load_head_from_input;
  logic load_second_from_input;

  assign head_stays = head_valid && !head_done;
  assign load_head_from_second = !head_stays && second_valid;
  assign load_head_from_input = !head_stays && !second_valid && accept;
  assign load_second_from_input = accept && (head_stays ? !second_valid : second_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      quad_sequence <= '0;
    end else begin
      head_valid <= head_stays || second_valid || accept;
      second_valid <= (head_stays && second_valid) || load_second_from_input;
      quad_sequence <= quad_sequence + 4'(accept);
    end
  end

  always_ff @(posedge clk) begin
    if (head_stays) begin
      head_fresh <= 1'b0;
      head_pending <= pending_next;
      head_left <= head_left_next;
    end else begin
      head_fresh <= 1'b1;
      head_pending <= '1;
      head_left <= load_head_from_second ? second_depth : in_depth;
    end
  end

  // Entry contents, on gated clocks
  logic head_clock;
  logic second_clock;

  ktex_clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load_head_from_second || load_head_from_input),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  ktex_clock_gate u_second_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load_second_from_input),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge head_clock) begin
    if (load_head_from_second) begin
      head_merged <= second_merged;
      head_line <= second_line;
      head_word <= second_word;
      head_bank <= second_bank;
      head_fields <= second_fields;
      head_same <= second_same;
    end else begin
      head_merged <= in_merged;
      head_line <= in_line;
      head_word <= in_word;
      head_bank <= in_bank;
      head_fields <= in_fields;
      head_same <= in_same;
    end
  end

  always_ff @(posedge second_clock) begin
    second_line <= in_line;
    second_word <= in_word;
    second_bank <= in_bank;
    second_fields <= in_fields;
    second_same <= in_same;
    second_depth <= in_depth;
    second_merged <= in_merged;
  end

  // The admission logic must never offer a quad the skid cannot hold.
  overflow : assert property (@(posedge clk) disable iff (!rst_n) !(accept && head_stays && second_valid));

endmodule
