// Simulation model of the 128x64 register file macro with its layout pin names.
module fakeregfile_128x64 (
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
  input  [6:0]      raddr_in;
  input  [6:0]      waddr_in;
  input  [63:0]     wdata_in;
  input  [63:0]     wmask_in;
  output [63:0]     rdata_out;

  reg    [63:0]     rdata_out;
  reg    [63:0]     memory [0:127];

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
