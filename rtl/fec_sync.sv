// Two-flop synchronizer for signals from another clock domain.
module fec_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] capture_stage;

  always_ff @(posedge clk) begin
    capture_stage <= async_in;
    sync_out <= capture_stage;
  end

endmodule
