// Group states, decoder issue and uncorrectable check of the window.
module fec_scheduler #(
  parameter int NUM_DECODERS = 4,
  parameter int RESULT_DEPTH = 10,
  parameter int DUE_AGE = 509
) (
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              cfg_enable,
  input  logic [3:0]                        cfg_passes,
  input  logic                              word_valid,
  input  logic [4:0]                        word_index,
  input  logic [3:0]                        word_slot,
  input  logic                              word_linked,
  input  logic                              group_written,
  input  logic [3:0]                        group_written_slot,
  input  logic [15:0]                       slot_generation,
  input  logic [15:0]                       path_busy,
  input  logic [$clog2(RESULT_DEPTH+1)-1:0] result_free,
  output logic [7:0]                        read_valid,
  output logic [7:0][4:0]                   read_address,
  input  logic [7:0][16:0]                  read_data,
  output logic [NUM_DECODERS-1:0]           lane_valid,
  output logic [NUM_DECODERS-1:0][16:0]     lane_syndrome,
  output logic [3:0]                        decoded_row,
  output logic [3:0]                        decoded_slot,
  output logic [1:0]                        decoded_generation,
  output logic [3:0]                        decoded_start_slot,
  output logic [1:0]                        decoded_start_generation,
  output logic                              check_nonzero,
  output logic [15:0]                       slot_closed,
  output logic [15:0]                       slot_due
);

  import fec_pkg::*;

  localparam int FREE_WIDTH = $clog2(RESULT_DEPTH + 1);
  localparam int TARGET_PASSES = 2 * NUM_DECODERS;

  // An issue decision reads the syndromes in the next cycle, the decoders take
  // them one cycle later and their results enter the result FIFO after
  // DECODER_STAGES more cycles.
  localparam int ISSUE_LATENCY = DECODER_STAGES + 2;
  localparam int FLIGHT_STAGES = DECODER_STAGES + 2;

  // The age counter clears one cycle after word 0 is classified, three cycles
  // after the pins. A flag set from it rises when the age at the pins reaches
  // its threshold.
  localparam int AGE_LAG = 4;

  // BLOCK AGES
  logic [15:0]      block_start;
  logic [15:0]      block_end;
  logic [15:0][9:0] block_age;
  logic [15:0]      slot_stop;
  logic [15:0]      slot_check;
  logic [15:0]      slot_close;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      block_start[s] = word_valid && word_index == 5'd0 && word_slot == 4'(s);
      block_end[s] = word_valid && word_index == 5'd31 && word_slot == 4'(s);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n) begin
        block_age[s] <= '1;
      end else if (block_start[s]) begin
        block_age[s] <= '0;
      end else if (block_age[s] != '1) begin
        block_age[s] <= block_age[s] + 10'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n) begin
        slot_due[s] <= 1'b0;
        slot_stop[s] <= 1'b1;
        slot_check[s] <= 1'b0;
        slot_close[s] <= 1'b0;
      end else begin
        slot_due[s] <= !block_start[s] && block_age[s] >= 10'(DUE_AGE - AGE_LAG);
        slot_stop[s] <= !block_start[s] && block_age[s] >= 10'(STOP_AGE - AGE_LAG);
        slot_check[s] <= !block_start[s] && block_age[s] >= 10'(CHECK_AGE - AGE_LAG);
        slot_close[s] <= !block_start[s] && block_age[s] >= 10'(CLOSE_AGE - AGE_LAG);
      end
    end
  end

  // GROUP STATES
  // Group g is stopped by the age of block g - 1, or by its own age once that
  // block's slot has been taken by a new one.
  logic [15:0]      group_valid;
  logic [15:0]      group_ready;
  logic [15:0]      group_live;
  logic [15:0]      became_ready;
  logic [15:0][3:0] pass_count;
  logic [15:0]      pass_limit;
  logic             start;
  logic [3:0]       next_slot;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      became_ready[s] = group_written && group_written_slot == 4'(s + 1)
                        && group_valid[s] && group_valid[(s + 1) % 16];
      pass_limit[s] = cfg_passes != 4'd0 && pass_count[s] >= cfg_passes;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n || block_start[s]) begin
        group_valid[s] <= 1'b0;
        group_ready[s] <= 1'b0;
      end else begin
        if (block_end[s] && word_linked) begin
          group_valid[s] <= 1'b1;
        end
        if (became_ready[s]) begin
          group_ready[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n || became_ready[s]) begin
        pass_count[s] <= 4'd0;
      end else if (start && next_slot == 4'(s) && pass_count[s] != 4'd15) begin
        pass_count[s] <= pass_count[s] + 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n) begin
        group_live[s] <= 1'b0;
      end else begin
        group_live[s] <= group_ready[s] && !slot_stop[s] && !slot_stop[(s + 15) % 16]
                         && cfg_enable && !pass_limit[s];
      end
    end
  end

  // BUSY GROUPS
  // The correction path reports its items a cycle late, so the groups issued
  // in this cycle and the reads in flight are added ahead of the register.
  logic [FLIGHT_STAGES-1:0]      flight_valid;
  logic [FLIGHT_STAGES-1:0][3:0] flight_slot;
  logic [FLIGHT_STAGES-1:0]      flight_start_valid;
  logic [FLIGHT_STAGES-1:0][3:0] flight_start_slot;
  logic [15:0]                   flight_busy;
  logic [15:0]                   busy_next;
  logic [15:0]                   busy_now;
  logic [15:0]                   blocked;
  logic                          issuing;
  logic [3:0]                    issue_slot;
  logic [3:0]                    cycle_slot;
  logic                          issue_now;
  logic                          closing;
  logic                          start_inside;

  always_comb begin
    flight_busy = '0;
    for (int j = 0; j < FLIGHT_STAGES; j++) begin
      if (flight_valid[j]) begin
        flight_busy[flight_slot[j]] = 1'b1;
      end
      if (flight_start_valid[j]) begin
        flight_busy[flight_start_slot[j]] = 1'b1;
      end
    end
  end

  always_comb begin
    busy_next = path_busy | flight_busy;
    if (issue_now || (issuing && !closing)) begin
      busy_next[cycle_slot] = 1'b1;
    end
    if (start_inside) begin
      busy_next[next_slot] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy_now <= '0;
    end else begin
      busy_now <= busy_next;
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      blocked[s] = busy_now[(s + 15) % 16] || busy_now[s] || busy_now[(s + 1) % 16];
    end
  end

  // NEXT GROUP
  // Among the groups that may start, the one furthest behind its share goes
  // first: two for each pass made, less one for each block of age, with groups
  // at 2D passes last and the visiting order 0, 7, 14, ... on ties. The pick is
  // registered, so only the fresh live and busy test of the picked slot is on
  // the issue path.
  logic [15:0]      candidate;
  logic [15:0][3:0] age_blocks;
  logic [15:0][5:0] urgency;
  logic [15:0]      remaining;
  logic [15:0]      lowest;
  logic [3:0]       pick;
  logic             next_found;
  logic             next_ready;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      candidate[s] = group_live[s] && !blocked[s];
      age_blocks[s] = block_age[(s + 15) % 16][8:5];
      urgency[s] = {pass_count[s] >= 4'(TARGET_PASSES),
                    {1'b0, pass_count[s][2:0], 1'b0} + {1'b0, ~age_blocks[s]}};
    end
    remaining = candidate;
    for (int k = 5; k >= 0; k--) begin
      for (int s = 0; s < 16; s++) begin
        lowest[s] = remaining[s] && !urgency[s][k];
      end
      if (lowest != '0) begin
        remaining = lowest;
      end
    end
    pick = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (remaining[(7 * k) % 16]) begin
        pick = 4'((7 * k) % 16);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_found <= 1'b0;
      next_slot <= 4'd0;
    end else begin
      next_found <= candidate != '0;
      next_slot <= pick;
    end
  end

  assign next_ready = next_found && group_live[next_slot] && !blocked[next_slot];

  // ISSUE
  // Issue is one stream of rows, lane i taking row base + i. When a pass ends
  // inside a cycle, the lanes past row 15 take the first rows of the next
  // group, which starts there. The throttle and a closed slot stop whole cycles.
  logic                    room;
  logic [3:0]              issue_base;
  logic [3:0]              row_base;
  logic                    pass_end;
  logic                    wrapped;
  logic [NUM_DECODERS-1:0] lane_wrap;

  assign room = result_free >= FREE_WIDTH'(ISSUE_LATENCY + 1);
  assign closing = issuing && slot_closed[issue_slot];
  assign row_base = issuing ? issue_base : 4'd0;
  assign pass_end = issuing && 5'(issue_base) + 5'(NUM_DECODERS) >= 5'd16;
  assign wrapped = issuing && 5'(issue_base) + 5'(NUM_DECODERS) > 5'd16;
  assign issue_now = room && !closing && (issuing || next_ready);
  assign start_inside = issue_now && wrapped && next_ready;
  assign start = issue_now && (!issuing || start_inside);

  always_comb begin
    for (int i = 0; i < NUM_DECODERS; i++) begin
      lane_wrap[i] = 5'(row_base) + 5'(i) >= 5'd16;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_base <= 4'd0;
      issue_slot <= 4'd0;
    end else if (closing) begin
      issuing <= 1'b0;
      issue_base <= 4'd0;
    end else if (issue_now) begin
      issuing <= !pass_end || start_inside;
      issue_base <= pass_end && !start_inside ? 4'd0 : row_base + 4'(NUM_DECODERS);
      if (start) begin
        issue_slot <= next_slot;
      end
    end
  end

  // UNCORRECTABLE CHECK
  // A check that is still pending when its slot receives a new block stays
  // pending, since the old syndromes remain until that block is complete.
  logic [15:0] group_checked;
  logic [15:0] check_pending;
  logic [15:0] check_candidate;
  logic [15:0] check_unread;
  logic        check_active;
  logic [3:0]  check_slot;
  logic        check_start;
  logic [3:0]  check_pick;

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n || block_start[s]) begin
        group_checked[s] <= 1'b0;
      end else if (group_valid[s] && slot_check[s]) begin
        group_checked[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n) begin
        check_pending[s] <= 1'b0;
      end else if (group_valid[s] && slot_check[s] && !group_checked[s]) begin
        check_pending[s] <= 1'b1;
      end else if (check_start && check_pick == 4'(s)) begin
        check_pending[s] <= 1'b0;
      end
    end
  end

  // Checks start in block order, so a check waits while the check of the
  // slot before it is pending.
  always_comb begin
    check_candidate = check_pending & ~blocked & ~{check_pending[14:0], check_pending[15]};
    check_pick = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (check_candidate[s]) begin
        check_pick = 4'(s);
      end
    end
  end

  // OVERDUE CHECKS
  // A check still waiting at CLOSE_AGE closes its own slot and both neighbours.
  // The correction path then discards their results, so the check waits no
  // longer than the path's bounded drain.
  logic [15:0] check_overdue;

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n || !check_pending[s]) begin
        check_overdue[s] <= 1'b0;
      end else if (slot_close[s]) begin
        check_overdue[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n) begin
        slot_closed[s] <= 1'b0;
      end else begin
        slot_closed[s] <= check_overdue[(s + 15) % 16] || check_overdue[s] || check_overdue[(s + 1) % 16];
      end
    end
  end

  assign check_active = check_unread != '0;
  assign check_start = !check_active && check_candidate != '0;

  always_ff @(posedge core_clk) begin
    if (check_start) begin
      check_slot <= check_pick;
    end
  end

  // CHECK READS
  // Decoder issue keeps the read ports, so the check takes any unread entry in
  // a bank that the issue leaves free. Both picks are made ahead of issue_now,
  // which only chooses between them.
  logic [NUM_DECODERS-1:0][3:0] lane_next_row;
  logic [7:0]                   step_banks;
  logic [15:0]                  free_rows;
  logic [3:0]                   free_row;
  logic [3:0]                   any_row;
  logic                         check_read;
  logic [3:0]                   check_row;

  always_comb begin
    step_banks = '0;
    for (int i = 0; i < NUM_DECODERS; i++) begin
      lane_next_row[i] = row_base + 4'(i);
      step_banks[lane_next_row[i][2:0]] = 1'b1;
    end
    for (int r = 0; r < 16; r++) begin
      free_rows[r] = check_unread[r] && !step_banks[r % 8];
    end
    free_row = 4'd0;
    any_row = 4'd0;
    for (int r = 15; r >= 0; r--) begin
      if (free_rows[r]) begin
        free_row = 4'(r);
      end
      if (check_unread[r]) begin
        any_row = 4'(r);
      end
    end
  end

  assign check_read = issue_now ? free_rows != '0 : check_active;
  assign check_row = issue_now ? free_row : any_row;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check_unread <= '0;
    end else if (check_start) begin
      check_unread <= '1;
    end else if (check_read) begin
      check_unread[check_row] <= 1'b0;
    end
  end

  // SYNDROME READS
  logic [NUM_DECODERS-1:0] lane_issue;
  logic [7:0]              request_valid;
  logic [7:0][4:0]         request_address;

  assign cycle_slot = issuing ? issue_slot : next_slot;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      request_valid[b] = check_read && check_row[2:0] == 3'(b);
      request_address[b] = {check_slot, check_row[3]};
    end
    for (int i = 0; i < NUM_DECODERS; i++) begin
      lane_issue[i] = issue_now && (!lane_wrap[i] || start_inside);
      if (lane_issue[i]) begin
        request_valid[lane_next_row[i][2:0]] = 1'b1;
        request_address[lane_next_row[i][2:0]] = {lane_wrap[i] ? next_slot : cycle_slot, lane_next_row[i][3]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_address <= request_address;
  end

  // LANE PIPELINE
  logic [NUM_DECODERS-1:0]      lane_requested;
  logic [NUM_DECODERS-1:0][3:0] lane_requested_row;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_requested <= '0;
      lane_valid <= '0;
    end else begin
      lane_requested <= lane_issue;
      lane_valid <= lane_requested;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < NUM_DECODERS; i++) begin
      lane_requested_row[i] <= lane_next_row[i];
    end
  end

  for (genvar i = 0; i < NUM_DECODERS; i++) begin : g_lane
    logic [7:0] select;

    always_ff @(posedge core_clk) begin
      for (int b = 0; b < 8; b++) begin
        select[b] <= lane_requested_row[i][2:0] == 3'(b);
      end
    end

    always_comb begin
      lane_syndrome[i] = '0;
      for (int b = 0; b < 8; b++) begin
        lane_syndrome[i] = lane_syndrome[i] | (read_data[b] & {17{select[b]}});
      end
    end
  end

  // FLIGHT
  // Stage 0 is the read cycle, stage 1 the decoder input and the last stage
  // the decoder output. Each issue cycle carries the row and slot of lane 0,
  // and the slot of a group that starts inside it, each slot with the
  // generations of its two blocks, g - 1 in bit 1 and g in bit 0, as they were
  // at issue. Lane i decodes row + i.
  logic [FLIGHT_STAGES-1:0][1:0] flight_generation;
  logic [FLIGHT_STAGES-1:0][1:0] flight_start_generation;
  logic [FLIGHT_STAGES-1:0][3:0] flight_row;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_start_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT_STAGES-2:0], lane_issue != '0};
      flight_start_valid <= {flight_start_valid[FLIGHT_STAGES-2:0], start_inside};
    end
  end

  always_ff @(posedge core_clk) begin
    flight_row <= {flight_row[FLIGHT_STAGES-2:0], row_base};
    flight_slot <= {flight_slot[FLIGHT_STAGES-2:0], cycle_slot};
    flight_generation <= {flight_generation[FLIGHT_STAGES-2:0],
                          slot_generation[cycle_slot - 4'd1], slot_generation[cycle_slot]};
    flight_start_slot <= {flight_start_slot[FLIGHT_STAGES-2:0], next_slot};
    flight_start_generation <= {flight_start_generation[FLIGHT_STAGES-2:0],
                                slot_generation[next_slot - 4'd1], slot_generation[next_slot]};
  end

  assign decoded_row = flight_row[FLIGHT_STAGES-1];
  assign decoded_slot = flight_slot[FLIGHT_STAGES-1];
  assign decoded_generation = flight_generation[FLIGHT_STAGES-1];
  assign decoded_start_slot = flight_start_slot[FLIGHT_STAGES-1];
  assign decoded_start_generation = flight_start_generation[FLIGHT_STAGES-1];

  // CHECK RESULT
  logic       check_requested;
  logic [2:0] check_requested_bank;
  logic       check_data_valid;
  logic [2:0] check_data_bank;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check_requested <= 1'b0;
      check_data_valid <= 1'b0;
      check_nonzero <= 1'b0;
    end else begin
      check_requested <= check_read;
      check_data_valid <= check_requested;
      check_nonzero <= check_data_valid && read_data[check_data_bank] != 17'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    check_requested_bank <= check_row[2:0];
    check_data_bank <= check_requested_bank;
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

  // The generator starts to overwrite a slot's syndromes when the slot's next
  // block is complete, so its check must be over by then.
  logic [15:0] check_open;

  always_comb begin
    check_open = check_pending;
    if (check_active) begin
      check_open[check_slot] = 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) (block_end & check_open) == '0);

endmodule
