`timescale 1ns/1ps

// Decodes and late flips are counted on the engine's inner nets, which exist
// only in the RTL. This file is bound into the engine by the probe targets and
// is never part of a bench list, because sign-off runs the bench on netlists
// as well.
module fec_engine_probe
  import fec_pkg::*;
(
  input logic                                core_clk,
  input logic                                rst_n,
  input logic                                word_valid,
  input logic [4:0]                          word_index,
  input logic [3:0]                          word_slot,
  input logic                                word_linked,
  input logic [NUM_DECODERS-1:0]             result_valid,
  input logic [NUM_DECODERS-1:0][3:0]        result_row,
  input logic [3:0]                          decoded_slot,
  input logic [3:0]                          flip_dropped
);

  // PER OCCUPANCY
  int   decodes [WINDOW_SLOTS][GROUP_ROWS];
  logic valid   [WINDOW_SLOTS];   // block complete and linked
  logic ready   [WINDOW_SLOTS];   // next block complete and linked as well

  // TOTALS
  longint decode_total;
  int     codeword_total;
  int     decode_min;
  int     decode_max;
  longint late_flips;

  initial begin
    decode_total   = 0;
    codeword_total = 0;
    decode_min     = -1;
    decode_max     = 0;
    late_flips     = 0;
    for (int s = 0; s < WINDOW_SLOTS; s++)
      clear_slot(s);
  end

  function automatic void clear_slot(int slot);
    valid[slot] = 1'b0;
    ready[slot] = 1'b0;
    for (int r = 0; r < GROUP_ROWS; r++)
      decodes[slot][r] = 0;
  endfunction

  // A group is counted when its slot takes the next block, since by then its
  // oldest block is far past the stop age and nothing of it is left to decode.
  function automatic void close_slot(int slot);
    if (ready[slot]) begin
      for (int r = 0; r < GROUP_ROWS; r++) begin
        decode_total += decodes[slot][r];
        codeword_total++;
        if (decode_min < 0 || decodes[slot][r] < decode_min)
          decode_min = decodes[slot][r];
        if (decodes[slot][r] > decode_max)
          decode_max = decodes[slot][r];
      end
    end
    clear_slot(slot);
  endfunction

  always @(posedge core_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < WINDOW_SLOTS; s++)
        clear_slot(s);
    end else begin
      late_flips += $countones(flip_dropped);
      for (int i = 0; i < NUM_DECODERS; i++)
        if (result_valid[i])
          decodes[decoded_slot][result_row[i]]++;

      if (word_valid && word_index == 5'd0)
        close_slot(word_slot);
      if (word_valid && word_index == 5'd31 && word_linked) begin
        valid[word_slot] = 1'b1;
        if (valid[(word_slot + 15) % WINDOW_SLOTS])
          ready[(word_slot + 15) % WINDOW_SLOTS] = 1'b1;
      end
    end
  end

  final begin
    $display("FIGURE late_flips %0d", late_flips);
    if (codeword_total == 0) begin
      $display("decode count: no group lived through its window");
    end else begin
      $display("decode count: %0d codewords of %0d groups, %0d decodes, at most %0d on one codeword",
               codeword_total, codeword_total / GROUP_ROWS, decode_total, decode_max);
      $display("FIGURE decodes_mean %.2f", real'(decode_total) / real'(codeword_total));
      $display("FIGURE decodes_min %0d", decode_min);
    end
  end

endmodule

bind fec_engine fec_engine_probe u_probe (.*);
