// Reset synchronizer
module stc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // Both edges of the reset pass the same two registers, so assertion is
  // synchronous too and no register in the domain needs an asynchronous reset.
  stc_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk     (clk),
    .data_in (reset_in_n),
    .data_out(reset_out_n)
  );

endmodule
