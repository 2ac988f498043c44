// Core side of the register file: statistics counters, snapshot and configuration.
module fec_regfile_core #(
  parameter int ENGINES = 8
) (
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [ENGINES-1:0][3:0]  stat_corrected,
  input  logic [ENGINES-1:0][2:0]  stat_uncorrectable,
  input  logic                     cfg_request,          // fabric
  output logic                     cfg_acknowledge,
  input  logic                     cfg_enable_held,      // fabric, held while cfg_request crosses
  input  logic [3:0]               cfg_passes_held,
  input  logic [31:0]              corr_threshold_held,
  input  logic [31:0]              uncorr_threshold_held,
  output logic                     cfg_enable,
  output logic [3:0]               cfg_passes,
  input  logic                     snapshot_request,     // fabric
  output logic                     snapshot_acknowledge,
  output logic                     snapshot_corr_over,
  output logic                     snapshot_uncorr_over,
  output logic [ENGINES-1:0][31:0] corrected_hold,
  output logic [ENGINES-1:0][31:0] uncorrectable_hold,
  output logic                     core_alive
);

  // REQUEST SYNCHRONIZERS
  // The handshake flops on this side carry no reset and follow the fabric's
  // request alone. A core reset therefore never cuts a transfer short or makes
  // the core answer an old request a second time.
  logic cfg_request_sync;
  logic snapshot_request_sync;

  fec_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (core_clk),
    .async_in ({snapshot_request, cfg_request}),
    .sync_out ({snapshot_request_sync, cfg_request_sync})
  );

  // CONFIGURATION RECEIVE
  logic        cfg_capture;
  logic [31:0] corr_threshold;
  logic [31:0] uncorr_threshold;

  assign cfg_capture = cfg_request_sync & ~cfg_acknowledge;

  always_ff @(posedge core_clk) begin
    cfg_acknowledge <= cfg_request_sync;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_passes <= 4'd0;
      corr_threshold <= 32'hFFFF_FFFF;
      uncorr_threshold <= 32'h0000_0000;
    end else if (cfg_capture) begin
      cfg_enable <= cfg_enable_held;
      cfg_passes <= cfg_passes_held;
      corr_threshold <= corr_threshold_held;
      uncorr_threshold <= uncorr_threshold_held;
    end
  end

  // SNAPSHOT SEQUENCE
  // Copy, compare, then flags and acknowledge, one cycle each.
  logic snapshot_start;
  logic snapshot_copy;
  logic snapshot_compare;
  logic snapshot_flag;

  assign snapshot_start = snapshot_request_sync & ~snapshot_acknowledge & ~snapshot_copy & ~snapshot_compare & ~snapshot_flag;

  always_ff @(posedge core_clk) begin
    snapshot_copy <= snapshot_start;
    snapshot_compare <= snapshot_copy;
    snapshot_flag <= snapshot_compare;
    snapshot_acknowledge <= snapshot_request_sync & (snapshot_flag | snapshot_acknowledge);
  end

  // STATISTICS CAPTURE
  logic [ENGINES-1:0][3:0] stat_corrected_q;
  logic [ENGINES-1:0][2:0] stat_uncorrectable_q;

  always_ff @(posedge core_clk) begin
    stat_corrected_q <= stat_corrected;
    stat_uncorrectable_q <= stat_uncorrectable;
  end

  // SATURATING COUNTERS
  // The copy cycle loads that cycle's counts, so nothing is lost to the snapshot.
  logic [ENGINES-1:0][31:0] corrected_count;
  logic [ENGINES-1:0][31:0] uncorrectable_count;
  logic [ENGINES-1:0][32:0] corrected_sum;
  logic [ENGINES-1:0][32:0] uncorrectable_sum;

  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      corrected_sum[k] = {1'b0, corrected_count[k]} + {29'd0, stat_corrected_q[k]};
      uncorrectable_sum[k] = {1'b0, uncorrectable_count[k]} + {30'd0, stat_uncorrectable_q[k]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < ENGINES; k++) begin
      if (!rst_n) begin
        corrected_count[k] <= 32'd0;
        uncorrectable_count[k] <= 32'd0;
      end else if (snapshot_copy) begin
        corrected_count[k] <= {28'd0, stat_corrected_q[k]};
        uncorrectable_count[k] <= {29'd0, stat_uncorrectable_q[k]};
      end else begin
        corrected_count[k] <= corrected_sum[k][32] ? 32'hFFFF_FFFF : corrected_sum[k][31:0];
        uncorrectable_count[k] <= uncorrectable_sum[k][32] ? 32'hFFFF_FFFF : uncorrectable_sum[k][31:0];
      end
    end
  end

  // HOLD REGISTERS
  logic hold_clk;

  fec_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (snapshot_copy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      corrected_hold <= '0;
      uncorrectable_hold <= '0;
    end else begin
      corrected_hold <= corrected_count;
      uncorrectable_hold <= uncorrectable_count;
    end
  end

  // THRESHOLD FLAGS
  // The flags carry no reset, so that they change only in the snapshot sequence,
  // while the fabric is not sampling them.
  logic [ENGINES-1:0] corrected_over;
  logic [ENGINES-1:0] uncorrectable_over;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < ENGINES; k++) begin
      corrected_over[k] <= corrected_hold[k] > corr_threshold;
      uncorrectable_over[k] <= uncorrectable_hold[k] > uncorr_threshold;
    end
  end

  always_ff @(posedge core_clk) begin
    if (snapshot_flag) begin
      snapshot_corr_over <= |corrected_over;
      snapshot_uncorr_over <= |uncorrectable_over;
    end
  end

  // CORE ALIVE
  // Rises 16 cycles after the reset ends.
  logic [3:0] alive_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      alive_count <= 4'd0;
      core_alive <= 1'b0;
    end else if (!core_alive) begin
      alive_count <= alive_count + 4'd1;
      core_alive <= alive_count == 4'd15;
    end
  end

endmodule
