// -----------------------------------------------------------------------------
// block.v  Two scan flops for the view SDC check's bad inputs
// -----------------------------------------------------------------------------
module block (clk, scan_en, test_mode, scan_in, d, q);
  input clk;
  input scan_en;
  input test_mode;
  input scan_in;
  input d;
  output q;

  wire first;

  SDFHx1_ASAP7_75t_R first_reg (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(first));
  SDFHx1_ASAP7_75t_R last_reg (.CLK(clk), .D(first), .SE(scan_en), .SI(first), .QN(q));
endmodule
