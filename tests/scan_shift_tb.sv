// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;

  logic        scan_clk = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  // Only the clocks, resets and scan ports are driven. Every flop takes SI while scan_en is high, so
  // the functional inputs cannot reach a chain.
  kasese_tsc dut (
    .clk       (1'b0),
    .hclk      (1'b0),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .scan_clk  (scan_clk),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // chain flops in listed order, from the script's include
  `include "scan_peek.svh"

  // one 16-bit Fibonacci LFSR a chain, each from its own seed
  logic [15:0] lfsr [32];

  function automatic logic [15:0] lfsr_next(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  initial begin
    int shifts;
    int peek_from;
    shifts = 800;
    peek_from = 780;
    void'($value$plusargs("shifts=%d", shifts));
    void'($value$plusargs("peek_from=%d", peek_from));
    for (int chain = 0; chain < 32; chain++)
      lfsr[chain] = 16'(16'hace1 + 16'd2953 * chain);
    $display("scan_shift_tb: %0d shifts, flops read from shift %0d", shifts, peek_from);

    // let the chains settle from their random start
    #(PERIOD_NS);

    // put a bit on each scan_in while scan_clk is low, shift on the rising edge, read scan_out after it
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < 32; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      #0.1;
      $display("SHIFT %0d %08h %08h", shift, scan_in, scan_out);
      if (shift >= peek_from)
        peek_chains(shift);
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
