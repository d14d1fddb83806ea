// Quad input register, skid and lookup scheduling of the clamp-map cache
//
// The quad pins go straight into a two-entry skid, the head and a second
// entry, which load whenever quad_ready is 1, so only the valid bits see
// quad_valid. The head is decoded from the cycle after its capture, and its
// bank hash, equal lines and decode depth are all formed from its registers.
// Pixels of one line share a lookup, every bank issues one lookup a cycle,
// and the lines of one bank go in the order of their lowest pending pixel.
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
  output logic                                      incoming_wide,
  output logic [2:0]                                backlog_within,
  output logic [2:0]                                merged_return,
  output logic [3:0]                                quad_sequence,
  output logic [QUAD_BITS/PIXEL_BITS-1:0][2:0]      captured_aniso,

  // fill write arbitration
  output logic [BANKS-1:0]                          bank_needed,
  input  logic [BANKS-1:0]                          bank_stolen,
  input  logic                                      write_forced,

  // one lookup per bank, led by its lowest pending pixel
  output logic [BANKS-1:0]                          lookup_valid,
  output logic [BANKS-1:0][QUAD_BITS/PIXEL_BITS-1:0] lookup_leader,
  output logic [QUAD_BITS/PIXEL_BITS-1:0][LINE_ADDR_BITS-1:0] pixel_line,

  // one pixel per lane
  output logic [QUAD_BITS/PIXEL_BITS-1:0]           pixel_valid,
  output logic [QUAD_BITS/PIXEL_BITS-1:0][PX_TRI_BIT:0] pixel_fields,
  output logic [QUAD_BITS/PIXEL_BITS-1:0][2:0]      pixel_word,
  output logic [QUAD_BITS/PIXEL_BITS-1:0][1:0]      pixel_bank
);

  localparam int LANES = QUAD_BITS / PIXEL_BITS;
  localparam int FIELD_BITS = PX_TRI_BIT + 1;
  localparam int RECORD_BITS = FIELD_BITS + 3 + LINE_ADDR_BITS;

  typedef logic [LANES-1:0][LINE_ADDR_BITS-1:0] lines_t;

  // pairs of pixels, in the order 01 02 03 12 13 23
  function automatic int pair_low(input int k);
    return (k < 3) ? 0 : (k < 5) ? 1 : 2;
  endfunction

  function automatic int pair_high(input int k);
    return (k < 3) ? k + 1 : (k < 5) ? k - 1 : 3;
  endfunction

  function automatic logic [1:0] bank_hash(input logic [LINE_ADDR_BITS-1:0] line);
    return line[1:0] ^ line[3:2] ^ line[5:4] ^ line[7:6] ^ line[9:8];
  endfunction

  // Two pixels with the same bank and unequal lines are apart. Both tests
  // come from one XOR of the two lines.
  function automatic logic [5:0] pairs_apart(input lines_t lines);
    logic [5:0] apart;
    for (int k = 0; k < 6; k++) begin
      logic [LINE_ADDR_BITS-1:0] difference;
      difference = lines[pair_low(k)] ^ lines[pair_high(k)];
      apart[k] = bank_hash(difference) == 2'b00 && difference != '0;
    end
    return apart;
  endfunction

  function automatic logic [5:0] pairs_same(input lines_t lines);
    logic [5:0] same;
    for (int k = 0; k < 6; k++) begin
      same[k] = lines[pair_low(k)] == lines[pair_high(k)];
    end
    return same;
  endfunction

  // Decode cycles of a quad beyond the first, as a thermometer: two, three
  // or four distinct lines in one bank.
  function automatic logic [2:0] extra_depth(input logic [5:0] apart);
    logic three;
    three = (apart[0] && apart[1] && apart[3]) || (apart[0] && apart[2] && apart[4])
         || (apart[1] && apart[2] && apart[5]) || (apart[3] && apart[4] && apart[5]);
    return {&apart, three, |apart};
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

  // Admission flags of the incoming quad
  // These are the only logic on the quad pins, and they go to quad_ready
  // alone.
  lines_t in_line;
  logic [LANES-1:0][RECORD_BITS-1:0] in_record;

  always_comb begin
    incoming_wide = 1'b0;
    for (int p = 0; p < LANES; p++) begin
      in_line[p] = quad_data[p*PIXEL_BITS+PX_REGION_LSB+3 +: LINE_ADDR_BITS];
      in_record[p] = {quad_data[p*PIXEL_BITS+PX_REGION_LSB +: LINE_ADDR_BITS+3], quad_data[p*PIXEL_BITS +: FIELD_BITS]};
      incoming_wide = incoming_wide || quad_data[p*PIXEL_BITS+PX_ANISO_LSB+1 +: 2] != 2'b00;
    end
    incoming_two_lines = |pairs_apart(in_line);
  end

  assign accept = quad_valid && quad_ready;

  // Skid entries
  logic head_valid;
  logic head_fresh;
  logic [2:0] head_left;
  logic [LANES-1:0] head_pending;
  logic [LANES-1:0][RECORD_BITS-1:0] head_record;
  logic second_valid;
  logic [LANES-1:0][RECORD_BITS-1:0] second_record;
  logic captured_second;

  lines_t head_line;
  lines_t second_line;
  logic [LANES-1:0][FIELD_BITS-1:0] head_fields;
  logic [LANES-1:0][FIELD_BITS-1:0] second_fields;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      head_fields[p] = head_record[p][FIELD_BITS-1:0];
      head_line[p] = head_record[p][RECORD_BITS-1 -: LINE_ADDR_BITS];
      second_fields[p] = second_record[p][FIELD_BITS-1:0];
      second_line[p] = second_record[p][RECORD_BITS-1 -: LINE_ADDR_BITS];
    end
  end

  // Head decode
  logic [5:0] head_same;
  logic [2:0] head_extra;
  logic [2:0] second_extra;
  logic [LANES-1:0][LANES-1:0] head_same_matrix;
  logic [LANES-1:0][1:0] head_bank;
  logic [BANKS-1:0][LANES-1:0] candidates;
  logic [BANKS-1:0][LANES-1:0] group;
  logic [LANES-1:0] issued;
  logic [LANES-1:0] pending_next;
  logic head_done;
  logic [2:0] head_left_next;

  assign head_same = pairs_same(head_line);
  assign head_extra = extra_depth(pairs_apart(head_line));
  assign second_extra = extra_depth(pairs_apart(second_line));
  assign head_same_matrix = pair_matrix(head_same);

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      head_bank[p] = bank_hash(head_line[p]);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < LANES; p++) begin
        candidates[b][p] = head_valid && head_pending[p] && head_bank[p] == 2'(b);
      end
      bank_needed[b] = |candidates[b];
      lookup_leader[b] = candidates[b] & (~candidates[b] + LANES'(1));
      group[b] = '0;
      for (int p = 0; p < LANES; p++) begin
        if (lookup_leader[b][p]) begin
          group[b] = candidates[b] & head_same_matrix[p];
        end
      end
    end
  end

  assign lookup_valid = bank_needed & ~bank_stolen;
  assign pixel_line = head_line;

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

  // head_left counts the decode cycles the head still needs. It is not
  // lowered in a cycle with a forced fill write, whether or not that write
  // steals a bank the head needs, so it may stay one above the truth until
  // the head leaves. That keeps the decode logic off the admission path.
  logic [2:0] head_left_now;

  assign head_left_now = head_fresh ? 3'd1 + 3'(head_extra[0]) + 3'(head_extra[1]) + 3'(head_extra[2]) : head_left;
  assign head_left_next = write_forced ? head_left_now : head_left_now - 3'd1;

  // Decode backlog after this cycle, as a thermometer of at most 0, 1 and 2
  // cycles. A valid second entry adds its own depth to what the head still
  // needs. The terms are built from the flags without an adder, because they
  // feed quad_ready.
  logic [2:0] head_within;

  always_comb begin
    if (!head_valid) begin
      head_within = 3'b111;
    end else if (head_fresh) begin
      head_within[0] = !write_forced && !head_extra[0];
      head_within[1] = (!write_forced && !head_extra[1]) || !head_extra[0];
      head_within[2] = (!write_forced && !head_extra[2]) || !head_extra[1];
    end else begin
      head_within[0] = head_left_next == 3'd0;
      head_within[1] = head_left_next <= 3'd1;
      head_within[2] = head_left_next <= 3'd2;
    end
  end

  assign backlog_within = second_valid ? {(head_within[0] && !second_extra[1]) || (head_within[1] && !second_extra[0]),
                                          head_within[0] && !second_extra[0], 1'b0}
                                       : head_within;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      pixel_valid[p] = issued[p];
      pixel_fields[p] = head_fields[p];
      pixel_word[p] = head_record[p][FIELD_BITS +: 3];
      pixel_bank[p] = head_bank[p];
    end
  end

  // Pixels that repeat a line of a lower pixel return their MSHR
  // reservation. The count is registered, so the return comes a cycle
  // after the head's first decode cycle.
  logic [2:0] repeats;
  logic [2:0] head_merged;

  assign repeats[0] = head_same[0];
  assign repeats[1] = head_same[1] || head_same[3];
  assign repeats[2] = head_same[2] || head_same[4] || head_same[5];
  assign head_merged = {1'b0, (repeats[0] && repeats[1]) || (repeats[0] && repeats[2]) || (repeats[1] && repeats[2]),
                        ^repeats};

  // The work counters book the quad captured at the last edge from the entry
  // that took it.
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      captured_aniso[p] = captured_second ? second_fields[p][PX_ANISO_LSB +: 3] : head_fields[p][PX_ANISO_LSB +: 3];
    end
  end

  // Skid update
  // The entries load on registered conditions alone. An entry that loads
  // while quad_valid is 0 stays invalid.
  logic head_stays;
  logic load_head;
  logic load_second;

  assign head_stays = head_valid && !head_done;
  assign load_head = !head_stays && (second_valid || quad_ready);
  assign load_second = quad_ready && (head_stays ? !second_valid : second_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      quad_sequence <= '0;
      merged_return <= '0;
    end else begin
      head_valid <= head_stays || second_valid || accept;
      second_valid <= (head_stays && second_valid) || (load_second && quad_valid);
      quad_sequence <= quad_sequence + 4'(accept);
      merged_return <= (head_valid && head_fresh) ? head_merged : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    captured_second <= load_second;
    head_fresh <= !head_stays;
    if (head_stays) begin
      head_pending <= pending_next;
      head_left <= head_left_next;
    end else begin
      head_pending <= '1;
    end
  end

  // Entry contents, on gated clocks
  logic head_clock;
  logic second_clock;

  ktex_clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load_head),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  ktex_clock_gate u_second_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load_second),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge head_clock) begin
    head_record <= second_valid ? second_record : in_record;
  end

  always_ff @(posedge second_clock) begin
    second_record <= in_record;
  end

endmodule
