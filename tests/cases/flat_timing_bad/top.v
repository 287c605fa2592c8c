// Top with two channels on one buffered clock
module slow_top (clk, rst_n, d, q0, q1);
  input clk;
  input rst_n;
  input d;
  output q0;
  output q1;
  wire clk_buf;

  sg13g2_buf_4 clock_buffer (.A(clk), .X(clk_buf));
  slow_channel u_chan0 (.clk(clk_buf), .rst_n(rst_n), .d(d), .q(q0));
  slow_channel u_chan1 (.clk(clk_buf), .rst_n(rst_n), .d(d), .q(q1));
endmodule
