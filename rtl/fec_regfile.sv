// AHB-Lite register slave on the fabric clock.
module fec_regfile #(
  parameter int ENGINES = 8
) (
  input  logic                     fabric_clk,
  input  logic                     ahb_hresetn,
  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic                     ahb_irq,
  output logic                     cfg_request,
  input  logic                     cfg_acknowledge,       // core
  output logic                     cfg_enable_held,
  output logic [3:0]               cfg_passes_held,
  output logic [31:0]              corr_threshold_held,
  output logic [31:0]              uncorr_threshold_held,
  output logic                     snapshot_request,
  input  logic                     snapshot_acknowledge,  // core
  input  logic                     snapshot_corr_over,    // core, stable while acknowledged
  input  logic                     snapshot_uncorr_over,
  input  logic [ENGINES-1:0][31:0] corrected_hold,        // core, stable while counter reads are taken
  input  logic [ENGINES-1:0][31:0] uncorrectable_hold,
  input  logic                     core_alive             // core
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CTRL             = 12'h004;
  localparam logic [11:0] ADDR_CORR_THRESHOLD   = 12'h008;
  localparam logic [11:0] ADDR_UNCORR_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_STATUS           = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE       = 12'h014;
  localparam logic [11:0] ADDR_SNAPSHOT         = 12'h018;
  localparam logic [11:0] ADDR_COUNTERS         = 12'h100;   // 0x100 to 0x13C
  localparam logic [31:0] ID_VALUE              = 32'h4D46_0100;

  // SYNCHRONIZERS
  logic cfg_acknowledge_sync;
  logic snapshot_acknowledge_sync;
  logic core_ready;

  fec_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (fabric_clk),
    .async_in ({core_alive, snapshot_acknowledge, cfg_acknowledge}),
    .sync_out ({core_ready, snapshot_acknowledge_sync, cfg_acknowledge_sync})
  );

  // ADDRESS PHASE
  logic transfer;
  logic size_ok;
  logic counter_access;
  logic snapshot_access;
  logic core_refused;
  logic error_request;
  logic counter_read;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign size_ok = ahb_hsize == 3'd2;
  assign counter_access = ahb_haddr[11:6] == ADDR_COUNTERS[11:6];
  assign snapshot_access = ahb_haddr[11:2] == ADDR_SNAPSHOT[11:2];
  assign core_refused = ~core_ready & (ahb_hwrite ? snapshot_access : counter_access);
  assign error_request = transfer & (~size_ok | core_refused);
  assign counter_read = transfer & ~ahb_hwrite & counter_access & ~error_request;

  // DATA PHASE
  logic        write_pending;
  logic        read_pending;
  logic [11:2] data_address;
  logic        counter_selected;   // data phase of a counter read
  logic        counter_wait;       // counter read held while a snapshot is busy
  logic [3:0]  counter_index;
  logic        error_first;
  logic        error_second;
  logic        snapshot_busy;
  logic        snapshot_start;
  logic        snapshot_blocked;
  logic        wait_done;
  logic        wait_refused;

  assign wait_done = counter_wait & ~snapshot_busy;
  assign wait_refused = wait_done & ~core_ready;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      counter_selected <= 1'b0;
      counter_wait <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_first <= error_request | wait_refused;
      error_second <= error_first;
      if (ahb_hready) begin
        write_pending <= transfer & ahb_hwrite & ~error_request;
        read_pending <= transfer & ~ahb_hwrite & ~error_request;
        counter_selected <= counter_read;
        counter_wait <= counter_read & snapshot_blocked;
      end else begin
        // A read ends on our own ready, because another slave may hold HREADY
        // low in the cycle after it.
        read_pending <= read_pending & ~ahb_hreadyout;
        if (wait_done) begin
          counter_wait <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (transfer) begin
      data_address <= ahb_haddr[11:2];
      counter_index <= ahb_haddr[5:2];
    end
  end

  assign ahb_hreadyout = ~(error_first | counter_wait);
  assign ahb_hresp = error_first | error_second;

  // WRITE DECODE
  logic write_ctrl;
  logic write_corr_threshold;
  logic write_uncorr_threshold;
  logic write_status;
  logic write_irq_enable;
  logic write_snapshot;

  assign write_ctrl = write_pending & (data_address == ADDR_CTRL[11:2]);
  assign write_corr_threshold = write_pending & (data_address == ADDR_CORR_THRESHOLD[11:2]);
  assign write_uncorr_threshold = write_pending & (data_address == ADDR_UNCORR_THRESHOLD[11:2]);
  assign write_status = write_pending & (data_address == ADDR_STATUS[11:2]);
  assign write_irq_enable = write_pending & (data_address == ADDR_IRQ_ENABLE[11:2]);
  assign write_snapshot = write_pending & (data_address == ADDR_SNAPSHOT[11:2]);

  // CONTROL REGISTERS
  logic        ctrl_enable;
  logic [3:0]  ctrl_passes;
  logic [31:0] corr_threshold;
  logic [31:0] uncorr_threshold;
  logic [1:0]  irq_enable;      // STATUS[9:8]
  logic [1:0]  status_over;     // STATUS[9:8], sticky
  logic [1:0]  snapshot_flags;
  logic        snapshot_done;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      ctrl_enable <= 1'b1;
      ctrl_passes <= 4'd0;
      corr_threshold <= 32'hFFFF_FFFF;
      uncorr_threshold <= 32'h0000_0000;
      irq_enable <= 2'b00;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= ahb_hwdata[0];
        ctrl_passes <= ahb_hwdata[7:4];
      end
      if (write_corr_threshold) begin
        corr_threshold <= ahb_hwdata;
      end
      if (write_uncorr_threshold) begin
        uncorr_threshold <= ahb_hwdata;
      end
      if (write_irq_enable) begin
        irq_enable <= ahb_hwdata[9:8];
      end
    end
  end

  // A flag set in the same cycle as a write of 1 stays set.
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      status_over <= 2'b00;
      ahb_irq <= 1'b0;
    end else begin
      status_over <= (status_over & ~(write_status ? ahb_hwdata[9:8] : 2'b00)) | (snapshot_done ? snapshot_flags : 2'b00);
      ahb_irq <= |(status_over & irq_enable);
    end
  end

  // SNAPSHOT HANDSHAKE
  logic snapshot_release;

  assign snapshot_busy = snapshot_request | snapshot_release;
  assign snapshot_start = write_snapshot & ahb_hwdata[0] & ~snapshot_busy;
  assign snapshot_blocked = snapshot_busy | snapshot_start;
  assign snapshot_done = snapshot_release & ~snapshot_acknowledge_sync;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      snapshot_request <= 1'b0;
      snapshot_release <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_request & snapshot_acknowledge_sync) begin
      snapshot_request <= 1'b0;
      snapshot_release <= 1'b1;
    end else if (snapshot_done) begin
      snapshot_release <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (snapshot_request & snapshot_acknowledge_sync) begin
      snapshot_flags <= {snapshot_uncorr_over, snapshot_corr_over};
    end
  end

  // COUNTER CAPTURE
  // Hold registers are sampled only while no snapshot is busy, so they are stable.
  logic        capture;
  logic [3:0]  capture_index;
  logic [31:0] counter_data;

  assign capture = (counter_read & ~snapshot_blocked) | (wait_done & core_ready);
  assign capture_index = counter_wait ? counter_index : ahb_haddr[5:2];

  always_ff @(posedge fabric_clk) begin
    if (capture) begin
      counter_data <= capture_index[0] ? uncorrectable_hold[capture_index[3:1]] : corrected_hold[capture_index[3:1]];
    end
  end

  // CONFIGURATION HANDSHAKE
  // The held copy carries no reset. It keeps its value through a fabric reset,
  // because the core may still be capturing it from a request that the reset cut.
  // A fabric reset leaves a transfer pending by itself, so core_ready_q resets
  // high and a core that is already alive is not sent the values twice.
  logic cfg_pending;
  logic cfg_release;
  logic cfg_start;
  logic cfg_busy;
  logic core_ready_q;

  assign cfg_start = cfg_pending & ~cfg_request & ~cfg_release & ~cfg_acknowledge_sync;
  assign cfg_busy = cfg_pending | cfg_request | cfg_release | (core_ready & ~core_ready_q);

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      cfg_pending <= 1'b1;
      cfg_request <= 1'b0;
      cfg_release <= 1'b0;
      core_ready_q <= 1'b1;
    end else begin
      cfg_pending <= (cfg_pending & ~cfg_start) | write_ctrl | write_corr_threshold | write_uncorr_threshold | (core_ready & ~core_ready_q);
      core_ready_q <= core_ready;
      if (cfg_start) begin
        cfg_request <= 1'b1;
      end else if (cfg_request & cfg_acknowledge_sync) begin
        cfg_request <= 1'b0;
        cfg_release <= 1'b1;
      end else if (cfg_release & ~cfg_acknowledge_sync) begin
        cfg_release <= 1'b0;
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (cfg_start) begin
      cfg_enable_held <= ctrl_enable;
      cfg_passes_held <= ctrl_passes;
      corr_threshold_held <= corr_threshold;
      uncorr_threshold_held <= uncorr_threshold;
    end
  end

  // READ DATA
  // The bus sees 0 outside the last cycle of an OKAY read, waits and ERROR
  // cycles included.
  logic [31:0] register_data;
  logic [31:0] read_data;
  logic        read_last;

  always_comb begin
    case (data_address)
      ADDR_ID[11:2]:               register_data = ID_VALUE;
      ADDR_CTRL[11:2]:             register_data = {24'd0, ctrl_passes, 3'd0, ctrl_enable};
      ADDR_CORR_THRESHOLD[11:2]:   register_data = corr_threshold;
      ADDR_UNCORR_THRESHOLD[11:2]: register_data = uncorr_threshold;
      ADDR_STATUS[11:2]:           register_data = {22'd0, status_over, 5'd0, cfg_busy, snapshot_busy, core_ready};
      ADDR_IRQ_ENABLE[11:2]:       register_data = {22'd0, irq_enable, 8'd0};
      default:                     register_data = 32'd0;
    endcase
  end

  assign read_data = counter_selected ? counter_data : register_data;
  assign read_last = read_pending & ahb_hreadyout & ~ahb_hresp;
  assign ahb_hrdata = read_last ? read_data : 32'd0;

endmodule
