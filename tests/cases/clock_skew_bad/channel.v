// Channel whose second register sits behind a long clock branch
module skew_channel (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire near_q;
  wire c1;
  wire c2;
  wire c3;
  wire c4;
  wire c5;
  wire c6;

  sg13g2_dfrbp_1 near (.D(d), .CLK(clk), .RESET_B(rst_n), .Q(near_q), .Q_N());
  sg13g2_dlygate4sd3_1 branch1 (.A(clk), .X(c1));
  sg13g2_dlygate4sd3_1 branch2 (.A(c1), .X(c2));
  sg13g2_dlygate4sd3_1 branch3 (.A(c2), .X(c3));
  sg13g2_dlygate4sd3_1 branch4 (.A(c3), .X(c4));
  sg13g2_dlygate4sd3_1 branch5 (.A(c4), .X(c5));
  sg13g2_dlygate4sd3_1 branch6 (.A(c5), .X(c6));
  sg13g2_dfrbp_1 far (.D(near_q), .CLK(c6), .RESET_B(rst_n), .Q(q), .Q_N());
endmodule
