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

  // Hold while reset_n is low as well. A clear that is low from power-up
  // makes no edge, so the register alone would keep its power-up value
  // until the first clock edge.
  assign hold_n = released & reset_n;

endmodule
