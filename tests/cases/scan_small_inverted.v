// Two scan chains of three flops, an inverter in the first

module scan_small (clk, test_mode, scan_en, scan_in, scan_out, d);
  input clk;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [5:0] d;
  wire head_a, head_b, qn_a0, qn_a1, qn_a2, qn_b0, qn_b1, qn_b2, qn_a1_inverted;

  BUFx2_ASAP7_75t_R head_buffer_a (.A(scan_in[0]), .Y(head_a));
  SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(head_a), .QN(qn_a0));
  SDFHx1_ASAP7_75t_R a1 (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(qn_a0), .QN(qn_a1));
  INVx1_ASAP7_75t_R stray_inverter (.A(qn_a1), .Y(qn_a1_inverted));
  SDFHx1_ASAP7_75t_R a2 (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(qn_a1_inverted), .QN(qn_a2));
  BUFx2_ASAP7_75t_R tail_buffer_a (.A(qn_a2), .Y(scan_out[0]));

  BUFx2_ASAP7_75t_R head_buffer_b (.A(scan_in[1]), .Y(head_b));
  SDFHx1_ASAP7_75t_R b0 (.CLK(clk), .D(d[3]), .SE(scan_en), .SI(head_b), .QN(qn_b0));
  SDFHx1_ASAP7_75t_R b1 (.CLK(clk), .D(d[4]), .SE(scan_en), .SI(qn_b0), .QN(qn_b1));
  SDFHx1_ASAP7_75t_R b2 (.CLK(clk), .D(d[5]), .SE(scan_en), .SI(qn_b1), .QN(qn_b2));
  BUFx2_ASAP7_75t_R tail_buffer_b (.A(qn_b2), .Y(scan_out[1]));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
