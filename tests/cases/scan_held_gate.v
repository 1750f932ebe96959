// Written for the scan shift check's failure test: two short chains, the first
// leaving through an AND that passes it only while scan_en is high, as the top
// gates each tile's scan output.
module scan_held_gate (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0;
  wire q1;
  wire q2;
  SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q0), .QN(q1));
  AND2x2_ASAP7_75t_L u_gate (.A(q1), .B(scan_en), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  BUFx2_ASAP7_75t_L u_buf (.A(q2), .Y(scan_out[1]));
endmodule
