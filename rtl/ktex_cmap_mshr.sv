// Miss status holding registers, fill requests and MSHR reservations
//
// A missing lookup joins the open pending MSHR of its line, or else takes the
// lowest free one. Misses of one cycle take them in the order of their lowest
// pixel. The numbers of taken MSHRs go into a ring in that order, which feeds
// the fill request port and then names the MSHR of each response. We also
// count the free MSHRs that no accepted quad has reserved.
module ktex_cmap_mshr
  import ktex_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      invalidate,

  // compare stage of every bank
  input  logic [BANKS-1:0]                          read_valid,
  input  logic [BANKS-1:0][LINE_ADDR_BITS-1:0]      read_line,
  input  logic [BANKS-1:0][1:0]                     read_first,
  input  logic [BANKS-1:0][MSHRS-1:0]               read_match,
  input  logic [BANKS-1:0]                          read_follows,
  input  logic [BANKS-1:0]                          read_hit,
  output logic [BANKS-1:0][MSHR_BITS-1:0]           miss_mshr,
  output logic [2:0]                                new_count,

  // join compare of each pixel in decode
  input  logic [QUAD_BITS/PIXEL_BITS-1:0][LINE_ADDR_BITS-1:0] pixel_line,
  output logic [QUAD_BITS/PIXEL_BITS-1:0][MSHRS-1:0] pixel_match,

  // fill write
  input  logic                                      fill_write,
  input  logic [MSHR_BITS-1:0]                      fill_mshr,
  output logic                                      fill_open,

  // releases from the lanes
  input  logic [QUAD_BITS/PIXEL_BITS-1:0]           release_valid,
  input  logic [QUAD_BITS/PIXEL_BITS-1:0][MSHR_BITS-1:0] release_mshr,

  // reservations
  input  logic                                      captured,
  input  logic [2:0]                                merged_return,
  output logic                                      mshrs_ok_idle,
  output logic                                      mshrs_ok_accept,

  // fill requests
  output logic                                      fill_req_valid,
  output logic [63:0]                               fill_req_data,
  input  logic                                      fill_req_ready,

  // responses
  input  logic                                      response_taken,
  output logic [MSHR_BITS-1:0]                      response_mshr,
  output logic [LINE_ADDR_BITS-1:0]                 response_line,
  output logic                                      response_expected
);

  localparam int LANES = QUAD_BITS / PIXEL_BITS;
  localparam int POINTER_BITS = MSHR_BITS + 1;

  logic [MSHRS-1:0] busy;
  logic [MSHRS-1:0] filled;
  logic [MSHRS-1:0] open;
  logic [MSHRS-1:0][LANES-1:0] released;
  logic [MSHRS-1:0][LINE_ADDR_BITS-1:0] mshr_line_q;

  assign fill_open = open[fill_mshr];

  // Open pending MSHRs of each pixel's line
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      for (int m = 0; m < MSHRS; m++) begin
        pixel_match[p][m] = busy[m] && !filled[m] && open[m] && mshr_line_q[m] == pixel_line[p];
      end
    end
  end

  // Lowest free MSHRs
  // free_place[m] is the rank of MSHR m among the free ones (4 for the fifth
  // and later, and for a busy one). The counts below each MSHR are built as a
  // parallel prefix of saturating thermometer codes, which needs no carries,
  // so they are ready before the SRAM data arrives.
  logic [BANKS-1:0][MSHR_BITS-1:0] free_rank;
  logic [MSHRS-1:0][2:0] free_place;

  // bit k of a code says that the count is above k
  function automatic logic [3:0] add_thermometer(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    for (int k = 0; k < 4; k++) begin
      sum[k] = a[k] || b[k];
      for (int i = 0; i < k; i++) begin
        sum[k] = sum[k] || (a[i] && b[k-1-i]);
      end
    end
    return sum;
  endfunction

  always_comb begin
    logic [MSHRS-1:0][3:0] prefix;
    logic [MSHRS-1:0][3:0] step;
    logic [3:0] below;

    for (int m = 0; m < MSHRS; m++) begin
      prefix[m] = {3'b000, !busy[m]};
    end
    for (int span = 1; span < MSHRS; span = span * 2) begin
      step = prefix;
      for (int m = span; m < MSHRS; m++) begin
        prefix[m] = add_thermometer(step[m], step[m - span]);
      end
    end

    free_rank = '0;
    for (int m = 0; m < MSHRS; m++) begin
      below = (m == 0) ? 4'b0000 : prefix[(m == 0) ? 0 : m - 1];
      if (busy[m] || below[3]) begin
        free_place[m] = 3'd4;
      end else begin
        free_place[m] = below[2] ? 3'd3 : below[1] ? 3'd2 : below[0] ? 3'd1 : 3'd0;
      end
      for (int k = 0; k < BANKS; k++) begin
        if (free_place[m] == 3'(k)) begin
          free_rank[k] = free_rank[k] | MSHR_BITS'(m);
        end
      end
    end
  end

  // Join or take
  logic [BANKS-1:0] joins;
  logic [BANKS-1:0] takes;
  logic [BANKS-1:0][1:0] take_rank;
  logic [2:0] returns;
  logic [BANKS-1:0][MSHR_BITS-1:0] last_mshr;
  logic [BANKS-1:0] last_miss;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [MSHRS-1:0] match;
      logic [MSHR_BITS-1:0] target;
      match = read_match[b] & busy & ~filled & open;
      target = last_mshr[b];
      for (int m = 0; m < MSHRS; m++) begin
        if (match[m]) begin
          target = MSHR_BITS'(m);
        end
      end
      joins[b] = read_valid[b] && !read_hit[b]
               && (|match || (read_follows[b] && last_miss[b] && open[last_mshr[b]]));
      takes[b] = read_valid[b] && !read_hit[b] && !joins[b];
      miss_mshr[b] = target;
    end

    for (int b = 0; b < BANKS; b++) begin
      take_rank[b] = '0;
      for (int c = 0; c < BANKS; c++) begin
        if (c != b && takes[c] && read_first[c] < read_first[b]) begin
          take_rank[b] = take_rank[b] + 2'd1;
        end
      end
      if (takes[b]) begin
        miss_mshr[b] = free_rank[take_rank[b]];
      end
    end

    new_count = '0;
    returns = '0;
    for (int b = 0; b < BANKS; b++) begin
      new_count = new_count + 3'(takes[b]);
      returns = returns + 3'(read_valid[b] && !takes[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      last_miss[b] <= read_valid[b] && !read_hit[b];
      last_mshr[b] <= miss_mshr[b];
    end
  end

  // Table update
  logic [MSHRS-1:0] freeing;
  logic [2:0] freed;

  always_comb begin
    freed = '0;
    for (int m = 0; m < MSHRS; m++) begin
      logic [LANES-1:0] now_released;
      now_released = released[m];
      for (int i = 0; i < LANES; i++) begin
        if (release_valid[i] && release_mshr[i] == MSHR_BITS'(m)) begin
          now_released[i] = 1'b1;
        end
      end
      freeing[m] = busy[m] && filled[m] && &now_released;
      freed = freed + 3'(freeing[m]);
    end
  end

  // The line of the k-th miss that takes an MSHR
  logic [BANKS-1:0][LINE_ADDR_BITS-1:0] taken_line;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      taken_line[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (takes[b] && take_rank[b] == 2'(k)) begin
          taken_line[k] = read_line[b];
        end
      end
    end
  end

  // The four lowest free MSHRs take a line every cycle, taken or not, so
  // that their clock gates are enabled from registers alone.
  for (genvar m = 0; m < MSHRS; m++) begin : g_line
    logic line_clock;

    ktex_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (free_place[m] != 3'd4),
      .scan_en   (scan_en),
      .gated_clk (line_clock)
    );

    logic [LINE_ADDR_BITS-1:0] stored;

    always_ff @(posedge line_clock) begin
      stored <= taken_line[free_place[m][1:0]];
    end

    assign mshr_line_q[m] = stored;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MSHRS; m++) begin
      logic taken;
      taken = free_place[m] < new_count;
      if (!rst_n) begin
        busy[m] <= 1'b0;
        filled[m] <= 1'b0;
        open[m] <= 1'b0;
        released[m] <= '0;
      end else if (taken) begin
        busy[m] <= 1'b1;
        filled[m] <= 1'b0;
        open[m] <= 1'b1;
        released[m] <= '0;
      end else begin
        if (invalidate) begin
          open[m] <= 1'b0;
        end
        if (fill_write && fill_mshr == MSHR_BITS'(m)) begin
          filled[m] <= 1'b1;
        end
        if (freeing[m]) begin
          busy[m] <= 1'b0;
          released[m] <= '0;
        end else begin
          for (int i = 0; i < LANES; i++) begin
            if (release_valid[i] && release_mshr[i] == MSHR_BITS'(m)) begin
              released[m][i] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Reservations
  // A quad captured at the last edge (captured) reserves four MSHRs now. The
  // two flags tell whether four stay unreserved after the coming edge,
  // without and with another quad captured there. Hits and joins of this
  // cycle come from the SRAMs, so their count only selects among thresholds.
  // MSHRs freed by releases are counted a cycle after they free, which keeps
  // the release decode off the quad_ready path.
  logic [4:0] unreserved;
  logic [6:0] unreserved_base;
  logic [2:0] freed_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_last <= '0;
    end else begin
      freed_last <= freed;
    end
  end

  assign unreserved_base = 7'(unreserved) + 7'(freed_last) + 7'(merged_return) - (captured ? 7'(LANES) : 7'd0);

  always_comb begin
    mshrs_ok_idle = 1'b0;
    mshrs_ok_accept = 1'b0;
    for (int r = 0; r <= BANKS; r++) begin
      if (returns >= 3'(r)) begin
        if (unreserved_base + 7'(r) >= 7'd4) mshrs_ok_idle = 1'b1;
        if (unreserved_base + 7'(r) >= 7'd8) mshrs_ok_accept = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unreserved <= 5'(MSHRS);
    end else begin
      unreserved <= 5'(unreserved_base + 7'(returns));
    end
  end

  // Request ring
  logic [MSHRS-1:0][MSHR_BITS-1:0] ring;
  logic [POINTER_BITS-1:0] take_pointer;
  logic [POINTER_BITS-1:0] request_pointer;
  logic [POINTER_BITS-1:0] response_pointer;
  logic [POINTER_BITS-1:0] sent_pointer;
  logic load_request;

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (3'(k) < new_count) begin
        ring[MSHR_BITS'(take_pointer + POINTER_BITS'(k))] <= free_rank[k];
      end
    end
    if (!rst_n) begin
      take_pointer <= '0;
    end else begin
      take_pointer <= take_pointer + POINTER_BITS'(new_count);
    end
  end

  // Fill request port
  // The next request is staged from the ring and the table in a register of
  // its own, so fill_req_ready only enables registers. A staged request goes
  // out at most every other cycle, which matches the rate of responses.
  logic staged;
  logic [32:0] staged_request;
  logic [32:0] request;
  logic request_clock;

  assign load_request = (!fill_req_valid || fill_req_ready) && staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_valid <= 1'b0;
      request_pointer <= '0;
      staged <= 1'b0;
    end else begin
      if (!fill_req_valid || fill_req_ready) begin
        fill_req_valid <= staged;
      end
      if (load_request) begin
        request_pointer <= request_pointer + 1'b1;
      end
      staged <= !load_request && request_pointer != take_pointer;
    end
    staged_request <= {ring[request_pointer[MSHR_BITS-1:0]], mshr_line_q[ring[request_pointer[MSHR_BITS-1:0]]]};
  end

  ktex_clock_gate u_request_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load_request),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request <= staged_request;
  end

  assign fill_req_data = {28'd0, request[32:29], 3'd0, request[28:0]};

  // Responses return in request order.
  assign sent_pointer = request_pointer - POINTER_BITS'(fill_req_valid);
  assign response_expected = sent_pointer != response_pointer;
  assign response_mshr = ring[response_pointer[MSHR_BITS-1:0]];
  assign response_line = mshr_line_q[response_mshr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_pointer <= '0;
    end else if (response_taken) begin
      response_pointer <= response_pointer + 1'b1;
    end
  end

endmodule
