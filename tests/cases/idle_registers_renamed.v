// Netlist whose intake flop has clock and output nets that no workload dump holds
module kasese_tsc (clk, look_valid);
  input clk;
  output look_valid;
  wire clk_renamed;
  BUFx4_ASAP7_75t_L clk_renamed_buffer (.A(clk), .Y(clk_renamed));
  DFFHQNx1_ASAP7_75t_R \u_intake.look_valid$_SDFF_PP0_  (.CLK(clk_renamed), .D(look_valid), .QN(look_valid));
endmodule
