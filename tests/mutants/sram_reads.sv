`timescale 1ns/1ps
// Counts the SRAM reads of each cmap bank at the data macro's pins and fails
// on a read that the bank should have taken from its held word. A bank
// keeps the word of its last read until a fill write, an invalidate or a
// core reset, so a lookup of that index must not read the SRAM again
// (design plan, Decoder and cache). It is bound into ktex_tb and reads the
// RTL's hierarchy, so it runs in RTL simulation only.
module ktex_sram_reads;

  import ktex_pkg::*;

  wire clk = ktex_tb.dut.u_cmap.clk_core;
  wire reset_n = ktex_tb.dut.u_cmap.rst_core_n;
  wire invalidate_request = ktex_tb.dut.u_cmap.cfg_invalidate;
  wire scan_en = ktex_tb.dut.u_cmap.scan_en;

  // data macro pins of each bank
  wire [BANKS-1:0] chip_enable;
  wire [BANKS-1:0] write_enable;
  wire [BANKS-1:0][7:0] address;

  for (genvar b = 0; b < BANKS; b++) begin : g_pins
    assign chip_enable[b] = ktex_tb.dut.u_cmap.g_bank[b].u_bank.u_data.u_macro.ce_in;
    assign write_enable[b] = ktex_tb.dut.u_cmap.g_bank[b].u_bank.u_data.u_macro.we_in;
    assign address[b] = ktex_tb.dut.u_cmap.g_bank[b].u_bank.u_data.u_macro.addr_in;
  end

  // The cmap registers the invalidate request, with a core reset folded in,
  // and the banks forget their word at the edge after.
  bit forget = 1'b1;
  bit [BANKS-1:0] held_valid = '0;
  bit [BANKS-1:0][7:0] held_index;
  longint reads[BANKS] = '{default: 0};
  longint repeated[BANKS] = '{default: 0};

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bit read;
      read = chip_enable[b] === 1'b1 && write_enable[b] === 1'b0;
      if (read) begin
        reads[b]++;
        if (held_valid[b] && address[b] == held_index[b]) begin
          repeated[b]++;
          if (repeated[b] == 1)
            $error("ktex_sram_reads: bank %0d read index %0d again at %0t while its word was held", b, address[b], $time);
        end
      end
      if (reset_n !== 1'b1 || forget || scan_en !== 1'b0 || write_enable[b] !== 1'b0)
        held_valid[b] = 1'b0;
      else if (read)
        held_valid[b] = 1'b1;
      if (read)
        held_index[b] = address[b];
    end
    forget = reset_n !== 1'b1 || invalidate_request !== 1'b0;
  end

  final
    $display("ktex_sram_reads: data SRAM reads per bank %0d %0d %0d %0d, %0d %0d %0d %0d of them repeated",
             reads[0], reads[1], reads[2], reads[3], repeated[0], repeated[1], repeated[2], repeated[3]);

endmodule

bind ktex_tb ktex_sram_reads u_sram_reads ();
