// Channel with a path far longer than its clock period
module slow_channel (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire launch_q;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;

  sg13g2_dfrbp_1 launch (.D(d), .CLK(clk), .RESET_B(rst_n), .Q(launch_q), .Q_N());
  sg13g2_dlygate4sd3_1 delay1 (.A(launch_q), .X(n1));
  sg13g2_dlygate4sd3_1 delay2 (.A(n1), .X(n2));
  sg13g2_dlygate4sd3_1 delay3 (.A(n2), .X(n3));
  sg13g2_dlygate4sd3_1 delay4 (.A(n3), .X(n4));
  sg13g2_dlygate4sd3_1 delay5 (.A(n4), .X(n5));
  sg13g2_dlygate4sd3_1 delay6 (.A(n5), .X(n6));
  sg13g2_dfrbp_1 capture (.D(n6), .CLK(clk), .RESET_B(rst_n), .Q(q), .Q_N());
endmodule
