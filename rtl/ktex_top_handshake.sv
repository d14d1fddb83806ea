// Four-phase handshake that carries one word between two clock domains.
// The source holds the word in a register and raises its request. The
// destination copies the word when it sees the request and answers with an
// acknowledge. A new transfer starts only after both have returned low, and
// either side may be reset alone without leaving the pair stuck.
module ktex_top_handshake #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_start,
  output logic             source_done,
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  input  logic             dest_clear,
  output logic [WIDTH-1:0] dest_data,
  output logic             dest_update
);

  logic request;
  logic [WIDTH-1:0] held_data;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_seen;
  logic load;

  // source side
  ktex_sync u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // No transfer starts in reset, because the far side may still see a request
  // from before the reset and load held_data. The shortest reset outlasts the
  // far side's synchronizer, and that request has gone low by the release.
  assign source_start = source_send & source_rst_n & ~request & ~acknowledge_seen;
  assign source_done = request & acknowledge_seen;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_start) begin
      request <= 1'b1;
    end else if (source_done) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge source_clk) begin
    if (source_start) begin
      held_data <= source_data;
    end
  end

  // destination side
  ktex_sync u_request_sync (
    .clk   (dest_clk),
    .rst_n (dest_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign load = request_seen & ~acknowledge;

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      acknowledge <= 1'b0;
      dest_update <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      dest_update <= load & ~dest_clear;
    end
  end

  // held_data has been stable for two destination edges when load is seen
  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n || dest_clear) begin
      dest_data <= RESET_VALUE;
    end else if (load) begin
      dest_data <= held_data;
    end
  end

endmodule
