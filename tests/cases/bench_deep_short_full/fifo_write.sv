// Channel FIFO write side, full at 128 beats
module fifo_write (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic        discard,

  input  logic [8:0]  read_gray,
  output logic [8:0]  write_gray,

  output logic        sram_write,
  output logic [9:0]  sram_address,
  output logic [31:0] sram_wdata,

  output logic        idle,
  output logic        drop
);

  // Register the partition's words
  logic        input_valid;
  logic [31:0] input_data;
  logic        input_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_data  <= '0;
      input_last  <= 1'b0;
    end else begin
      input_valid <= word_valid & ~discard;
      input_data  <= word_data;
      input_last  <= word_last;
    end
  end

  // Synchronize the read pointer
  logic [8:0] read_gray_sync;
  logic [8:0] read_beat;

  sync_2ff #(.WIDTH(9)) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  gray_to_binary #(.WIDTH(9)) u_read_pointer_binary (
    .gray   (read_gray_sync),
    .binary (read_beat)
  );

  // Decide per word: keep, or drop the whole beat when full at its first word
  logic [8:0] fill_beat;
  logic [8:0] commit_beat;
  logic [1:0] word_index;
  logic       dropping;
  logic       first_word;
  logic       full;
  logic       accept;
  logic       keep;

  assign first_word = (word_index == 2'd0);
  assign full       = (fill_beat - read_beat) == 9'd128;
  assign accept     = input_valid & ~discard;
  assign keep       = accept & (first_word ? ~full : ~dropping);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 2'd0;
      dropping   <= 1'b0;
      fill_beat  <= '0;
      drop       <= 1'b0;
    end else begin
      drop <= accept & first_word & full;

      if (discard) begin
        word_index <= 2'd0;
        dropping   <= 1'b0;
      end else if (input_valid) begin
        word_index <= input_last ? 2'd0 : word_index + 2'd1;
        if (first_word) begin
          dropping <= full & ~input_last;
        end else if (input_last) begin
          dropping <= 1'b0;
        end
      end

      if (keep && input_last) begin
        fill_beat <= fill_beat + 9'd1;
      end
    end
  end

  // Drive the SRAM write port from registers
  logic sram_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write   <= 1'b0;
      sram_address <= '0;
      sram_wdata   <= '0;
      sram_last    <= 1'b0;
    end else begin
      sram_write   <= keep;
      sram_address <= {fill_beat[7:0], word_index};
      sram_wdata   <= input_data;
      sram_last    <= input_last;
    end
  end

  // Commit a beat on the edge that writes its last word
  logic [8:0] commit_next;

  assign commit_next = commit_beat + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_beat <= '0;
      write_gray  <= '0;
    end else if (sram_write && sram_last) begin
      commit_beat <= commit_next;
      write_gray  <= commit_next ^ (commit_next >> 1);
    end
  end

  assign idle = ~input_valid & ~sram_write;

endmodule
