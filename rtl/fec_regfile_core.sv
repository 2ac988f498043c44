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
  // Copy, compare by halves, combine, then flags and acknowledge, one cycle each.
  logic snapshot_start;
  logic snapshot_copy;
  logic snapshot_compare;
  logic snapshot_combine;
  logic snapshot_flag;

  assign snapshot_start = snapshot_request_sync & ~snapshot_acknowledge & ~snapshot_copy & ~snapshot_compare
                          & ~snapshot_combine & ~snapshot_flag;

  always_ff @(posedge core_clk) begin
    snapshot_copy <= snapshot_start;
    snapshot_compare <= snapshot_copy;
    snapshot_combine <= snapshot_compare;
    snapshot_flag <= snapshot_combine;
    snapshot_acknowledge <= snapshot_request_sync & (snapshot_flag | snapshot_acknowledge);
  end

  // A copy that meets a core reset, or the 16 cycles after it, is dropped, and
  // that snapshot then sets no flag.
  logic hold_copy;
  logic snapshot_taken;

  assign hold_copy = snapshot_copy & rst_n & core_alive;

  always_ff @(posedge core_clk) begin
    if (snapshot_copy) begin
      snapshot_taken <= hold_copy;
    end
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
  // Saturation is detected from the upper bits and the carry of the low bits,
  // because the carry out of the full adder comes too late to steer 32 bits.
  logic [ENGINES-1:0][31:0] corrected_count;
  logic [ENGINES-1:0][31:0] uncorrectable_count;
  logic [ENGINES-1:0][31:0] corrected_sum;
  logic [ENGINES-1:0][31:0] uncorrectable_sum;
  logic [ENGINES-1:0][4:0]  corrected_low_sum;
  logic [ENGINES-1:0][3:0]  uncorrectable_low_sum;
  logic [ENGINES-1:0]       corrected_full;
  logic [ENGINES-1:0]       uncorrectable_full;

  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      corrected_sum[k] = corrected_count[k] + {28'd0, stat_corrected_q[k]};
      uncorrectable_sum[k] = uncorrectable_count[k] + {29'd0, stat_uncorrectable_q[k]};
      corrected_low_sum[k] = {1'b0, corrected_count[k][3:0]} + {1'b0, stat_corrected_q[k]};
      uncorrectable_low_sum[k] = {1'b0, uncorrectable_count[k][2:0]} + {1'b0, stat_uncorrectable_q[k]};
      corrected_full[k] = (&corrected_count[k][31:4]) && corrected_low_sum[k][4];
      uncorrectable_full[k] = (&uncorrectable_count[k][31:3]) && uncorrectable_low_sum[k][3];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < ENGINES; k++) begin
      if (!rst_n) begin
        corrected_count[k] <= 32'd0;
        uncorrectable_count[k] <= 32'd0;
      end else if (hold_copy) begin
        corrected_count[k] <= {28'd0, stat_corrected_q[k]};
        uncorrectable_count[k] <= {29'd0, stat_uncorrectable_q[k]};
      end else begin
        corrected_count[k] <= corrected_full[k] ? 32'hFFFF_FFFF : corrected_sum[k];
        uncorrectable_count[k] <= uncorrectable_full[k] ? 32'hFFFF_FFFF : uncorrectable_sum[k];
      end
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

  // HOLD REGISTERS
  // The fabric may capture these whenever no snapshot is busy, until it has
  // seen core_alive fall. They therefore carry no reset and change only at a
  // copy while the core is alive, and are cleared in the cycle core_alive
  // rises, while the fabric still refuses counter reads.
  logic hold_clk;
  logic hold_clear;

  assign hold_clear = rst_n & ~core_alive & (alive_count == 4'd15);

  fec_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_copy | hold_clear),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_clear) begin
      corrected_hold <= '0;
      uncorrectable_hold <= '0;
    end else begin
      corrected_hold <= corrected_count;
      uncorrectable_hold <= uncorrectable_count;
    end
  end

  // The thresholds are held with the counts, so that a configuration transfer
  // after the copy cycle does not reach this snapshot.
  logic [31:0] corr_threshold_hold;
  logic [31:0] uncorr_threshold_hold;

  always_ff @(posedge hold_clk) begin
    corr_threshold_hold <= corr_threshold;
    uncorr_threshold_hold <= uncorr_threshold;
  end

  // THRESHOLD COMPARE
  // A 32-bit compare does not fit in one cycle, so the halves are compared first.
  logic [ENGINES-1:0] corrected_upper_greater;
  logic [ENGINES-1:0] corrected_upper_equal;
  logic [ENGINES-1:0] corrected_lower_greater;
  logic [ENGINES-1:0] uncorrectable_upper_greater;
  logic [ENGINES-1:0] uncorrectable_upper_equal;
  logic [ENGINES-1:0] uncorrectable_lower_greater;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < ENGINES; k++) begin
      corrected_upper_greater[k] <= corrected_hold[k][31:16] > corr_threshold_hold[31:16];
      corrected_upper_equal[k] <= corrected_hold[k][31:16] == corr_threshold_hold[31:16];
      corrected_lower_greater[k] <= corrected_hold[k][15:0] > corr_threshold_hold[15:0];
      uncorrectable_upper_greater[k] <= uncorrectable_hold[k][31:16] > uncorr_threshold_hold[31:16];
      uncorrectable_upper_equal[k] <= uncorrectable_hold[k][31:16] == uncorr_threshold_hold[31:16];
      uncorrectable_lower_greater[k] <= uncorrectable_hold[k][15:0] > uncorr_threshold_hold[15:0];
    end
  end

  // THRESHOLD FLAGS
  // The flags carry no reset, so that they change only in the snapshot sequence,
  // while the fabric is not sampling them.
  logic [ENGINES-1:0] corrected_over;
  logic [ENGINES-1:0] uncorrectable_over;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < ENGINES; k++) begin
      corrected_over[k] <= corrected_upper_greater[k] || (corrected_upper_equal[k] && corrected_lower_greater[k]);
      uncorrectable_over[k] <= uncorrectable_upper_greater[k] || (uncorrectable_upper_equal[k] && uncorrectable_lower_greater[k]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (snapshot_flag) begin
      snapshot_corr_over <= snapshot_taken & (|corrected_over);
      snapshot_uncorr_over <= snapshot_taken & (|uncorrectable_over);
    end
  end

endmodule
