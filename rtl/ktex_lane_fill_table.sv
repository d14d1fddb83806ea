// Fill table: the line of each filled MSHR, and the lane's count of pixels that refer to each MSHR.
// A count rises when a missing pixel leaves the input register for the queue and falls when its entry is
// popped, so it never exceeds the 128 entries of the queue.
// An MSHR that is filled and no longer counted is released, one a cycle and lowest first, and its entry
// is cleared in the same edge. Each line register has its own clock gate, because lines are written rarely.
module ktex_lane_fill_table
  import ktex_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 scan_en,
  input  logic                 fill,
  input  logic [MSHR_BITS-1:0] fill_mshr,
  input  logic [63:0]          fill_line,
  input  logic                 count_up,
  input  logic [MSHR_BITS-1:0] count_up_mshr,
  input  logic                 count_down,
  input  logic [MSHR_BITS-1:0] count_down_mshr,
  input  logic [MSHR_BITS-1:0] head_mshr,
  input  logic [2:0]           head_word,
  output logic                 head_filled,
  output logic [7:0]           head_minlod,
  output logic                 rel_valid,
  output logic [MSHR_BITS-1:0] rel_mshr
);

  localparam int COUNT_BITS = 8;

  logic [MSHRS-1:0]                 filled;
  logic [MSHRS-1:0][COUNT_BITS-1:0] count;
  logic [63:0]                      line [MSHRS];
  logic [MSHRS-1:0]                 releasable;
  logic                             release_any;
  logic [MSHR_BITS-1:0]             release_mshr;

  // release choice
  always_comb begin
    for (int m = 0; m < MSHRS; m++) begin
      releasable[m] = filled[m] && count[m] == '0;
    end
  end

  always_comb begin
    release_mshr = '0;
    for (int m = MSHRS - 1; m >= 0; m--) begin
      if (releasable[m]) begin
        release_mshr = MSHR_BITS'(m);
      end
    end
  end

  assign release_any = |releasable;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rel_valid <= 1'b0;
      rel_mshr <= '0;
    end else begin
      rel_valid <= release_any;
      rel_mshr <= release_mshr;
    end
  end

  // filled flags and counts
  logic [MSHRS-1:0] up;
  logic [MSHRS-1:0] down;

  always_comb begin
    for (int m = 0; m < MSHRS; m++) begin
      up[m] = count_up && count_up_mshr == MSHR_BITS'(m);
      down[m] = count_down && count_down_mshr == MSHR_BITS'(m);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      filled <= '0;
      count <= '0;
    end else begin
      for (int m = 0; m < MSHRS; m++) begin
        if (fill && fill_mshr == MSHR_BITS'(m)) begin
          filled[m] <= 1'b1;
        end else if (release_any && release_mshr == MSHR_BITS'(m)) begin
          filled[m] <= 1'b0;
        end
        if (up[m] && !down[m]) begin
          count[m] <= count[m] + 1'b1;
        end else if (down[m] && !up[m]) begin
          count[m] <= count[m] - 1'b1;
        end
      end
    end
  end

  // lines
  for (genvar m = 0; m < MSHRS; m++) begin : g_line
    logic        line_clk;
    logic [63:0] value;

    ktex_clock_gate u_gate (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .enable    (fill && fill_mshr == MSHR_BITS'(m)),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      value <= fill_line;
    end

    assign line[m] = value;
  end

  // head lookup
  assign head_filled = filled[head_mshr];
  assign head_minlod = line[head_mshr][head_word * 8 +: 8];

endmodule
