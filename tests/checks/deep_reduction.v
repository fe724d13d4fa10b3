// bad input for scripts/reduction_stages.py: six registers between a tile's partial sum and res_data,
// which the check must refuse against its limit of five
module mxu (clk, res_data);
  input clk;
  output [383:0] res_data;
  wire [319:0] psum;
  wire [5:0] stage;
  mxu_tile u_tile (.clk(clk), .psum(psum));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(psum[0]), .QN(stage[0]));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(stage[0]), .QN(stage[1]));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(stage[1]), .QN(stage[2]));
  DFFHQNx1_ASAP7_75t_L r3 (.CLK(clk), .D(stage[2]), .QN(stage[3]));
  DFFHQNx1_ASAP7_75t_L r4 (.CLK(clk), .D(stage[3]), .QN(stage[4]));
  DFFHQNx1_ASAP7_75t_L r5 (.CLK(clk), .D(stage[4]), .QN(stage[5]));
  assign res_data = {384{stage[5]}};
endmodule
