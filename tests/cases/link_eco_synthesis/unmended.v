// Link-up register as in release 1.4
module quartz_acq (clk);
  input clk;
  sg13g2_dfrbp_1 \g_channel[0].u_link.stage1$_DFF_PP0_  (
    .Q(\g_channel[0].u_link.stage1 ),
    .CLK(clk),
    .D(_high_),
    .RESET_B(_clear0_)
  );
  sg13g2_dfrbp_1 \g_channel[0].u_link.stage2$_DFF_PP0_  (
    .Q(\g_channel[0].u_link.stage2 ),
    .CLK(clk),
    .D(\g_channel[0].u_link.stage1 ),
    .RESET_B(_clear0_)
  );
  sg13g2_dfrbp_1 \g_channel[0].u_control.status_link$_DFF_PP0_  (
    .CLK(clk),
    .D(_data0_),
    .RESET_B(_control0_)
  );
  sg13g2_dfrbp_1 \g_channel[0].u_control.status_state[0]$_DFF_PP0_  (
    .CLK(clk),
    .D(_data0_),
    .RESET_B(_control0_)
  );
  sg13g2_dfrbp_1 \g_channel[1].u_link.stage1$_DFF_PP0_  (
    .Q(\g_channel[1].u_link.stage1 ),
    .CLK(clk),
    .D(_high_),
    .RESET_B(_clear1_)
  );
  sg13g2_dfrbp_1 \g_channel[1].u_link.stage2$_DFF_PP0_  (
    .Q(\g_channel[1].u_link.stage2 ),
    .CLK(clk),
    .D(\g_channel[1].u_link.stage1 ),
    .RESET_B(_clear1_)
  );
  sg13g2_dfrbp_1 \g_channel[1].u_control.status_link$_DFF_PP0_  (
    .CLK(clk),
    .D(_data1_),
    .RESET_B(_control1_)
  );
  sg13g2_dfrbp_1 \g_channel[1].u_control.status_state[0]$_DFF_PP0_  (
    .CLK(clk),
    .D(_data1_),
    .RESET_B(_control1_)
  );
  sg13g2_dfrbp_1 \g_channel[2].u_link.stage1$_DFF_PP0_  (
    .Q(\g_channel[2].u_link.stage1 ),
    .CLK(clk),
    .D(_high_),
    .RESET_B(_clear2_)
  );
  sg13g2_dfrbp_1 \g_channel[2].u_link.stage2$_DFF_PP0_  (
    .Q(\g_channel[2].u_link.stage2 ),
    .CLK(clk),
    .D(\g_channel[2].u_link.stage1 ),
    .RESET_B(_clear2_)
  );
  sg13g2_dfrbp_1 \g_channel[2].u_control.status_link$_DFF_PP0_  (
    .CLK(clk),
    .D(_data2_),
    .RESET_B(_control2_)
  );
  sg13g2_dfrbp_1 \g_channel[2].u_control.status_state[0]$_DFF_PP0_  (
    .CLK(clk),
    .D(_data2_),
    .RESET_B(_control2_)
  );
  sg13g2_dfrbp_1 \g_channel[3].u_link.stage1$_DFF_PP0_  (
    .Q(\g_channel[3].u_link.stage1 ),
    .CLK(clk),
    .D(_high_),
    .RESET_B(_clear3_)
  );
  sg13g2_dfrbp_1 \g_channel[3].u_link.stage2$_DFF_PP0_  (
    .Q(\g_channel[3].u_link.stage2 ),
    .CLK(clk),
    .D(\g_channel[3].u_link.stage1 ),
    .RESET_B(_clear3_)
  );
  sg13g2_dfrbp_1 \g_channel[3].u_control.status_link$_DFF_PP0_  (
    .CLK(clk),
    .D(_data3_),
    .RESET_B(_control3_)
  );
  sg13g2_dfrbp_1 \g_channel[3].u_control.status_state[0]$_DFF_PP0_  (
    .CLK(clk),
    .D(_data3_),
    .RESET_B(_control3_)
  );
endmodule
