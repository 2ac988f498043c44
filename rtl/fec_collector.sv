// Engine output registers at the spine and the stages to the east edge.
module fec_collector #(
  parameter int LANES = 8
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   engine_valid,   // engine 0, all engines run in lock step
  input  logic                   engine_sob,
  input  logic [LANES-1:0][63:0] engine_data,
  output logic                   dfr_valid,
  output logic                   dfr_sob,
  output logic [LANES*64-1:0]    dfr_data
);

  // SPINE REGISTER
  // The engines clear out_valid one cycle after this logic enters reset and keep
  // it low for one cycle after the reset ends. This stage is reset as well, so
  // that no word from before a minimum-length reset reaches the deframer port.
  logic                   spine_valid;
  logic                   spine_sob;
  logic [LANES-1:0][63:0] spine_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
      spine_sob <= 1'b0;
    end else begin
      spine_valid <= engine_valid;
      spine_sob <= engine_sob;
    end
  end

  always_ff @(posedge core_clk) begin
    spine_data <= engine_data;
  end

  // MIDDLE STAGE
  logic                   middle_valid;
  logic                   middle_sob;
  logic [LANES-1:0][63:0] middle_data;

  always_ff @(posedge core_clk) begin
    middle_valid <= spine_valid;
    middle_sob <= spine_sob;
    middle_data <= spine_data;
  end

  // EAST EDGE REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dfr_valid <= 1'b0;
      dfr_sob <= 1'b0;
    end else begin
      dfr_valid <= middle_valid;
      dfr_sob <= middle_sob;
    end
  end

  always_ff @(posedge core_clk) begin
    dfr_data <= middle_data;
  end

endmodule
