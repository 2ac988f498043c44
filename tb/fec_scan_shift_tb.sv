`timescale 1ns/1ps

module fec_scan_shift_tb;

  `include "chains.svh"

  localparam int PATTERN_BITS = 128;
  localparam int REPORTS      = 4;                 // mismatches printed for each chain
  localparam real CORE_HALF   = 5.0;
  // The fabric clock runs at 13 ns rather than the tester's 10 ns, so that a
  // flop on the wrong clock puts its chain out of step with the bench.
  localparam real FABRIC_HALF = 6.5;

  // DEVICE UNDER TEST
  // Clocks start low and the scan controls rise before the first edge, so
  // that every clock gate latches its test enable before that edge.
  logic              core_clk = 1'b0;
  logic              fabric_clk = 1'b0;
  logic              scan_en = 1'b0;
  logic              scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic         core_rst_n, line_valid, line_sob;
  logic [511:0] line_data;
  logic         dfr_valid, dfr_sob;
  logic [511:0] dfr_data;
  logic         ahb_hresetn, ahb_hsel, ahb_hwrite, ahb_hready;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata, ahb_hrdata;
  logic         ahb_hreadyout, ahb_hresp, ahb_irq;

  fec_top dut (
    .core_clk, .core_rst_n, .fabric_clk,
    .line_valid, .line_sob, .line_data,
    .dfr_valid, .dfr_sob, .dfr_data,
    .ahb_hresetn, .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hrdata, .ahb_hreadyout, .ahb_hresp, .ahb_irq,
    .scan_en, .scan_mode, .scan_in, .scan_out
  );
`else
  logic        core_rst_n, in_valid, in_sob, cfg_enable;
  logic [63:0] in_data, out_data;
  logic [3:0]  cfg_passes, stat_corrected;
  logic [2:0]  stat_uncorrectable;
  logic        out_valid, out_sob;

  fec_engine dut (
    .core_clk, .core_rst_n,
    .in_valid, .in_sob, .in_data,
    .out_valid, .out_sob, .out_data,
    .cfg_passes, .cfg_enable,
    .stat_corrected, .stat_uncorrectable,
    .scan_en, .scan_mode, .scan_in, .scan_out
  );
`endif

  // FUNCTIONAL INPUTS
  // Resets and data change at random on every cycle. In shift mode every
  // flop takes its scan input alone and no cell has an asynchronous reset,
  // so none of them may reach a chain.
  task automatic scramble_core();
    core_rst_n = 1'($urandom);
`ifdef SCAN_TOP
    line_valid = 1'($urandom);
    line_sob = 1'($urandom);
    for (int word = 0; word < 16; word++) line_data[32*word +: 32] = $urandom;
`else
    in_valid = 1'($urandom);
    in_sob = 1'($urandom);
    in_data = {$urandom, $urandom};
    cfg_enable = 1'($urandom);
    cfg_passes = 4'($urandom);
`endif
  endtask

  task automatic scramble_fabric();
`ifdef SCAN_TOP
    ahb_hresetn = 1'($urandom);
    ahb_hsel = 1'($urandom);
    ahb_haddr = 12'($urandom);
    ahb_htrans = 2'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
    ahb_hwdata = $urandom;
    ahb_hready = 1'($urandom);
`endif
  endtask

  // PATTERNS
  bit pattern [CHAINS][PATTERN_BITS];
  int matched [CHAINS];
  int mismatched [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < PATTERN_BITS; position++) pattern[chain][position] = 1'($urandom);
      scan_in[chain] = pattern[chain][0];
    end
    scramble_core();
    scramble_fabric();
    #1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
  end

  // SHIFT
  // After rising edge n the chain output holds the bit driven before edge
  // n - LENGTH + 1, inverted once for each flop and inverter on the way.
  task automatic step(int chain, int edges);
    int position;
    bit expected;

    position = edges - LENGTH[chain];
    if (position >= 0 && position < PATTERN_BITS) begin
      expected = pattern[chain][position] ^ INVERTED[chain];
      if (scan_out[chain] === expected) begin
        matched[chain]++;
      end else begin
        if (mismatched[chain] < REPORTS) begin
          $display("chain %0d: bit %0d of the pattern came out as %b after %0d edges, expected %b",
                   chain, position, scan_out[chain], edges, expected);
        end
        mismatched[chain]++;
      end
    end
    scan_in[chain] = edges < PATTERN_BITS ? pattern[chain][edges] : 1'($urandom);
  endtask

  function automatic int edges_needed(bit fabric);
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_FABRIC[chain] == fabric && LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    return longest == 0 ? 0 : longest + PATTERN_BITS;
  endfunction

  int  core_edges = 0;
  int  fabric_edges = 0;
  bit  core_done;
  bit  fabric_done;

  initial begin
    core_done = edges_needed(1'b0) == 0;
    fabric_done = edges_needed(1'b1) == 0;
  end

  always #(CORE_HALF) if (!core_done) core_clk = ~core_clk;
  always #(FABRIC_HALF) if (!fabric_done) fabric_clk = ~fabric_clk;

  always @(posedge core_clk) core_edges++;
  always @(posedge fabric_clk) fabric_edges++;

  always @(negedge core_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!ON_FABRIC[chain]) step(chain, core_edges);
    end
    scramble_core();
    if (core_edges >= edges_needed(1'b0)) core_done = 1'b1;
  end

  always @(negedge fabric_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_FABRIC[chain]) step(chain, fabric_edges);
    end
    scramble_fabric();
    if (fabric_edges >= edges_needed(1'b1)) fabric_done = 1'b1;
  end

  // RESULT
  initial begin
    int failed;
    bit good;

    wait (core_done && fabric_done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      good = matched[chain] == PATTERN_BITS && mismatched[chain] == 0;
      $display("chain %0d on %0s: %0d flops, %0s, %0d of %0d bits matched, %0s", chain,
               ON_FABRIC[chain] ? "fabric_clk" : "core_clk", LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true", matched[chain], PATTERN_BITS,
               good ? "passed" : "FAILED");
      if (!good) failed++;
    end
    if (failed != 0) $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
    $display("scan shift: all %0d chains passed", CHAINS);
    $finish;
  end

  initial begin
    #(4.0 * (LONGEST + PATTERN_BITS) * 2.0 * FABRIC_HALF);
    $fatal(1, "scan shift did not finish");
  end

endmodule
