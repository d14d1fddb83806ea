// Two-entry buffer on a fill port, which gives the block's pins a registered valid and ready
module ktex_top_fill_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic head_valid;
  logic tail_free;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;
  logic push;
  logic pop;

  assign push = in_valid & tail_free;
  assign pop = head_valid & out_ready;

  // occupancy: empty, one entry (head), or two (head and tail)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_free <= 1'b1;
    end else if (pop) begin
      head_valid <= ~tail_free | push;
      tail_free <= 1'b1;
    end else if (push) begin
      head_valid <= 1'b1;
      tail_free <= ~head_valid;
    end
  end

  // A free slot loads in_data whether or not a push comes, which keeps
  // in_valid and the port gating off the data enables. A slot that took no
  // push stays invalid, so the word it holds is never used.
  always_ff @(posedge clk) begin
    if (pop && !tail_free) begin
      head_data <= tail_data;
    end else if (pop || !head_valid) begin
      head_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_free && head_valid) begin
      tail_data <= in_data;
    end
  end

  assign in_ready = tail_free;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
