// Two-port 64x64 SRAM
module stc_sram_2p64x64 (
  input  logic        read_clock,
  input  logic        write_clock,
  input  logic        scan_en,
  input  logic        hold_n,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic macro_read_enable;
  logic macro_write_enable;

  // Block reads during scan shift. Shift data on the address pins is random,
  // and a read and a write of one address in one cycle is not allowed.
  assign macro_read_enable = read_enable & hold_n & ~scan_en;

  // Block writes until the registers behind the pins have taken reset
  assign macro_write_enable = write_enable & hold_n;

  fakeregfile_64x64 u_macro (
    .rclk     (read_clock),
    .wclk     (write_clock),
    .ren_in   (macro_read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wen_in   (macro_write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

endmodule
