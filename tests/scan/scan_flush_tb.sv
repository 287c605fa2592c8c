// Scan shift testbench
`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;
  localparam int PATTERN = 256;

  logic scan_clock = 1'b0;
  logic scan_enable = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_reset_n = 1'b1;
  logic block_reset_n = 1'b1;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;

  `include "scan_dut.svh"

  bit expected [CHAINS][];
  int longest;
  int cycles;
  int errors [CHAINS];
  int compared [CHAINS];
  int unknown [CHAINS];
  int total_errors;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end
    cycles = longest + PATTERN;

    // Draw every chain's pattern ahead of the shift
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h1F2E_3D4C ^ (32'h9E37_79B9 * (chain + 1));
      expected[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = {state[30:0], 1'b0} ^ (state[31] ? 32'h04C1_1DB7 : 32'h0);
        expected[chain][cycle] = state[0];
      end
    end
    $display("scan flush: %0d chains, longest %0d, %0d shift cycles", CHAINS, longest, cycles);

    // Shift, with scan_in set on the falling edge and scan_out read on it
    #(PERIOD / 2);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = expected[chain][cycle];
      end
      #(PERIOD / 2) scan_clock = 1'b1;
      #(PERIOD / 2) scan_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = cycle + 1 - LENGTH[chain];
        if (source < 0) begin
          if ($isunknown(chain_out[chain])) begin
            unknown[chain]++;
          end
        end else begin
          compared[chain]++;
          if (chain_out[chain] !== (expected[chain][source] ^ INVERTED[chain])) begin
            if (errors[chain] < 3) begin
              $display("scan flush: chain %0d after %0d edges reads %b, expected bit %0d = %b",
                       chain, cycle + 1, chain_out[chain], source, expected[chain][source] ^ INVERTED[chain]);
            end
            errors[chain]++;
          end
        end
      end
      if ((cycle + 1) % 100 == 0) begin
        $display("scan flush: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Report each chain
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan flush: chain %0d length %0d, %0d bits compared, %0d wrong, unknown for %0d of the first %0d edges",
               chain, LENGTH[chain], compared[chain], errors[chain], unknown[chain], LENGTH[chain] - 1);
      total_errors += errors[chain];
      if (compared[chain] < PATTERN) begin
        $error("chain %0d: only %0d bits compared", chain, compared[chain]);
      end
    end
    if (total_errors != 0) begin
      $error("scan flush: %0d bits wrong", total_errors);
    end else begin
      $display("scan flush: every chain shifted its pattern through after exactly its length");
    end
    $finish;
  end

endmodule
