`timescale 1ns/1ps
// Checks the cmap's per-lane work estimate and the replay hold against the lanes' real state. It is bound
// into ktex_tb and reads the RTL's hierarchy, so it runs in RTL simulation only.
module ktex_work_estimate;

  localparam int LANES = 4;

  wire clk = ktex_tb.dut.clk_core;
  wire reset_n = ktex_tb.dut.core_rst_n;
  wire quad_ready = ktex_tb.dut.u_cmap.quad_ready;

  logic [LANES-1:0]      busy;
  logic [LANES-1:0]      busy_pixel;
  logic [LANES-1:0]      busy_resolution;
  logic [LANES-1:0][1:0] kind;
  logic [LANES-1:0][2:0] probe_log;
  logic [LANES-1:0][3:0] pass;
  logic [LANES-1:0]      in_pixel;
  logic [LANES-1:0][2:0] in_probe_log;
  logic [LANES-1:0]      in_grant;
  logic [LANES-1:0]      in_fill;
  logic [LANES-1:0]      capped;
  logic [LANES-1:0]      stall;
  logic [LANES-1:0]      granted;
  logic [LANES-1:0]      staged;
  logic [LANES-1:0]      rel_idle;
  logic [LANES-1:0]      rel_hold;
  logic [LANES-1:0][6:0] total_base;
  logic [LANES-1:0][5:0] lane_booked;
  logic [LANES-1:0]      lane_idle;

`define KTEX_LANE_WIRES(I) \
  assign busy[I] = ktex_tb.dut.u_lane``I.u_expander.busy; \
  assign busy_pixel[I] = ktex_tb.dut.u_lane``I.u_expander.busy_pixel; \
  assign busy_resolution[I] = ktex_tb.dut.u_lane``I.u_expander.busy_resolution; \
  assign kind[I] = ktex_tb.dut.u_lane``I.u_expander.kind; \
  assign probe_log[I] = ktex_tb.dut.u_lane``I.u_expander.probe_log; \
  assign pass[I] = ktex_tb.dut.u_lane``I.u_expander.pass; \
  assign in_pixel[I] = ktex_tb.dut.u_lane``I.in_pixel; \
  assign in_probe_log[I] = ktex_tb.dut.u_lane``I.in_probe_log; \
  assign in_grant[I] = ktex_tb.dut.u_lane``I.in_grant; \
  assign in_fill[I] = ktex_tb.dut.u_lane``I.in_fill; \
  assign capped[I] = ktex_tb.dut.u_lane``I.take_pixel && ktex_tb.dut.u_lane``I.in_fields.aniso >= 3'd4 && \
                     ktex_tb.dut.u_lane``I.max_aniso < 3'd4; \
  assign stall[I] = ktex_tb.dut.u_lane``I.stall; \
  assign granted[I] = ktex_tb.dut.u_lane``I.granted; \
  assign staged[I] = ktex_tb.dut.u_lane``I.staged_valid; \
  assign rel_idle[I] = ktex_tb.dut.u_lane``I.rel_idle; \
  assign rel_hold[I] = ktex_tb.dut.u_lane``I.rel_hold; \
  assign total_base[I] = ktex_tb.dut.u_cmap.g_lane[I].u_channel.total_base; \
  assign lane_booked[I] = ktex_tb.dut.u_cmap.g_lane[I].u_channel.lane_booked; \
  assign lane_idle[I] = ktex_tb.dut.u_cmap.g_lane[I].u_channel.lane_idle;

  `KTEX_LANE_WIRES(0)
  `KTEX_LANE_WIRES(1)
  `KTEX_LANE_WIRES(2)
  `KTEX_LANE_WIRES(3)

  // expander cycles of a pixel as the lane spends them, after CTRL.max_aniso
  function automatic int passes(input logic [2:0] log_probes);
    return log_probes <= 3'd1 ? 1 : 1 << (log_probes - 3'd1);
  endfunction

  int errors = 0;
  int lane_cycles = 0;
  int least_margin = 1000;
  int stall_starts[4][8];
  int grants_stalled = 0;
  int fills_stalled = 0;
  int capped_pixels = 0;
  int resets_holding = 0;
  int reset_exits = 0;
  logic [LANES-1:0] stall_before = '0;
  logic reset_before = 1'b0;
  logic started = 1'b0;

  task automatic error(input string text);
    errors++;
    if (errors <= 10)
      $display("WORK ESTIMATE FAIL at core cycle %0d: %s", ktex_tb.core_cycle, text);
  endtask

  always @(posedge clk) begin
    // reset entry and the first cycle after it
    if (started && reset_before === 1'b1 && reset_n === 1'b0)
      resets_holding += $countones(rel_hold);
    if (started && reset_before === 1'b0 && reset_n === 1'b1) begin
      reset_exits++;
      if (rel_idle !== '1 || rel_hold !== '0 || lane_idle !== '1 || lane_booked !== '0)
        error($sformatf("first cycle after a core reset: rel_idle %b rel_hold %b lane_idle %b", rel_idle, rel_hold,
                        lane_idle));
    end
    if (reset_n === 1'b0 && reset_before === 1'b0 && started && rel_idle !== '1)
      error($sformatf("rel_idle %b during a core reset", rel_idle));
    if (reset_n === 1'b1)
      started = 1'b1;
    reset_before = reset_n;

    if (reset_n === 1'b1) begin
      if ($isunknown(rel_idle) || $isunknown(rel_hold))
        error($sformatf("rel_idle %b or rel_hold %b unknown", rel_idle, rel_hold));

      for (int lane = 0; lane < LANES; lane++) begin
        int queued;

        // The estimate must cover the new pixels in the lane's input register and expander, or a hit
        // accepted now can reach its first tap too late.
        queued = 0;
        if (busy_pixel[lane])
          queued += passes(probe_log[lane]) - int'(pass[lane]);
        if (in_pixel[lane])
          queued += passes(in_probe_log[lane]);
        if (int'(total_base[lane]) - queued < least_margin)
          least_margin = int'(total_base[lane]) - queued;
        if (int'(total_base[lane]) < queued)
          error($sformatf("lane %0d work estimate %0d below its %0d queued expander cycles (stall %b)", lane,
                          total_base[lane], queued, stall[lane]));

        // Replays and confirms are not in the estimate, so admission must stay closed while one is owed.
        if (quad_ready === 1'b1 && (granted[lane] || staged[lane] || busy_resolution[lane]))
          error($sformatf("lane %0d admission open while granted %b, staged %b, resolving %b", lane, granted[lane],
                          staged[lane], busy_resolution[lane]));

        // coverage
        if (stall[lane] && !stall_before[lane] && busy[lane])
          stall_starts[kind[lane]][pass[lane][2:0]]++;
        if (in_grant[lane] && stall[lane])
          grants_stalled++;
        if (in_fill[lane] && stall[lane])
          fills_stalled++;
        if (capped[lane])
          capped_pixels++;
        lane_cycles++;
      end
      stall_before = stall;
    end
  end

  final begin
    string starts;
    for (int k = 0; k < 4; k++) begin
      starts = "";
      for (int p = 0; p < 8; p++)
        starts = {starts, $sformatf(" %0d", stall_starts[k][p])};
      $display("work estimate: stalls starting in passes 0 to 7 of kind %0d:%s", k, starts);
    end
    $display("work estimate: %0d GRANTs and %0d FILLs taken in a stall, %0d capped wide pixels, %0d lanes holding at a core reset, %0d reset exits",
             grants_stalled, fills_stalled, capped_pixels, resets_holding, reset_exits);
    $display("work estimate: %s, %0d errors in %0d lane cycles, least margin %0d", errors == 0 ? "PASS" : "FAIL", errors,
             lane_cycles, least_margin);
  end

endmodule

bind ktex_tb ktex_work_estimate u_work_estimate ();
