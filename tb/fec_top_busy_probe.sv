`timescale 1ns/1ps

// Sole busy marks. A group is busy while any part of the correction path holds
// one of its items, and several parts usually hold the same group at once. This
// probe counts, in the unchanged design, the cycles in which one mark is the
// only one of its group, for the marks that the top's surviving mutants remove:
// a delta queue entry, a result FIFO entry's parts, and the marks of the first
// two flight stages. A removed mark can change a start only when it is alone
// for two cycles or more, since the next group is picked a cycle ahead and
// tested again where it starts. It also counts flips that only slot_unread
// drops, and uncorrectable checks that fall due before a block has started in
// their slot since the last reset, which is what the reset of group_checked
// decides. It reads the engine's inner nets, which exist only in the RTL, so it
// is bound into every engine by `make top-busy-probe` and is never part of a
// bench list.
module fec_top_busy_probe
  import fec_pkg::*;
(
  input logic             core_clk,
  input logic             rst_n,
  input logic [3:0][15:0] data_busy,
  input logic [7:0][15:0] syndrome_busy,
  input logic [15:0]      dispatch_busy,
  input logic [15:0]      path_busy,
  input logic [15:0]      slot_unread
);

  localparam int QUEUE_DEPTH = 4;
  localparam int FLIGHT = DECODER_STAGES + 2;
  localparam int FIFO = DECODER_STAGES + 6;       // the engine's RESULT_DEPTH

  // MARKS THAT THE SCHEDULER ADDS FOR THE ISSUE CYCLE
  logic [15:0] issue_marks;

  always_comb begin
    issue_marks = '0;
    if (u_scheduler.issue_now || (u_scheduler.issuing && !u_scheduler.closing))
      issue_marks[u_scheduler.cycle_slot] = 1'b1;
    if (u_scheduler.start_inside)
      issue_marks[u_scheduler.next_slot] = 1'b1;
  end

  // SOURCES OF EACH PART
  logic [15:0] data_any;
  logic [15:0] syndrome_any [8];     // every bank but this one
  logic [15:0] syndrome_all;
  logic [15:0] flight_wo_early;      // flight marks of stages 2 and later
  logic [15:0] flight_early;         // flight marks of stages 0 and 1

  always_comb begin
    data_any = '0;
    for (int b = 0; b < 4; b++) data_any |= data_busy[b];
    syndrome_all = '0;
    for (int b = 0; b < 8; b++) syndrome_all |= syndrome_busy[b];
    for (int b = 0; b < 8; b++) begin
      syndrome_any[b] = '0;
      for (int c = 0; c < 8; c++) if (c != b) syndrome_any[b] |= syndrome_busy[c];
    end
    flight_wo_early = '0;
    flight_early = '0;
    for (int j = 0; j < FLIGHT; j++) begin
      if (j < 2) begin
        if (u_scheduler.flight_valid[j]) flight_early[u_scheduler.flight_slot[j]] = 1'b1;
        if (u_scheduler.flight_start_valid[j]) flight_early[u_scheduler.flight_start_slot[j]] = 1'b1;
      end else begin
        if (u_scheduler.flight_valid[j]) flight_wo_early[u_scheduler.flight_slot[j]] = 1'b1;
        if (u_scheduler.flight_start_valid[j]) flight_wo_early[u_scheduler.flight_start_slot[j]] = 1'b1;
      end
    end
  end

  // DISPATCHER MARKS OTHER THAN ITS FIFO ENTRIES
  logic [15:0] dispatch_own;

  always_comb begin
    dispatch_own = '0;
    if (u_dispatcher.pick_valid) dispatch_own[u_dispatcher.pick_tag] = 1'b1;
    if (u_dispatcher.own_pending || u_dispatcher.cross_pending != '0 || u_dispatcher.flip_pending != '0)
      dispatch_own[u_dispatcher.current_tag] = 1'b1;
  end

  // RUN COUNTERS: cycles alone, the longest run, runs of two cycles or more
  typedef struct {
    longint cycles;
    int     run;
    int     longest;
    int     long_runs;
  } sole_t;

  function automatic void count(ref sole_t s, input logic alone);
    if (alone) begin
      s.cycles++;
      s.run++;
      if (s.run == 2) s.long_runs++;
      if (s.run > s.longest) s.longest = s.run;
    end else begin
      s.run = 0;
    end
  endfunction

  sole_t fifo_part [FIFO][2];
  sole_t flight_first;                       // marks of stages 0 and 1
  longint unread_drops;
  longint checks_before_block;
  logic [15:0] block_seen;

  // DELTA QUEUE ENTRIES
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [QUEUE_DEPTH-1:0] alone;

    always_comb begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        logic [3:0] tag;
        logic       other;
        tag = g_syndrome_bank[b].u_bank.entry[e].tag;
        other = syndrome_any[b][tag] || data_any[tag] || dispatch_busy[tag] || u_scheduler.flight_busy[tag]
                || issue_marks[tag]
                || (g_syndrome_bank[b].u_bank.modify_valid && g_syndrome_bank[b].u_bank.modify.tag == tag);
        for (int f = 0; f < QUEUE_DEPTH; f++)
          if (f != e && g_syndrome_bank[b].u_bank.entry_valid[f] && g_syndrome_bank[b].u_bank.entry[f].tag == tag)
            other = 1'b1;
        alone[e] = g_syndrome_bank[b].u_bank.entry_valid[e] && !other;
      end
    end
  end

  // RESULT FIFO PARTS
  logic [FIFO-1:0][1:0] fifo_alone;

  always_comb begin
    for (int e = 0; e < FIFO; e++) begin
      for (int p = 0; p < 2; p++) begin
        logic [3:0] tag;
        logic       other;
        tag = p == 0 ? u_dispatcher.entry_slot[e] : u_dispatcher.entry_start_slot[e];
        other = dispatch_own[tag] || data_any[tag] || syndrome_all[tag]
                || u_scheduler.flight_busy[tag] || issue_marks[tag];
        for (int f = 0; f < FIFO; f++)
          for (int q = 0; q < 2; q++)
            if ((f != e || q != p) && u_dispatcher.entry_keep[f][q]
                && (q == 0 ? u_dispatcher.entry_slot[f] : u_dispatcher.entry_start_slot[f]) == tag)
              other = 1'b1;
        fifo_alone[e][p] = u_dispatcher.entry_keep[e][p] && !other;
      end
    end
  end

  // FIRST FLIGHT STAGES
  logic [15:0] flight_alone;

  assign flight_alone = flight_early & ~(flight_wo_early | path_busy | issue_marks);

  // LATE FLIPS THAT ONLY slot_unread DROPS
  logic [3:0] unread_only;

  for (genvar b = 0; b < 4; b++) begin : g_data
    assign unread_only[b] = g_data_bank[b].u_bank.modify_valid && g_data_bank[b].u_bank.newest
                            && !slot_unread[g_data_bank[b].u_bank.modify.slot]
                            && !(g_data_bank[b].u_bank.read_here
                                 && g_data_bank[b].u_bank.modify.word < g_data_bank[b].u_bank.read_word);
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      block_seen <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (u_scheduler.block_start[s]) block_seen[s] <= 1'b1;
        if (u_scheduler.group_valid[s] && u_scheduler.slot_check[s] && !block_seen[s] && !u_scheduler.block_start[s])
          checks_before_block++;
      end
      unread_drops += $countones(unread_only);
    end
  end

  sole_t bank_entry [8][QUEUE_DEPTH];

  always @(posedge core_clk) begin
    if (rst_n) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        count(bank_entry[0][e], g_bank[0].alone[e]);
        count(bank_entry[1][e], g_bank[1].alone[e]);
        count(bank_entry[2][e], g_bank[2].alone[e]);
        count(bank_entry[3][e], g_bank[3].alone[e]);
        count(bank_entry[4][e], g_bank[4].alone[e]);
        count(bank_entry[5][e], g_bank[5].alone[e]);
        count(bank_entry[6][e], g_bank[6].alone[e]);
        count(bank_entry[7][e], g_bank[7].alone[e]);
      end
      for (int e = 0; e < FIFO; e++)
        for (int p = 0; p < 2; p++)
          count(fifo_part[e][p], fifo_alone[e][p]);
      count(flight_first, flight_alone != '0);
    end
  end

  final begin
    for (int b = 0; b < 8; b++)
      for (int e = 0; e < QUEUE_DEPTH; e++)
        $display("PROBE %m bank %0d queue_entry %0d alone %0d longest %0d runs_of_two %0d", b, e,
                 bank_entry[b][e].cycles, bank_entry[b][e].longest, bank_entry[b][e].long_runs);
    for (int e = 0; e < FIFO; e++)
      for (int p = 0; p < 2; p++)
        $display("PROBE %m fifo_entry %0d part %0d alone %0d longest %0d runs_of_two %0d", e, p,
                 fifo_part[e][p].cycles, fifo_part[e][p].longest, fifo_part[e][p].long_runs);
    $display("PROBE %m flight_first alone %0d longest %0d runs_of_two %0d", flight_first.cycles,
             flight_first.longest, flight_first.long_runs);
    $display("PROBE %m unread_drops %0d", unread_drops);
    $display("PROBE %m checks_before_block %0d", checks_before_block);
  end

endmodule

bind fec_engine fec_top_busy_probe u_busy_probe (.*);
