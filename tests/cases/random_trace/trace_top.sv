// Waveform of the random test around its first failure
module trace_top;
  quartz_acq_tb tb ();

  // Dump channel 0's link, request and phase from 100 us to 104 us
  initial begin
    #100000;
    $dumpfile("random_trace.vcd");
    $dumpvars(0, tb.dut.adc0_link_up, tb.dut.ch_clk0, tb.dut.mem_wvalid, tb.dut.mem_wready, tb.dut.mem_wtag,
              tb.dut.g_channel[0].u_control.phase, tb.dut.g_channel[0].u_control.status_state,
              tb.dut.g_channel[0].u_control.request, tb.dut.g_channel[0].u_control.link, tb.dut.g_channel[0].u_control.run);
    #4000;
    $dumpoff;
  end
endmodule
