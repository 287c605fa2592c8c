// Round-robin merge and memory port, without the valid reset
module merge_arbiter (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        beat_valid,
  input  logic [3:0][127:0] beat_data,
  output logic [3:0]        granted,

  output logic [127:0]      mem_wdata,
  output logic [1:0]        mem_wtag,
  output logic              mem_wvalid,
  input  logic              mem_wready
);

  // Mask a beat for the cycle after its grant, while its assembler clears it.
  // The grant goes out registered, so mem_wready stays local to this module.
  logic [3:0] eligible;
  logic [1:0] last;
  logic [1:0] pick;
  logic       found;
  logic       take;
  logic       grant;

  assign eligible = beat_valid & ~granted;

  always_comb begin
    pick  = last;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!found && eligible[2'(last + step)]) begin
        pick  = 2'(last + step);
        found = 1'b1;
      end
    end
  end

  assign take  = ~mem_wvalid | mem_wready;
  assign grant = take & found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last    <= 2'd3;
      granted <= '0;
    end else begin
      granted <= '0;
      if (grant) begin
        last          <= pick;
        granted[pick] <= 1'b1;
      end
    end
  end

  // Output register, stable until taken
  // The valid flop of this bad case has no reset
  always_ff @(posedge clk) begin
    if (take) begin
      mem_wvalid <= found;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata  <= '0;
      mem_wtag   <= 2'd0;
    end else if (take) begin
      if (found) begin
        mem_wdata <= beat_data[pick];
        mem_wtag  <= pick;
      end
    end
  end

endmodule
