// A full adder whose sum is timed through its carry output, for the timing
// model writer of the hand-off views (tools/model_case.tcl)
//
// Input a reaches register r_q through an AND gate and the adder's B pin. The
// worst path for a rising a runs B to CON and CON to SN, an arc between two
// outputs of the cell. The written model is compared with the netlist's own
// timing of that path.
module model_carry_sum (clk, a, q, c);
  input clk;
  input a;
  output q;
  output c;
  wire x;
  wire y;
  wire e;
  wire qn;
  wire cn;
  wire sn;
  wire con;
  wire ai;
  wire bi;
  DFFHQNx1_ASAP7_75t_L r_x (.CLK(clk), .D(qn), .QN(x));
  DFFHQNx1_ASAP7_75t_L r_y (.CLK(clk), .D(x), .QN(y));
  DFFHQNx1_ASAP7_75t_L r_e (.CLK(clk), .D(y), .QN(e));
  BUFx4_ASAP7_75t_R u_in (.A(a), .Y(ai));
  AND2x2_ASAP7_75t_L u_and (.A(e), .B(ai), .Y(bi));
  INVx1_ASAP7_75t_L u_load_0 (.A(bi), .Y());
  INVx1_ASAP7_75t_L u_load_1 (.A(bi), .Y());
  INVx1_ASAP7_75t_L u_load_2 (.A(bi), .Y());
  INVx1_ASAP7_75t_L u_load_3 (.A(bi), .Y());
  FAx1_ASAP7_75t_L u_fa (.A(x), .B(bi), .CI(y), .CON(con), .SN(sn));
  DFFHQNx1_ASAP7_75t_L r_q (.CLK(clk), .D(sn), .QN(qn));
  DFFHQNx1_ASAP7_75t_L r_c (.CLK(clk), .D(con), .QN(cn));
  INVx1_ASAP7_75t_L u_out_q (.A(qn), .Y(q));
  INVx1_ASAP7_75t_L u_out_c (.A(cn), .Y(c));
endmodule
