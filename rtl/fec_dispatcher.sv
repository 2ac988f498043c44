// Result FIFO and dispatch of each correction as syndrome deltas and data bit flips.
module fec_dispatcher #(
  parameter int NUM_DECODERS = 4,
  parameter int RESULT_DEPTH = 10
) (
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [NUM_DECODERS-1:0]           result_valid,
  input  logic [NUM_DECODERS-1:0]           result_fail,
  input  logic [NUM_DECODERS-1:0][1:0]      result_count,
  input  logic [NUM_DECODERS-1:0][7:0]      result_position_0,
  input  logic [NUM_DECODERS-1:0][7:0]      result_position_1,
  input  logic [NUM_DECODERS-1:0][3:0]      result_row,
  input  logic [3:0]                        result_slot,
  input  logic [1:0]                        result_generation,
  input  logic [3:0]                        result_start_slot,
  input  logic [1:0]                        result_start_generation,
  input  logic [15:0]                       slot_closed,
  output logic [$clog2(RESULT_DEPTH+1)-1:0] result_free,
  output logic [7:0]                        delta_valid,
  output logic [7:0][4:0]                   delta_address,
  output logic [7:0][16:0]                  delta_value,
  output logic [7:0][3:0]                   delta_tag,
  input  logic [7:0]                        delta_full,
  output logic [3:0]                        flip_valid,
  output logic [3:0][3:0]                   flip_slot,
  output logic [3:0][4:0]                   flip_word,
  output logic [3:0][5:0]                   flip_bit,
  output logic [3:0][3:0]                   flip_tag,
  output logic [3:0]                        flip_generation,
  input  logic [3:0]                        flip_full,
  output logic [15:0]                       busy
);

  import fec_pkg::column;

  localparam int POINTER_WIDTH = $clog2(RESULT_DEPTH);
  localparam int FREE_WIDTH = $clog2(RESULT_DEPTH + 1);
  localparam int LANE_WIDTH = $clog2(NUM_DECODERS);

  typedef struct packed {
    logic       corrected;
    logic       two;
    logic [7:0] position_0;
    logic [7:0] position_1;
  } lane_result_t;

  typedef struct packed {
    logic [2:0] cross_bank;
    logic [4:0] cross_address;
    logic [1:0] flip_bank;
    logic       flip_generation;
    logic [3:0] flip_slot;
    logic [4:0] flip_word;
    logic [5:0] flip_bit;
  } target_t;

  // RESULT FIFO
  // One entry per issue cycle that produced any correction. An entry keeps the
  // row and slot of lane 0 and the slot of a group started inside the cycle,
  // whose lanes are those whose row wrapped past row 15. Lane i holds row + i. Each part is discarded on its own
  // when its slot closes, both on the way in and where it waits in the FIFO.
  lane_result_t [NUM_DECODERS-1:0] write_lanes;
  logic [NUM_DECODERS-1:0]         write_inside;
  logic [1:0]                      write_keep;
  logic                            write;

  always_comb begin
    write_keep = '0;
    for (int i = 0; i < NUM_DECODERS; i++) begin
      write_lanes[i].corrected = result_valid[i] && !result_fail[i] && result_count[i] != 2'd0;
      write_lanes[i].two = result_count[i] == 2'd2;
      write_lanes[i].position_0 = result_position_0[i];
      write_lanes[i].position_1 = result_position_1[i];
      write_inside[i] = result_row[i] < result_row[0];
      if (write_lanes[i].corrected) begin
        write_keep[write_inside[i]] = 1'b1;
      end
    end
    write_keep[0] = write_keep[0] && !slot_closed[result_slot];
    write_keep[1] = write_keep[1] && !slot_closed[result_start_slot];
  end

  assign write = write_keep != '0;

  logic [RESULT_DEPTH-1:0][1:0]    entry_keep;
  logic [3:0]                      entry_row [RESULT_DEPTH];
  logic [3:0]                      entry_slot [RESULT_DEPTH];
  logic [1:0]                      entry_generation [RESULT_DEPTH];
  logic [3:0]                      entry_start_slot [RESULT_DEPTH];
  logic [1:0]                      entry_start_generation [RESULT_DEPTH];
  lane_result_t [NUM_DECODERS-1:0] entry_lanes [RESULT_DEPTH];
  logic [POINTER_WIDTH-1:0]        write_pointer;
  logic [POINTER_WIDTH-1:0]        read_pointer;
  logic [FREE_WIDTH-1:0]           free_count;
  logic                            pop;
  logic                            skip;

  for (genvar e = 0; e < RESULT_DEPTH; e++) begin : g_entry
    logic                            entry_clk;
    logic [3:0]                      stored_row;
    logic [3:0]                      stored_slot;
    logic [1:0]                      stored_generation;
    logic [3:0]                      stored_start_slot;
    logic [1:0]                      stored_start_generation;
    lane_result_t [NUM_DECODERS-1:0] stored_lanes;

    fec_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write && write_pointer == POINTER_WIDTH'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_row <= result_row[0];
      stored_slot <= result_slot;
      stored_generation <= result_generation;
      stored_start_slot <= result_start_slot;
      stored_start_generation <= result_start_generation;
      stored_lanes <= write_lanes;
    end

    assign entry_row[e] = stored_row;
    assign entry_slot[e] = stored_slot;
    assign entry_generation[e] = stored_generation;
    assign entry_start_slot[e] = stored_start_slot;
    assign entry_start_generation[e] = stored_start_generation;
    assign entry_lanes[e] = stored_lanes;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_keep <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      free_count <= FREE_WIDTH'(RESULT_DEPTH);
    end else begin
      for (int e = 0; e < RESULT_DEPTH; e++) begin
        if (write && write_pointer == POINTER_WIDTH'(e)) begin
          entry_keep[e] <= write_keep;
        end else if (pop && read_pointer == POINTER_WIDTH'(e)) begin
          entry_keep[e] <= '0;
        end else begin
          if (slot_closed[entry_slot[e]]) begin
            entry_keep[e][0] <= 1'b0;
          end
          if (slot_closed[entry_start_slot[e]]) begin
            entry_keep[e][1] <= 1'b0;
          end
        end
      end
      if (write) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(RESULT_DEPTH - 1) ? '0 : write_pointer + POINTER_WIDTH'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(RESULT_DEPTH - 1) ? '0 : read_pointer + POINTER_WIDTH'(1);
      end
      free_count <= free_count - FREE_WIDTH'(write) + FREE_WIDTH'(pop);
    end
  end

  assign result_free = free_count;

  // LANE SELECTION
  // The lowest lane of the head entry not yet taken moves to the pick stage
  // whenever that stage moves on. The entry leaves with its last lane.
  lane_result_t [NUM_DECODERS-1:0] head_lanes;
  logic [3:0]                      head_row;
  logic [3:0]                      head_slot;
  logic [1:0]                      head_generation;
  logic [3:0]                      head_start_slot;
  logic [1:0]                      head_start_generation;
  logic [1:0]                      head_keep;
  logic [NUM_DECODERS-1:0]         head_inside;
  logic [NUM_DECODERS-1:0]         lane_taken;
  logic [NUM_DECODERS-1:0]         remaining;
  logic [NUM_DECODERS-1:0]         pick;
  logic [LANE_WIDTH-1:0]           pick_index;
  lane_result_t                    picked;
  logic [3:0]                      picked_row;
  logic                            picked_inside;
  logic [3:0]                      picked_slot;
  logic [1:0]                      picked_generation;
  logic                            pick_valid;
  logic                            advance;
  logic                            load;

  always_comb begin
    head_lanes = '0;
    head_row = '0;
    head_slot = '0;
    head_generation = '0;
    head_start_slot = '0;
    head_start_generation = '0;
    head_keep = '0;
    for (int e = 0; e < RESULT_DEPTH; e++) begin
      if (read_pointer == POINTER_WIDTH'(e)) begin
        head_lanes = entry_lanes[e];
        head_row = entry_row[e];
        head_slot = entry_slot[e];
        head_generation = entry_generation[e];
        head_start_slot = entry_start_slot[e];
        head_start_generation = entry_start_generation[e];
        head_keep = entry_keep[e];
      end
    end
  end

  always_comb begin
    pick = '0;
    pick_index = '0;
    for (int i = NUM_DECODERS - 1; i >= 0; i--) begin
      head_inside[i] = 5'(head_row) + 5'(i) >= 5'd16;
      remaining[i] = (head_inside[i] ? head_keep[1] : head_keep[0]) && head_lanes[i].corrected && !lane_taken[i];
      if (remaining[i]) begin
        pick = '0;
        pick[i] = 1'b1;
        pick_index = LANE_WIDTH'(i);
      end
    end
  end

  // A discarded entry still holds its place until it reaches the head, where
  // it is skipped in one cycle.
  assign picked = head_lanes[pick_index];
  assign picked_row = head_row + 4'(pick_index);
  assign picked_inside = head_inside[pick_index];
  assign picked_slot = picked_inside ? head_start_slot : head_slot;
  assign picked_generation = picked_inside ? head_start_generation : head_generation;
  assign load = remaining != '0 && (!pick_valid || advance);
  assign skip = remaining == '0 && free_count != FREE_WIDTH'(RESULT_DEPTH);
  assign pop = (load && (remaining & ~pick) == '0) || skip;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_taken <= '0;
    end else if (pop) begin
      lane_taken <= '0;
    end else if (load) begin
      lane_taken <= lane_taken | pick;
    end
  end

  // TARGETS
  // Position p of codeword (g, r) is bit j = p mod 128 of a row. The row half
  // (p >= 128) holds row r of block g and crosses group g + 1 at row r + j. The
  // diagonal half holds row r - j of block g - 1 and crosses group g - 1 there.
  logic [1:0][7:0] picked_position;
  target_t [1:0]   picked_target;
  logic [2:0]      picked_own_bank;

  assign picked_position = {picked.position_1, picked.position_0};
  assign picked_own_bank = picked_row[2:0];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic       row_half;
      logic [3:0] offset;
      logic [3:0] cross_row;
      logic [3:0] cross_slot;
      logic [3:0] block_row;

      row_half = picked_position[k][7];
      offset = picked_position[k][3:0];
      cross_row = row_half ? picked_row + offset : picked_row - offset;
      cross_slot = row_half ? picked_slot + 4'd1 : picked_slot - 4'd1;
      block_row = row_half ? picked_row : cross_row;
      picked_target[k].cross_bank = cross_row[2:0];
      picked_target[k].cross_address = {cross_slot, cross_row[3]};
      picked_target[k].flip_slot = row_half ? picked_slot : picked_slot - 4'd1;
      picked_target[k].flip_generation = row_half ? picked_generation[0] : picked_generation[1];
      picked_target[k].flip_word = {block_row, picked_position[k][6]};
      picked_target[k].flip_bank = picked_target[k].flip_word[1:0] + picked_target[k].flip_slot[1:0];
      picked_target[k].flip_bit = picked_position[k][5:0];
    end
  end

  // PICK STAGE
  logic [3:0]      pick_tag;
  logic            pick_two;
  logic [1:0][7:0] pick_position;
  logic [2:0]      pick_own_bank;
  logic [4:0]      pick_own_address;
  target_t [1:0]   pick_target;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (load) begin
      pick_valid <= 1'b1;
    end else if (advance || slot_closed[pick_tag]) begin
      pick_valid <= 1'b0;
    end
  end

  logic pick_clk;

  fec_clock_gate u_pick_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_tag <= picked_slot;
    pick_two <= picked.two;
    pick_position <= picked_position;
    pick_own_bank <= picked_own_bank;
    pick_own_address <= {picked_slot, picked_row[3]};
    pick_target <= picked_target;
  end

  // COLUMN LOOKUP
  // A position and its crossing position differ in bit 7 alone, so both
  // columns come from the two halves of one table. The halves are looked up
  // between the stages and chosen on the way out.
  logic [1:0][16:0] pick_low_column;
  logic [1:0][16:0] pick_high_column;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pick_low_column[k] = column({1'b0, pick_position[k][6:0]});
      pick_high_column[k] = column({1'b1, pick_position[k][6:0]});
    end
  end

  // DISPATCH STAGE
  logic             own_pending;
  logic [1:0]       cross_pending;
  logic [1:0]       flip_pending;
  logic [3:0]       current_tag;
  logic [2:0]       own_bank;
  logic [4:0]       own_address;
  logic             current_two;
  logic [1:0]       position_high;
  logic [1:0][16:0] low_column;
  logic [1:0][16:0] high_column;
  logic [1:0][16:0] own_column;
  logic [16:0]      own_value;
  logic [1:0][16:0] cross_value;
  target_t [1:0]    target;
  logic [1:0]       own_cross_conflict;
  logic             cross_conflict;
  logic             flip_conflict;
  logic             emit_own;
  logic [1:0]       emit_cross;
  logic [1:0]       emit_flip;
  logic             current_done;

  assign advance = pick_valid && current_done;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      own_pending <= 1'b0;
      cross_pending <= '0;
      flip_pending <= '0;
    end else if (advance) begin
      own_pending <= 1'b1;
      cross_pending <= {pick_two, 1'b1};
      flip_pending <= {pick_two, 1'b1};
    end else begin
      own_pending <= own_pending && !emit_own;
      cross_pending <= cross_pending & ~emit_cross;
      flip_pending <= flip_pending & ~emit_flip;
    end
  end

  logic dispatch_clk;

  fec_clock_gate u_dispatch_gate (
    .clk         (core_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    current_tag <= pick_tag;
    own_bank <= pick_own_bank;
    own_address <= pick_own_address;
    current_two <= pick_two;
    position_high <= {pick_position[1][7], pick_position[0][7]};
    low_column <= pick_low_column;
    high_column <= pick_high_column;
    target <= pick_target;
    own_cross_conflict[0] <= pick_own_bank == pick_target[0].cross_bank;
    own_cross_conflict[1] <= pick_own_bank == pick_target[1].cross_bank;
    cross_conflict <= pick_target[0].cross_bank == pick_target[1].cross_bank;
    flip_conflict <= pick_target[0].flip_bank == pick_target[1].flip_bank;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      own_column[k] = position_high[k] ? high_column[k] : low_column[k];
      cross_value[k] = position_high[k] ? low_column[k] : high_column[k];
    end
  end

  assign own_value = own_column[0] ^ (current_two ? own_column[1] : 17'd0);

  // EMISSION
  // Every queue takes one item a cycle. An item waits while an earlier item of
  // the same result still goes to its queue, which costs the extra cycle.
  assign emit_own = own_pending && !delta_full[own_bank];
  assign emit_cross[0] = cross_pending[0] && !delta_full[target[0].cross_bank]
                         && !(own_pending && own_cross_conflict[0]);
  assign emit_cross[1] = cross_pending[1] && !delta_full[target[1].cross_bank]
                         && !(own_pending && own_cross_conflict[1])
                         && !(cross_pending[0] && cross_conflict);
  assign emit_flip[0] = flip_pending[0] && !flip_full[target[0].flip_bank];
  assign emit_flip[1] = flip_pending[1] && !flip_full[target[1].flip_bank]
                        && !(flip_pending[0] && flip_conflict);
  assign current_done = (own_pending && !emit_own) == 1'b0
                        && (cross_pending & ~emit_cross) == '0
                        && (flip_pending & ~emit_flip) == '0;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      delta_valid[b] = 1'b0;
      delta_address[b] = own_address;
      delta_value[b] = own_value;
      delta_tag[b] = current_tag;
      if (emit_own && own_bank == 3'(b)) begin
        delta_valid[b] = 1'b1;
      end
      for (int k = 0; k < 2; k++) begin
        if (emit_cross[k] && target[k].cross_bank == 3'(b)) begin
          delta_valid[b] = 1'b1;
          delta_address[b] = target[k].cross_address;
          delta_value[b] = cross_value[k];
        end
      end
    end
  end

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      flip_valid[f] = 1'b0;
      flip_slot[f] = target[0].flip_slot;
      flip_word[f] = target[0].flip_word;
      flip_bit[f] = target[0].flip_bit;
      flip_tag[f] = current_tag;
      flip_generation[f] = target[0].flip_generation;
      for (int k = 0; k < 2; k++) begin
        if (emit_flip[k] && target[k].flip_bank == 2'(f)) begin
          flip_valid[f] = 1'b1;
          flip_slot[f] = target[k].flip_slot;
          flip_generation[f] = target[k].flip_generation;
          flip_word[f] = target[k].flip_word;
          flip_bit[f] = target[k].flip_bit;
        end
      end
    end
  end

  // BUSY GROUPS
  always_comb begin
    busy = '0;
    for (int e = 0; e < RESULT_DEPTH; e++) begin
      if (entry_keep[e][0]) begin
        busy[entry_slot[e]] = 1'b1;
      end
      if (entry_keep[e][1]) begin
        busy[entry_start_slot[e]] = 1'b1;
      end
    end
    if (pick_valid) begin
      busy[pick_tag] = 1'b1;
    end
    if (own_pending || cross_pending != '0 || flip_pending != '0) begin
      busy[current_tag] = 1'b1;
    end
  end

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

  // A closed slot discards whole results only. Once a result has reached the
  // dispatch stage, every delta and flip it has not sent stays pending.
  logic [4:0] unsent;

  assign unsent = {flip_pending & ~emit_flip, cross_pending & ~emit_cross, own_pending && !emit_own};

  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    unsent != '0 |=> ({flip_pending, cross_pending, own_pending} & $past(unsent)) == $past(unsent));
  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) !(write && free_count == '0));
  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) load |-> picked.corrected);

endmodule
