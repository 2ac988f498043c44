// Core reset synchronizer and its registered distribution along the spine.
module fec_reset_sync #(
  parameter int RESET_STAGES = 3,
  parameter int DESTINATIONS = 11
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,    // asynchronous
  input  logic                    scan_mode,
  output logic [DESTINATIONS-1:0] rst_n_out
);

  // SYNCHRONIZER
  logic synchronized;
  logic selected;

  fec_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (synchronized)
  );

  // Test modes take the reset pin straight, so that the tester controls it.
  assign selected = scan_mode ? core_rst_n : synchronized;

  // DISTRIBUTION
  // The first RESET_STAGES-1 stages are shared. The last stage has one flop for
  // each destination, so every engine and the top's own logic see the same count.
  logic [RESET_STAGES-2:0] shared_stage;

  always_ff @(posedge core_clk) begin
    shared_stage[0] <= selected;
    for (int i = 1; i < RESET_STAGES - 1; i++) begin
      shared_stage[i] <= shared_stage[i - 1];
    end
    rst_n_out <= {DESTINATIONS{shared_stage[RESET_STAGES - 2]}};
  end

endmodule
