`timescale 1ns/1ps

module fec_engine_tb;

  localparam int ENGINE_LATENCY  = 512;
  localparam int BLOCK_WORDS     = 32;
  localparam int MIN_LATENCY_MAX = 16;                  // the specification's bound on MIN_LATENCY
  localparam int RESET_CYCLES    = 4;                   // the specification's minimum
  localparam int RESET_GRACE     = 2;
  localparam int DRAIN_CYCLES    = ENGINE_LATENCY + BLOCK_WORDS + 4 * MIN_LATENCY_MAX + 64;
  localparam int MAX_LINES       = 1 << 16;
  localparam int MAX_BLOCKS      = MAX_LINES / BLOCK_WORDS;
  localparam int MAX_REPORTS     = 12;

  localparam int META_LINES         = 0;
  localparam int META_WORDS         = 1;
  localparam int META_CORRECTED     = 2;
  localparam int META_UNCORRECTABLE = 3;
  localparam int META_DATA_CHECK    = 4;
  localparam int META_PASSES        = 5;
  localparam int META_ENABLE        = 6;
  localparam int META_LATENCY       = 7;
  localparam logic [31:0] UNCHECKED = 32'hFFFF_FFFF;

  // DEVICE UNDER TEST
  // Clock and reset start at known values to avoid a false edge at time 0 from a random start.
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        in_valid;
  logic        in_sob;
  logic [63:0] in_data;
  logic        out_valid;
  logic        out_sob;
  logic [63:0] out_data;
  logic [3:0]  cfg_passes;
  logic        cfg_enable;
  logic [3:0]  stat_corrected;
  logic [2:0]  stat_uncorrectable;
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  fec_engine dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .in_valid           (in_valid),
    .in_sob             (in_sob),
    .in_data            (in_data),
    .out_valid          (out_valid),
    .out_sob            (out_sob),
    .out_data           (out_data),
    .cfg_passes         (cfg_passes),
    .cfg_enable         (cfg_enable),
    .stat_corrected     (stat_corrected),
    .stat_uncorrectable (stat_uncorrectable),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // CLOCK AND CYCLE COUNT
  real period_ns;
  real half_ns;  // first half of the period, in whole picoseconds
  int  cycle;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    // verilator lint_off ZERODLY
    half_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(half_ns) core_clk = ~core_clk;
      #(period_ns - half_ns) core_clk = ~core_clk;
    end
    // verilator lint_on ZERODLY
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // CASE FILES
  string       case_name;
  logic [67:0] case_in   [MAX_LINES];
  logic [67:0] case_out  [MAX_LINES];
  logic [32:0] case_meta [8];
  int          line_count;
  int          word_count;
  logic        data_check;
  int          latency_limit;

  // RUN OPTIONS
  int   reset_at;       // input line at which the mid-traffic reset starts, 0 for none
  int   pause_cycles;   // idle cycles inserted once per block, 0 for none
  logic print_figures;
  logic expect_input;   // the engine is disabled, so output data must equal input data
  logic expect_errors;  // output data must equal input data but for corrected injected errors

  // FAILURES
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // EXPECTED OUTPUT WORDS
  logic [63:0] expect_data    [MAX_LINES];
  logic        expect_sob     [MAX_LINES];
  int          expect_arrival [MAX_LINES];
  int          expect_due     [MAX_LINES];   // word 0 entry + ENGINE_LATENCY + word index
  int          expect_block   [MAX_LINES];
  logic [63:0] expect_error   [MAX_LINES];   // injected error bits of a generated run
  int          expect_count;
  int          output_count;

  // ALIGNMENT MODEL
  logic        aligned;
  int          block_words;
  int          block_start;
  int          block_serial;
  logic [63:0] block_word     [MAX_LINES];
  logic        block_complete [MAX_BLOCKS];
  logic        block_linked   [MAX_BLOCKS];

  // MEASUREMENTS
  logic        min_latency_known;
  int          min_latency;
  int          min_latency_ceiling;
  int          worst_latency;
  int          first_output_cycle;
  int          last_output_cycle;
  int          missing_reported;
  longint      total_corrected;
  longint      total_uncorrectable;
  longint      corrected_bits;      // injected error bits seen corrected at the output
  int          enable_fall;         // cycle in which cfg_enable last fell
  logic [63:0] drive_error;

  // RESET STATE
  logic        reset_active;
  int          reset_start;
  logic        outputs_settled;

  function automatic int leave_cycle(int index);
    int earliest;
    earliest = expect_arrival[index] + (min_latency_known ? min_latency : MIN_LATENCY_MAX);
    return expect_due[index] > earliest ? expect_due[index] : earliest;
  endfunction

  function automatic void clear_model();
    aligned             = 1'b0;
    block_words         = 0;
    block_start         = 0;
    block_serial        = -1;
    expect_count        = 0;
    output_count        = 0;
    missing_reported    = -1;
    first_output_cycle  = -1;
    last_output_cycle   = -1;
    total_corrected     = 0;
    total_uncorrectable = 0;
    corrected_bits      = 0;
  endfunction

  // A word accepted by the engine is added to the expected list. Words of a cut block that
  // are due after the cycle following the cut can still be stopped, so they are removed.
  function automatic void note_input(logic valid, logic sob, logic [63:0] data);
    logic linked;
    if (!valid)
      return;

    if (sob) begin
      if (aligned && block_words > 0 && block_words < BLOCK_WORDS) begin
        while (expect_count > output_count && expect_block[expect_count - 1] == block_serial &&
               leave_cycle(expect_count - 1) > cycle + 1)
          expect_count--;
        linked = 1'b0;
      end else begin
        linked = aligned && block_words == BLOCK_WORDS;
      end
      block_serial++;
      if (block_serial >= MAX_BLOCKS) begin
        fail("too many blocks for the bench's tables");
        block_serial = MAX_BLOCKS - 1;
      end
      block_complete[block_serial] = 1'b0;
      block_linked[block_serial]   = linked;
      block_words = 0;
      block_start = cycle;
      aligned     = 1'b1;
    end else if (!aligned || block_words == BLOCK_WORDS) begin
      aligned = 1'b0;
      return;
    end

    expect_data[expect_count]    = data;
    expect_sob[expect_count]     = sob;
    expect_arrival[expect_count] = cycle;
    expect_due[expect_count]     = block_start + ENGINE_LATENCY + block_words;
    expect_block[expect_count]   = block_serial;
    expect_error[expect_count]   = drive_error;
    expect_count++;
    block_word[block_serial * BLOCK_WORDS + block_words] = data;
    block_words++;
    if (block_words == BLOCK_WORDS)
      block_complete[block_serial] = 1'b1;
  endfunction

  // SYNDROMES FOR THE DISABLED ENGINE
  logic [7:0] gf_exp [255];

  function automatic void build_field();
    logic [8:0] element;
    element = 9'd1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = element[7:0];
      element = {element[7:0], 1'b0};
      if (element[8])
        element = element ^ 9'h11D;
    end
  endfunction

  function automatic logic [16:0] column(int position);
    if (position == 255)
      return 17'h10000;
    return {1'b1, gf_exp[(3 * position) % 255], gf_exp[position]};
  endfunction

  function automatic logic block_bit(int serial, int row, int bit_index);
    logic [63:0] word;
    word = block_word[serial * BLOCK_WORDS + 2 * row + bit_index / 64];
    return word[bit_index % 64];
  endfunction

  // Every valid group is checked once, and with decoding off no syndrome ever changes.
  function automatic int count_nonzero_syndromes();
    int total;
    logic [16:0] syndrome;
    total = 0;
    for (int serial = 1; serial <= block_serial; serial++) begin
      if (!(block_complete[serial] && block_linked[serial]))
        continue;
      for (int row = 0; row < 16; row++) begin
        syndrome = '0;
        for (int j = 0; j < 128; j++) begin
          if (block_bit(serial, row, j))
            syndrome ^= column(128 + j);
          if (block_bit(serial - 1, (row - j) & 15, j))
            syndrome ^= column(j);
        end
        if (syndrome != 0)
          total++;
      end
    end
    return total;
  endfunction

  // OUTPUT MONITOR
  function automatic void check_word();
    int index;
    int latency;
    logic [67:0] file_word;
    index = output_count;
    if (index >= expect_count) begin
      fail($sformatf("output word %0d (sob %0d, data %016h) with none due", index, out_sob, out_data));
      return;
    end

    if (out_sob !== expect_sob[index])
      fail($sformatf("word %0d: out_sob %0d, expected %0d", index, out_sob, expect_sob[index]));
    if (expect_errors) begin
      if (((out_data ^ expect_data[index]) & ~expect_error[index]) != 0)
        fail($sformatf("word %0d of block %0d: data %016h, input %016h, bits %016h changed that hold no error",
                       index, expect_block[index], out_data, expect_data[index],
                       (out_data ^ expect_data[index]) & ~expect_error[index]));
      corrected_bits += $countones(out_data ^ expect_data[index]);
      note_missed(index, out_data ^ expect_data[index]);
    end else if (expect_input) begin
      if (out_data !== expect_data[index])
        fail($sformatf("word %0d: data %016h, expected the input %016h", index, out_data, expect_data[index]));
    end else if (index >= word_count) begin
      fail($sformatf("word %0d beyond the %0d words of the case", index, word_count));
    end else begin
      file_word = case_out[index];
      if (out_sob !== file_word[64])
        fail($sformatf("word %0d: out_sob %0d, case has %0d", index, out_sob, file_word[64]));
      if (data_check && out_data !== file_word[63:0])
        fail($sformatf("word %0d: data %016h, expected %016h (diff %016h)", index, out_data,
                       file_word[63:0], out_data ^ file_word[63:0]));
    end

    latency = cycle - expect_arrival[index];
    if (cycle < expect_due[index]) begin
      fail($sformatf("word %0d left at latency %0d, before its block time %0d", index, latency, expect_due[index]));
    end else if (cycle == expect_due[index]) begin
      if (min_latency_known && latency < min_latency)
        fail($sformatf("word %0d left at latency %0d, below MIN_LATENCY %0d", index, latency, min_latency));
      if (latency < min_latency_ceiling)
        min_latency_ceiling = latency;
    end else if (latency > MIN_LATENCY_MAX) begin
      fail($sformatf("word %0d left at cycle %0d, expected %0d (latency %0d)", index, cycle, expect_due[index], latency));
    end else if (!min_latency_known) begin
      min_latency_known = 1'b1;
      min_latency = latency;
      if (latency > min_latency_ceiling)
        fail($sformatf("word %0d held %0d cycles after arrival, an earlier word left after %0d", index, latency, min_latency_ceiling));
    end else if (latency != min_latency) begin
      fail($sformatf("word %0d held %0d cycles after arrival, MIN_LATENCY is %0d", index, latency, min_latency));
    end
    if (latency > latency_limit)
      fail($sformatf("word %0d latency %0d over the case limit %0d", index, latency, latency_limit));
    if (latency > worst_latency)
      worst_latency = latency;

    if (first_output_cycle < 0)
      first_output_cycle = cycle;
    last_output_cycle = cycle;
    output_count++;
  endfunction

  always @(negedge core_clk) begin
    if (cycle > reset_start + RESET_GRACE)
      outputs_settled <= 1'b1;

    if (outputs_settled) begin
      if ($isunknown({out_valid, out_sob, stat_corrected, stat_uncorrectable}))
        fail($sformatf("unknown output: valid %b sob %b corrected %b uncorrectable %b",
                       out_valid, out_sob, stat_corrected, stat_uncorrectable));
      else if (out_valid && $isunknown(out_data))
        fail($sformatf("unknown out_data %h", out_data));
    end

    if (reset_active && cycle > reset_start + RESET_GRACE) begin
      if (out_valid !== 1'b0 || stat_corrected !== '0 || stat_uncorrectable !== '0)
        fail($sformatf("activity in reset: valid %b corrected %0d uncorrectable %0d",
                       out_valid, stat_corrected, stat_uncorrectable));
    end else if (outputs_settled) begin
      total_corrected     += longint'(stat_corrected);
      total_uncorrectable += longint'(stat_uncorrectable);
      if (stat_corrected > 4 || stat_uncorrectable > 5)
        fail($sformatf("statistics out of range: corrected %0d uncorrectable %0d", stat_corrected, stat_uncorrectable));
      // Flips already queued when decoding is switched off still land, at
      // the latest before their blocks leave.
      if (!cfg_enable && stat_corrected != 0 && cycle > enable_fall + ENGINE_LATENCY)
        fail($sformatf("%0d bits corrected with decoding disabled", stat_corrected));
      if (out_valid)
        check_word();
      if (output_count < expect_count && output_count != missing_reported && cycle > leave_cycle(output_count) &&
          (!reset_active || leave_cycle(output_count) <= reset_start)) begin
        fail($sformatf("word %0d due at cycle %0d has not left", output_count, leave_cycle(output_count)));
        missing_reported = output_count;
      end
    end

    if (errors >= MAX_REPORTS)
      finish_run();
  end

  // STIMULUS
  task automatic drive(logic valid, logic sob, logic [63:0] data);
    @(negedge core_clk);
    if (reset_active) begin
      reset_active = 1'b0;
      clear_model();
    end
    core_rst_n = 1'b1;
    in_valid   = valid;
    in_sob     = sob;
    in_data    = data;
    note_input(valid, sob, data);
  endtask

  task automatic drive_idle(int cycles);
    repeat (cycles)
      drive(1'b0, 1'($urandom), {$urandom, $urandom});
  endtask

  // The line keeps running through the reset, so the case's own words (sob included) are
  // driven and must be ignored.
  task automatic hold_reset(int line);
    for (int i = 0; i < RESET_CYCLES; i++) begin
      @(negedge core_clk);
      if (i == 0) begin
        reset_active = 1'b1;
        reset_start  = cycle;
      end
      core_rst_n = 1'b0;
      if (line < line_count) begin
        {in_valid, in_sob, in_data} = case_in[line][65:0];
        line++;
      end else begin
        {in_valid, in_sob, in_data} = {1'b1, 1'($urandom), $urandom, $urandom};
      end
    end
  endtask

  // Words without sob straight after reset find the engine unaligned and must be dropped.
  task automatic restart_traffic();
    drive_idle(2);
    repeat (5)
      drive(1'b1, 1'b0, {$urandom, $urandom});
    drive_idle(1);
  endtask

  task automatic stream_case(int first, int last);
    int pause_position;
    int paused_block;
    pause_position = 0;
    paused_block   = -1;
    for (int line = first; line < last; line++) begin
      drive(case_in[line][65], case_in[line][64], case_in[line][63:0]);
      if (pause_cycles > 0 && aligned && block_serial != paused_block &&
          block_words == pause_position + 1) begin
        drive_idle(pause_cycles);
        paused_block   = block_serial;
        pause_position = (pause_position + 1) % BLOCK_WORDS;
      end
    end
  endtask

  // FILE LOADING
  task automatic load_case();
    string path;
    path = {"tests/cases/", case_name, ".engine"};
    for (int i = 0; i < MAX_LINES; i++) begin
      case_in[i]  = {4'hF, 64'h0};
      case_out[i] = {4'hF, 64'h0};
    end
    for (int i = 0; i < 8; i++)
      case_meta[i] = {1'b1, 32'h0};

    $readmemh({path, ".meta"}, case_meta);
    if (case_meta[META_LATENCY][32]) begin
      fail($sformatf("%s.meta is missing or short", path));
      finish_run();
    end
    line_count    = int'(case_meta[META_LINES][31:0]);
    word_count    = int'(case_meta[META_WORDS][31:0]);
    data_check    = case_meta[META_DATA_CHECK][0];
    latency_limit = int'(case_meta[META_LATENCY][31:0]);
    if (line_count <= 0 || line_count >= MAX_LINES || word_count >= MAX_LINES) begin
      fail($sformatf("%s.meta gives %0d lines and %0d words", path, line_count, word_count));
      finish_run();
    end

    $readmemh({path, ".in"}, case_in);
    if (case_in[line_count - 1][67:66] != 2'b00 || case_in[line_count][67:66] != 2'b11)
      fail($sformatf("%s.in does not hold %0d lines", path, line_count));
    $readmemh({path, ".out"}, case_out);
    if ((word_count > 0 && case_out[word_count - 1][67:66] != 2'b00) || case_out[word_count][67:66] != 2'b11)
      fail($sformatf("%s.out does not hold %0d words", path, word_count));
  endtask

  // RUN END
  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // WATCHDOG
  int watchdog_cycles;

  always @(posedge core_clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // CASE RUN
  logic [31:0] expected_corrected;
  logic [31:0] expected_uncorrectable;
  int          option;

  task automatic run_case(string name, logic first);
    case_name = name;
    load_case();

    cfg_passes   = case_meta[META_PASSES][3:0];
    cfg_enable   = case_meta[META_ENABLE][0];
    expect_input = 1'b0;
    expect_errors = 1'b0;
    if ($value$plusargs("enable=%d", option)) begin
      cfg_enable   = option[0];
      expect_input = !option[0];
    end
    watchdog_cycles = cycle + 2 * (reset_at + line_count + (line_count / BLOCK_WORDS + 2) * pause_cycles)
                      + 4 * DRAIN_CYCLES;
    $display("case %s: %0d lines, %0d words, passes %0d, enable %0d, period %.3f ns",
             case_name, line_count, word_count, cfg_passes, cfg_enable, period_ns);

    if (!first)
      hold_reset(line_count);
    restart_traffic();

    if (reset_at > 0) begin
      stream_case(0, reset_at);
      hold_reset(reset_at);
      restart_traffic();
    end

    stream_case(0, line_count);
    drive_idle(DRAIN_CYCLES);

    if (output_count != expect_count)
      fail($sformatf("%0d of %0d words left the engine", output_count, expect_count));
    if (expect_count != word_count)
      fail($sformatf("the bench kept %0d words, the case expects %0d", expect_count, word_count));

    expected_corrected     = case_meta[META_CORRECTED][31:0];
    expected_uncorrectable = case_meta[META_UNCORRECTABLE][31:0];
    if (expect_input) begin
      expected_corrected     = 0;
      expected_uncorrectable = count_nonzero_syndromes();
    end
    if (expected_corrected != UNCHECKED && total_corrected != longint'(expected_corrected))
      fail($sformatf("stat_corrected total %0d, expected %0d", total_corrected, expected_corrected));
    if (expected_uncorrectable != UNCHECKED && total_uncorrectable != longint'(expected_uncorrectable))
      fail($sformatf("stat_uncorrectable total %0d, expected %0d", total_uncorrectable, expected_uncorrectable));
    if (min_latency_known && min_latency > min_latency_ceiling)
      fail($sformatf("MIN_LATENCY %0d, but a word left after %0d", min_latency, min_latency_ceiling));

    $display("case %s: words %0d, corrected %0d, uncorrectable %0d, worst latency %0d, MIN_LATENCY %0s",
             case_name, output_count, total_corrected, total_uncorrectable, worst_latency,
             min_latency_known ? $sformatf("%0d", min_latency) : "not seen");
  endtask

  // LATE FLIPS INTO REUSED SLOTS
  // A block that follows a cut is unlinked, so its own group is never decoded
  // or checked and only group g+1 corrects it, through its diagonal half. No
  // check of a linked group bounds those flips, so they can be late by more
  // than the whole block. A cut every 17 blocks puts each round of 16 cuts
  // once into every slot, so that slot-bound faults meet a late flip too.
  //
  // The scheduler issues the group whose oldest block is nearest its stop
  // first, so group g+1 leads as soon as decoding is on, and the groups before
  // the cut, which could queue ahead of it, have stopped by age 360. Its flips
  // can therefore only wait behind its own pass. Decoding is switched off from
  // the start of every unlinked block until block age 460 in the first 16 cuts
  // and 456 in the next 16, just before group g+1 stops at 464, and its single
  // pass then holds 16 results of two flips each. Every error lies in one data
  // bank, which takes a flip every second cycle, so the flips into the lowest
  // words come about 70 cycles after the issue. From age 462 on group g+1
  // stops before it issues and no flip is late. Only 2 idle cycles follow the
  // unlinked block, so that block g+16 has taken the slot when those flips
  // arrive.
  //
  // A block carries two errors in one word of each row of its own row parity,
  // at row bits j and j + 16 of one half. Both lie on the row's own codeword
  // and on the same codeword of the other parity in the next group, and no
  // other error does, so a decode of either corrects both. A pair with one
  // error corrected and one missed shows a late flip. In a linked block the
  // pair adds exactly one to stat_uncorrectable for each error that left the
  // engine uncorrected. The block before a cut carries one error a row, since
  // its crossing codewords are never checked. The own codewords of the
  // unlinked block are never checked either, so a pair of it that was never
  // decoded counts once for its two errors, and a pair lost to two late flips
  // counts twice. The count may therefore fall short of the errors left by at
  // most one for each lost pair, and each pair counted twice shows two late
  // flips.
  localparam int LATE_BLOCKS    = 568;
  localparam int LATE_LAST      = LATE_BLOCKS - 4;   // the last block with errors
  localparam int LATE_PERIOD    = 17;                // blocks from one cut to the next
  localparam int LATE_FIRST_CUT = 24;
  localparam int LATE_SERIALS   = LATE_BLOCKS + LATE_BLOCKS / LATE_PERIOD + 1;
  localparam int LATE_BANK      = 2;                 // data bank of every error

  logic [63:0] late_base;
  logic [63:0] late_error [BLOCK_WORDS];
  logic [31:0] late_state;
  int          late_gap;              // idle cycles after each unlinked block
  int          late_cut_words;
  int          late_on_first;         // block age at which decoding resumes in the first 16 cuts
  int          late_on_step;          // change of that age for each further 16 cuts
  int          late_on_age;
  int          late_unlinked_start;   // cycle of word 0 of the latest unlinked block
  logic        late_paired [LATE_SERIALS];
  logic        late_unlinked [LATE_SERIALS];
  int          word_missed [LATE_SERIALS][BLOCK_WORDS];
  longint      error_bits;

  // Positions come from the bench's own generator, so that every simulator
  // seed sends the same errors.
  function automatic int late_random(int limit);
    late_state ^= late_state << 13;
    late_state ^= late_state >> 17;
    late_state ^= late_state << 5;
    return int'(late_state % 32'(limit));
  endfunction

  function automatic logic cut_before(int block);
    return block >= LATE_FIRST_CUT && block <= LATE_LAST && (block - LATE_FIRST_CUT) % LATE_PERIOD == 0;
  endfunction

  function automatic logic single_errors(int block);
    return cut_before(block + 1);
  endfunction

  // Block b sits in slot b mod 16, since a cut block gives its slot to the
  // block after it. Word w of slot s is kept in data bank (w + s) mod 4, which
  // fixes the row parity and the half of every error. The rows of the other
  // parity in the next group are taken in a random order.
  function automatic void place_block_errors(int block);
    int place;
    int row_parity;
    int half;
    int next_parity;
    int target [8];
    int position;
    int swap;
    int row;
    int offset;
    int first;
    int second;
    for (int w = 0; w < BLOCK_WORDS; w++)
      late_error[w] = '0;
    if (block < 1 || block > LATE_LAST)
      return;

    place       = (LATE_BANK - block) & 3;
    row_parity  = place >> 1;
    half        = place & 1;
    next_parity = ((LATE_BANK - block - 1) & 3) >> 1;
    for (int i = 0; i < 8; i++)
      target[i] = 2 * i + 1 - next_parity;
    for (int i = 7; i > 0; i--) begin
      position = late_random(i + 1);
      swap = target[i];
      target[i] = target[position];
      target[position] = swap;
    end

    // The unlinked block's rows cross into group g+1's rows in reverse order,
    // so that its latest flips go to the lowest words.
    if (cut_before(block))
      for (int i = 0; i < 8; i++)
        target[i] = 15 - next_parity - 2 * i;

    for (int i = 0; i < 8; i++) begin
      row    = 2 * i + row_parity;
      offset = (target[i] - row) & 15;
      first  = late_random(4);
      second = (first + 1 + late_random(3)) % 4;
      late_error[2 * row + half][16 * first + offset] = 1'b1;
      if (!single_errors(block))
        late_error[2 * row + half][16 * second + offset] = 1'b1;
    end
  endfunction

  function automatic void note_missed(int index, logic [63:0] corrected);
    int serial;
    serial = expect_block[index];
    if (serial < LATE_SERIALS)
      word_missed[serial][index % BLOCK_WORDS] += $countones(expect_error[index] & ~corrected);
  endfunction

  // Decoding is off from word 0 of the latest unlinked block until it reaches late_on_age.
  task automatic late_drive(logic valid, logic sob, logic [63:0] data);
    logic enable;
    drive(valid, sob, data);
    enable = late_unlinked_start < 0 || cycle - late_unlinked_start >= late_on_age;
    if (cfg_enable && !enable)
      enable_fall = cycle;
    cfg_enable = enable;
  endtask

  task automatic run_late_flip(logic first);
    longint missed;
    longint half_pairs;
    longint lost_pairs;
    longint both_late;
    int     cut_count;
    late_gap       = 2;
    late_cut_words = 8;
    late_on_first  = 460;
    late_on_step   = -4;
    late_state     = 32'd1;
    void'($value$plusargs("gap=%d", late_gap));
    void'($value$plusargs("cut_words=%d", late_cut_words));
    void'($value$plusargs("on_first=%d", late_on_first));
    void'($value$plusargs("on_step=%d", late_on_step));
    void'($value$plusargs("pattern=%d", late_state));
    late_base           = late_state[0] ? '1 : '0;   // all-zero and all-one blocks are both valid codewords
    late_unlinked_start = -1;
    late_on_age         = 0;
    cut_count           = 0;
    cfg_passes          = '0;
    cfg_enable          = 1'b1;
    expect_input        = 1'b0;
    expect_errors       = 1'b1;
    latency_limit       = ENGINE_LATENCY;
    error_bits          = 0;
    for (int serial = 0; serial < LATE_SERIALS; serial++) begin
      late_paired[serial] = 1'b0;
      late_unlinked[serial] = 1'b0;
      for (int w = 0; w < BLOCK_WORDS; w++)
        word_missed[serial][w] = 0;
    end
    watchdog_cycles = cycle + 2 * (LATE_SERIALS * BLOCK_WORDS + LATE_BLOCKS / LATE_PERIOD * late_gap)
                      + 4 * DRAIN_CYCLES;
    $display("case late_flip: %0d blocks, a cut of %0d words and %0d idle cycles every %0d blocks, decoding on from age %0d changed by %0d for each 16 cuts, pattern %0d, period %.3f ns",
             LATE_BLOCKS, late_cut_words, late_gap, LATE_PERIOD, late_on_first, late_on_step, late_state, period_ns);

    if (!first)
      hold_reset(0);
    restart_traffic();

    for (int block = 0; block < LATE_BLOCKS; block++) begin
      drive_error = '0;
      if (cut_before(block))
        for (int w = 0; w < late_cut_words; w++)
          late_drive(1'b1, w == 0, late_base);

      place_block_errors(block);
      for (int w = 0; w < BLOCK_WORDS; w++) begin
        drive_error = late_error[w];
        if (w == 0 && cut_before(block)) begin
          late_unlinked_start = cycle + 1;
          late_on_age = late_on_first + cut_count / 16 * late_on_step;
          cut_count++;
        end
        late_drive(1'b1, w == 0, late_base ^ late_error[w]);
        error_bits += $countones(late_error[w]);
      end
      late_paired[block_serial] = block > 0 && block <= LATE_LAST && !single_errors(block);
      late_unlinked[block_serial] = cut_before(block);

      drive_error = '0;
      if (cut_before(block))
        for (int i = 0; i < late_gap; i++)
          late_drive(1'b0, 1'($urandom), {$urandom, $urandom});
    end
    drive_error = '0;
    cfg_enable  = 1'b1;
    drive_idle(DRAIN_CYCLES);

    if (output_count != expect_count)
      fail($sformatf("%0d of %0d words left the engine", output_count, expect_count));
    if (expect_count != LATE_BLOCKS * BLOCK_WORDS)
      fail($sformatf("the bench kept %0d words of %0d", expect_count, LATE_BLOCKS * BLOCK_WORDS));

    missed = error_bits - corrected_bits;
    half_pairs = 0;
    lost_pairs = 0;
    for (int serial = 0; serial < LATE_SERIALS; serial++) begin
      if (!late_paired[serial])
        continue;
      for (int w = 0; w < BLOCK_WORDS; w++) begin
        half_pairs += word_missed[serial][w] == 1;
        lost_pairs += late_unlinked[serial] && word_missed[serial][w] == 2;
      end
    end
    if (total_corrected != corrected_bits)
      fail($sformatf("stat_corrected total %0d, but %0d error bits were corrected at the output",
                     total_corrected, corrected_bits));
    if (total_uncorrectable > missed || total_uncorrectable < missed - lost_pairs)
      fail($sformatf("stat_uncorrectable total %0d, but %0d error bits left uncorrected, %0d of them in %0d pairs of unlinked blocks",
                     total_uncorrectable, missed, 2 * lost_pairs, lost_pairs));
    both_late = total_uncorrectable - (missed - lost_pairs);
    if (half_pairs + both_late == 0)
      fail("no pair left half corrected or lost to two late flips, so no late flip was shown");

    $display("case late_flip: words %0d, error bits %0d, corrected %0d, uncorrectable %0d, late flips at least %0d",
             output_count, error_bits, total_corrected, total_uncorrectable, half_pairs + 2 * both_late);
    $display("case late_flip: pairs half corrected %0d, unlinked pairs lost %0d, of which %0d to two late flips",
             half_pairs, lost_pairs, both_late);
  endtask

  // MAIN SEQUENCE
  string case_list;
  string case_names [$];
  int    name_start;

  initial begin
    core_rst_n      = 1'b0;
    reset_active    = 1'b1;
    reset_start     = 0;
    outputs_settled = 1'b0;
    in_valid        = 1'b0;
    in_sob          = 1'b0;
    in_data         = '0;
    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    scan_in         = '0;
    cfg_passes      = '0;
    cfg_enable      = 1'b1;
    enable_fall     = -ENGINE_LATENCY - 1;
    expect_input    = 1'b0;
    expect_errors   = 1'b0;
    drive_error     = '0;
    cycle           = 0;
    errors          = 0;
    watchdog_cycles = 0;
    min_latency_known   = 1'b0;
    min_latency         = 0;
    min_latency_ceiling = ENGINE_LATENCY + MIN_LATENCY_MAX;
    worst_latency       = 0;
    clear_model();
    build_field();

    reset_at      = 0;
    pause_cycles  = 0;
    print_figures = $test$plusargs("figures");
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("pause=%d", pause_cycles));
    if (!$value$plusargs("case=%s", case_list)) begin
      fail("no +case=NAME given");
      finish_run();
    end
    name_start = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list.getc(i) == ",") begin
        if (i > name_start)
          case_names.push_back(case_list.substr(name_start, i - 1));
        name_start = i + 1;
      end
    end

    // The first reset starts from an unknown state with the line running
    for (int i = 0; i < RESET_CYCLES - 1; i++) begin
      @(negedge core_clk);
      {in_valid, in_sob, in_data} = {1'b1, 1'($urandom), $urandom, $urandom};
    end

    foreach (case_names[i]) begin
      if (case_names[i] == "late_flip")
        run_late_flip(i == 0);
      else
        run_case(case_names[i], i == 0);
    end

    if (print_figures && last_output_cycle > first_output_cycle) begin
      $display("FIGURE throughput_gbps %.2f",
               real'(output_count) * 64.0 / (real'(last_output_cycle - first_output_cycle + 1) * period_ns));
      $display("FIGURE latency_cycles %0d", worst_latency);
    end else if (print_figures) begin
      fail("no words delivered to measure");
    end
    finish_run();
  end

endmodule
