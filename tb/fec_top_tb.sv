`timescale 1ns/1ps

module fec_top_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CTRL             = 12'h004;
  localparam logic [11:0] ADDR_CORR_THRESHOLD   = 12'h008;
  localparam logic [11:0] ADDR_UNCORR_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_STATUS           = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE       = 12'h014;
  localparam logic [11:0] ADDR_SNAPSHOT         = 12'h018;
  localparam logic [11:0] ADDR_CORRECTED        = 12'h100;
  localparam logic [11:0] ADDR_UNCORRECTABLE    = 12'h104;

  localparam logic [31:0] ID_VALUE = 32'h4D46_0100;
  localparam logic [1:0]  HTRANS_IDLE = 2'd0, HTRANS_BUSY = 2'd1, HTRANS_NONSEQ = 2'd2, HTRANS_SEQ = 2'd3;

  // TIMING OF THE DESIGN
  localparam int TOP_LATENCY  = 518;        // line to dfr at full rate
  localparam int MAX_LATENCY  = 540;
  localparam int PIPE_IN      = 3;          // line port to engine pins
  localparam int PIPE_OUT     = 3;          // engine pins to dfr port
  localparam int DRAIN_CYCLES = 620;        // window drains and the last check is counted
  localparam int START_WINDOW = 40;         // longest core reset release to first accepted sob
  localparam int CUT_MARGIN   = 16;         // engine pipeline around a cut, either way

  // RUN SETTINGS
  string test_name = "workload";
  string test_list;
  string test_names [$];
  int    name_start;
  string case_name = "workload";
  real   core_period = 0.98;
  real   fabric_period = 2.5;
  real   core_high;      // first half of the core period, in whole picoseconds
  real   fabric_phase = 0.3183;             // keeps fabric edges off core edges
  bit    fabric_locked = 0;                 // fabric clock drawn from the core clock, see MAIN
  int    timeout_us = 400;
  bit    verbose = 0;

  // DESIGN PORTS
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         line_valid = 1'b0;
  logic         line_sob = 1'b0;
  logic [511:0] line_data = '0;
  logic         dfr_valid;
  logic         dfr_sob;
  logic [511:0] dfr_data;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  // Another slave on the bus can hold HREADY low while our slave sees an address phase.
  bit other_slave_active = 0;
  bit other_slave_ready = 1;
  assign ahb_hready = other_slave_active ? other_slave_ready : ahb_hreadyout;

  fec_top dut (
    .core_clk, .core_rst_n, .fabric_clk,
    .line_valid, .line_sob, .line_data,
    .dfr_valid, .dfr_sob, .dfr_data,
    .ahb_hresetn, .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hrdata, .ahb_hreadyout, .ahb_hresp, .ahb_irq,
    .scan_en, .scan_mode, .scan_in, .scan_out
  );

  // RESULTS AND RANDOM NUMBERS
  // Kept in a class so that the simulator compiles them once instead of at every call.
  class bench_support;
    static int errors = 0;
    static int checks = 0;
    static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

    static function void fail(string test, longint at, string message);
      errors++;
      if (errors > 25) return;
      $display("BENCH FAIL [%s] core cycle %0d, %0t: %s", test, at, $realtime, message);
      if (errors == 25) begin
        $display("BENCH FAIL [%s] too many errors, stopping", test);
        $finish;
      end
    endfunction

    // A private generator keeps the stimulus identical in every simulator.
    static function logic [31:0] random32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction
  endclass

  longint cycle = 0;                        // core_clk edges so far

  function automatic void fail(string message);
    bench_support::fail(test_name, cycle, message);
  endfunction

  function automatic void expect_equal(string what, logic [31:0] seen, logic [31:0] expected);
    bench_support::checks++;
    if (seen !== expected) fail($sformatf("%s: expected %08h, seen %08h", what, expected, seen));
  endfunction

  function automatic logic [31:0] random32();
    return bench_support::random32();
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(random32() % limit);
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // GALOIS FIELD AND CODE
  logic [7:0]  gf_exp [0:254];
  logic [16:0] code_column [0:255];
  logic [15:0] parity_solve [0:15];         // row i gives parity bit i from S3:S1

  function automatic bit parity16(logic [15:0] value);
    return ^value;
  endfunction

  function automatic void build_code();
    logic [8:0]  x;
    logic [31:0] rows [0:15];
    logic [31:0] swap;
    int pivot;
    x = 9'd1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x[7:0];
      x = x << 1;
      if (x[8]) x = x ^ 9'h11D;
    end
    for (int p = 0; p < 255; p++) code_column[p] = {1'b1, gf_exp[(3 * p) % 255], gf_exp[p]};
    code_column[255] = 17'h1_0000;

    // invert the 16 x 16 system of parity positions 128..143
    for (int k = 0; k < 16; k++) begin
      rows[k] = '0;
      for (int i = 0; i < 16; i++) rows[k][i] = code_column[128 + i][k];
      rows[k][16 + k] = 1'b1;
    end
    for (int c = 0; c < 16; c++) begin
      pivot = -1;
      for (int k = c; k < 16; k++) if (pivot < 0 && rows[k][c]) pivot = k;
      if (pivot < 0) begin
        fail("parity positions 128..143 do not form an invertible system");
        return;
      end
      swap = rows[c]; rows[c] = rows[pivot]; rows[pivot] = swap;
      for (int k = 0; k < 16; k++) if (k != c && rows[k][c]) rows[k] ^= rows[c];
    end
    for (int i = 0; i < 16; i++) parity_solve[i] = rows[i][31:16];
  endfunction

  // LINE SOURCE
  // Tests steer the generated stream through these controls. Errors are injected into
  // blocks that every engine can correct in one decode: at most one row error and one
  // diagonal error per codeword.
  typedef enum int {SOURCE_OFF, SOURCE_STREAM, SOURCE_CASE} source_mode_t;
  source_mode_t source_mode = SOURCE_OFF;
  int  idle_percent = 0;
  int  pause_word = -1;                     // pause before this word of the next block
  int  pause_cycles = 0;
  int  cut_word = -1;                       // cut the current block before this word
  int  junk_words = 0;                      // words without sob after the current block
  int  error_bits [8] = '{default: 0};      // isolated errors per block and lane
  bit  errors_on = 0;
  int  grid_lane = -1;                      // next block carries a stopping set in this lane
  int  shared_bank_errors = 0;              // errors per block and lane on codeword pairs of one bank
  int  shared_bank [8] = '{default: -1};    // the one syndrome bank of a lane's shared bank errors
  int  block_gap = 0;                       // idle cycles after every block
  int  pair_errors = 0;                     // errors per heavy block and lane, two to a word on one codeword
  int  edge_errors = 0;                     // errors per light block and lane, on rows 14, 15, 0 and 1
  int  overload_rounds = 6;
  int  overload_slot = 14;                  // slot of the block during which decoding is switched on
  bit  engines_correct = 1;                 // the engines' configuration corrects
  bit  mirror_lanes = 0;                    // every lane repeats lane 0's blocks and errors

  logic [63:0] clean_block [8][32];
  logic [63:0] sent_block [8][32];
  logic [63:0] expect_block [8][32];
  logic [63:0] previous_block [8][32];
  int  source_word = 32;
  int  pause_left = 0;
  int  junk_left = 0;
  int  block_serial = 0;
  int  grid_hold [8] = '{default: 0};       // blocks of a lane kept free of other errors
  bit  codeword_hit [8][4][16];             // [lane][block serial mod 4][row]
  int  codeword_errors [8][4][16];

  longint injected_corrected [8] = '{default: 0};
  longint injected_uncorrectable [8] = '{default: 0};

  logic [511:0] line_expect = '0;           // the word an engine delivers, beside line_data
  logic [511:0] line_errors = '0;           // injected bits of that word
  int  line_word = -1;                      // word index on the line now, -1 when idle or junk
  bit  line_mirrored = 0;                   // the word on the line repeats lane 0 in every lane

  // case vectors
  logic [515:0] case_in [0:32767];
  logic [515:0] case_out [0:32767];
  logic [31:0]  case_meta [0:23];
  int  case_index = 0;
  int  case_lines = 0;
  int  case_outputs = 0;
  bit  case_check_data = 1;

  function automatic bit block_bit(int lane, int row, int j, bit previous);
    return previous ? previous_block[lane][2 * row + (j >> 6)][j & 63]
                    : clean_block[lane][2 * row + (j >> 6)][j & 63];
  endfunction

  function automatic void encode_lane(int lane);
    logic [16:0] syndrome;
    logic [15:0] parity;
    logic [63:0] half [2];
    for (int row = 0; row < 16; row++) begin
      syndrome = '0;
      for (int j = 0; j < 128; j++)
        if (block_bit(lane, (row - j) & 15, j, 1)) syndrome ^= code_column[j];
      half[0] = random64();
      half[1] = random64();
      for (int j = 16; j < 127; j++)
        if (half[j >> 6][j & 63]) syndrome ^= code_column[128 + j];
      for (int i = 0; i < 16; i++) begin
        parity[i] = parity16(parity_solve[i] & syndrome[15:0]);
        half[0][i] = parity[i];
        if (parity[i]) syndrome ^= code_column[128 + i];
      end
      half[1][63] = syndrome[16];
      clean_block[lane][2 * row] = half[0];
      clean_block[lane][2 * row + 1] = half[1];
    end
  endfunction

  function automatic void flip_sent(int lane, int row, int j, bit keep);
    sent_block[lane][2 * row + (j >> 6)][j & 63] ^= 1'b1;
    if (keep) expect_block[lane][2 * row + (j >> 6)][j & 63] ^= 1'b1;
  endfunction

  function automatic void hit_codeword(int lane, int serial, int row);
    if (!codeword_hit[lane][serial % 4][row]) begin
      codeword_hit[lane][serial % 4][row] = 1;
      if (!engines_correct) injected_uncorrectable[lane]++;
    end
  endfunction

  // Bit j of a row, with j a multiple of 8, lies on two codewords whose rows differ by 0 or 8,
  // so both sit in one syndrome bank and every delta of its correction goes to that bank's
  // queue. No codeword takes more than two errors.
  function automatic void place_shared_bank(int lane);
    int placed = 0;
    for (int attempt = 0; attempt < 64 * shared_bank_errors && placed < shared_bank_errors; attempt++) begin
      int row = shared_bank[lane] < 0 ? random_below(16) : shared_bank[lane] + 8 * random_below(2);
      int j = 8 * random_below(16);
      int crossing = (row + j) % 16;
      int word = 2 * row + (j >> 6);
      if (codeword_errors[lane][block_serial % 4][row] >= 2) continue;
      if (codeword_errors[lane][(block_serial + 1) % 4][crossing] >= 2) continue;
      if (sent_block[lane][word][j & 63] !== clean_block[lane][word][j & 63]) continue;
      flip_sent(lane, row, j, 0);
      codeword_errors[lane][block_serial % 4][row]++;
      codeword_errors[lane][(block_serial + 1) % 4][crossing]++;
      injected_corrected[lane]++;
      placed++;
    end
  endfunction

  // Rows 14, 15, 0 and 1 are issued in the cycles where one group's pass ends and
  // the next group starts, so a correction placed there reaches the result FIFO
  // in an entry that holds two groups. Both codewords of every bit lie on those rows.
  function automatic void place_edge_rows(int lane);
    int placed = 0;
    for (int attempt = 0; attempt < 64 * edge_errors && placed < edge_errors; attempt++) begin
      int row = (14 + random_below(4)) % 16;
      int crossing = (14 + random_below(4)) % 16;
      int j = ((crossing - row + 16) % 16) + 16 * random_below(8);
      int word = 2 * row + (j >> 6);
      if (codeword_errors[lane][block_serial % 4][row] >= 2) continue;
      if (codeword_errors[lane][(block_serial + 1) % 4][crossing] >= 2) continue;
      if (sent_block[lane][word][j & 63] !== clean_block[lane][word][j & 63]) continue;
      flip_sent(lane, row, j, 0);
      codeword_errors[lane][block_serial % 4][row]++;
      codeword_errors[lane][(block_serial + 1) % 4][crossing]++;
      injected_corrected[lane]++;
      placed++;
    end
  endfunction

  // Both errors of a codeword in one word, so its two flips take one data bank and
  // its own and crossing deltas one syndrome bank: every result then holds the
  // dispatcher for its longest time.
  function automatic void place_word_pairs(int lane);
    int placed = 0;
    for (int attempt = 0; attempt < 64 * pair_errors && placed < pair_errors; attempt++) begin
      int row = random_below(16);
      int j = 16 * random_below(4);
      if (codeword_errors[lane][block_serial % 4][row] >= 2) continue;
      if (codeword_errors[lane][(block_serial + 1) % 4][row] >= 2) continue;
      if (sent_block[lane][2 * row][j] !== clean_block[lane][2 * row][j]) continue;
      flip_sent(lane, row, j, 0);
      codeword_errors[lane][block_serial % 4][row]++;
      codeword_errors[lane][(block_serial + 1) % 4][row]++;
      injected_corrected[lane]++;
      placed++;
    end
  endfunction

  function automatic void copy_lane_zero();
    for (int lane = 1; lane < 8; lane++) begin
      previous_block[lane] = previous_block[0];
      clean_block[lane] = clean_block[0];
      sent_block[lane] = sent_block[0];
      expect_block[lane] = expect_block[0];
      codeword_hit[lane] = codeword_hit[0];
      codeword_errors[lane] = codeword_errors[0];
      injected_corrected[lane] = injected_corrected[0];
      injected_uncorrectable[lane] = injected_uncorrectable[0];
    end
  endfunction

  function automatic void new_block();
    make_block();
    if (mirror_lanes) copy_lane_zero();
  endfunction

  function automatic void make_block();
    int rows [16];
    int diagonals [16];
    int swap, pick, row, j, count;
    block_serial++;
    for (int lane = 0; lane < 8; lane++) begin
      previous_block[lane] = clean_block[lane];
      encode_lane(lane);
      sent_block[lane] = clean_block[lane];
      expect_block[lane] = clean_block[lane];
      for (int row = 0; row < 16; row++) begin
        codeword_hit[lane][(block_serial + 1) % 4][row] = 0;
        codeword_errors[lane][(block_serial + 1) % 4][row] = 0;
      end
    end
    if (!errors_on) return;
    if (shared_bank_errors > 0) begin
      for (int lane = 0; lane < 8; lane++) place_shared_bank(lane);
      return;
    end
    if (pair_errors > 0) begin
      if (random_below(2) == 0) for (int lane = 0; lane < 8; lane++) place_edge_rows(lane);
      else for (int lane = 0; lane < 8; lane++) place_word_pairs(lane);
      return;
    end

    for (int lane = 0; lane < 8; lane++) begin
      if (grid_lane == lane) begin
        // three rows and three diagonals with three errors each defeat a t = 2 decoder
        row = random_below(14);
        pick = random_below(14);
        for (int r = row; r < row + 3; r++)
          for (int d = pick; d < pick + 3; d++) begin
            j = ((d - r + 32) % 16) + 16 * random_below(8);
            flip_sent(lane, r, j, 1);
            hit_codeword(lane, block_serial, r);
            hit_codeword(lane, block_serial + 1, d % 16);
          end
        if (engines_correct) injected_uncorrectable[lane] += 6;
        grid_hold[lane] = 2;
        continue;
      end
      if (grid_hold[lane] > 0) begin
        grid_hold[lane]--;
        continue;
      end
      count = error_bits[lane];
      for (int i = 0; i < 16; i++) begin rows[i] = i; diagonals[i] = i; end
      for (int i = 15; i > 0; i--) begin
        pick = random_below(i + 1); swap = rows[i]; rows[i] = rows[pick]; rows[pick] = swap;
        pick = random_below(i + 1); swap = diagonals[i]; diagonals[i] = diagonals[pick]; diagonals[pick] = swap;
      end
      for (int i = 0; i < count; i++) begin
        j = ((diagonals[i] - rows[i] + 16) % 16) + 16 * random_below(8);
        flip_sent(lane, rows[i], j, !engines_correct);
        hit_codeword(lane, block_serial, rows[i]);
        hit_codeword(lane, block_serial + 1, diagonals[i]);
        if (engines_correct) injected_corrected[lane]++;
      end
    end
    grid_lane = -1;
  endfunction

  function automatic logic [511:0] sent_word(int word);
    logic [511:0] value;
    for (int lane = 0; lane < 8; lane++) value[64 * lane +: 64] = sent_block[lane][word];
    return value;
  endfunction

  function automatic logic [511:0] expected_word(int word);
    logic [511:0] value;
    for (int lane = 0; lane < 8; lane++) value[64 * lane +: 64] = expect_block[lane][word];
    return value;
  endfunction

  task automatic load_case(string name);
    string path;
    int file;
    path = {"tests/cases/", name, ".top.meta"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    $fclose(file);
    for (int i = 0; i < 24; i++) case_meta[i] = 32'hFFFF_FFFF;
    $readmemh(path, case_meta);
    $readmemh({"tests/cases/", name, ".top.in"}, case_in);
    $readmemh({"tests/cases/", name, ".top.out"}, case_out);
    case_lines = int'(case_meta[0]);
    case_outputs = int'(case_meta[1]);
    case_check_data = case_meta[4][0];
    if (case_lines <= 0 || case_lines > 32768 || case_outputs > 32768)
      fail($sformatf("case %s has %0d input lines and %0d outputs", name, case_lines, case_outputs));
  endtask

  // EXPECTED OUTPUT
  // Each word taken by the alignment rules becomes an entry. A word leaves at
  // max(block start + 518 + word, arrival + M), where M (the engine's minimum latency
  // plus the six top stages) is learned from the first late word and must not change.
  typedef struct {
    longint arrival;
    longint block_start;
    int     word;
    bit     optional;
    logic [511:0] data;
    logic [511:0] errors;
    bit     mirrored;                       // sent with every lane equal to lane 0
  } entry_t;

  entry_t expect_q [$];
  int  minimum_low = 7;
  int  minimum_high = 22;

  bit  model_aligned = 0;
  int  model_count = 0;
  longint model_block_start = 0;
  bit  model_reset = 1;                     // core reset seen on the pin
  bit  model_wait_start = 0;                // a core reset ended, the first block is not known yet
  longint release_cycle = 0;
  entry_t history [$];                      // line words since the release, word field holds sob
  entry_t unresolved [$];                   // the history of a release whose start a new reset cut off
  int  start_low [2] = '{2, 0};             // release to first accepted sob, by scan_mode
  int  start_high [2] = '{START_WINDOW, START_WINDOW};
  int  releases_resolved = 0;
  bit  release_scan_mode = 0;

  bit  allow_left = 0;                      // injected bits may leave uncorrected
  longint left_bits [8] = '{default: 0};
  longint outputs_seen = 0;
  longint outputs_checked = 0;
  longint mirrored_words = 0;               // words compared across the lanes
  int  worst_latency = 0;
  real first_output_ns = -1.0;
  real last_output_ns = 0.0;
  int  case_out_index = 0;
  bit  monitor_core = 0;                    // outputs are judged once the first reset acted
  bit  monitor_fabric = 0;

  function automatic longint exit_early(entry_t e);
    longint scheduled = e.block_start + TOP_LATENCY + e.word;
    return scheduled > e.arrival + minimum_low ? scheduled : e.arrival + minimum_low;
  endfunction

  function automatic longint exit_late(entry_t e);
    longint scheduled = e.block_start + TOP_LATENCY + e.word;
    return scheduled > e.arrival + minimum_high ? scheduled : e.arrival + minimum_high;
  endfunction

  function automatic void accept_word(longint at, bit sob, logic [511:0] expected, logic [511:0] errors, bit mirrored);
    entry_t e;
    if (sob) begin
      if (model_aligned && model_count > 0 && model_count < 32) cut_block(at);
      model_aligned = 1;
      model_count = 0;
      model_block_start = at;
    end else if (model_aligned && model_count == 32) begin
      model_aligned = 0;
    end
    if (!model_aligned) return;
    e.arrival = at;
    e.block_start = model_block_start;
    e.word = model_count;
    e.optional = 0;
    e.data = expected;
    e.errors = errors;
    e.mirrored = mirrored;
    expect_q.push_back(e);
    model_count++;
  endfunction

  // The cut block's words that have not left the engine when the new sob reaches it
  // are discarded. The engine's own pipeline moves that moment by a few cycles, so
  // words leaving within CUT_MARGIN of it may go either way.
  function automatic void cut_block(longint at);
    longint limit = at + PIPE_IN + PIPE_OUT;
    for (int i = expect_q.size() - 1; i >= 0; i--) begin
      if (expect_q[i].block_start != model_block_start) break;
      if (exit_early(expect_q[i]) > limit + CUT_MARGIN) expect_q.delete(i);
      else if (exit_late(expect_q[i]) >= limit - CUT_MARGIN) expect_q[i].optional = 1;
    end
  endfunction

  function automatic void resolve_start(longint first_exit);
    longint start = first_exit - TOP_LATENCY;
    int index = -1;
    int scan = release_scan_mode;
    for (int i = 0; i < history.size(); i++)
      if (history[i].arrival == start && history[i].word == 1) index = i;
    while (expect_q.size() > 0 && expect_q[0].optional) void'(expect_q.pop_front());
    if (index < 0 || start < release_cycle + (scan ? 0 : 2)) begin
      fail($sformatf("first word after the core reset (released at %0d) left at %0d, no line_sob at %0d can be its start",
                     release_cycle, first_exit, start));
      model_wait_start = 0;
      history.delete();
      return;
    end
    for (int i = 0; i < index; i++)
      if (history[i].word == 1 && history[i].arrival >= release_cycle &&
          history[i].arrival <= release_cycle + START_WINDOW) begin
        if (history[i].arrival - release_cycle + 1 > start_low[scan])
          start_low[scan] = int'(history[i].arrival - release_cycle + 1);
      end
    if (start - release_cycle <= START_WINDOW && start - release_cycle < start_high[scan])
      start_high[scan] = int'(start - release_cycle);
    if (start_low[scan] > start_high[scan])
      fail($sformatf("first accepted line_sob after a core reset is %0d cycles after the release, earlier releases gave %0d..%0d",
                     start - release_cycle, start_low[scan], start_high[scan]));
    releases_resolved++;
    if (verbose) $display("core reset released at %0d (scan_mode %0d), first block from the line_sob at %0d",
                          release_cycle, scan, start);
    model_wait_start = 0;
    model_aligned = 0;
    for (int i = index; i < history.size(); i++)
      accept_word(history[i].arrival, history[i].word == 1, history[i].data, history[i].errors, history[i].mirrored);
    history.delete();
    unresolved.delete();
  endfunction

  // A core reset asserted before the first word of the previous release left: that
  // word and those behind it may still leave until the reset reaches the output.
  // Each may leave or not, but one that leaves is checked, and the first must be a
  // block start seen on the line TOP_LATENCY cycles before.
  function automatic void resolve_unresolved(longint at);
    longint start = at - TOP_LATENCY;
    int index = -1;
    bit aligned = model_aligned;
    int count = model_count;
    longint block_start = model_block_start;
    for (int i = 0; i < unresolved.size(); i++)
      if (unresolved[i].arrival == start && unresolved[i].word == 1) index = i;
    if (index >= 0) begin
      model_aligned = 0;
      for (int i = index; i < unresolved.size(); i++)
        accept_word(unresolved[i].arrival, unresolved[i].word == 1, unresolved[i].data, unresolved[i].errors,
                    unresolved[i].mirrored);
      foreach (expect_q[i]) expect_q[i].optional = 1;
      model_aligned = aligned;
      model_count = count;
      model_block_start = block_start;
    end
    unresolved.delete();
  endfunction

  function automatic void check_output(longint at, bit sob, logic [511:0] data);
    entry_t head;
    longint scheduled;
    int latency;
    logic [515:0] reference;
    outputs_seen++;
    if (first_output_ns < 0) first_output_ns = $realtime;
    last_output_ns = $realtime;
    while (expect_q.size() > 0 && expect_q[0].optional && exit_late(expect_q[0]) < at) void'(expect_q.pop_front());
    if (expect_q.size() == 0 && unresolved.size() > 0) resolve_unresolved(at);
    if (model_wait_start && (expect_q.size() == 0 || at < exit_early(expect_q[0]))) begin
      if (!sob) fail("first word after a core reset has no dfr_sob");
      resolve_start(at);
    end
    if (expect_q.size() == 0) begin
      fail($sformatf("unexpected dfr word (sob %0d, lane 0 %016h)", sob, data[63:0]));
      return;
    end
    head = expect_q[0];
    if (at < exit_early(head)) begin
      fail($sformatf("dfr word at %0d, the next expected word (arrived %0d, word %0d) is due at %0d..%0d",
                     at, head.arrival, head.word, exit_early(head), exit_late(head)));
      return;
    end
    void'(expect_q.pop_front());
    outputs_checked++;
    scheduled = head.block_start + TOP_LATENCY + head.word;
    latency = int'(at - head.arrival);
    if (latency > worst_latency) worst_latency = latency;
    if (latency > MAX_LATENCY) fail($sformatf("latency %0d cycles, over %0d", latency, MAX_LATENCY));
    if (at > scheduled) begin
      if (latency < minimum_low || latency > minimum_high)
        fail($sformatf("word %0d left %0d cycles after it arrived, the minimum latency was %0d..%0d",
                       head.word, latency, minimum_low, minimum_high));
      minimum_low = latency;
      minimum_high = latency;
    end else if (latency < minimum_high) begin
      minimum_high = latency;
      if (minimum_high < minimum_low) fail("late words left with different latencies");
    end
    if (sob !== (head.word == 0)) fail($sformatf("dfr_sob %0d on word %0d", sob, head.word));
    // Equal lanes in, equal lanes out: the engines are copies and see the same
    // words and configuration on the same edges, so a lane that corrected other
    // bits than lane 0, or at another time, differs here even when both keep
    // errors that the reference allows.
    if (head.mirrored) begin
      mirrored_words++;
      for (int lane = 1; lane < 8; lane++)
        if (data[64 * lane +: 64] !== data[63:0])
          fail($sformatf("mirrored word %0d (arrived %0d): engine %0d gave %016h, engine 0 %016h",
                         head.word, head.arrival, lane, data[64 * lane +: 64], data[63:0]));
    end
    if (source_mode == SOURCE_CASE) begin
      reference = case_out[case_out_index];
      if (case_out_index >= case_outputs) fail("more output words than the case expects");
      else if (sob !== reference[512]) fail($sformatf("dfr_sob %0d on output %0d, the case has %0d", sob, case_out_index, reference[512]));
      else if (case_check_data && data !== reference[511:0]) report_data(reference[511:0], data, head);
      case_out_index++;
    end else if (allow_left && !$isunknown(data) && ((data ^ head.data) & ~head.errors) == '0) begin
      for (int lane = 0; lane < 8; lane++)
        left_bits[lane] += $countones(data[64 * lane +: 64] ^ head.data[64 * lane +: 64]);
    end else if (data !== head.data) report_data(head.data, data, head);
  endfunction

  function automatic void report_data(logic [511:0] expected, logic [511:0] seen, entry_t head);
    for (int lane = 0; lane < 8; lane++)
      if (seen[64 * lane +: 64] !== expected[64 * lane +: 64])
        fail($sformatf("lane %0d word %0d (arrived %0d): expected %016h, seen %016h (diff %016h)",
                       lane, head.word, head.arrival, expected[64 * lane +: 64], seen[64 * lane +: 64],
                       expected[64 * lane +: 64] ^ seen[64 * lane +: 64]));
  endfunction

  // CORE SIDE, EVERY EDGE
  // Values read here are the ones the design samples at this edge.
  bit  last_reset_pin = 0;

  always @(posedge core_clk) begin
    // reset on the pin
    if (!core_rst_n && last_reset_pin) begin
      model_reset = 1;
      if (model_wait_start) unresolved = history;
      else unresolved.delete();
      model_wait_start = 0;
      history.delete();
      foreach (expect_q[i]) expect_q[i].optional = 1;
    end
    if (core_rst_n && !last_reset_pin) begin
      model_reset = 0;
      model_wait_start = 1;
      model_aligned = 0;
      release_cycle = cycle;
      release_scan_mode = scan_mode;
    end
    last_reset_pin = core_rst_n;

    // outputs
    if (monitor_core) begin
      if ($isunknown({dfr_valid, dfr_sob, scan_out})) fail("X on dfr_valid, dfr_sob or scan_out");
      else if (dfr_valid && $isunknown(dfr_data)) fail("X on dfr_data of a valid word");
    end
    if (monitor_core && dfr_valid === 1'b1) check_output(cycle, dfr_sob, dfr_data);
    while (expect_q.size() > 0 && exit_late(expect_q[0]) < cycle) begin
      if (!expect_q[0].optional)
        fail($sformatf("word %0d arrived at %0d never left (due by %0d)", expect_q[0].word, expect_q[0].arrival,
                       exit_late(expect_q[0])));
      void'(expect_q.pop_front());
    end

    // With no line_sob soon after the release the next sob is taken for certain.
    if (model_wait_start && cycle > release_cycle + START_WINDOW) begin
      bit candidate;
      candidate = 0;
      foreach (history[i]) if (history[i].word == 1 && history[i].arrival <= release_cycle + START_WINDOW) candidate = 1;
      if (!candidate) begin
        model_wait_start = 0;
        model_aligned = 0;
        foreach (history[i]) accept_word(history[i].arrival, history[i].word == 1, history[i].data, history[i].errors,
                                         history[i].mirrored);
        history.delete();
        unresolved.delete();
      end else if (cycle > release_cycle + START_WINDOW + TOP_LATENCY + 8) begin
        fail($sformatf("nothing left the design after the core reset released at %0d", release_cycle));
        model_wait_start = 0;
        history.delete();
      end
    end

    // line input
    if (line_valid) begin
      if (model_wait_start) begin
        entry_t e;
        e.arrival = cycle;
        e.block_start = cycle;
        e.word = line_sob;
        e.optional = 0;
        e.data = line_expect;
        e.errors = line_errors;
        e.mirrored = line_mirrored;
        history.push_back(e);
      end else if (!model_reset) accept_word(cycle, line_sob, line_expect, line_errors, line_mirrored);
    end

    cycle++;
    drive_line();
  end

  function automatic void drive_line();
    logic [515:0] word;
    line_word <= -1;
    line_mirrored <= 0;
    line_errors <= '0;
    if (source_mode == SOURCE_CASE) begin
      if (case_index < case_lines) begin
        word = case_in[case_index];
        case_index++;
        line_valid <= word[513];
        line_sob <= word[512];
        line_data <= word[511:0];
        line_expect <= word[511:0];
        return;
      end
    end else if (source_mode == SOURCE_STREAM) begin
      if (pause_left > 0) pause_left--;
      else if (junk_left > 0) begin
        junk_left--;
        line_valid <= 1;
        line_sob <= 0;
        line_data <= {random64(), random64(), random64(), random64(), random64(), random64(), random64(), random64()};
        line_expect <= '0;
        return;
      end else if (random_below(100) >= idle_percent) begin
        if (source_word == 32 || source_word == cut_word) begin
          new_block();
          source_word = 0;
          cut_word = -1;
        end
        if (pause_word == source_word) begin
          pause_word = -1;
          pause_left = pause_cycles - 1;
        end else begin
          line_valid <= 1;
          line_sob <= source_word == 0;
          line_data <= sent_word(source_word);
          line_expect <= engines_correct ? expected_word(source_word) : sent_word(source_word);
          line_errors <= sent_word(source_word) ^ expected_word(source_word);
          line_word <= source_word;
          line_mirrored <= mirror_lanes;
          source_word++;
          if (source_word == 32 && block_gap > 0) pause_left = block_gap;
          if (source_word == 32 && junk_words > 0) begin
            junk_left = junk_words;
            junk_words = 0;
          end
          return;
        end
      end
    end
    line_valid <= 0;
    line_sob <= 0;
    line_data <= {16{random32()}};
  endfunction

  // FABRIC SIDE MONITOR
  // Checks the slave's responses against AHB-Lite on every edge.
  bit ahb_data_phase = 0;
  bit ahb_data_write = 0;
  bit check_read_data_zero = 0;             // the register run holds ahb_hrdata to 0 between reads
  bit ahb_error_second = 0;
  int ahb_reset_edges = 0;

  always @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      ahb_reset_edges++;
      if (ahb_reset_edges > 1 && monitor_fabric && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0))
        fail("slave not ready and OKAY during ahb_hresetn");
      if (ahb_reset_edges > 1 && check_read_data_zero && ahb_hrdata !== '0) begin
        fail($sformatf("ahb_hrdata %08h during ahb_hresetn", ahb_hrdata));
        check_read_data_zero = 0;
      end
      ahb_data_phase = 0;
      ahb_error_second = 0;
    end else begin
      ahb_reset_edges = 0;
      if (monitor_fabric && $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) fail("X on ahb_hreadyout, ahb_hresp or ahb_irq");
      if (check_read_data_zero && ahb_hrdata !== '0 &&
          !(ahb_data_phase && !ahb_error_second && !ahb_data_write && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)) begin
        fail($sformatf("ahb_hrdata %08h outside the last cycle of an OKAY read", ahb_hrdata));
        check_read_data_zero = 0;
      end
      if (ahb_error_second) begin
        if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)) fail("ERROR response without its second cycle");
        ahb_error_second = 0;
        ahb_data_phase = 0;
      end else if (ahb_data_phase) begin
        if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) ahb_error_second = 1;
        else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) fail("ERROR response in a single cycle");
        else if (ahb_hreadyout === 1'b1) ahb_data_phase = 0;
      end else if (monitor_fabric && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0))
        fail("slave not OKAY and ready outside a data phase");
      if (ahb_hready === 1'b1 && ahb_hsel && ahb_htrans[1]) begin
        ahb_data_phase = 1;
        ahb_data_write = ahb_hwrite;
      end
    end
  end

  // AHB MASTER
  // One clocked process owns the bus and ahb_hresetn. Tests post a list of transfers
  // and wait until it has been run, with each address phase during the previous data
  // phase. A transfer with hold > 0 is presented while another slave keeps HREADY low
  // for that many cycles.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    int          hold;
  } transfer_t;

  localparam int RUN_LENGTH = 64;

  transfer_t   run_list [RUN_LENGTH];
  int          run_count = 0;
  bit          run_pending = 0;
  bit          run_started = 0;
  logic [31:0] run_rdata [RUN_LENGTH];
  bit          run_error [RUN_LENGTH];
  int          run_waits [RUN_LENGTH];
  int          reset_left = 0;
  int          next_transfer = 0;
  int          address_index = -1;
  int          data_index = -1;
  int          hold_left = 0;

  function automatic transfer_t transfer(bit write, logic [11:0] address, logic [31:0] wdata = '0,
                                         logic [2:0] size = 3'd2);
    transfer_t t;
    t.write = write;
    t.address = address;
    t.wdata = wdata;
    t.size = size;
    t.trans = HTRANS_NONSEQ;
    t.select = 1;
    t.hold = 0;
    return t;
  endfunction

  function automatic void drive_address(int index);
    ahb_hsel <= run_list[index].select;
    ahb_htrans <= run_list[index].trans;
    ahb_haddr <= run_list[index].address;
    ahb_hwrite <= run_list[index].write;
    ahb_hsize <= run_list[index].size;
    hold_left = run_list[index].hold;
    other_slave_active <= hold_left > 0;
    other_slave_ready <= 0;
    address_index = index;
    next_transfer = index + 1;
  endfunction

  function automatic void drive_idle();
    ahb_hsel <= random_below(2);
    ahb_htrans <= HTRANS_IDLE;
    ahb_haddr <= random32();
    ahb_hwrite <= random_below(2);
    ahb_hsize <= 3'(random_below(8));
  endfunction

  always @(posedge fabric_clk) begin
    if (reset_left > 0) begin
      reset_left--;
      ahb_hresetn <= reset_left == 0;
      drive_idle();
      address_index = -1;
      data_index = -1;
      other_slave_active <= 0;
      if (reset_left == 0 && run_pending && !run_started) begin
        run_started = 1;
        drive_address(0);
      end
    end else if (run_pending && !run_started) begin
      run_started = 1;
      drive_address(0);
    end else if (run_pending) begin
      // data phase
      if (data_index >= 0) begin
        if (ahb_hresp === 1'b1) run_error[data_index] = 1;
        if (ahb_hreadyout === 1'b1) begin
          run_rdata[data_index] = ahb_hrdata;
          if (!run_list[data_index].write && !run_error[data_index] && $isunknown(ahb_hrdata))
            fail($sformatf("X read from %03h", run_list[data_index].address));
          data_index = -1;
        end else if (++run_waits[data_index] > 4000) begin
          fail($sformatf("no end of the data phase at %03h", run_list[data_index].address));
          data_index = -1;
        end
      end

      // address phase
      if (address_index >= 0) begin
        if (hold_left > 0) begin
          if (ahb_hready === 1'b1) fail("bench: HREADY high while another slave holds it");
          hold_left--;
          other_slave_ready <= hold_left == 0;
        end else if (ahb_hready === 1'b1) begin
          other_slave_active <= 0;
          if (run_list[address_index].select && run_list[address_index].trans[1]) begin
            data_index = address_index;
            ahb_hwdata <= run_list[data_index].write ? run_list[data_index].wdata : random32();
          end
          address_index = -1;
        end
      end
      if (address_index < 0) begin
        if (next_transfer < run_count) drive_address(next_transfer);
        else drive_idle();
      end
      if (address_index < 0 && data_index < 0 && next_transfer >= run_count) run_pending = 0;
    end
  end

  // Runs run_list[0 .. count-1], starting on the next fabric_clk edge.
  task automatic ahb_run(int count);
    run_count = count;
    for (int i = 0; i < count; i++) begin
      run_error[i] = 0;
      run_waits[i] = 0;
      run_rdata[i] = '0;
    end
    run_started = 0;
    run_pending = 1;
    wait (!run_pending);
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output int waits);
    run_list[0] = transfer(write, address, wdata, size);
    ahb_run(1);
    rdata = run_rdata[0];
    error = run_error[0];
    waits = run_waits[0];
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    int waits;
    ahb_transfer(1, address, value, 3'd2, unused, error, waits);
    bench_support::checks++;
    if (error != expect_error) fail($sformatf("write %08h to %03h answered %s", value, address, error ? "ERROR" : "OKAY"));
    if (waits > 0 && !error) fail($sformatf("write to %03h took %0d wait states", address, waits));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 0);
    bit error;
    int waits;
    ahb_transfer(0, address, '0, 3'd2, value, error, waits);
    bench_support::checks++;
    if (error != expect_error) fail($sformatf("read of %03h answered %s", address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(address, value);
    expect_equal($sformatf("register %03h", address), value & mask, expected & mask);
  endtask

  task automatic fabric_idle(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // CLOCKS, RESETS AND WAITS
  task automatic core_wait(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Asserts core_rst_n between two core edges, at a point that moves with the fabric phase.
  task automatic core_reset(int length);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  // Drops core_rst_n at a random point of a core cycle, clear of its rising edges and
  // unrelated to the fabric clock, and holds it low for whole core periods.
  task automatic core_reset_anywhere(int length);
    int span = int'(core_period * 1000.0);
    @(posedge core_clk);
    #(real'(10 + random_below(span - 20)) / 1000.0);
    core_rst_n = 0;
    #(length * core_period);
    core_rst_n = 1;
  endtask

  // ahb_hresetn is low for exactly length edges and rises on a fabric_clk edge, as the
  // bus system releases it. A transfer posted meanwhile starts on that edge.
  task automatic fabric_reset(int length);
    reset_left = length + 1;
    wait (reset_left == 0);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_register(ADDR_STATUS, status);
      if ((status & mask) == value) return;
    end
    fail({"STATUS never showed ", what});
  endtask

  task automatic wait_core_ready();
    wait_status(32'h5, 32'h1, 200, "core_ready with no configuration pending");
  endtask

  task automatic wait_blocks(int count);
    int target = block_serial + count;
    while (block_serial < target) @(posedge core_clk);
  endtask

  // Waits for the start of a block so that the next break falls after complete blocks.
  task automatic stop_stream();
    errors_on = 0;
    wait_blocks(2);
    while (source_word != 32) @(posedge core_clk);
    source_mode = SOURCE_OFF;
  endtask

  task automatic drain();
    core_wait(DRAIN_CYCLES);
    while (expect_q.size() > 0) @(posedge core_clk);
  endtask

  task automatic start_up();
    core_rst_n = 0;
    ahb_hresetn <= 0;
    // On a slow bus 20 core cycles are less than the 4 fabric cycles that
    // ahb_hresetn must be low.
    fork
      core_wait(20);
      repeat (4) @(posedge fabric_clk);
    join
    @(posedge fabric_clk);
    ahb_hresetn <= 1;
    @(posedge fabric_clk);
    monitor_fabric = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    core_wait(16);
    monitor_core = 1;
    @(posedge fabric_clk);
    wait_core_ready();
    registers_at_reset();
  endtask

  // SNAPSHOTS AND COUNTERS
  logic [31:0] snapshot_corrected [8];
  logic [31:0] snapshot_uncorrectable [8];
  longint total_corrected [8] = '{default: 0};
  longint total_uncorrectable [8] = '{default: 0};
  logic [31:0] corr_threshold = 32'hFFFF_FFFF;    // as last written
  logic [31:0] uncorr_threshold = 32'h0;
  logic [1:0]  irq_enable = 2'b00;
  logic [1:0]  expected_flags = 2'b00;
  int  snapshot_count = 0;

  // The bench's copy after a fabric reset, also for a test that follows another in the run
  function automatic void registers_at_reset();
    corr_threshold = 32'hFFFF_FFFF;
    uncorr_threshold = 32'h0;
    irq_enable = 2'b00;
    expected_flags = 2'b00;
  endfunction

  task automatic take_snapshot(bit accumulate = 1);
    logic [31:0] status;
    bit corr_over, uncorr_over;
    corr_over = 0;
    uncorr_over = 0;
    run_list[0] = transfer(1, ADDR_SNAPSHOT, 32'h1);
    for (int k = 0; k < 4; k++) begin
      run_list[2 * k + 1] = transfer(0, ADDR_CORRECTED + 12'(8 * k));
      if (k < 3) run_list[2 * k + 2] = transfer(0, ADDR_UNCORRECTABLE + 12'(8 * k));
    end
    ahb_run(8);
    for (int i = 0; i < 8; i++) if (run_error[i]) fail("snapshot access answered ERROR");
    for (int k = 0; k < 4; k++) begin
      snapshot_corrected[k] = run_rdata[2 * k + 1];
      if (k < 3) snapshot_uncorrectable[k] = run_rdata[2 * k + 2];
    end
    run_list[0] = transfer(0, ADDR_UNCORRECTABLE + 12'h18);
    for (int k = 4; k < 8; k++) begin
      run_list[2 * k - 7] = transfer(0, ADDR_CORRECTED + 12'(8 * k));
      if (k < 7) run_list[2 * k - 6] = transfer(0, ADDR_UNCORRECTABLE + 12'(8 * k));
    end
    ahb_run(8);
    snapshot_uncorrectable[3] = run_rdata[0];
    for (int k = 4; k < 8; k++) begin
      snapshot_corrected[k] = run_rdata[2 * k - 7];
      if (k < 7) snapshot_uncorrectable[k] = run_rdata[2 * k - 6];
    end
    for (int i = 0; i < 8; i++) if (run_error[i]) fail("snapshot access answered ERROR");
    read_register(ADDR_UNCORRECTABLE + 12'h38, snapshot_uncorrectable[7]);
    for (int k = 0; k < 8; k++) begin
      if (snapshot_corrected[k] > corr_threshold) corr_over = 1;
      if (snapshot_uncorrectable[k] > uncorr_threshold) uncorr_over = 1;
      if (accumulate) begin
        total_corrected[k] += snapshot_corrected[k];
        total_uncorrectable[k] += snapshot_uncorrectable[k];
      end
    end
    snapshot_count++;
    if (verbose)
      $display("snapshot %0d at core cycle %0d: corrected %p, uncorrectable %p", snapshot_count, cycle,
               snapshot_corrected, snapshot_uncorrectable);
    expected_flags |= {uncorr_over, corr_over};
    read_register(ADDR_STATUS, status);
    expect_equal("STATUS after a snapshot", status & 32'h302, {22'b0, expected_flags, 8'h00});
    fabric_idle(1);
    bench_support::checks++;
    if (ahb_irq !== |(expected_flags & irq_enable)) fail($sformatf("ahb_irq %0d with flags %b and enables %b",
                                                                    ahb_irq, expected_flags, irq_enable));
  endtask

  task automatic clear_totals();
    for (int k = 0; k < 8; k++) begin
      total_corrected[k] = 0;
      total_uncorrectable[k] = 0;
      injected_corrected[k] = 0;
      injected_uncorrectable[k] = 0;
      left_bits[k] = 0;
    end
  endtask

  task automatic check_totals(string what);
    for (int k = 0; k < 8; k++) begin
      expect_equal($sformatf("%s: corrected bits of engine %0d", what, k), 32'(total_corrected[k]),
                   32'(injected_corrected[k]));
      expect_equal($sformatf("%s: uncorrectable codewords of engine %0d", what, k), 32'(total_uncorrectable[k]),
                   32'(injected_uncorrectable[k]));
    end
  endtask

  // With at most two errors a codeword every injected bit is flipped once at most. A flip that
  // lands before its word leaves counts as corrected, and a bit that leaves wrong, from a late
  // flip or a codeword never decoded, is counted as uncorrectable somewhere.
  task automatic check_accounting(string what);
    for (int k = 0; k < 8; k++) begin
      expect_equal($sformatf("%s: corrected bits of engine %0d", what, k), 32'(total_corrected[k]),
                   32'(injected_corrected[k] - left_bits[k]));
      bench_support::checks++;
      if ((total_uncorrectable[k] == 0) != (left_bits[k] == 0))
        fail($sformatf("%s: engine %0d left %0d bits wrong and counted %0d uncorrectable", what, k, left_bits[k],
                       total_uncorrectable[k]));
    end
  endtask

  // Identical lanes reach the eight engines in the same cycle, so every engine
  // must count exactly what engine 0 counts.
  task automatic check_engines_agree(string what);
    for (int k = 1; k < 8; k++) begin
      expect_equal($sformatf("%s: corrected bits of engine %0d against engine 0", what, k), 32'(total_corrected[k]),
                   32'(total_corrected[0]));
      expect_equal($sformatf("%s: uncorrectable codewords of engine %0d against engine 0", what, k),
                   32'(total_uncorrectable[k]), 32'(total_uncorrectable[0]));
    end
  endtask

  task automatic configure(logic enable, logic [3:0] passes);
    write_register(ADDR_CTRL, {24'h0, passes, 3'b000, enable});
    wait_status(32'h4, 32'h0, 100, "the configuration sent");
  endtask

  // TEST: WORKLOAD AND CASES
  task automatic test_workload();
    longint expected_total;
    load_case(case_name);
    start_up();
    if (case_meta[6] != 32'hFFFF_FFFF) configure(case_meta[6][0], case_meta[5][3:0]);
    clear_totals();
    source_mode = SOURCE_CASE;
    while (case_index < case_lines) begin
      fabric_idle(100 + random_below(300));
      take_snapshot();
    end
    drain();
    take_snapshot();
    expect_equal("output words of the case", case_out_index, case_outputs);
    for (int k = 0; k < 8; k++) begin
      if (case_meta[8 + k] != 32'hFFFF_FFFF)
        expect_equal($sformatf("corrected bits of engine %0d", k), 32'(total_corrected[k]), case_meta[8 + k]);
      if (case_meta[16 + k] != 32'hFFFF_FFFF)
        expect_equal($sformatf("uncorrectable codewords of engine %0d", k), 32'(total_uncorrectable[k]), case_meta[16 + k]);
    end
    expected_total = 0;
    for (int k = 0; k < 8; k++) expected_total += total_corrected[k];
    if (case_meta[2] != 32'hFFFF_FFFF) expect_equal("corrected bits of all engines", 32'(expected_total), case_meta[2]);
    expected_total = 0;
    for (int k = 0; k < 8; k++) expected_total += total_uncorrectable[k];
    if (case_meta[3] != 32'hFFFF_FFFF) expect_equal("uncorrectable codewords of all engines", 32'(expected_total), case_meta[3]);
    if (case_meta[7] != 32'hFFFF_FFFF && worst_latency > int'(case_meta[7]))
      fail($sformatf("worst latency %0d cycles, the case allows %0d", worst_latency, case_meta[7]));
    if (outputs_seen > 1) begin
      $display("FIGURE throughput_gbps %.1f", real'(outputs_seen) * 512.0 / (last_output_ns - first_output_ns + core_period));
      $display("FIGURE latency_cycles %0d", worst_latency);
      $display("FIGURE cycles %0d", cycle);
    end
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] value, other;
    logic [11:0] unmapped [10] = '{12'h01C, 12'h020, 12'h0FC, 12'h140, 12'h144, 12'h204, 12'h404, 12'h804,
                                   12'hC18, 12'hFFC};

    // reset values while the core is still in reset
    core_rst_n = 0;
    core_wait(20);
    ahb_hresetn <= 1;
    @(posedge fabric_clk);
    monitor_fabric = 1;
    check_read_data_zero = 1;
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_CTRL, 32'h1);
    check_register(ADDR_CORR_THRESHOLD, 32'hFFFF_FFFF);
    check_register(ADDR_UNCORR_THRESHOLD, 32'h0);
    check_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFB);
    check_register(ADDR_IRQ_ENABLE, 32'h0);
    check_register(ADDR_SNAPSHOT, 32'h0);
    for (int k = 0; k < 8; k++) begin
      read_register(ADDR_CORRECTED + 12'(8 * k), value, 1);
      read_register(ADDR_UNCORRECTABLE + 12'(8 * k), value, 1);
    end
    write_register(ADDR_SNAPSHOT, 32'h1, 1);
    check_register(ADDR_STATUS, 32'h0, 32'h0000_0303);
    write_register(ADDR_CTRL, 32'h0000_0021);
    check_register(ADDR_CTRL, 32'h0000_0021);
    bench_support::checks++;
    if (ahb_irq !== 1'b0) fail("ahb_irq set after reset");

    // core leaves reset, core_ready follows
    @(negedge core_clk);
    core_rst_n = 1;
    @(posedge fabric_clk);
    check_register(ADDR_STATUS, 32'h0, 32'h1);
    core_wait(16);
    monitor_core = 1;
    @(posedge fabric_clk);
    wait_core_ready();
    check_register(ADDR_CTRL, 32'h0000_0021);
    for (int k = 0; k < 8; k++) begin
      check_register(ADDR_CORRECTED + 12'(8 * k), 32'h0);
      check_register(ADDR_UNCORRECTABLE + 12'(8 * k), 32'h0);
    end

    // access rules of every register
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    check_register(ADDR_ID, ID_VALUE);
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    check_register(ADDR_CTRL, 32'h0000_00F1);
    write_register(ADDR_CTRL, 32'hFFFF_FF0E);
    check_register(ADDR_CTRL, 32'h0000_0000);
    write_register(ADDR_CTRL, 32'h0000_0051);
    check_register(ADDR_CTRL, 32'h0000_0051);
    for (int i = 0; i < 4; i++) begin
      value = random32();
      write_register(ADDR_CORR_THRESHOLD, value);
      check_register(ADDR_CORR_THRESHOLD, value);
      write_register(ADDR_UNCORR_THRESHOLD, ~value);
      check_register(ADDR_UNCORR_THRESHOLD, ~value);
    end
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register(ADDR_IRQ_ENABLE, 32'h0000_0300);
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FEFF);
    check_register(ADDR_IRQ_ENABLE, 32'h0000_0200);
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    check_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FCFF);
    check_register(ADDR_STATUS, 32'h1, 32'hFFFF_FFFB);
    check_register(ADDR_SNAPSHOT, 32'h0);
    write_register(ADDR_SNAPSHOT, 32'h0000_0002);
    check_register(ADDR_STATUS, 32'h0, 32'h2);
    for (int k = 0; k < 8; k++) begin
      write_register(ADDR_CORRECTED + 12'(8 * k), random32());
      write_register(ADDR_UNCORRECTABLE + 12'(8 * k), random32());
      check_register(ADDR_CORRECTED + 12'(8 * k), 32'h0);
      check_register(ADDR_UNCORRECTABLE + 12'(8 * k), 32'h0);
    end

    // unmapped addresses and aliases
    write_register(ADDR_CORR_THRESHOLD, 32'h1234_5678);
    write_register(ADDR_UNCORR_THRESHOLD, 32'h0000_0007);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      check_register(unmapped[i], 32'h0);
    end
    check_register(ADDR_CTRL, 32'h0000_0051);
    check_register(ADDR_CORR_THRESHOLD, 32'h1234_5678);
    check_register(ADDR_UNCORR_THRESHOLD, 32'h0000_0007);
    check_register(ADDR_IRQ_ENABLE, 32'h0);
    check_register(ADDR_STATUS, 32'h1, 32'hFFFF_FFFB);

    // byte lanes in haddr[1:0] are ignored
    write_register(ADDR_CORR_THRESHOLD | 12'h3, 32'hCAFE_0001);
    check_register(ADDR_CORR_THRESHOLD | 12'h2, 32'hCAFE_0001);
    check_register(ADDR_ID | 12'h1, ID_VALUE);

    // sizes other than a word end in ERROR and change nothing
    for (int s = 0; s < 8; s++) begin
      bit failed;
      int wait_count;
      if (s == 2) continue;
      ahb_transfer(1, ADDR_CTRL, 32'h0000_00A0, 3'(s), value, failed, wait_count);
      bench_support::checks++;
      if (!failed) fail($sformatf("write with hsize %0d answered OKAY", s));
      ahb_transfer(0, ADDR_ID, 32'h0, 3'(s), value, failed, wait_count);
      if (!failed) fail($sformatf("read with hsize %0d answered OKAY", s));
      ahb_transfer(1, ADDR_SNAPSHOT, 32'h1, 3'(s), value, failed, wait_count);
      if (!failed) fail($sformatf("SNAPSHOT write with hsize %0d answered OKAY", s));
      ahb_transfer(1, 12'h7F0, 32'h1, 3'(s), value, failed, wait_count);
      if (!failed) fail($sformatf("unmapped write with hsize %0d answered OKAY", s));
    end
    check_register(ADDR_CTRL, 32'h0000_0051);
    check_register(ADDR_STATUS, 32'h1, 32'hFFFF_FFFB);

    // an ERROR followed by a pipelined read that the master did not cancel
    run_list[0] = transfer(1, ADDR_CTRL, 32'h0000_00C1, 3'd1);
    run_list[1] = transfer(0, ADDR_CTRL);
    run_list[2] = transfer(1, ADDR_UNCORR_THRESHOLD, 32'h0000_0009);
    run_list[3] = transfer(0, ADDR_UNCORR_THRESHOLD);
    run_list[4] = transfer(0, ADDR_ID);
    ahb_run(5);
    bench_support::checks++;
    if (run_error[0] !== 1 || run_error[1] || run_error[2] || run_error[3] || run_error[4])
      fail("responses of a pipelined sequence with an ERROR");
    expect_equal("CTRL after a pipelined ERROR", run_rdata[1], 32'h0000_0051);
    expect_equal("UNCORR_THRESHOLD written and read back to back", run_rdata[3], 32'h0000_0009);
    expect_equal("ID in a pipelined sequence", run_rdata[4], ID_VALUE);

    // incrementing read burst with SEQ beats
    for (int i = 0; i < 4; i++) begin
      run_list[i] = transfer(0, ADDR_ID + 12'(4 * i));
      if (i > 0) run_list[i].trans = HTRANS_SEQ;
    end
    ahb_run(4);
    expect_equal("ID in a burst", run_rdata[0], ID_VALUE);
    expect_equal("CTRL in a burst", run_rdata[1], 32'h0000_0051);
    expect_equal("CORR_THRESHOLD in a burst", run_rdata[2], 32'hCAFE_0001);
    expect_equal("UNCORR_THRESHOLD in a burst", run_rdata[3], 32'h0000_0009);

    // IDLE and BUSY transfers, an unselected slave, and an address phase held while
    // another slave keeps HREADY low, which is taken once
    run_list[0] = transfer(1, ADDR_CTRL, 32'h0);
    run_list[0].trans = HTRANS_IDLE;
    run_list[1] = transfer(1, ADDR_CTRL, 32'h0);
    run_list[1].trans = HTRANS_BUSY;
    run_list[2] = transfer(1, ADDR_CTRL, 32'h0);
    run_list[2].select = 0;
    run_list[3] = transfer(0, ADDR_CTRL);
    run_list[4] = transfer(1, ADDR_CTRL, 32'h0000_0061);
    run_list[4].hold = 3;
    run_list[5] = transfer(0, ADDR_CTRL);
    ahb_run(6);
    expect_equal("CTRL after IDLE, BUSY and unselected writes", run_rdata[3], 32'h0000_0051);
    expect_equal("CTRL written after HREADY was held low", run_rdata[5], 32'h0000_0061);

    // configuration is busy right after a write, and a second write is sent after the first
    run_list[0] = transfer(1, ADDR_CTRL, 32'h0000_0001);
    run_list[1] = transfer(0, ADDR_STATUS);
    run_list[2] = transfer(1, ADDR_CORR_THRESHOLD, 32'h0);
    run_list[3] = transfer(1, ADDR_CORR_THRESHOLD, 32'hFFFF_FFFF);
    ahb_run(4);
    bench_support::checks++;
    if (!run_rdata[1][2]) fail("STATUS[2] not set right after a CTRL write");
    corr_threshold = 32'hFFFF_FFFF;
    uncorr_threshold = 32'h0000_0009;
    wait_status(32'h4, 32'h0, 100, "the configuration sent");

    // traffic with errors for the snapshot checks
    error_bits = '{0, 1, 2, 3, 2, 1, 4, 2};
    engines_correct = 1;
    source_mode = SOURCE_STREAM;
    wait_blocks(2);
    errors_on = 1;
    wait_blocks(8);
    take_snapshot(0);
    bench_support::checks++;
    if (snapshot_corrected[3] == 0) fail("no corrections seen to check the thresholds with");

    // the last of two quick threshold writes reaches the core
    run_list[0] = transfer(1, ADDR_CORR_THRESHOLD, 32'h0);
    run_list[1] = transfer(1, ADDR_CORR_THRESHOLD, 32'h0000_0003);
    ahb_run(2);
    corr_threshold = 32'h0000_0003;
    wait_status(32'h4, 32'h0, 100, "the configuration sent");
    wait_blocks(6);
    take_snapshot(0);
    write_register(ADDR_CORR_THRESHOLD, 32'h0);
    corr_threshold = 32'h0;
    wait_status(32'h4, 32'h0, 100, "the configuration sent");
    wait_blocks(2);
    take_snapshot(0);
    bench_support::checks++;
    if (expected_flags[0] !== 1'b1) fail("bench: no correction flag to clear");

    // interrupt enable and W1C of the correction flag
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0100);
    irq_enable = 2'b01;
    fabric_idle(2);
    bench_support::checks++;
    if (ahb_irq !== 1'b1) fail("ahb_irq low with STATUS[8] and IRQ_ENABLE[8] set");
    write_register(ADDR_STATUS, 32'hFFFF_FCFF);
    check_register(ADDR_STATUS, {22'b0, expected_flags, 8'b0}, 32'h300);
    write_register(ADDR_STATUS, 32'h0);
    check_register(ADDR_STATUS, {22'b0, expected_flags, 8'b0}, 32'h300);
    write_register(ADDR_STATUS, 32'h0000_0100);
    expected_flags[0] = 0;
    check_register(ADDR_STATUS, {22'b0, expected_flags, 8'b0}, 32'h300);
    fabric_idle(2);
    bench_support::checks++;
    if (ahb_irq !== (expected_flags[1] & irq_enable[1])) fail("ahb_irq after STATUS[8] was cleared");
    write_register(ADDR_CORR_THRESHOLD, 32'hFFFF_FFFF);
    corr_threshold = 32'hFFFF_FFFF;

    // stopping set for the uncorrectable flag
    write_register(ADDR_UNCORR_THRESHOLD, 32'h0000_0005);
    uncorr_threshold = 32'h0000_0005;
    wait_status(32'h4, 32'h0, 100, "the configuration sent");
    write_register(ADDR_STATUS, 32'h0000_0300);
    expected_flags = 2'b00;
    grid_lane = 0;
    wait_blocks(20);
    take_snapshot(0);
    bench_support::checks++;
    if (snapshot_uncorrectable[0] == 0 || expected_flags[1] !== 1'b1) fail("stopping set in lane 0 was not counted as uncorrectable");
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0200);
    irq_enable = 2'b10;
    fabric_idle(2);
    bench_support::checks++;
    if (ahb_irq !== 1'b1) fail("ahb_irq low with STATUS[9] and IRQ_ENABLE[9] set");
    write_register(ADDR_STATUS, 32'h0000_0100);
    check_register(ADDR_STATUS, 32'h0000_0200, 32'h300);
    write_register(ADDR_STATUS, 32'h0000_0200);
    expected_flags = 2'b00;
    check_register(ADDR_STATUS, 32'h0, 32'h300);
    fabric_idle(2);
    bench_support::checks++;
    if (ahb_irq !== 1'b0) fail("ahb_irq high after STATUS[9] was cleared");

    // counter reads wait while a snapshot is busy
    run_list[0] = transfer(1, ADDR_SNAPSHOT, 32'h1);
    run_list[1] = transfer(0, ADDR_CORRECTED + 12'h18);
    ahb_run(2);
    bench_support::checks++;
    if (run_waits[1] == 0) fail("counter read right after SNAPSHOT had no wait states");
    if (run_rdata[1] == 0) fail("snapshot of engine 3 is zero under errors");
    value = run_rdata[1];
    check_register(ADDR_CORRECTED + 12'h18, value);
    run_list[0] = transfer(1, ADDR_SNAPSHOT, 32'h1);
    run_list[1] = transfer(0, ADDR_STATUS);
    run_list[2] = transfer(0, ADDR_UNCORRECTABLE + 12'h10);
    ahb_run(3);
    bench_support::checks++;
    if (!run_rdata[1][1]) fail("STATUS[1] not set right after a SNAPSHOT write");
    if (run_waits[1] != 0) fail("STATUS read waited during a snapshot");
    if (run_waits[2] == 0) fail("counter read during a snapshot had no wait states");
    value = run_rdata[2];
    check_register(ADDR_UNCORRECTABLE + 12'h10, value);

    // a SNAPSHOT write while one is busy is ignored
    run_list[0] = transfer(1, ADDR_SNAPSHOT, 32'h1);
    run_list[1] = transfer(1, ADDR_SNAPSHOT, 32'h1);
    ahb_run(2);
    bench_support::checks++;
    if (run_error[1]) fail("SNAPSHOT write during a snapshot answered ERROR");
    wait_status(32'h2, 32'h0, 100, "the snapshot finished");
    for (int i = 0; i < 6; i++) check_register(ADDR_STATUS, 32'h0, 32'h2);
    read_register(ADDR_CORRECTED + 12'h18, other);
    fabric_idle(200);
    check_register(ADDR_CORRECTED + 12'h18, other);
    expected_flags = 2'b00;
    write_register(ADDR_STATUS, 32'h300);

    // fabric reset returns every fabric register to its reset value
    stop_stream();
    drain();
    fabric_reset(4);
    corr_threshold = 32'hFFFF_FFFF;
    uncorr_threshold = 32'h0;
    irq_enable = 2'b00;
    expected_flags = 2'b00;
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_CTRL, 32'h1);
    check_register(ADDR_CORR_THRESHOLD, 32'hFFFF_FFFF);
    check_register(ADDR_UNCORR_THRESHOLD, 32'h0);
    check_register(ADDR_IRQ_ENABLE, 32'h0);
    check_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFA);
    wait_core_ready();
    check_register(ADDR_CORRECTED + 12'h18, other);
  endtask

  // TEST: COUNTERS OVER SNAPSHOTS
  task automatic test_counters();
    longint remaining;
    start_up();
    write_register(ADDR_CORR_THRESHOLD, 32'd60);
    corr_threshold = 32'd60;
    write_register(ADDR_UNCORR_THRESHOLD, 32'd4);
    uncorr_threshold = 32'd4;
    write_register(ADDR_IRQ_ENABLE, 32'h300);
    irq_enable = 2'b11;
    wait_status(32'h4, 32'h0, 100, "the configuration sent");
    clear_totals();
    error_bits = '{0, 1, 2, 4, 6, 3, 8, 5};
    engines_correct = 1;
    source_mode = SOURCE_STREAM;
    wait_blocks(1);
    errors_on = 1;
    for (int n = 0; n < 24; n++) begin
      if (n % 5 == 2) grid_lane = 0;
      if (n % 4 != 3) fabric_idle(20 + random_below(260));
      take_snapshot();
      if (n % 6 == 5) begin
        write_register(ADDR_STATUS, 32'h300);
        expected_flags = 2'b00;
        fabric_idle(2);
        bench_support::checks++;
        if (ahb_irq !== 1'b0) fail("ahb_irq high after the flags were cleared");
      end
    end
    stop_stream();
    drain();
    take_snapshot();
    check_totals("all snapshots under errors");

    // thresholds compare with "exceeds": equal counts set no flag, one more does
    for (int round = 0; round < 2; round++) begin
      logic [31:0] largest;
      write_register(ADDR_STATUS, 32'h300);
      expected_flags = 2'b00;
      source_mode = SOURCE_STREAM;
      wait_blocks(1);
      errors_on = 1;
      grid_lane = 0;
      wait_blocks(6);
      stop_stream();
      drain();
      largest = 0;
      for (int k = 0; k < 8; k++) begin
        remaining = injected_corrected[k] - total_corrected[k];
        if (32'(remaining) > largest) largest = 32'(remaining);
      end
      corr_threshold = largest - round;
      write_register(ADDR_CORR_THRESHOLD, corr_threshold);
      uncorr_threshold = 32'(injected_uncorrectable[0] - total_uncorrectable[0]) - round;
      write_register(ADDR_UNCORR_THRESHOLD, uncorr_threshold);
      wait_status(32'h4, 32'h0, 100, "the configuration sent");
      take_snapshot();
      bench_support::checks++;
      if (expected_flags != (round == 0 ? 2'b00 : 2'b11)) fail("bench: threshold round did not reach the intended counts");
      check_totals("threshold rounds");
    end

    // dense errors, each corrected through one syndrome bank
    write_register(ADDR_CORR_THRESHOLD, 32'hFFFF_FFFF);
    corr_threshold = 32'hFFFF_FFFF;
    write_register(ADDR_UNCORR_THRESHOLD, 32'hFFFF_FFFF);
    uncorr_threshold = 32'hFFFF_FFFF;
    wait_status(32'h4, 32'h0, 100, "the configuration sent");
    write_register(ADDR_STATUS, 32'h300);
    expected_flags = 2'b00;
    clear_totals();
    allow_left = 1;
    shared_bank_errors = 12;
    source_mode = SOURCE_STREAM;
    wait_blocks(1);
    errors_on = 1;
    wait_blocks(64);
    stop_stream();
    drain();
    take_snapshot();
    check_accounting("two errors a codeword in one syndrome bank");
    shared_bank_errors = 0;
    allow_left = 0;
  endtask

  // TEST: CORE RESET ALONE IN MID TRAFFIC
  task automatic test_core_reset();
    logic [31:0] value;
    start_up();
    write_register(ADDR_CORR_THRESHOLD, 32'h0000_0010);
    corr_threshold = 32'h0000_0010;
    write_register(ADDR_UNCORR_THRESHOLD, 32'h0000_0007);
    uncorr_threshold = 32'h0000_0007;
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0300);
    irq_enable = 2'b11;
    configure(0, 4'd3);
    engines_correct = 0;
    error_bits = '{1, 2, 1, 0, 3, 1, 2, 1};
    source_mode = SOURCE_STREAM;
    wait_blocks(2);
    errors_on = 1;
    wait_blocks(12);
    take_snapshot(0);

    // reset in mid traffic, long enough for core_ready to fall before it ends
    fork
      core_reset(30 + random_below(8));
      begin
        core_wait(2);
        errors_on = 0;
        clear_totals();
      end
    join

    // accesses from the first fabric cycle after the release, while core_ready is low
    run_list[0] = transfer(0, ADDR_CORRECTED + 12'h8);
    run_list[1] = transfer(1, ADDR_SNAPSHOT, 32'h1);
    run_list[2] = transfer(1, ADDR_IRQ_ENABLE, 32'h0000_0300);
    run_list[3] = transfer(0, ADDR_STATUS);
    ahb_run(4);
    bench_support::checks++;
    if (!run_error[0] || !run_error[1]) fail("core registers answered OKAY right after a core reset");
    if (run_error[2] || run_error[3]) fail("fabric registers answered ERROR right after a core reset");
    expect_equal("STATUS right after a core reset", run_rdata[3] & 32'h303, {22'b0, expected_flags, 8'h00});
    check_register(ADDR_CTRL, 32'h0000_0030);
    check_register(ADDR_CORR_THRESHOLD, 32'h0000_0010);
    check_register(ADDR_UNCORR_THRESHOLD, 32'h0000_0007);
    check_register(ADDR_IRQ_ENABLE, 32'h0000_0300);
    wait_core_ready();
    for (int k = 0; k < 8; k++) check_register(ADDR_CORRECTED + 12'(8 * k), 32'h0);

    // the engines run with the written configuration: errors pass uncorrected
    wait_blocks(2);
    errors_on = 1;
    wait_blocks(16);
    stop_stream();
    drain();
    take_snapshot();
    check_totals("enable = 0 after a core reset");

    // switching correction back on
    configure(1, 4'd0);
    engines_correct = 1;
    clear_totals();
    source_mode = SOURCE_STREAM;
    wait_blocks(1);
    errors_on = 1;
    wait_blocks(10);
    stop_stream();
    drain();
    take_snapshot();
    check_totals("enable = 1 after a core reset");
  endtask

  // TEST: CORE RESET ALONE WITH A SLOW BUS
  // With the bus at a few MHz, STATUS[0] rises and sends CTRL again several hundred
  // core cycles after a core reset. The engines run on the reset configuration
  // (enable = 1) until then, so the first blocks after the reset are corrected
  // although CTRL.enable is 0.
  task automatic test_slow_bus();
    start_up();
    configure(0, 4'd0);
    error_bits = '{1, 2, 1, 2, 2, 1, 2, 1};
    source_mode = SOURCE_STREAM;
    wait_blocks(4);

    // long enough for the bus to see STATUS[0] fall
    core_reset(int'(6.0 * fabric_period / core_period));
    engines_correct = 1;
    wait_blocks(1);
    errors_on = 1;
    wait_blocks(2);
    errors_on = 0;

    // the transfer that STATUS[0] starts brings enable = 0 back
    wait_status(32'h1, 32'h1, 200, "core_ready after the core reset");
    fabric_idle(2);
    wait_status(32'h4, 32'h0, 100, "the configuration sent");
    engines_correct = 0;
    wait_blocks(1);
    errors_on = 1;
    wait_blocks(3);
    stop_stream();
    drain();
  endtask

  // TEST: FABRIC RESET ALONE IN MID TRAFFIC
  task automatic test_fabric_reset();
    start_up();
    write_register(ADDR_CORR_THRESHOLD, 32'h0000_0020);
    write_register(ADDR_UNCORR_THRESHOLD, 32'h0000_0003);
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0300);
    corr_threshold = 32'h0000_0020;
    uncorr_threshold = 32'h0000_0003;
    irq_enable = 2'b11;
    configure(0, 4'd2);
    engines_correct = 0;
    clear_totals();
    error_bits = '{2, 1, 0, 1, 2, 3, 1, 1};
    source_mode = SOURCE_STREAM;
    wait_blocks(2);
    errors_on = 1;
    wait_blocks(10);
    errors_on = 0;
    wait_blocks(18);

    // the write in the first cycle after ahb_hresetn rises must land
    fabric_idle(random_below(7));
    fork
      fabric_reset(4 + random_below(4));
      begin
        @(negedge fabric_clk);
        write_register(ADDR_CTRL, 32'h0000_0050);
      end
    join
    corr_threshold = 32'hFFFF_FFFF;
    uncorr_threshold = 32'h0;
    irq_enable = 2'b00;
    expected_flags = 2'b00;
    check_register(ADDR_CTRL, 32'h0000_0050);
    check_register(ADDR_CORR_THRESHOLD, 32'hFFFF_FFFF);
    check_register(ADDR_UNCORR_THRESHOLD, 32'h0);
    check_register(ADDR_IRQ_ENABLE, 32'h0);
    check_register(ADDR_STATUS, 32'h1, 32'h303);
    bench_support::checks++;
    if (ahb_irq !== 1'b0) fail("ahb_irq set after the fabric reset");
    wait_status(32'h4, 32'h0, 100, "the configuration sent");

    // core counters kept counting and the engines still pass errors
    errors_on = 1;
    wait_blocks(10);
    stop_stream();
    drain();
    take_snapshot();
    check_totals("snapshot across a fabric reset");
  endtask

  // TEST: MINIMUM RESETS
  task automatic check_threshold_in_core(string what);
    int largest = 0;
    wait_blocks(7);
    take_snapshot(0);
    for (int k = 0; k < 8; k++) if (snapshot_corrected[k] > largest) largest = snapshot_corrected[k];
    bench_support::checks++;
    if (largest == 0) fail({"no corrections after ", what});
    if (expected_flags != 0) begin
      write_register(ADDR_STATUS, 32'h300);
      expected_flags = 2'b00;
    end
  endtask

  task automatic test_min_reset();
    logic [31:0] value;
    // both resets at their minimum length from the start state of the simulator
    fork
      begin
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
        core_wait(16);
        monitor_core = 1;
      end
      begin
        repeat (4) @(posedge fabric_clk);
        ahb_hresetn <= 1;
        @(posedge fabric_clk);
        monitor_fabric = 1;
      end
    join
    @(posedge fabric_clk);
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_CTRL, 32'h1);
    check_register(ADDR_CORR_THRESHOLD, 32'hFFFF_FFFF);
    check_register(ADDR_UNCORR_THRESHOLD, 32'h0);
    check_register(ADDR_IRQ_ENABLE, 32'h0);
    wait_core_ready();
    check_register(ADDR_STATUS, 32'h1);
    for (int k = 0; k < 8; k++) check_register(ADDR_CORRECTED + 12'(8 * k), 32'h0);
    error_bits = '{1, 1, 2, 2, 1, 1, 2, 2};
    engines_correct = 1;
    source_mode = SOURCE_STREAM;
    errors_on = 1;
    write_register(ADDR_UNCORR_THRESHOLD, 32'hFFFF_FFFF);
    uncorr_threshold = 32'hFFFF_FFFF;

    for (int round = 0; round < 9; round++) begin
      int kind = round % 3;
      // a threshold that only the core can hold tells which copy it has
      write_register(ADDR_CORR_THRESHOLD, 32'h0);
      corr_threshold = 32'h0;
      wait_status(32'h4, 32'h0, 100, "the configuration sent");
      core_wait(random_below(300));
      case (kind)
        0: core_reset(4);
        1: fabric_reset(4);
        default: fork
          core_reset(4);
          begin
            core_wait(random_below(6));
            fabric_reset(4);
          end
        join
      endcase
      if (kind != 0) begin
        corr_threshold = 32'hFFFF_FFFF;
        uncorr_threshold = 32'h0;
        irq_enable = 2'b00;
        expected_flags = 2'b00;
        check_register(ADDR_CORR_THRESHOLD, 32'hFFFF_FFFF);
        check_register(ADDR_CTRL, 32'h1);
        write_register(ADDR_UNCORR_THRESHOLD, 32'hFFFF_FFFF);
        uncorr_threshold = 32'hFFFF_FFFF;
      end else check_register(ADDR_CORR_THRESHOLD, 32'h0);
      wait_core_ready();
      check_threshold_in_core($sformatf("minimum reset round %0d", round));
    end

    // counts are exact again after the last reset
    stop_stream();
    drain();
    take_snapshot(0);
    clear_totals();
    write_register(ADDR_STATUS, 32'h300);
    expected_flags = 2'b00;
    source_mode = SOURCE_STREAM;
    wait_blocks(1);
    errors_on = 1;
    wait_blocks(8);
    stop_stream();
    drain();
    take_snapshot();
    check_totals("after minimum resets");
  endtask

  // TEST: RESETS DURING CONFIGURATION AND SNAPSHOT TRANSFERS
  task automatic test_transfer_reset();
    logic [31:0] value;
    start_up();
    write_register(ADDR_UNCORR_THRESHOLD, 32'hFFFF_FFFF);
    uncorr_threshold = 32'hFFFF_FFFF;
    error_bits = '{2, 1, 2, 1, 2, 1, 2, 1};
    engines_correct = 1;
    source_mode = SOURCE_STREAM;
    errors_on = 1;
    wait_blocks(6);

    // core reset in every core cycle of a configuration transfer
    for (int k = 0; k < 32; k++) begin
      corr_threshold = k % 2 ? 32'h0 : 32'hFFFF_FFFF;
      write_register(ADDR_CORR_THRESHOLD, corr_threshold);
      core_wait(k);
      core_reset(4);
      wait_core_ready();
      check_threshold_in_core($sformatf("core reset %0d cycles into a configuration transfer", k));
    end

    // fabric reset in every fabric cycle of a configuration transfer
    for (int k = 0; k < 14; k++) begin
      write_register(ADDR_CORR_THRESHOLD, 32'h0);
      fabric_idle(k);
      fabric_reset(4);
      corr_threshold = 32'hFFFF_FFFF;
      uncorr_threshold = 32'h0;
      irq_enable = 2'b00;
      expected_flags = 2'b00;
      check_register(ADDR_CORR_THRESHOLD, 32'hFFFF_FFFF);
      wait_status(32'h4, 32'h0, 100, "the configuration sent");
      write_register(ADDR_UNCORR_THRESHOLD, 32'hFFFF_FFFF);
      uncorr_threshold = 32'hFFFF_FFFF;
      check_threshold_in_core($sformatf("fabric reset %0d cycles into a configuration transfer", k));
    end

    // core reset in every core cycle of a snapshot transfer
    for (int k = 0; k < 32; k++) begin
      write_register(ADDR_SNAPSHOT, 32'h1);
      core_wait(k);
      core_reset(4);
      read_register(ADDR_STATUS, value);
      if (!value[0]) read_register(ADDR_CORRECTED, value, 1);
      wait_status(32'h7, 32'h1, 200, "an idle snapshot and a ready core after a core reset");
      write_register(ADDR_STATUS, 32'h300);
      expected_flags = 2'b00;
      check_threshold_in_core($sformatf("core reset %0d cycles into a snapshot", k));
    end

    // fabric reset in every fabric cycle of a snapshot transfer, with a snapshot that
    // would set STATUS[8] if it were not abandoned
    for (int k = 0; k < 14; k++) begin
      write_register(ADDR_CORR_THRESHOLD, 32'h0);
      wait_status(32'h4, 32'h0, 100, "the configuration sent");
      write_register(ADDR_SNAPSHOT, 32'h1);
      fabric_idle(k);
      fabric_reset(4);
      corr_threshold = 32'hFFFF_FFFF;
      uncorr_threshold = 32'h0;
      irq_enable = 2'b00;
      expected_flags = 2'b00;
      for (int i = 0; i < 3; i++) check_register(ADDR_STATUS, 32'h0, 32'h300);
      wait_status(32'h7, 32'h1, 200, "an idle snapshot after a fabric reset");
      check_threshold_in_core($sformatf("fabric reset %0d cycles into a snapshot", k));
    end

    // counts are exact again
    stop_stream();
    drain();
    take_snapshot(0);
    clear_totals();
    write_register(ADDR_STATUS, 32'h300);
    expected_flags = 2'b00;
    source_mode = SOURCE_STREAM;
    wait_blocks(1);
    errors_on = 1;
    wait_blocks(8);
    stop_stream();
    drain();
    take_snapshot();
    check_totals("after the transfer sweeps");
  endtask

  // TEST: STATUS POLLED ACROSS A CORE RESET
  // The rise of STATUS[0] makes a configuration transfer due, so the first read that
  // shows it must show STATUS[2] as well.
  task automatic test_status_poll();
    localparam int POLLS = 48;
    logic [31:0] stay [4] = '{32'h1, 32'h0, 32'h5, 32'h1};  // ready, in reset, transfer due, sent
    logic [31:0] step [3] = '{32'h0, 32'h5, 32'h1};
    start_up();
    for (int round = 0; round < 12; round++) begin
      int lead = 2 + random_below(4);
      int length = 4 + random_below(7);
      int stage = 0;
      bit failed = 0;
      logic [31:0] flags = {22'b0, expected_flags, 8'h00};
      logic [31:0] status;
      string where;
      wait_status(32'h7, 32'h1, 100, "a ready core with nothing busy");
      fabric_idle(random_below(4));

      // one read in every fabric cycle, core_rst_n falling after the first few
      for (int i = 0; i < POLLS; i++) run_list[i] = transfer(0, ADDR_STATUS);
      fork
        ahb_run(POLLS);
        begin
          repeat (lead + 1) @(posedge fabric_clk);
          core_reset_anywhere(length);
        end
      join

      for (int i = 0; i < POLLS && !failed; i++) begin
        where = $sformatf("round %0d (core_rst_n low %0d core cycles from %0d fabric cycles after the first read), read %0d",
                          round, length, lead, i);
        status = run_rdata[i];
        bench_support::checks++;
        if (run_error[i] || run_waits[i] != 0) begin
          fail($sformatf("%s: STATUS answered %s after %0d wait states", where, run_error[i] ? "ERROR" : "OKAY", run_waits[i]));
          failed = 1;
        end else if (stage < 3 && status === (flags | step[stage])) begin
          stage++;
        end else if (status !== (flags | stay[stage])) begin
          if (stage == 1 && status === (flags | 32'h1))
            fail($sformatf("%s: STATUS %08h, STATUS[0] rose with STATUS[2] clear", where, status));
          else if (stage == 3)
            fail($sformatf("%s: STATUS %08h after the transfer was sent, expected %08h", where, status, flags | stay[3]));
          else
            fail($sformatf("%s: STATUS %08h, expected %08h or %08h", where, status, flags | stay[stage], flags | step[stage]));
          failed = 1;
        end
      end
      if (!failed && stage != 3)
        fail($sformatf("round %0d: STATUS did not show the reset, the transfer due and the transfer sent in %0d reads (stage %0d)",
                       round, POLLS, stage));
    end
  endtask

  // TEST: COUNTER READS ACROSS A CORE RESET
  // From the time STATUS[0] falls a counter read is refused with ERROR, and until then it
  // returns what the last snapshot left, however far the core's reset has gone. STATUS[0]
  // stays low for several back-to-back reads, so an OKAY read after an ERROR comes after
  // STATUS[0] rose again and finds the hold register cleared.
  int counter_reads_held = 0;
  int counter_reads_refused = 0;
  int counter_reads_cleared = 0;
  int waiting_reads_okay = 0;
  int waiting_reads_refused = 0;

  function automatic logic [11:0] counter_address(int index);
    return ADDR_CORRECTED + 12'(4 * (index % 16));
  endfunction

  function automatic string counter_name(int index);
    string name = "CORRECTED";
    if (index % 2) name = "UNCORRECTABLE";
    return $sformatf("%s_%0d", name, (index % 16) / 2);
  endfunction

  function automatic void check_reset_reads(string what, int first, int count, int counter, logic [31:0] held [16],
                                            bit first_waits);
    int stage = 0;                          // before the reset is seen, refused, accepted again
    int index;
    int slot;
    logic [31:0] expected;
    string source;
    for (int i = 0; i < count; i++) begin
      index = (counter + i) % 16;
      slot = first + i;
      bench_support::checks++;
      if (run_error[slot]) begin
        if (stage == 2) begin
          fail($sformatf("%s: read %0d of %s answered ERROR after counter reads were accepted again", what, i,
                         counter_name(index)));
          return;
        end
        stage = 1;
        counter_reads_refused++;
        continue;
      end
      if (stage == 1) stage = 2;
      if (stage == 0) counter_reads_held++;
      else counter_reads_cleared++;
      expected = stage == 0 ? held[index] : 32'h0;
      source = "the snapshot left";
      if (stage != 0) source = "the cleared hold register is";
      if (run_waits[slot] != 0 && !(first_waits && i == 0))
        fail($sformatf("%s: read %0d of %s took %0d wait states", what, i, counter_name(index), run_waits[slot]));
      if (run_rdata[slot] !== expected)
        fail($sformatf("%s: read %0d of %s answered OKAY with %08h, %s %08h", what, i, counter_name(index),
                       run_rdata[slot], source, expected));
    end
    if (stage == 0) fail($sformatf("%s: no counter read answered ERROR across the core reset", what));
  endfunction

  // Counter reads back to back over the fall of core_rst_n
  task automatic reads_across_reset(int round);
    logic [31:0] held [16];
    int counter = random_below(16);
    int lead = 2 + random_below(7);
    int length = 4 + random_below(6);
    int nonzero = 0;

    // a stopping set in each lane in turn, so that both counters of every engine count
    errors_on = 1;
    for (int lane = 0; lane < 8; lane++) begin
      grid_lane = lane;
      wait_blocks(1);
    end
    wait_blocks(16);
    take_snapshot(0);
    errors_on = 0;
    for (int k = 0; k < 8; k++) begin
      held[2 * k] = snapshot_corrected[k];
      held[2 * k + 1] = snapshot_uncorrectable[k];
    end
    foreach (held[n]) if (held[n] != 0) nonzero++;
    bench_support::checks++;
    if (nonzero < 12) fail($sformatf("bench: only %0d counters are nonzero before core reset round %0d", nonzero, round));
    wait_blocks(2);

    for (int i = 0; i < 28; i++) run_list[i] = transfer(0, counter_address(counter + i));
    fork
      ahb_run(28);
      begin
        repeat (lead + 1) @(posedge fabric_clk);
        core_reset_anywhere(length);
      end
    join
    check_reset_reads($sformatf("round %0d (core_rst_n low %0d core cycles from %0d fabric cycles after the first read)",
                                round, length, lead), 0, 28, counter, held, 0);
  endtask

  // A counter read that waits on a snapshot while core_rst_n falls. The counters are
  // still when the snapshot is asked for, so its values are known exactly: every count
  // since the previous snapshot.
  task automatic snapshot_across_reset(int round);
    logic [31:0] expected [16];
    int counter = random_below(16);
    int lead = 2 + 3 * (round / 2 % 3) + random_below(2);   // spread over the wait, round by round
    int length = 4 + random_below(6);
    int nonzero = 0;

    clear_totals();
    errors_on = 1;
    for (int lane = 0; lane < 8; lane++) begin
      grid_lane = (lane + round) % 8;
      wait_blocks(1);
    end
    take_snapshot();                        // in mid traffic, into the totals
    wait_blocks(6);
    errors_on = 0;
    wait_blocks(2);
    core_wait(DRAIN_CYCLES);
    for (int k = 0; k < 8; k++) begin
      expected[2 * k] = 32'(injected_corrected[k] - total_corrected[k]);
      expected[2 * k + 1] = 32'(injected_uncorrectable[k] - total_uncorrectable[k]);
    end
    foreach (expected[n]) if (expected[n] != 0) nonzero++;
    bench_support::checks++;
    if (nonzero < 8) fail($sformatf("bench: only %0d counters would be nonzero in the snapshot of round %0d", nonzero, round));

    run_list[0] = transfer(1, ADDR_SNAPSHOT, 32'h1);
    for (int i = 1; i < 16; i++) run_list[i] = transfer(0, counter_address(counter + i - 1));
    fork
      ahb_run(16);
      begin
        repeat (lead + 1) @(posedge fabric_clk);
        core_reset_anywhere(length);
      end
    join
    bench_support::checks++;
    if (run_error[0]) fail($sformatf("round %0d: SNAPSHOT write before the core reset answered ERROR", round));
    if (run_waits[1] == 0) fail($sformatf("round %0d: counter read right after SNAPSHOT had no wait states", round));
    if (run_error[1]) waiting_reads_refused++;
    else waiting_reads_okay++;
    check_reset_reads($sformatf("round %0d (SNAPSHOT, then core_rst_n low %0d core cycles from %0d fabric cycles after it)",
                                round, length, lead), 1, 15, counter, expected, 1);
  endtask

  task automatic test_reset_reads();
    start_up();
    write_register(ADDR_UNCORR_THRESHOLD, 32'hFFFF_FFFF);
    uncorr_threshold = 32'hFFFF_FFFF;
    wait_status(32'h4, 32'h0, 100, "the configuration sent");
    error_bits = '{1, 2, 3, 1, 2, 4, 1, 3};
    engines_correct = 1;
    source_mode = SOURCE_STREAM;
    for (int round = 0; round < 6; round++) begin
      wait_blocks(2);
      if (round % 2 == 0) reads_across_reset(round);
      else snapshot_across_reset(round);

      // the core reset clears the hold registers
      wait_status(32'h7, 32'h1, 200, "a ready core with nothing busy after the core reset");
      for (int n = 0; n < 16; n++) check_register(counter_address(n), 32'h0);
    end
    stop_stream();
    drain();
    $display("counter reads across core resets: %0d OKAY with the snapshot, %0d ERROR, %0d OKAY after STATUS[0] rose; reads waiting on a snapshot: %0d OKAY, %0d ERROR",
             counter_reads_held, counter_reads_refused, counter_reads_cleared, waiting_reads_okay, waiting_reads_refused);
  endtask

  // TEST: CORE RESET RELEASED AT EVERY WORD POSITION
  task automatic test_release();
    int points = 0;
    start_up();
    source_mode = SOURCE_STREAM;
    wait_blocks(2);
    for (int p = 0; p < 40; p++) begin
      int position = p < 32 ? p : p - 8;
      scan_mode = p >= 32;
      core_wait(random_below(40));
      @(negedge core_clk);
      core_rst_n = 0;
      core_wait(4);
      forever begin
        @(negedge core_clk);
        if (line_word == position) break;
      end
      core_rst_n = 1;
      points++;
      core_wait(TOP_LATENCY + 96);
    end
    scan_mode = 0;
    expect_equal("core resets with a resolved first block", releases_resolved, points);
    $display("first accepted line_sob %0d..%0d cycles after the release, %0d..%0d in scan mode",
             start_low[0], start_high[0], start_low[1], start_high[1]);
    bench_support::checks++;
    if (start_low[1] + 2 > start_high[0] || start_high[1] + 2 < start_low[0])
      fail("scan mode does not take exactly the synchronizer's two cycles off the core reset");
  endtask

  // TEST: IDLE PATTERNS AND MISPLACED LINE_SOB
  task automatic test_idle();
    int pauses [6] = '{3, 40, 200, 480, 700, 1500};
    start_up();
    source_mode = SOURCE_STREAM;
    idle_percent = 25;
    wait_blocks(20);

    // pauses inside a block
    for (int i = 0; i < 12; i++) begin
      idle_percent = i % 3 == 0 ? 10 : 0;
      while (source_word == 32 || source_word > 1) @(posedge core_clk);
      pause_word = i == 0 ? 31 : i == 1 ? 1 : 1 + random_below(31);
      pause_cycles = pauses[i % 6];
      wait_blocks(2);
    end

    // the line stops and the window drains
    idle_percent = 0;
    stop_stream();
    drain();
    source_mode = SOURCE_STREAM;
    wait_blocks(3);

    // misplaced line_sob cuts a block
    for (int i = 0; i < 10; i++) begin
      idle_percent = i % 2 ? 15 : 0;
      while (source_word != 1) @(posedge core_clk);
      cut_word = i == 0 ? 31 : i == 1 ? 2 : 2 + random_below(30);
      wait_blocks(2);
    end

    // words without sob after a complete block
    for (int i = 0; i < 5; i++) begin
      idle_percent = 0;
      while (source_word != 5) @(posedge core_clk);
      junk_words = 1 + random_below(5);
      wait_blocks(3);
    end

    // a long pause and then a cut in the same block
    while (source_word != 1) @(posedge core_clk);
    pause_word = 6;
    pause_cycles = 900;
    cut_word = 12;
    wait_blocks(3);
    stop_stream();
    drain();
  endtask

  // TEST: CORRECTION BURSTS AFTER DECODING WAS OFF
  // Ready groups pile up while CTRL.enable is 0, so switching it back on floods
  // the correction path with queued deltas and late flips.
  // With switch_anywhere set, each round's switch-on waits a random 0 to 31
  // core cycles after a block starts, so the floods start at any point of a
  // block and not only where the fabric clock's phase puts them.
  bit switch_anywhere = 0;

  task automatic enable_bursts(int rounds, int off_blocks);
    for (int round = 0; round < rounds; round++) begin
      configure(0, 4'd0);
      wait_blocks(off_blocks);
      if (switch_anywhere) core_wait(random_below(32));
      configure(1, 4'd0);
      wait_blocks(3);
    end
  endtask

  task automatic burst_phase(string what, int rounds, int off_blocks = 12);
    clear_totals();
    source_mode = SOURCE_STREAM;
    wait_blocks(1);
    errors_on = 1;
    enable_bursts(rounds, off_blocks);
    stop_stream();
    drain();
    take_snapshot();
    check_accounting(what);
    if (mirror_lanes) check_engines_agree(what);
  endtask

  // It follows the counters test in the same run, on the running design, since
  // the bench allows twelve runs.
  task automatic test_enable_burst();
    error_bits = '{default: 0};
    grid_lane = -1;
    write_register(ADDR_CORR_THRESHOLD, 32'hFFFF_FFFF);
    corr_threshold = 32'hFFFF_FFFF;
    write_register(ADDR_UNCORR_THRESHOLD, 32'hFFFF_FFFF);
    uncorr_threshold = 32'hFFFF_FFFF;
    wait_status(32'h4, 32'h0, 100, "the configuration sent");
    allow_left = 1;

    // Every delta of a lane goes to one syndrome bank, six errors a block and no
    // gap between blocks, so that a bank's delta queue waits behind its reads
    // while the groups next to the one that made a delta are ready to start.
    // A group must not start while a delta of its own or of a neighbour waits
    // in any queue entry, or it decodes from a stale syndrome and corrects a
    // bit twice. Decoding comes on again at a random point of a block in each
    // round. The run draws its fabric clock from the core clock
    // (+fabric_locked), so it is the same in core cycles at either
    // revision's period, and its seed (design.json) was chosen by a search
    // for a stream in which such a delta waits in the last queue entry of
    // engine 3's bank 0, and of engine 5's bank 1, while the group it
    // changes is picked.
    shared_bank_errors = 6;
    shared_bank = '{2, 3, 4, 0, 5, 1, 6, 7};
    block_gap = 0;
    switch_anywhere = 1;
    burst_phase("bursts on one syndrome bank per lane", 20);
    // The same with decoding off for two blocks only, so that few groups wait
    // when it comes on again and the one next to a group that has just made
    // its last delta is often the one picked.
    burst_phase("short bursts on one syndrome bank per lane", 40, 2);
    switch_anywhere = 0;

    // Dense errors over all banks, with 16 idle cycles after every block so that a
    // block is read out completely before the next one enters its slot.
    shared_bank_errors = 16;
    shared_bank = '{default: -1};
    block_gap = 16;
    burst_phase("dense bursts with gaps between blocks", 10);
    shared_bank_errors = 0;
    block_gap = 0;
    allow_left = 0;
  endtask

  // Dense errors on every bank with 2 idle cycles between blocks, the same in
  // every lane and then lane by lane
  task automatic test_dense_burst();
    start_up();
    write_register(ADDR_CORR_THRESHOLD, 32'hFFFF_FFFF);
    corr_threshold = 32'hFFFF_FFFF;
    write_register(ADDR_UNCORR_THRESHOLD, 32'hFFFF_FFFF);
    uncorr_threshold = 32'hFFFF_FFFF;
    wait_status(32'h4, 32'h0, 100, "the configuration sent");
    allow_left = 1;
    shared_bank_errors = 12;
    block_gap = 2;

    // The mirrored phases come first, since a lane's next block is encoded over
    // that lane's own last block and mirroring can't copy that into the engines.
    mirror_lanes = 1;
    burst_phase("the same dense bursts in every lane", 10);
    // Every delta on one syndrome bank, in turn, without gaps: its queue then
    // waits behind the bank's reads, and a group with a delta still queued must
    // not issue. An engine that issued it would correct from a stale syndrome,
    // and its lane would differ from lane 0.
    shared_bank_errors = 16;
    block_gap = 0;
    for (int bank = 0; bank < 8; bank++) begin
      shared_bank = '{default: bank};
      burst_phase($sformatf("the same bursts on syndrome bank %0d in every lane", bank), 2);
    end
    shared_bank = '{default: -1};
    shared_bank_errors = 12;
    block_gap = 2;
    mirror_lanes = 0;
    burst_phase("dense bursts on every bank", 10);
    shared_bank_errors = 0;
    block_gap = 0;
    allow_left = 0;
  endtask

  // Heavy blocks, whose results each hold the dispatcher for four cycles, mixed
  // with light blocks corrected only on the rows where passes meet. Decoding is
  // switched on again at the same slot in every round, so that the checks that
  // fall due in the flood are those of the same slots each time (mostly slot 0
  // when it is switched on in slot 14). Their neighbours still have results
  // queued, so the checks become overdue and close their slots, and the results
  // of a closed slot must be discarded in every engine alike.
  task automatic test_overload();
    int first_block;
    // The random stream restarts here, so that the blocks are the same whichever
    // tests ran before in the same run.
    bench_support::state = 64'h9E37_79B9_7F4A_7C15;
    start_up();
    write_register(ADDR_CORR_THRESHOLD, 32'hFFFF_FFFF);
    corr_threshold = 32'hFFFF_FFFF;
    write_register(ADDR_UNCORR_THRESHOLD, 32'hFFFF_FFFF);
    uncorr_threshold = 32'hFFFF_FFFF;
    wait_status(32'h4, 32'h0, 100, "the configuration sent");
    allow_left = 1;
    mirror_lanes = 1;
    pair_errors = 32;
    edge_errors = 8;
    clear_totals();
    first_block = block_serial + 1;
    source_mode = SOURCE_STREAM;
    wait_blocks(1);
    errors_on = 1;
    for (int round = 0; round < overload_rounds; round++) begin
      configure(0, 4'd0);
      wait_blocks(11);
      while ((block_serial - first_block) % 16 != overload_slot) @(posedge core_clk);
      configure(1, 4'd0);
      wait_blocks(3);
    end
    stop_stream();
    drain();
    take_snapshot();
    check_accounting("light blocks between heavy ones in every lane");
    check_engines_agree("light blocks between heavy ones in every lane");
    edge_errors = 0;
    pair_errors = 0;
    mirror_lanes = 0;
    allow_left = 0;
  endtask


  // MAIN
  initial begin
    int value;
    real number;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("case=%s", case_name)) ;
    if ($value$plusargs("period_ns=%f", number)) core_period = number;
    if ($value$plusargs("fabric_ns=%f", number)) fabric_period = number;
    if ($value$plusargs("fabric_phase_ns=%f", number)) fabric_phase = number;
    fabric_locked = $test$plusargs("fabric_locked");
    if (fabric_locked) fabric_period = core_period * 8.0 / 3.0;
    if ($value$plusargs("seed=%d", value)) bench_support::state ^= 64'(value) << 20;
    if ($value$plusargs("timeout_us=%d", value)) timeout_us = value;
    if ($value$plusargs("overload_rounds=%d", value)) overload_rounds = value;
    if ($value$plusargs("overload_slot=%d", value)) overload_slot = value;
    verbose = $test$plusargs("verbose");
    build_code();
    fork
      begin
        core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
        forever begin
          #(core_high) core_clk = ~core_clk;
          #(core_period - core_high) core_clk = ~core_clk;
        end
      end
      begin
        if (fabric_locked) begin
          // Three fabric cycles in every eight core cycles (2.515 ns at a core
          // period of 0.943 ns, 2.613 ns at 0.980 ns), with every fabric edge a
          // twelfth of a core period or more away from every core edge. The
          // run is then the same, cycle for cycle on core_clk, at any core
          // period, so both revisions see one stimulus.
          forever begin
            @(posedge core_clk);
            #(core_period / 12.0) fabric_clk = ~fabric_clk;
            @(posedge core_clk);
            #(core_period * 5.0 / 12.0) fabric_clk = ~fabric_clk;
            @(posedge core_clk);
            #(core_period * 9.0 / 12.0) fabric_clk = ~fabric_clk;
            @(posedge core_clk);
          end
        end else begin
          #(fabric_phase);
          forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
        end
      end
      begin
        #(timeout_us * 1000.0);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // A comma-separated list runs its tests one after the other.
    test_list = test_name;
    name_start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list.getc(i) == ",") begin
        if (i > name_start) test_names.push_back(test_list.substr(name_start, i - 1));
        name_start = i + 1;
      end
    end
    foreach (test_names[t]) begin
      test_name = test_names[t];
      case (test_name)
        "workload":      test_workload();
        "case":          test_workload();
        "registers":     test_registers();
        "counters": begin
          test_counters();
          test_enable_burst();
        end
        "core_reset":    test_core_reset();
        "slow_bus":      test_slow_bus();
        "fabric_reset":  test_fabric_reset();
        "min_reset":     test_min_reset();
        "transfer_reset": test_transfer_reset();
        "status_poll":   test_status_poll();
        "reset_reads":   test_reset_reads();
        "release":       test_release();
        "idle":          test_idle();
        "dense_burst":   test_dense_burst();
        "overload":      test_overload();
        default:         fail({"unknown test ", test_name});
      endcase
    end
    test_name = test_list;

    $display("[%s] %0d checks, %0d words out, %0d checked, %0d compared across the lanes, %0d core cycles", test_name,
             bench_support::checks, outputs_seen, outputs_checked, mirrored_words, cycle);
    if (bench_support::errors == 0 && bench_support::checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL [%s] %0d errors", test_name, bench_support::errors);
    $finish;
  end

endmodule
