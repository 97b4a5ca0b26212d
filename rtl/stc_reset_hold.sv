// Reset hold register
module stc_reset_hold (
  input  logic clk,
  input  logic reset_n,
  input  logic release_n,
  output logic hold_n
);

  // Clear at once, with no clock edge, so that the level is defined from
  // power-up. Its input is still low when reset_n rises, so an
  // asynchronous release cannot disturb it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold_n <= 1'b0;
    end else begin
      hold_n <= release_n;
    end
  end

endmodule
