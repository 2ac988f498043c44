// Receive FEC top level: eight engines along the 512-bit spine and the register file.
module fec_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         line_valid,
  input  logic         line_sob,
  input  logic [511:0] line_data,
  output logic         dfr_valid,
  output logic         dfr_sob,
  output logic [511:0] dfr_data,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  localparam int ENGINES      = 8;
  localparam int RESET_STAGES = 3;
  localparam int SPINE_STAGES = 2;

  // CORE RESET
  // One reset copy for each engine, then the distributor, the collector and
  // the core side of the register file.
  localparam int RESET_DISTRIBUTOR = ENGINES;
  localparam int RESET_COLLECTOR   = ENGINES + 1;
  localparam int RESET_REGISTERS   = ENGINES + 2;

  logic [ENGINES+2:0] reset_n;
  logic [ENGINES-1:0] engine_rst_n;

  fec_reset_sync #(
    .RESET_STAGES (RESET_STAGES),
    .DESTINATIONS (ENGINES + 3)
  ) u_reset_sync (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (reset_n)
  );

  assign engine_rst_n = reset_n[ENGINES-1:0];

  // DISTRIBUTOR
  logic [ENGINES-1:0]        engine_in_valid;
  logic [ENGINES-1:0]        engine_in_sob;
  logic [ENGINES-1:0][63:0]  engine_in_data;

  fec_distributor #(
    .LANES        (ENGINES),
    .SPINE_STAGES (SPINE_STAGES)
  ) u_distributor (
    .core_clk     (core_clk),
    .rst_n        (reset_n[RESET_DISTRIBUTOR]),
    .line_valid   (line_valid),
    .line_sob     (line_sob),
    .line_data    (line_data),
    .engine_valid (engine_in_valid),
    .engine_sob   (engine_in_sob),
    .engine_data  (engine_in_data)
  );

  // ENGINES
  logic [ENGINES-1:0]       engine_out_valid;
  logic [ENGINES-1:0]       engine_out_sob;
  logic [ENGINES-1:0][63:0] engine_out_data;
  logic [ENGINES-1:0][3:0]  stat_corrected;
  logic [ENGINES-1:0][2:0]  stat_uncorrectable;
  logic                     cfg_enable;
  logic [3:0]               cfg_passes;

  fec_engine u_engine_0 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n[0]),
    .in_valid           (engine_in_valid[0]),
    .in_sob             (engine_in_sob[0]),
    .in_data            (engine_in_data[0]),
    .out_valid          (engine_out_valid[0]),
    .out_sob            (engine_out_sob[0]),
    .out_data           (engine_out_data[0]),
    .cfg_passes         (cfg_passes),
    .cfg_enable         (cfg_enable),
    .stat_corrected     (stat_corrected[0]),
    .stat_uncorrectable (stat_uncorrectable[0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  fec_engine u_engine_1 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n[1]),
    .in_valid           (engine_in_valid[1]),
    .in_sob             (engine_in_sob[1]),
    .in_data            (engine_in_data[1]),
    .out_valid          (engine_out_valid[1]),
    .out_sob            (engine_out_sob[1]),
    .out_data           (engine_out_data[1]),
    .cfg_passes         (cfg_passes),
    .cfg_enable         (cfg_enable),
    .stat_corrected     (stat_corrected[1]),
    .stat_uncorrectable (stat_uncorrectable[1]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  fec_engine u_engine_2 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n[2]),
    .in_valid           (engine_in_valid[2]),
    .in_sob             (engine_in_sob[2]),
    .in_data            (engine_in_data[2]),
    .out_valid          (engine_out_valid[2]),
    .out_sob            (engine_out_sob[2]),
    .out_data           (engine_out_data[2]),
    .cfg_passes         (cfg_passes),
    .cfg_enable         (cfg_enable),
    .stat_corrected     (stat_corrected[2]),
    .stat_uncorrectable (stat_uncorrectable[2]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  fec_engine u_engine_3 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n[3]),
    .in_valid           (engine_in_valid[3]),
    .in_sob             (engine_in_sob[3]),
    .in_data            (engine_in_data[3]),
    .out_valid          (engine_out_valid[3]),
    .out_sob            (engine_out_sob[3]),
    .out_data           (engine_out_data[3]),
    .cfg_passes         (cfg_passes),
    .cfg_enable         (cfg_enable),
    .stat_corrected     (stat_corrected[3]),
    .stat_uncorrectable (stat_uncorrectable[3]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  fec_engine u_engine_4 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n[4]),
    .in_valid           (engine_in_valid[4]),
    .in_sob             (engine_in_sob[4]),
    .in_data            (engine_in_data[4]),
    .out_valid          (engine_out_valid[4]),
    .out_sob            (engine_out_sob[4]),
    .out_data           (engine_out_data[4]),
    .cfg_passes         (cfg_passes),
    .cfg_enable         (cfg_enable),
    .stat_corrected     (stat_corrected[4]),
    .stat_uncorrectable (stat_uncorrectable[4]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16])
  );

  fec_engine u_engine_5 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n[5]),
    .in_valid           (engine_in_valid[5]),
    .in_sob             (engine_in_sob[5]),
    .in_data            (engine_in_data[5]),
    .out_valid          (engine_out_valid[5]),
    .out_sob            (engine_out_sob[5]),
    .out_data           (engine_out_data[5]),
    .cfg_passes         (cfg_passes),
    .cfg_enable         (cfg_enable),
    .stat_corrected     (stat_corrected[5]),
    .stat_uncorrectable (stat_uncorrectable[5]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20])
  );

  fec_engine u_engine_6 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n[6]),
    .in_valid           (engine_in_valid[6]),
    .in_sob             (engine_in_sob[6]),
    .in_data            (engine_in_data[6]),
    .out_valid          (engine_out_valid[6]),
    .out_sob            (engine_out_sob[6]),
    .out_data           (engine_out_data[6]),
    .cfg_passes         (cfg_passes),
    .cfg_enable         (cfg_enable),
    .stat_corrected     (stat_corrected[6]),
    .stat_uncorrectable (stat_uncorrectable[6]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24])
  );

  fec_engine u_engine_7 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n[7]),
    .in_valid           (engine_in_valid[7]),
    .in_sob             (engine_in_sob[7]),
    .in_data            (engine_in_data[7]),
    .out_valid          (engine_out_valid[7]),
    .out_sob            (engine_out_sob[7]),
    .out_data           (engine_out_data[7]),
    .cfg_passes         (cfg_passes),
    .cfg_enable         (cfg_enable),
    .stat_corrected     (stat_corrected[7]),
    .stat_uncorrectable (stat_uncorrectable[7]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[35:32] = 4'd0;

  // COLLECTOR
  fec_collector #(
    .LANES (ENGINES)
  ) u_collector (
    .core_clk     (core_clk),
    .rst_n        (reset_n[RESET_COLLECTOR]),
    .engine_valid (engine_out_valid[0]),
    .engine_sob   (engine_out_sob[0]),
    .engine_data  (engine_out_data),
    .dfr_valid    (dfr_valid),
    .dfr_sob      (dfr_sob),
    .dfr_data     (dfr_data)
  );

  // REGISTER FILE
  logic                     cfg_request;
  logic                     cfg_acknowledge;
  logic                     cfg_enable_held;
  logic [3:0]               cfg_passes_held;
  logic [31:0]              corr_threshold_held;
  logic [31:0]              uncorr_threshold_held;
  logic                     snapshot_request;
  logic                     snapshot_acknowledge;
  logic                     snapshot_corr_over;
  logic                     snapshot_uncorr_over;
  logic [ENGINES-1:0][31:0] corrected_hold;
  logic [ENGINES-1:0][31:0] uncorrectable_hold;
  logic                     core_alive;

  fec_regfile #(
    .ENGINES (ENGINES)
  ) u_regfile (
    .fabric_clk            (fabric_clk),
    .ahb_hresetn           (ahb_hresetn),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_irq               (ahb_irq),
    .cfg_request           (cfg_request),
    .cfg_acknowledge       (cfg_acknowledge),
    .cfg_enable_held       (cfg_enable_held),
    .cfg_passes_held       (cfg_passes_held),
    .corr_threshold_held   (corr_threshold_held),
    .uncorr_threshold_held (uncorr_threshold_held),
    .snapshot_request      (snapshot_request),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .snapshot_corr_over    (snapshot_corr_over),
    .snapshot_uncorr_over  (snapshot_uncorr_over),
    .corrected_hold        (corrected_hold),
    .uncorrectable_hold    (uncorrectable_hold),
    .core_alive            (core_alive)
  );

  fec_regfile_core #(
    .ENGINES (ENGINES)
  ) u_regfile_core (
    .core_clk              (core_clk),
    .rst_n                 (reset_n[RESET_REGISTERS]),
    .scan_en               (scan_en),
    .stat_corrected        (stat_corrected),
    .stat_uncorrectable    (stat_uncorrectable),
    .cfg_request           (cfg_request),
    .cfg_acknowledge       (cfg_acknowledge),
    .cfg_enable_held       (cfg_enable_held),
    .cfg_passes_held       (cfg_passes_held),
    .corr_threshold_held   (corr_threshold_held),
    .uncorr_threshold_held (uncorr_threshold_held),
    .cfg_enable            (cfg_enable),
    .cfg_passes            (cfg_passes),
    .snapshot_request      (snapshot_request),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .snapshot_corr_over    (snapshot_corr_over),
    .snapshot_uncorr_over  (snapshot_uncorr_over),
    .corrected_hold        (corrected_hold),
    .uncorrectable_hold    (uncorrectable_hold),
    .core_alive            (core_alive)
  );

endmodule
