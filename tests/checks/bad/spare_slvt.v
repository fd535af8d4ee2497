// Three of ten cells of the design are SLVT, and a fix has put an SLVT spare inverter on the
// output, so 4 of 11 counted cells are SLVT. The unused spares and their tie cell count in neither.
module prm (clk, enable, a, y);
  input clk;
  input enable;
  input a;
  output y;
  wire gated;
  wire spare_input_low;
  wire [8:0] n;

  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(gated), .D(a), .QN(n[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(gated), .D(n[0]), .QN(n[1]));
  INVx1_ASAP7_75t_SL u_inv0 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_R u_buf0 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_L u_buf2 (.A(n[6]), .Y(n[7]));
  BUFx2_ASAP7_75t_L u_buf3 (.A(n[7]), .Y(n[8]));
  INVx2_ASAP7_75t_SL spare_input_inv_0 (.A(n[8]), .Y(y));
  INVx2_ASAP7_75t_SL spare_input_inv_1 (.A(spare_input_low));
  INVx2_ASAP7_75t_SL spare_input_inv_2 (.A(spare_input_low));
  NAND2x1_ASAP7_75t_SL spare_input_nand2_0 (.A(spare_input_low), .B(spare_input_low));
  TIELOx1_ASAP7_75t_L spare_input_tie (.L(spare_input_low));
endmodule
