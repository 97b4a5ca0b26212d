// Single-port 128x64 SRAM
module stc_sram_1p128x64 (
  input  logic        clk,
  input  logic        hold_n,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_enable;

  // Block access until the registers behind the pins have taken reset
  assign macro_enable = enable & hold_n;

  fakeram7_128x64 u_macro (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
