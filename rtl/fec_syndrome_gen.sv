// Syndrome sums of the arriving codewords and their write-out to the syndrome memory.
module fec_syndrome_gen (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [4:0]  word_index,
  input  logic [3:0]  word_slot,
  input  logic        word_linked,
  output logic             write_valid,
  output logic [4:0]       write_address,
  output logic [7:0][16:0] write_syndrome,
  output logic             write_valid_next,
  output logic        group_written,
  output logic [3:0]  group_written_slot
);

  import fec_pkg::*;

  // COLUMN CONSTANTS
  localparam logic [127:0][16:0] DIAGONAL_COLUMNS = COLUMN_TABLE[127:0];
  localparam logic [127:0][16:0] ROW_COLUMNS = COLUMN_TABLE[255:128];

  // WORD CONTRIBUTIONS
  logic half;
  logic first_word;
  logic last_word;
  logic capture;

  assign half = word_index[0];
  assign first_word = word_index == 5'd0;
  assign last_word = word_index == 5'd31;
  assign capture = word_valid && last_word;

  logic [1:0][16:0]        row_parts;
  logic [16:0]             row_contribution;
  logic [1:0][15:0][16:0]  diagonal_parts;
  logic [15:0][16:0]       diagonal_contribution;

  always_comb begin
    row_parts = '0;
    diagonal_parts = '0;
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 64; k++) begin
        row_parts[h] ^= ROW_COLUMNS[64 * h + k] & {17{word_data[k]}};
        diagonal_parts[h][k % 16] ^= DIAGONAL_COLUMNS[64 * h + k] & {17{word_data[k]}};
      end
    end
  end

  assign row_contribution = half ? row_parts[1] : row_parts[0];
  assign diagonal_contribution = half ? diagonal_parts[1] : diagonal_parts[0];

  // SUMS
  // Both banks of running sums are kept rotated by the current row r, so that entry i stands for
  // codeword (i + r) mod 16. The row always lands in entry 0, the diagonal residues need no
  // rotator, and the rotation after word 31 leaves both in natural order.
  logic [15:0][16:0] row_sums;        // A: group of the arriving block
  logic [15:0][16:0] diagonal_sums;   // B: next group, diagonal half
  logic [15:0][16:0] finished_sums;   // F: group being written
  logic [15:0][16:0] row_added;
  logic [15:0][16:0] diagonal_added;
  logic [15:0][16:0] row_next;
  logic [15:0][16:0] diagonal_next;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      row_added[i] = (first_word && !word_linked) ? 17'd0 : row_sums[i];
      diagonal_added[i] = first_word ? diagonal_contribution[i] : diagonal_sums[i] ^ diagonal_contribution[i];
    end
    row_added[0] ^= row_contribution;
    for (int i = 0; i < 16; i++) begin
      row_next[i] = half ? row_added[(i + 1) % 16] : row_added[i];
      diagonal_next[i] = half ? diagonal_added[(i + 1) % 16] : diagonal_added[i];
    end
  end

  // The sums load through clock gates rather than enable muxes, two entries
  // of A and B or four of F to a gate, which saves about 800 muxes.
  for (genvar q = 0; q < 8; q++) begin : g_sum_gate
    logic sum_clk;

    fec_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (word_valid),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      for (int i = 2 * q; i < 2 * q + 2; i++) begin
        row_sums[i] <= last_word ? diagonal_next[i] : row_next[i];
        diagonal_sums[i] <= diagonal_next[i];
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_finished_gate
    logic finished_clk;

    fec_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (finished_clk)
    );

    always_ff @(posedge finished_clk) begin
      for (int i = 4 * q; i < 4 * q + 4; i++) begin
        finished_sums[i] <= row_next[i];
      end
    end
  end

  // WRITE SEQUENCE
  // Rows 0 to 7 go out in the first cycle and rows 8 to 15 in the second, one
  // entry in each bank, so the group is ready 14 cycles sooner than row by row.
  logic       writing;
  logic       write_half;
  logic [3:0] write_slot;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_half <= 1'b0;
      group_written <= 1'b0;
    end else begin
      if (capture) begin
        writing <= 1'b1;
        write_half <= 1'b0;
      end else if (writing) begin
        writing <= !write_half;
        write_half <= 1'b1;
      end
      group_written <= writing && write_half;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      write_slot <= word_slot;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_syndrome[b] = write_half ? finished_sums[b + 8] : finished_sums[b];
    end
  end

  assign write_valid = writing;
  assign write_address = {write_slot, write_half};
  assign write_valid_next = capture || (writing && !write_half);
  assign group_written_slot = write_slot;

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

  // The next group cannot finish while this one is being written because a block takes 32 words.
  always_ff @(posedge core_clk) begin
    if (rst_n && reset_seen) begin
      assert (!(capture && writing));
    end
  end

endmodule
