// Read-out of the window words in arrival order when each one is due.
module fec_window_output (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             word_valid,
  input  logic [4:0]       word_index,
  input  logic [3:0]       word_slot,
  input  logic             word_cut,
  input  logic [15:0]      slot_due,
  output logic             read_valid,
  output logic [1:0]       read_bank,
  output logic [6:0]       read_address,
  input  logic [3:0][63:0] bank_data,
  output logic             data_valid,
  output logic             data_sob,
  output logic [63:0]      data_word,
  output logic [15:0]      slot_unread,
  output logic [15:0]      slot_generation,
  output logic             read_overlap,
  output logic [3:0]       read_slot,
  output logic [4:0]       read_word
);

  // ARRIVAL FRONT
  // The newest block and how many of its words have been classified. Every older
  // block is complete, because a cut block is replaced in its own slot.
  logic       block_start;
  logic [3:0] front_slot;
  logic [5:0] front_count;

  assign block_start = word_valid && word_index == 5'd0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      front_slot <= 4'd15;
      front_count <= 6'd0;
    end else if (word_valid) begin
      front_slot <= word_slot;
      front_count <= {1'b0, word_index} + 6'd1;
    end
  end

  // READ POINTER
  // read_slot and read_word name the next word to read. Once word 0 of a block
  // is due, every later word is due by the time the one before it has been
  // read, so the block stays due until its last word.
  logic waiting;
  logic overlap;
  logic block_due;
  logic cut_here;
  logic arrived;
  logic issue;
  logic last_word;

  assign cut_here = block_start && word_cut && word_slot == read_slot && !overlap;
  assign arrived = overlap || read_slot != front_slot || {1'b0, read_word} < front_count;
  assign issue = !waiting && (block_due || slot_due[read_slot]) && arrived && !cut_here;
  assign last_word = read_word == 5'd31;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_slot <= 4'd0;
      read_word <= 5'd0;
      waiting <= 1'b1;
    end else if (cut_here) begin
      read_word <= 5'd0;
    end else if (issue) begin
      read_word <= read_word + 5'd1;
      if (last_word) begin
        read_slot <= read_slot + 4'd1;
        waiting <= read_slot == front_slot && !overlap && !block_start;
      end
    end else if (block_start) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || cut_here || (issue && last_word)) begin
      block_due <= 1'b0;
    end else if (issue) begin
      block_due <= 1'b1;
    end
  end

  // OVERLAP
  // At full rate the next block of the read slot starts while the old one is
  // still being read. The old block is complete, and the slot stays unread for
  // the new block once the old one has left.
  always_ff @(posedge core_clk) begin
    if (!rst_n || cut_here || (issue && last_word)) begin
      overlap <= 1'b0;
    end else if (block_start && word_slot == read_slot && !waiting) begin
      overlap <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n) begin
        slot_unread[s] <= 1'b0;
      end else if (block_start && word_slot == 4'(s)) begin
        slot_unread[s] <= 1'b1;
      end else if (issue && last_word && read_slot == 4'(s)) begin
        slot_unread[s] <= overlap;
      end
    end
  end

  assign read_overlap = overlap;

  // BLOCK GENERATIONS
  // A slot's generation bit turns over when a block follows a complete block in
  // that slot. A cut restarts the slot without turning it over, because its
  // words never held a complete block.
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n) begin
        slot_generation[s] <= 1'b0;
      end else if (block_start && !word_cut && word_slot == 4'(s)) begin
        slot_generation[s] <= !slot_generation[s];
      end
    end
  end

  // READ REQUEST AND DATA
  logic       read_sob;
  logic [1:0] data_bank;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_bank <= read_word[1:0] + read_slot[1:0];
    read_address <= {read_slot, read_word[4:2]};
    read_sob <= read_word == 5'd0;
    data_bank <= read_bank;
    data_sob <= read_sob;
  end

  assign data_word = bank_data[data_bank];

  // CHECKS
  // The registered reset is itself random at the start of a simulation, so the
  // checks wait until a reset has acted. Only the checks read this flop, and
  // synthesis drops it together with its initial value.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A word may only replace one that has been read, or read on the edge of the
  // write. Words of a cut block are discarded where they stand.
  logic replacing;

  assign replacing = word_valid && word_slot == read_slot && !waiting
                     && (overlap || (block_start && !word_cut));

  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    block_start && !word_cut && word_slot != read_slot |-> !slot_unread[word_slot]);
  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    replacing |-> read_word > word_index || (read_word == word_index && issue));

endmodule
