// Two of ten flops take the clock straight from the port, so 80% are gated
module prm (clk, enable, a, y);
  input clk;
  input enable;
  input a;
  output y;
  wire gated;
  wire buffered;
  wire [9:0] q;

  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  BUFx4_ASAP7_75t_R u_clock_buffer (.A(gated), .Y(buffered));
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(gated), .D(a), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(gated), .D(q[0]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(gated), .D(q[1]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(gated), .D(q[2]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R u_flop4 (.CLK(buffered), .D(q[3]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R u_flop5 (.CLK(buffered), .D(q[4]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R u_flop6 (.CLK(buffered), .D(q[5]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R u_flop7 (.CLK(buffered), .D(q[6]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R u_flop8 (.CLK(clk), .D(q[7]), .QN(q[8]));
  SDFHx1_ASAP7_75t_R u_flop9 (.CLK(clk), .D(q[8]), .SE(1'b0), .SI(1'b0), .QN(q[9]));
  INVx1_ASAP7_75t_R u_out (.A(q[9]), .Y(y));
endmodule
