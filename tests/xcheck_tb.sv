// Unknown-state check of the control outputs
`timescale 1ns / 1ps

module xcheck_tb;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] STATE_STOP   = 2'b00;
  localparam logic [1:0] STATE_LOAD   = 2'b01;
  localparam logic [1:0] STATE_RUN    = 2'b11;
  localparam int BEATS = 3;

  // Run each clock on its own period and phase
  logic [3:0] ch_clk = '0;
  logic [3:0] ch_clk_stopped = '0;
  logic mem_clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;

  for (genvar channel = 0; channel < 4; channel++) begin : g_clock
    initial begin
      #(1.3 + 1.9 * channel);
      forever #(3.75 + 0.01 * channel) ch_clk[channel] = ~ch_clk[channel] & ~ch_clk_stopped[channel];
    end
  end

  initial begin
    #2.2;
    forever #5.0 mem_clk = ~mem_clk;
  end

  initial begin
    #0.7;
    forever #10.0 hclk = ~hclk;
  end

  // Connect the block
  logic [3:0][71:0]  adc_data = '0;
  logic [3:0]        adc_ovr = '0;
  logic [3:0]        adc_valid = '0;
  logic [3:0]        adc_link_up = '1;
  logic [127:0]      mem_wdata;
  logic [1:0]        mem_wtag;
  logic              mem_wvalid;
  logic              mem_wready = 1'b0;
  logic              ahb_hsel = 1'b0;
  logic [15:0]       ahb_haddr = '0;
  logic [1:0]        ahb_htrans = TRANS_IDLE;
  logic              ahb_hwrite = 1'b0;
  logic [2:0]        ahb_hsize = 3'd2;
  logic [31:0]       ahb_hwdata = '0;
  logic              ahb_hreadyout;
  logic [31:0]       ahb_hrdata;
  logic              ahb_hresp;
  logic [21:0]       scan_out;

  quartz_acq dut (
    .ch_clk0       (ch_clk[0]),
    .ch_clk1       (ch_clk[1]),
    .ch_clk2       (ch_clk[2]),
    .ch_clk3       (ch_clk[3]),
    .mem_clk       (mem_clk),
    .hclk          (hclk),
    .scan_clk      (1'b0),
    .rst_n         (rst_n),
    .adc0_data     (adc_data[0]),
    .adc0_ovr      (adc_ovr[0]),
    .adc0_valid    (adc_valid[0]),
    .adc0_link_up  (adc_link_up[0]),
    .adc1_data     (adc_data[1]),
    .adc1_ovr      (adc_ovr[1]),
    .adc1_valid    (adc_valid[1]),
    .adc1_link_up  (adc_link_up[1]),
    .adc2_data     (adc_data[2]),
    .adc2_ovr      (adc_ovr[2]),
    .adc2_valid    (adc_valid[2]),
    .adc2_link_up  (adc_link_up[2]),
    .adc3_data     (adc_data[3]),
    .adc3_ovr      (adc_ovr[3]),
    .adc3_valid    (adc_valid[3]),
    .adc3_link_up  (adc_link_up[3]),
    .mem_wdata     (mem_wdata),
    .mem_wtag      (mem_wtag),
    .mem_wvalid    (mem_wvalid),
    .mem_wready    (mem_wready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_rst_n    (1'b1),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Watch the control outputs from the start of reset on
  bit   watching = 1'b0;
  int   samples = 0;
  int   unknown = 0;
  int   unknown_released = 0;
  int   unknown_data = 0;
  int   errors = 0;
  int   reset_values = 0;
  int   beats [4] = '{0, 0, 0, 0};

  task automatic check_controls(string moment);
    if (!watching) begin
      return;
    end
    samples++;
    if ($isunknown({mem_wvalid, mem_wtag, ahb_hreadyout, ahb_hresp})) begin
      if (unknown < 10) begin
        $display("xcheck: %0.1f ns at %s: mem_wvalid %b mem_wtag %b ahb_hreadyout %b ahb_hresp %b",
                 $realtime, moment, mem_wvalid, mem_wtag, ahb_hreadyout, ahb_hresp);
      end
      unknown++;
      unknown_released += rst_n === 1'b1;
    end
    if (!rst_n && (mem_wvalid !== 1'b0 || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      if (reset_values < 5) begin
        $display("xcheck: %0.1f ns in reset: mem_wvalid %b ahb_hreadyout %b ahb_hresp %b",
                 $realtime, mem_wvalid, ahb_hreadyout, ahb_hresp);
      end
      reset_values++;
    end
  endtask

  always @(mem_wvalid or mem_wtag or ahb_hreadyout or ahb_hresp) begin
    #0 check_controls("change");
  end

  always @(posedge mem_clk or negedge mem_clk) begin
    check_controls("mem_clk edge");
  end

  always @(posedge hclk or negedge hclk) begin
    check_controls("hclk edge");
  end

  // Count the beats taken and check their data
  always @(posedge mem_clk) begin
    if (watching && mem_wvalid === 1'b1 && mem_wready === 1'b1) begin
      if (!$isunknown(mem_wtag)) begin
        beats[mem_wtag]++;
      end
      if ($isunknown(mem_wdata)) begin
        if (unknown_data < 5) begin
          $display("xcheck: %0.1f ns: beat of channel %0d has unknown bits: %h", $realtime, mem_wtag, mem_wdata);
        end
        unknown_data++;
      end
    end
  end

  // Take beats three cycles in four once the memory side is up. It comes up
  // a few cycles after the block reset, so that a valid flop without reset
  // stays unknown past the release.
  bit          memory_up = 1'b0;
  logic [15:0] ready_state = 16'hACE1;

  always @(negedge mem_clk) begin
    ready_state <= {ready_state[14:0], ready_state[15] ^ ready_state[13] ^ ready_state[12] ^ ready_state[10]};
    mem_wready  <= memory_up && ready_state[1:0] != 2'd0;
  end

  // Send ADC samples, valid seven cycles in eight
  for (genvar channel = 0; channel < 4; channel++) begin : g_adc
    logic [31:0] sample_state = 32'h1234_5678 + channel;

    always @(negedge ch_clk[channel]) begin
      for (int sample = 0; sample < 6; sample++) begin
        sample_state = {sample_state[30:0], 1'b0} ^ (sample_state[31] ? 32'h04C1_1DB7 : 32'h0);
        adc_data[channel][12 * sample +: 12] <= sample_state[11:0];
      end
      adc_valid[channel] <= sample_state[14:12] != 3'd0;
      adc_ovr[channel]   <= sample_state[20:15] == 6'd0;
    end
  end

  // One AHB-Lite transfer, with its data phase stretched by wait states
  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic response);
    int waits;

    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 100);
    rdata    = ahb_hrdata;
    response = ahb_hresp;
    if (waits >= 100) begin
      $display("xcheck: %0.1f ns: transfer at %h never ended", $realtime, address);
      errors++;
    end
  endtask

  task automatic bus_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic        response;

    bus_access(1'b1, address, data, rdata, response);
    if (response !== 1'b0) begin
      $display("xcheck: %0.1f ns: write of %h to %h got response %b", $realtime, data, address, response);
      errors++;
    end
  endtask

  task automatic bus_read(logic [15:0] address, output logic [31:0] data);
    logic response;

    bus_access(1'b0, address, 32'h0, data, response);
    if (response !== 1'b0 || $isunknown(data)) begin
      $display("xcheck: %0.1f ns: read of %h gave %h with response %b", $realtime, address, data, response);
      errors++;
    end
  endtask

  task automatic wait_state(int channel, logic [1:0] state);
    logic [31:0] status;

    for (int poll = 0; poll < 200; poll++) begin
      bus_read(16'h0008 + 16'h0100 * channel, status);
      if (status[1:0] === state) begin
        return;
      end
    end
    $display("xcheck: channel %0d never reached state %b, STATUS %h", channel, state, status);
    errors++;
  endtask

  // Rate, phases, set and taps of each channel, legal for two MACs and more
  int rate [4]   = '{1, 2, 4, 3};
  int phases [4] = '{1, 2, 1, 2};
  int set [4]    = '{0, 3, 5, 7};
  int taps [4]   = '{2, 7, 5, 12};

  initial begin
    logic [31:0] word;
    logic [31:0] readback;
    logic [15:0] coefficient;
    int          waited;
    int          received;

    // Assert reset from the start, release it off every clock edge
    rst_n = 1'b0;
    #1 watching = 1'b1;
    $display("xcheck: block reset asserted, control outputs watched from now on");
    #150.3 rst_n = 1'b1;
    $display("xcheck: block reset released at %0.1f ns", $realtime);
    repeat (4) @(posedge hclk);
    memory_up = 1'b1;

    bus_read(16'h0400, word);
    $display("xcheck: INFO reads %h, MACS %0d", word, word[2:0]);

    // Configure, load coefficients and start each channel
    for (int channel = 0; channel < 4; channel++) begin
      bus_write(16'h0100 * channel + 16'h0004,
                {9'd0, 7'(taps[channel] - 1), 1'b0, 3'(set[channel]), 1'b0, 3'(phases[channel] - 1),
                 8'(rate[channel] - 1)});
      bus_write(16'h0100 * channel, 32'd1);
      wait_state(channel, STATE_LOAD);
      for (int pair = 0; pair < (taps[channel] + 1) / 2; pair++) begin
        coefficient = 16'h0400 + 16'(pair * 97 + channel * 13);
        word = {coefficient ^ 16'h8123, coefficient};
        bus_write(16'h1000 + 16'h0800 * channel + 16'h0100 * set[channel] + 16'(4 * pair), word);
      end
      bus_read(16'h1000 + 16'h0800 * channel + 16'h0100 * set[channel], readback);
      if (readback !== {16'h0400 ^ 16'(channel * 13) ^ 16'h8123, 16'h0400 + 16'(channel * 13)}) begin
        $display("xcheck: channel %0d coefficient read back as %h", channel, readback);
        errors++;
      end
      bus_write(16'h0100 * channel, 32'd2);
      wait_state(channel, STATE_RUN);
      bus_read(16'h0008 + 16'h0100 * channel, word);
      $display("xcheck: channel %0d runs at R %0d, D %0d, set %0d, %0d taps, STATUS %h",
               channel, rate[channel], phases[channel], set[channel], taps[channel], word);
    end

    // Run until every channel has delivered a few beats
    waited = 0;
    while ((beats[0] < BEATS || beats[1] < BEATS || beats[2] < BEATS || beats[3] < BEATS) && waited < 400) begin
      #100;
      waited++;
    end
    $display("xcheck: beats taken per channel after %0d ns: %0d %0d %0d %0d",
             waited * 100, beats[0], beats[1], beats[2], beats[3]);
    for (int channel = 0; channel < 4; channel++) begin
      if (beats[channel] < BEATS) begin
        $display("xcheck: channel %0d delivered %0d beats, fewer than %0d", channel, beats[channel], BEATS);
        errors++;
      end
    end

    // Take channel 2's link and clock away at once, then give them back
    $display("xcheck: channel 2 loses its link and its clock at %0.1f ns", $realtime);
    adc_link_up[2] = 1'b0;
    ch_clk_stopped[2] = 1'b1;
    #400;
    ch_clk_stopped[2] = 1'b0;
    wait_state(2, STATE_STOP);
    $display("xcheck: channel 2 stopped once its clock came back, link returns at %0.1f ns", $realtime);
    adc_link_up[2] = 1'b1;
    wait_state(2, STATE_RUN);
    received = beats[2];
    waited = 0;
    while (beats[2] < received + BEATS && waited < 400) begin
      #100;
      waited++;
    end
    $display("xcheck: channel 2 runs again, %0d beats since its restart", beats[2] - received);
    if (beats[2] < received + BEATS) begin
      $display("xcheck: channel 2 delivered fewer than %0d beats after its restart", BEATS);
      errors++;
    end

    // Stop every channel and let the memory port drain
    for (int channel = 0; channel < 4; channel++) begin
      bus_write(16'h0100 * channel, 32'd0);
    end
    for (int channel = 0; channel < 4; channel++) begin
      wait_state(channel, STATE_STOP);
    end
    #2000;
    $display("xcheck: every channel stopped, %0d beats taken in all", beats[0] + beats[1] + beats[2] + beats[3]);

    $display("xcheck: %0d samples of the control outputs, %0d unknown (%0d after the reset release), %0d wrong in reset, %0d beats with unknown data, %0d other errors",
             samples, unknown, unknown_released, reset_values, unknown_data, errors);
    if (unknown != 0 || reset_values != 0 || unknown_data != 0 || errors != 0) begin
      $error("xcheck: the control outputs were unknown or the run went wrong");
    end
    $finish;
  end

endmodule
