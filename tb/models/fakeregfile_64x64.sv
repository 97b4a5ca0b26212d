// Behavioural model of the fakeregfile_64x64 macro
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Read one cycle after the address, holding the output otherwise
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Write the bits selected by the mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Check the read controls
  always_ff @(posedge rclk) begin
    assert (!$isunknown(ren_in))
      else $error("%m: unknown read enable");
    if (ren_in === 1'b1) begin
      assert (!$isunknown(raddr_in))
        else $error("%m: unknown read address");
    end
  end

  // Check the write controls and collisions, assuming rclk and wclk are one clock
  always_ff @(posedge wclk) begin
    assert (!$isunknown(wen_in))
      else $error("%m: unknown write enable");
    if (wen_in === 1'b1) begin
      assert (!$isunknown(waddr_in) && !$isunknown(wmask_in))
        else $error("%m: unknown write address or mask");
      assert (!(ren_in === 1'b1 && raddr_in == waddr_in))
        else $error("%m: read and write of address %0d in one cycle", waddr_in);
    end
  end

endmodule
