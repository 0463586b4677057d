// Scan clock mux
module tsc_clock_mux (
  input  logic sel,
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  logic sel_n;

  assign sel_n = ~sel;

  // sel is static in each mode, so the AO22 needs no glitch protection
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
