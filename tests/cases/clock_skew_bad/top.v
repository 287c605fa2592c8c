// Top with one channel and a register of its own
module skew_top (ch_clk0, rst_n, d, q);
  input ch_clk0;
  input rst_n;
  input d;
  output q;
  wire clk_buf;
  wire top_q;

  sg13g2_buf_4 clock_buffer (.A(ch_clk0), .X(clk_buf));
  sg13g2_dfrbp_1 entry (.D(d), .CLK(clk_buf), .RESET_B(rst_n), .Q(top_q), .Q_N());
  skew_channel u_chan0 (.clk(clk_buf), .rst_n(rst_n), .d(top_q), .q(q));
endmodule
