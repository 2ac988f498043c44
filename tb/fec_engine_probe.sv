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
  input logic [NUM_DECODERS-1:0]             lane_valid,
  input logic [NUM_DECODERS-1:0]             result_valid,
  input logic [NUM_DECODERS-1:0][3:0]        result_row,
  input logic [3:0]                          decoded_slot,
  input logic [3:0]                          decoded_start_slot,
  input logic [3:0]                          flip_dropped,
  input logic [WINDOW_SLOTS-1:0]             group_live
);

  // PER OCCUPANCY
  int   decodes [WINDOW_SLOTS][GROUP_ROWS];
  int   live    [WINDOW_SLOTS];   // cycles in which the slot's group was live
  logic valid   [WINDOW_SLOTS];   // block complete and linked
  logic ready   [WINDOW_SLOTS];   // next block complete and linked as well

  // TOTALS
  longint decode_total;
  int     codeword_total;
  int     decode_min;
  int     decode_max;
  int     group_total;
  int     groups_under;           // counted groups with a codeword under 2D decodes
  int     live_min;
  int     live_max;
  longint late_flips;
  int     lane_faults;

  // IDLE LANES
  // A lane-cycle is one decoder input in one cycle. The window is every cycle
  // out of reset in which at least one group is live (u_scheduler.group_live
  // not zero), so it takes in the stream's first and last groups, which share
  // the sweep with few others, and leaves out the idle drain at the end and
  // any time with decoding switched off. A lane-cycle is idle when its
  // lane_valid is low. The bar counts no throttle or busy-rule reason: every
  // idle lane in the window is idle.
  longint window_cycles;
  longint idle_lanes;

  initial begin
    decode_total   = 0;
    codeword_total = 0;
    decode_min     = -1;
    decode_max     = 0;
    group_total    = 0;
    groups_under   = 0;
    live_min       = -1;
    live_max       = 0;
    late_flips     = 0;
    lane_faults    = 0;
    window_cycles  = 0;
    idle_lanes     = 0;
    for (int s = 0; s < WINDOW_SLOTS; s++)
      clear_slot(s);
  end

  function automatic void clear_slot(int slot);
    valid[slot] = 1'b0;
    ready[slot] = 1'b0;
    live[slot]  = 0;
    for (int r = 0; r < GROUP_ROWS; r++)
      decodes[slot][r] = 0;
  endfunction

  // A group is counted when its slot takes the next block, since by then its
  // oldest block is far past the stop age and nothing of it is left to decode.
  function automatic void close_slot(int slot);
    int fewest;
    if (ready[slot]) begin
      fewest = -1;
      for (int r = 0; r < GROUP_ROWS; r++) begin
        decode_total += decodes[slot][r];
        codeword_total++;
        if (fewest < 0 || decodes[slot][r] < fewest)
          fewest = decodes[slot][r];
        if (decodes[slot][r] > decode_max)
          decode_max = decodes[slot][r];
      end
      if (decode_min < 0 || fewest < decode_min)
        decode_min = fewest;
      if (fewest < 2 * NUM_DECODERS)
        groups_under++;
      group_total++;
      if (live_min < 0 || live[slot] < live_min)
        live_min = live[slot];
      if (live[slot] > live_max)
        live_max = live[slot];
    end
    clear_slot(slot);
  endfunction

  // LANE SLOTS
  // Issue is one stream of rows: lane i decodes row (row of lane 0) + i mod 16.
  // A lane whose row wrapped past 15 belongs to the group started in that
  // issue cycle, all other valid lanes to the group of lane 0.
  function automatic logic [3:0] lane_slot(int lane);
    return result_row[lane] < result_row[0] ? decoded_start_slot : decoded_slot;
  endfunction

  // The attribution above holds only if lane 0 is valid whenever any lane is
  // and the valid lanes carry consecutive rows, so both are checked.
  function automatic void check_lanes();
    if (result_valid != '0 && !result_valid[0]) begin
      lane_faults++;
      if (lane_faults <= 5)
        $display("PROBE FAIL %t: decoder results %b without lane 0", $time, result_valid);
    end
    for (int i = 1; i < NUM_DECODERS; i++)
      if (result_valid[i] && result_row[i] != 4'(result_row[0] + i)) begin
        lane_faults++;
        if (lane_faults <= 5)
          $display("PROBE FAIL %t: lane %0d decodes row %0d beside row %0d in lane 0",
                   $time, i, result_row[i], result_row[0]);
      end
  endfunction

  always @(posedge core_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < WINDOW_SLOTS; s++)
        clear_slot(s);
    end else begin
      late_flips += $countones(flip_dropped);
      check_lanes();
      for (int i = 0; i < NUM_DECODERS; i++)
        if (result_valid[i])
          decodes[lane_slot(i)][result_row[i]]++;

      for (int s = 0; s < WINDOW_SLOTS; s++)
        if (group_live[s])
          live[s]++;
      if (group_live != '0) begin
        window_cycles++;
        idle_lanes += NUM_DECODERS - $countones(lane_valid);
      end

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
    if (lane_faults > 0)
      $display("PROBE FAIL: %0d decoder result cycles break the lane order, so the count is void", lane_faults);
    if (window_cycles > 0) begin
      $display("idle lanes: %0d of %0d lane-cycles in %0d cycles with a live group",
               idle_lanes, window_cycles * NUM_DECODERS, window_cycles);
      $display("FIGURE idle_lane_fraction %.4f", real'(idle_lanes) / real'(window_cycles * NUM_DECODERS));
    end
    if (codeword_total == 0) begin
      $display("decode count: no group lived through its window");
    end else begin
      $display("decode count: %0d codewords of %0d groups, %0d decodes, at most %0d on one codeword, %0d groups with a codeword under %0d",
               codeword_total, group_total, decode_total, decode_max, groups_under, 2 * NUM_DECODERS);
      $display("FIGURE decodes_mean %.2f", real'(decode_total) / real'(codeword_total));
      $display("FIGURE decodes_min %0d", decode_min);
      $display("FIGURE live_cycles_min %0d", live_min);
      $display("FIGURE live_cycles_max %0d", live_max);
    end
  end

endmodule

bind fec_engine fec_engine_probe u_probe (.*, .group_live(u_scheduler.group_live));
