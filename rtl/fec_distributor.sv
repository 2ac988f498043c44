// Line input register and the spine stages that carry each lane to its engine.
module fec_distributor #(
  parameter int LANES        = 8,
  parameter int SPINE_STAGES = 2
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   line_valid,
  input  logic                   line_sob,
  input  logic [LANES*64-1:0]    line_data,
  output logic [LANES-1:0]       engine_valid,
  output logic [LANES-1:0]       engine_sob,
  output logic [LANES-1:0][63:0] engine_data
);

  // WEST EDGE REGISTER
  // Nothing is forwarded after a reset until a line_sob arrives. The engines
  // share this reset count, so they are all out of reset when that word reaches them.
  logic                aligned;      // a line_sob was accepted since reset
  logic                west_valid;
  logic                west_sob;
  logic [LANES*64-1:0] west_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      west_valid <= 1'b0;
    end else begin
      aligned <= aligned | (line_valid & line_sob);
      west_valid <= line_valid & (aligned | line_sob);
    end
  end

  always_ff @(posedge core_clk) begin
    west_sob <= line_sob;
    west_data <= line_data;
  end

  // SPINE STAGES
  // These carry no reset. They are flushed by the zeros behind west_valid within
  // SPINE_STAGES cycles, which the minimum reset length covers.
  logic [SPINE_STAGES-1:0][LANES-1:0]       spine_valid;
  logic [SPINE_STAGES-1:0][LANES-1:0]       spine_sob;
  logic [SPINE_STAGES-1:0][LANES-1:0][63:0] spine_data;

  always_ff @(posedge core_clk) begin
    spine_valid[0] <= {LANES{west_valid}};
    spine_sob[0] <= {LANES{west_sob}};
    spine_data[0] <= west_data;
    for (int s = 1; s < SPINE_STAGES; s++) begin
      spine_valid[s] <= spine_valid[s - 1];
      spine_sob[s] <= spine_sob[s - 1];
      spine_data[s] <= spine_data[s - 1];
    end
  end

  assign engine_valid = spine_valid[SPINE_STAGES - 1];
  assign engine_sob = spine_sob[SPINE_STAGES - 1];
  assign engine_data = spine_data[SPINE_STAGES - 1];

endmodule
