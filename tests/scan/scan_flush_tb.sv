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
`ifdef SCAN_MAP
  `include "scan_map.svh"
`endif

  bit expected [CHAINS][];
  int longest;
  int cycles;
  int errors [CHAINS];
  int compared [CHAINS];
  int unknown [CHAINS];
  int total_errors;
`ifdef SCAN_MAP
  // Snapshots on 32 consecutive cycles give each position the next 32 bits
  // of its chain's pattern. The pattern is the CRC-32 polynomial's maximal
  // sequence, so these windows differ for every position of a chain shorter
  // than 2**32 - 1 and any two flops of a chain read apart at some snapshot.
  localparam int SNAPSHOTS = 32;
  int first_snapshot;
  int misread [FLOPS];
  int first_misread [FLOPS];
  int misread_flops;
  bit [SNAPSHOTS-1:0] signature;
  int position_of [longint];
`endif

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
`ifdef SCAN_MAP

    // Check that the snapshots tell every position of a chain apart
    first_snapshot = longest - 1;
    for (int flop = 0; flop < FLOPS; flop++) begin
      for (int snapshot = 0; snapshot < SNAPSHOTS; snapshot++) begin
        signature[snapshot] = expected[FLOP_CHAIN[flop]][first_snapshot + snapshot + 1 - FLOP_POSITION[flop]]
                              ^ FLOP_INVERTED[flop];
      end
      if (position_of.exists({FLOP_CHAIN[flop], signature})) begin
        $error("scan flush: map: chain %0d positions %0d and %0d read alike at every snapshot",
               FLOP_CHAIN[flop], position_of[{FLOP_CHAIN[flop], signature}], FLOP_POSITION[flop]);
      end
      position_of[{FLOP_CHAIN[flop], signature}] = FLOP_POSITION[flop];
    end
    $display("scan flush: map: %0d flops, read at %0d snapshots after edges %0d to %0d",
             FLOPS, SNAPSHOTS, first_snapshot + 1, first_snapshot + SNAPSHOTS);
`endif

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
`ifdef SCAN_MAP

      // Read every mapped flop at a snapshot
      if (cycle >= first_snapshot && cycle < first_snapshot + SNAPSHOTS) begin
        for (int flop = 0; flop < FLOPS; flop++) begin
          automatic int source = cycle + 1 - FLOP_POSITION[flop];
          if (mapped[flop] !== (expected[FLOP_CHAIN[flop]][source] ^ FLOP_INVERTED[flop])) begin
            if (misread[flop] == 0) begin
              first_misread[flop] = cycle + 1;
            end
            misread[flop]++;
          end
        end
      end
`endif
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
`ifdef SCAN_MAP

    // Report the mapped flops that read wrong
    misread_flops = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (misread[flop] != 0) begin
        if (misread_flops < 5) begin
          $display("scan flush: map: chain %0d position %0d %s read wrong at %0d of %0d snapshots, first after %0d edges",
                   FLOP_CHAIN[flop], FLOP_POSITION[flop], FLOP_PATH[flop], misread[flop], SNAPSHOTS,
                   first_misread[flop]);
        end
        misread_flops++;
      end
    end
    if (misread_flops != 0) begin
      $error("scan flush: map: %0d of %0d mapped flops read wrong", misread_flops, FLOPS);
    end else begin
      $display("scan flush: map: every mapped flop held the bit of its position at %0d snapshots", SNAPSHOTS);
    end
`endif
    if (total_errors != 0) begin
      $error("scan flush: %0d bits wrong", total_errors);
    end else begin
      $display("scan flush: every chain shifted its pattern through after exactly its length");
    end
    $finish;
  end

endmodule
