// Small netlist with four of ten cells in SLVT
module slvt_heavy (clk, a, b, y, carry_n);
 input clk;
 input a;
 input b;
 output y;
 output carry_n;
 wire a_q;
 wire b_q;
 wire sum;
 wire sum_n;
 wire held;
 wire held_n;
 wire y_n;
 wire carry;

 DFFHQNx1_ASAP7_75t_R a_reg (.CLK(clk), .D(a), .QN(a_q));
 DFFHQNx1_ASAP7_75t_R b_reg (.CLK(clk), .D(b), .QN(b_q));
 XOR2xp5_ASAP7_75t_SL sum_gate (.A(a_q), .B(b_q), .Y(sum));
 INVx1_ASAP7_75t_SL sum_inverter (.A(sum), .Y(sum_n));
 DFFHQNx1_ASAP7_75t_R sum_reg (.CLK(clk), .D(sum_n), .QN(held));
 BUFx2_ASAP7_75t_SL held_buffer (.A(held), .Y(held_n));
 NAND2xp5_ASAP7_75t_SL out_gate (.A(held_n), .B(a_q), .Y(y_n));
 INVx1_ASAP7_75t_R out_inverter (.A(y_n), .Y(y));
 TAPCELL_ASAP7_75t_R tap_left ();
 TAPCELL_ASAP7_75t_R tap_right ();
 AND2x2_ASAP7_75t_R carry_gate (.A(a_q), .B(b_q), .Y(carry));
 INVx1_ASAP7_75t_L carry_inverter (.A(carry), .Y(carry_n));
endmodule
