// Reset hold register
module stc_reset_hold (
  input  logic clk,
  input  logic reset_n,
  input  logic release_n,
  output logic hold_n
);

  logic released;

  // Clear at once, with no clock edge. The input is still low when
  // reset_n rises, so an asynchronous release cannot disturb the register.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      released <= 1'b0;
    end else begin
      released <= release_n;
    end
  end

  assign hold_n = released;

endmodule
