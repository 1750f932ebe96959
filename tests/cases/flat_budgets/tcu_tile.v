// Four registers behind a short clock tree, standing in for the tile.
module tcu_tile (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_0;
  wire clk_1;
  wire q_0;
  wire q_1;
  wire q_2;

  BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clk_0));
  BUFx4_ASAP7_75t_L clkbuf_1 (.A(clk_0), .Y(clk_1));
  DFFHQNx1_ASAP7_75t_L stage_0 (.CLK(clk_1), .D(d), .QN(q_0));
  DFFHQNx1_ASAP7_75t_L stage_1 (.CLK(clk_1), .D(q_0), .QN(q_1));
  DFFHQNx1_ASAP7_75t_L stage_2 (.CLK(clk_1), .D(q_1), .QN(q_2));
  DFFHQNx1_ASAP7_75t_L stage_3 (.CLK(clk_1), .D(q_2), .QN(q));
endmodule
