// Four of ten cells are SLVT, over the limit of 35%
module prm (clk, enable, a, y);
  input clk;
  input enable;
  input a;
  output y;
  wire gated;
  wire [7:0] n;

  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(gated), .D(a), .QN(n[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(gated), .D(n[0]), .QN(n[1]));
  INVx1_ASAP7_75t_SL u_inv0 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_SL u_inv3 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_R u_buf0 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n[6]), .Y(n[7]));
  BUFx2_ASAP7_75t_L u_buf2 (.A(n[7]), .Y(y));
endmodule
