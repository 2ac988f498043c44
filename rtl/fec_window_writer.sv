// Block alignment of the input words and their write into the window data banks.
module fec_window_writer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pin_valid,
  input  logic        pin_sob,
  input  logic [63:0] pin_data,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [4:0]  word_index,
  output logic [3:0]  word_slot,
  output logic        word_linked,
  output logic        word_cut,
  output logic [1:0]  word_bank,
  output logic        write_valid,
  output logic [1:0]  write_bank,
  output logic [6:0]  write_address,
  output logic [63:0] write_data
);

  // ALIGNMENT
  logic       aligned;
  logic [3:0] block_slot;
  logic [5:0] block_words;
  logic       block_linked;
  logic       block_complete;
  logic       start;
  logic       cut;
  logic       extend;
  logic       lose_alignment;
  logic [3:0] start_slot;

  assign block_complete = block_words == 6'd32;
  assign start = pin_valid && pin_sob;
  assign cut = start && aligned && !block_complete;
  assign extend = pin_valid && !pin_sob && aligned && !block_complete;
  assign lose_alignment = pin_valid && !pin_sob && aligned && block_complete;
  assign start_slot = cut ? block_slot : block_slot + 4'd1;

  // Slot 15 at reset puts the first block into slot 0.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      block_slot <= 4'd15;
      block_words <= 6'd0;
      block_linked <= 1'b0;
    end else if (start) begin
      aligned <= 1'b1;
      block_slot <= start_slot;
      block_words <= 6'd1;
      block_linked <= aligned && block_complete;
    end else if (extend) begin
      block_words <= block_words + 6'd1;
    end else if (lose_alignment) begin
      aligned <= 1'b0;
    end
  end

  // CLASSIFIED WORD
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= start || extend;
    end
  end

  logic word_clk;

  fec_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (pin_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= pin_data;
    word_index <= start ? 5'd0 : block_words[4:0];
    word_slot <= start ? start_slot : block_slot;
    word_linked <= start ? aligned && block_complete : block_linked;
    word_cut <= cut;
  end

  // DATA BANK WRITE
  // Diagonal map: word w of slot s goes to bank (w + s) mod 4 at address 8s + w / 4.
  assign word_bank = word_index[1:0] + word_slot[1:0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_valid;
    end
  end

  logic write_clk;

  fec_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= word_bank;
    write_address <= {word_slot, word_index[4:2]};
    write_data <= word_data;
  end

endmodule
