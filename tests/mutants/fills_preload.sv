`timescale 1ns/1ps
// Presets the FILLS counter of ktex_tb's design just below the carry into
// bit 25, which 2^25 fills would take an hour of simulation to reach. It is
// bound into ktex_tb and writes into the RTL's
// hierarchy, so it runs in RTL simulation only. The bench learns the change
// through fills_preload and adds it to the model's count.
module ktex_fills_preload;

  localparam bit [31:0] PRESET = 32'h01ff_fff0;

  // after the bench's start-up, at a falling edge with no carry on its way
  initial begin
    bit [31:0] current;
    wait (ktex_tb.core_cycle >= 200);
    do
      @(negedge ktex_tb.clk_core);
    while (ktex_tb.dut.u_counters.u_fills.carry_pending);
    current = {ktex_tb.dut.u_counters.u_fills.high_half, ktex_tb.dut.u_counters.u_fills.low_half};
    ktex_tb.dut.u_counters.u_fills.high_half = PRESET[31:16];
    ktex_tb.dut.u_counters.u_fills.low_half = PRESET[15:0];
    ktex_tb.fills_preload = longint'(PRESET) - longint'(current);
    $display("ktex_fills_preload: FILLS set from %0d to 0x%08h at cycle %0d", current, PRESET, ktex_tb.core_cycle);
  end

endmodule

bind ktex_tb ktex_fills_preload u_fills_preload ();
