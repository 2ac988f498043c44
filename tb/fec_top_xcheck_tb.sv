`timescale 1ns/1ps

module fec_top_xcheck_tb;

  localparam real CORE_HALF     = 0.49;
  localparam real FABRIC_HALF   = 1.25;
  localparam int  CORE_RESET    = 4;      // core cycles, the minimum of core_rst_n
  localparam int  FABRIC_RESET  = 4;      // fabric cycles, the minimum of ahb_hresetn
  localparam int  CORE_CYCLES   = 700;
  localparam int  BLOCK_WORDS   = 32;
  localparam int  BLOCK_START   = 24;     // core cycles after the reset pin rises
  localparam int  STATUS_POLLS  = 40;
  localparam logic [31:0] ID_VALUE = 32'h4D46_0100;

  // The core reset passes the two-flop synchronizer and the three reset
  // stages before it clears the deframer port's register, so the core
  // outputs are checked from the sixth core edge after core_rst_n falls. The
  // fabric slave resets on its first edge.
  localparam int CORE_RESET_REACH = 2 + 3 + 1;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] ADDR_SNAPSHOT    = 12'h018;
  localparam logic [11:0] ADDR_CORRECTED_0 = 12'h100;
  localparam logic [11:0] ADDR_UNCORR_3    = 12'h11C;
  localparam logic [1:0]  HTRANS_IDLE      = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ    = 2'b10;

  // DEVICE UNDER TEST
  // Every register starts unknown. The clocks start at 0 to avoid a false
  // edge at time 0, and the scan controls hold functional mode.
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n;
  logic         line_valid;
  logic         line_sob;
  logic [511:0] line_data;
  logic         dfr_valid;
  logic         dfr_sob;
  logic [511:0] dfr_data;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  // The slave is alone on the bus.
  assign ahb_hready = ahb_hreadyout;

  fec_top dut (
    .core_clk, .core_rst_n, .fabric_clk,
    .line_valid, .line_sob, .line_data,
    .dfr_valid, .dfr_sob, .dfr_data,
    .ahb_hresetn, .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hrdata, .ahb_hreadyout, .ahb_hresp, .ahb_irq,
    .scan_en, .scan_mode, .scan_in, .scan_out
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  // CHECKS
  int  core_edges = 0;
  int  fabric_edges = 0;
  bit  core_checked = 1'b0;
  bit  fabric_checked = 1'b0;
  int  core_checks = 0;
  int  fabric_checks = 0;
  int  words_out = 0;
  int  blocks_out = 0;
  int  failures = 0;

  // Counts take the values before the edge, as the assertions sample them.
  always @(posedge core_clk) begin
    if (core_checked) core_checks++;
    if (dfr_valid === 1'b1) words_out++;
    if (dfr_valid === 1'b1 && dfr_sob === 1'b1) blocks_out++;
    core_edges++;
    if (core_edges == CORE_RESET_REACH) core_checked = 1'b1;
  end

  always @(posedge fabric_clk) begin
    if (fabric_checked) fabric_checks++;
    fabric_edges++;
    if (fabric_edges == 1) fabric_checked = 1'b1;
  end

  core_known: assert property (@(posedge core_clk) core_checked |-> !$isunknown({dfr_valid, dfr_sob}))
    else begin
      failures++;
      $error("unknown control output at core edge %0d: dfr_valid %b dfr_sob %b",
             core_edges, $sampled(dfr_valid), $sampled(dfr_sob));
    end

  fabric_known: assert property (@(posedge fabric_clk)
                                 fabric_checked |-> !$isunknown({ahb_hreadyout, ahb_hresp, ahb_irq, ahb_hrdata}))
    else begin
      failures++;
      $error("unknown control output at fabric edge %0d: ahb_hreadyout %b ahb_hresp %b ahb_irq %b ahb_hrdata %h",
             fabric_edges, $sampled(ahb_hreadyout), $sampled(ahb_hresp), $sampled(ahb_irq), $sampled(ahb_hrdata));
    end

  // RESETS
  // Both resets fall at time 0 and last exactly their minimum.
  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET) @(posedge core_clk);
    #(CORE_HALF / 2) core_rst_n = 1'b1;
  end

  initial begin
    ahb_hresetn = 1'b0;
    repeat (FABRIC_RESET) @(posedge fabric_clk);
    #(FABRIC_HALF / 2) ahb_hresetn = 1'b1;
  end

  // LINE
  // One block of random words, then idle. It reaches the deframer within the run.
  initial begin
    line_valid = 1'b0;
    line_sob = 1'b0;
    line_data = '0;
    repeat (CORE_RESET + BLOCK_START) @(posedge core_clk);
    for (int word = 0; word < BLOCK_WORDS; word++) begin
      #(CORE_HALF / 2);
      line_valid = 1'b1;
      line_sob = word == 0;
      for (int part = 0; part < 16; part++) line_data[32*part +: 32] = $urandom;
      @(posedge core_clk);
    end
    #(CORE_HALF / 2);
    line_valid = 1'b0;
    line_sob = 1'b0;
  end

  // AHB
  // One transfer at a time: the address phase is driven after a falling edge,
  // and the data phase ends at the first rising edge with ahb_hreadyout high.
  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output bit error);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = write ? data : 32'd0;
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);
    read_data = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    @(posedge fabric_clk);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit error;
    transfer(1'b0, address, 32'd0, 3'd2, value, error);
    if (error || value !== expected) begin
      failures++;
      $error("read of %03h gave %h%s, expected %h", address, value, error ? " with ERROR" : "", expected);
    end
  endtask

  initial begin
    logic [31:0] value;
    bit error;
    int polls;

    wait (ahb_hresetn === 1'b1);
    read_expect(ADDR_ID, ID_VALUE);
    transfer(1'b0, ADDR_CORRECTED_0, 32'd0, 3'd2, value, error);
    transfer(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0300, 3'd2, value, error);
    read_expect(ADDR_IRQ_ENABLE, 32'h0000_0300);
    read_expect(ADDR_CTRL, 32'h0000_0001);

    polls = 0;
    do begin
      transfer(1'b0, ADDR_STATUS, 32'd0, 3'd2, value, error);
      polls++;
    end while (value[0] !== 1'b1 && polls < STATUS_POLLS);
    if (value[0] !== 1'b1) begin
      failures++;
      $error("STATUS[0] still %b after %0d reads", value[0], polls);
    end

    transfer(1'b1, ADDR_SNAPSHOT, 32'h0000_0001, 3'd2, value, error);
    transfer(1'b0, ADDR_UNCORR_3, 32'd0, 3'd2, value, error);
    transfer(1'b0, ADDR_CORRECTED_0, 32'd0, 3'd2, value, error);
    transfer(1'b0, ADDR_ID, 32'd0, 3'd0, value, error);
    if (!error) begin
      failures++;
      $error("a byte read of ID was answered OKAY");
    end
    forever transfer(1'b0, ADDR_STATUS, 32'd0, 3'd2, value, error);
  end

  // RESULT
  initial begin
    repeat (CORE_CYCLES) @(posedge core_clk);
    $display("xcheck: %0d core and %0d fabric cycles checked, %0d words at the deframer, %0d with dfr_sob",
             core_checks, fabric_checks, words_out, blocks_out);
    if (words_out != BLOCK_WORDS || blocks_out != 1) begin
      failures++;
      $error("the block did not reach the deframer whole");
    end
    if (failures != 0) $fatal(1, "xcheck: %0d failures", failures);
    $display("xcheck: passed");
    $finish;
  end

endmodule
