// Two port registers late on a delay chain, and two tiles early on the root.
module tcu_top (clk, in_data, tex_data);
  input clk;
  input in_data;
  output tex_data;

  wire clk_root;
  wire clk_delay_0;
  wire clk_delay_1;
  wire clk_delay_2;
  wire clk_delay_3;
  wire clk_delay_4;
  wire clk_delay_5;
  wire beat;
  wire tile_0;
  wire tile_1;

  BUFx4_ASAP7_75t_L clk_port_buffer (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_L clk_delay_buffer_0 (.A(clk_root), .Y(clk_delay_0));
  BUFx4_ASAP7_75t_L clk_delay_buffer_1 (.A(clk_delay_0), .Y(clk_delay_1));
  BUFx4_ASAP7_75t_L clk_delay_buffer_2 (.A(clk_delay_1), .Y(clk_delay_2));
  BUFx4_ASAP7_75t_L clk_delay_buffer_3 (.A(clk_delay_2), .Y(clk_delay_3));
  BUFx4_ASAP7_75t_L clk_delay_buffer_4 (.A(clk_delay_3), .Y(clk_delay_4));
  BUFx4_ASAP7_75t_L clk_delay_buffer_5 (.A(clk_delay_4), .Y(clk_delay_5));
  DFFHQNx1_ASAP7_75t_L beat_q (.CLK(clk_delay_5), .D(in_data), .QN(beat));
  tcu_tile g_tile_0 (.clk(clk_root), .d(beat), .q(tile_0));
  tcu_tile g_tile_1 (.clk(clk_root), .d(tile_0), .q(tile_1));
  DFFHQNx1_ASAP7_75t_L collect_q (.CLK(clk_delay_5), .D(tile_1), .QN(tex_data));
endmodule
