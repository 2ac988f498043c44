// Simulation model of the 32x46 register file macro with its layout pin names.
module fakeregfile_32x46 (
  rclk,
  wclk,
  ren_in,
  wen_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input             rclk;
  input             wclk;
  input             ren_in;
  input             wen_in;
  input  [4:0]      raddr_in;
  input  [4:0]      waddr_in;
  input  [45:0]     wdata_in;
  input  [45:0]     wmask_in;
  output [45:0]     rdata_out;

  reg    [45:0]     rdata_out;
  reg    [45:0]     memory [0:31];

  // Both ports update with nonblocking assignments, so a read on the edge of a
  // write to the same word returns the old data.
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
