// A fix has put a spare flop to use on the port clock, outside every clock gate, and its name
// is of no kind that may stay ungated. Ten of the eleven counted flops are gated, so the share
// passes. The other spare flop is unused and left out.
module prm (clk, enable, a, y);
  input clk;
  input enable;
  input a;
  output y;
  wire gated;
  wire spare_input_low;
  wire [10:0] q;

  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(gated), .D(a), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(gated), .D(q[0]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(gated), .D(q[1]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(gated), .D(q[2]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R u_flop4 (.CLK(gated), .D(q[3]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R u_flop5 (.CLK(gated), .D(q[4]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R u_flop6 (.CLK(gated), .D(q[5]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R u_flop7 (.CLK(gated), .D(q[6]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R u_flop8 (.CLK(gated), .D(q[7]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R u_flop9 (.CLK(gated), .D(q[8]), .QN(q[9]));
  SDFHx1_ASAP7_75t_R spare_input_sdfh_0 (.CLK(clk), .D(q[9]), .SE(spare_input_low), .SI(spare_input_low), .QN(q[10]));
  SDFHx1_ASAP7_75t_R spare_input_sdfh_1 (.CLK(spare_input_low), .D(spare_input_low), .SE(spare_input_low), .SI(spare_input_low));
  TIELOx1_ASAP7_75t_L spare_input_tie (.L(spare_input_low));
  INVx1_ASAP7_75t_R u_out (.A(q[10]), .Y(y));
endmodule
