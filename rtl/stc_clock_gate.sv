// Clock gate
module stc_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  logic enable_latch;

  // Hold the enable while the clock is high
  always_latch begin
    if (!clk) begin
      enable_latch = en | scan_en;
    end
  end

  assign gclk = clk & enable_latch;

endmodule
