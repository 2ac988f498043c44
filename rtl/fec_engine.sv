// Receive FEC engine for one 64-bit stream of the line.
module fec_engine #(
  parameter int NUM_DECODERS = fec_pkg::NUM_DECODERS
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic        in_sob,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic        out_sob,
  output logic [63:0] out_data,
  input  logic [3:0]  cfg_passes,
  input  logic        cfg_enable,
  output logic [3:0]  stat_corrected,
  output logic [2:0]  stat_uncorrectable,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  import fec_pkg::*;

  // SIZES
  // A word reaches the output unit three cycles after the pins, and the output
  // decides a read three cycles before its word is at the pins.
  localparam int ARRIVAL_LEAD = 3;
  localparam int MIN_LATENCY = 6;
  localparam int READ_LEAD = MIN_LATENCY - ARRIVAL_LEAD;

  // The throttle keeps DECODER_STAGES + 3 entries free. Three more let issue
  // run ahead of the dispatcher.
  localparam int RESULT_DEPTH = DECODER_STAGES + 6;
  localparam int FREE_WIDTH = $clog2(RESULT_DEPTH + 1);

  // INPUT PINS
  // core_rst_n drives this one flop alone because it arrives late in the cycle.
  // Every other flop, the pin registers included, takes the registered copy, so
  // the engine enters and leaves reset one cycle after the pin.
  logic        rst_n;
  logic        pin_valid;
  logic        pin_sob;
  logic [63:0] pin_data;
  logic        enable;
  logic [3:0]  passes;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pin_sob <= in_sob;
    pin_data <= in_data;
    enable <= cfg_enable;
    passes <= cfg_passes;
  end

  // WINDOW WRITER
  logic        word_valid;
  logic [63:0] word_data;
  logic [4:0]  word_index;
  logic [3:0]  word_slot;
  logic        word_linked;
  logic        word_cut;
  logic [1:0]  word_bank;
  logic        write_valid;
  logic [1:0]  write_bank;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  fec_window_writer u_writer (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pin_valid     (pin_valid),
    .pin_sob       (pin_sob),
    .pin_data      (pin_data),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_index    (word_index),
    .word_slot     (word_slot),
    .word_linked   (word_linked),
    .word_cut      (word_cut),
    .word_bank     (word_bank),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // SYNDROME GENERATOR
  logic             generator_write;
  logic [4:0]       generator_address;
  logic [7:0][16:0] generator_syndrome;
  logic             generator_write_next;
  logic             group_written;
  logic [3:0]       group_written_slot;

  fec_syndrome_gen u_generator (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_index         (word_index),
    .word_slot          (word_slot),
    .word_linked        (word_linked),
    .write_valid        (generator_write),
    .write_address      (generator_address),
    .write_syndrome     (generator_syndrome),
    .write_valid_next   (generator_write_next),
    .group_written      (group_written),
    .group_written_slot (group_written_slot)
  );

  // SCHEDULER
  logic [15:0]                   path_busy;
  logic [FREE_WIDTH-1:0]         result_free;
  logic [7:0]                    syndrome_read;
  logic [7:0][4:0]               syndrome_read_address;
  logic [7:0][16:0]              syndrome_data;
  logic [NUM_DECODERS-1:0]       lane_valid;
  logic [NUM_DECODERS-1:0][16:0] lane_syndrome;
  logic [3:0]                    decoded_row;
  logic [3:0]                    decoded_slot;
  logic [1:0]                    decoded_generation;
  logic [3:0]                    decoded_start_slot;
  logic [1:0]                    decoded_start_generation;
  logic [15:0]                   slot_generation;
  logic                          check_nonzero;
  logic [15:0]                   slot_closed;
  logic [15:0]                   slot_due;

  fec_scheduler #(
    .NUM_DECODERS (NUM_DECODERS),
    .RESULT_DEPTH (RESULT_DEPTH),
    .DUE_AGE      (ENGINE_LATENCY - READ_LEAD)
  ) u_scheduler (
    .core_clk                 (core_clk),
    .rst_n                    (rst_n),
    .cfg_enable               (enable),
    .cfg_passes               (passes),
    .word_valid               (word_valid),
    .word_index               (word_index),
    .word_slot                (word_slot),
    .word_linked              (word_linked),
    .group_written            (group_written),
    .group_written_slot       (group_written_slot),
    .slot_generation          (slot_generation),
    .path_busy                (path_busy),
    .result_free              (result_free),
    .read_valid               (syndrome_read),
    .read_address             (syndrome_read_address),
    .read_data                (syndrome_data),
    .lane_valid               (lane_valid),
    .lane_syndrome            (lane_syndrome),
    .decoded_row              (decoded_row),
    .decoded_slot             (decoded_slot),
    .decoded_generation       (decoded_generation),
    .decoded_start_slot       (decoded_start_slot),
    .decoded_start_generation (decoded_start_generation),
    .check_nonzero            (check_nonzero),
    .slot_closed              (slot_closed),
    .slot_due                 (slot_due)
  );

  // DECODERS
  logic [NUM_DECODERS-1:0]      result_valid;
  logic [NUM_DECODERS-1:0]      result_fail;
  logic [NUM_DECODERS-1:0][1:0] result_count;
  logic [NUM_DECODERS-1:0][7:0] result_position_0;
  logic [NUM_DECODERS-1:0][7:0] result_position_1;
  logic [NUM_DECODERS-1:0][3:0] result_row;

  for (genvar i = 0; i < NUM_DECODERS; i++) begin : g_decoder
    fec_decoder u_decoder (
      .core_clk       (core_clk),
      .rst_n          (rst_n),
      .in_valid       (lane_valid[i]),
      .in_syndrome    (lane_syndrome[i]),
      .out_valid      (result_valid[i]),
      .out_fail       (result_fail[i]),
      .out_count      (result_count[i]),
      .out_position_0 (result_position_0[i]),
      .out_position_1 (result_position_1[i])
    );

    assign result_row[i] = decoded_row + 4'(i);
  end

  // DISPATCHER
  logic [7:0]       delta_valid;
  logic [7:0][4:0]  delta_address;
  logic [7:0][16:0] delta_value;
  logic [7:0][3:0]  delta_tag;
  logic [7:0]       delta_full;
  logic [3:0]       flip_valid;
  logic [3:0][3:0]  flip_slot;
  logic [3:0][4:0]  flip_word;
  logic [3:0][5:0]  flip_bit;
  logic [3:0][3:0]  flip_tag;
  logic [3:0]       flip_generation;
  logic [3:0]       flip_full;
  logic [15:0]      dispatch_busy;

  fec_dispatcher #(
    .NUM_DECODERS (NUM_DECODERS),
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_dispatcher (
    .core_clk                (core_clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .result_valid            (result_valid),
    .result_fail             (result_fail),
    .result_count            (result_count),
    .result_position_0       (result_position_0),
    .result_position_1       (result_position_1),
    .result_row              (result_row),
    .result_slot             (decoded_slot),
    .result_generation       (decoded_generation),
    .result_start_slot       (decoded_start_slot),
    .result_start_generation (decoded_start_generation),
    .slot_closed             (slot_closed),
    .result_free             (result_free),
    .delta_valid             (delta_valid),
    .delta_address           (delta_address),
    .delta_value             (delta_value),
    .delta_tag               (delta_tag),
    .delta_full              (delta_full),
    .flip_valid              (flip_valid),
    .flip_slot               (flip_slot),
    .flip_word               (flip_word),
    .flip_bit                (flip_bit),
    .flip_tag                (flip_tag),
    .flip_generation         (flip_generation),
    .flip_full               (flip_full),
    .busy                    (dispatch_busy)
  );

  // SYNDROME BANKS
  logic [7:0][15:0] syndrome_busy;

  for (genvar b = 0; b < 8; b++) begin : g_syndrome_bank
    fec_syndrome_bank u_bank (
      .core_clk             (core_clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .read_valid           (syndrome_read[b]),
      .read_address         (syndrome_read_address[b]),
      .read_data            (syndrome_data[b]),
      .generator_write      (generator_write),
      .generator_address    (generator_address),
      .generator_syndrome   (generator_syndrome[b]),
      .generator_write_next (generator_write_next),
      .delta_valid          (delta_valid[b]),
      .delta_address        (delta_address[b]),
      .delta_value          (delta_value[b]),
      .delta_tag            (delta_tag[b]),
      .delta_full           (delta_full[b]),
      .busy                 (syndrome_busy[b])
    );
  end

  // WINDOW OUTPUT
  logic             output_read;
  logic [1:0]       output_bank;
  logic [6:0]       output_address;
  logic [3:0][63:0] bank_data;
  logic             data_valid;
  logic             data_sob;
  logic [63:0]      data_word;
  logic [15:0]      slot_unread;
  logic             read_overlap;
  logic [3:0]       read_slot;
  logic [4:0]       read_word;

  fec_window_output u_output (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .word_slot       (word_slot),
    .word_cut        (word_cut),
    .slot_due        (slot_due),
    .read_valid      (output_read),
    .read_bank       (output_bank),
    .read_address    (output_address),
    .bank_data       (bank_data),
    .data_valid      (data_valid),
    .data_sob        (data_sob),
    .data_word       (data_word),
    .slot_unread     (slot_unread),
    .slot_generation (slot_generation),
    .read_overlap    (read_overlap),
    .read_slot       (read_slot),
    .read_word       (read_word)
  );

  // DATA BANKS
  logic [3:0]       flip_landed;
  logic [3:0]       flip_dropped;
  logic [3:0][15:0] data_busy;

  for (genvar b = 0; b < 4; b++) begin : g_data_bank
    fec_data_bank u_bank (
      .core_clk         (core_clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .output_read      (output_read && output_bank == 2'(b)),
      .output_address   (output_address),
      .read_data        (bank_data[b]),
      .input_write      (write_valid && write_bank == 2'(b)),
      .input_address    (write_address),
      .input_data       (write_data),
      .input_write_next (word_valid && word_bank == 2'(b)),
      .flip_valid       (flip_valid[b]),
      .flip_slot        (flip_slot[b]),
      .flip_word        (flip_word[b]),
      .flip_bit         (flip_bit[b]),
      .flip_tag         (flip_tag[b]),
      .flip_generation  (flip_generation[b]),
      .flip_full        (flip_full[b]),
      .slot_unread      (slot_unread),
      .slot_generation  (slot_generation),
      .read_overlap     (read_overlap),
      .read_slot        (read_slot),
      .read_word        (read_word),
      .flip_landed      (flip_landed[b]),
      .flip_dropped     (flip_dropped[b]),
      .busy             (data_busy[b])
    );
  end

  // BUSY GROUPS
  always_comb begin
    path_busy = dispatch_busy;
    for (int b = 0; b < 8; b++) begin
      path_busy = path_busy | syndrome_busy[b];
    end
    for (int b = 0; b < 4; b++) begin
      path_busy = path_busy | data_busy[b];
    end
  end

  // STATISTICS
  logic [3:0] corrected_count;
  logic [2:0] uncorrectable_count;

  always_comb begin
    corrected_count = 4'd0;
    uncorrectable_count = {2'd0, check_nonzero};
    for (int b = 0; b < 4; b++) begin
      corrected_count = corrected_count + 4'(flip_landed[b]);
      uncorrectable_count = uncorrectable_count + 3'(flip_dropped[b]);
    end
  end

  // OUTPUT PINS
  // Idle cycles drive zero data, so the spine does not toggle with flip reads.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sob <= 1'b0;
      stat_corrected <= 4'd0;
      stat_uncorrectable <= 3'd0;
    end else begin
      out_valid <= data_valid;
      out_sob <= data_valid && data_sob;
      stat_corrected <= corrected_count;
      stat_uncorrectable <= uncorrectable_count;
    end
  end

  always_ff @(posedge core_clk) begin
    out_data <= data_valid ? data_word : '0;
  end

  // SCAN
  // The chains are stitched in layout.
  logic scan_unused;

  assign scan_unused = scan_mode ^ (^scan_in);
  assign scan_out = '0;

endmodule
