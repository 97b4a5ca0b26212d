// Wrapping 32-bit event counter
module stc_event_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           count
);

  // A low part at least as wide as the step carries at most once a cycle
  localparam int LOW_WIDTH = STEP_WIDTH > 6 ? STEP_WIDTH : 6;
  localparam int HIGH_WIDTH = 32 - LOW_WIDTH;

  logic [LOW_WIDTH-1:0]  low;
  logic [LOW_WIDTH:0]    low_sum;
  logic                  carry;
  logic [HIGH_WIDTH-1:0] high;
  logic [HIGH_WIDTH-1:0] high_plus_one;

  // Add the step to the low part
  assign low_sum = {1'b0, low} + (LOW_WIDTH + 1)'(step);

  // Apply a carry to the high part a cycle later and show it at once through the output select
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      low <= '0;
      carry <= 1'b0;
      high <= '0;
      high_plus_one <= HIGH_WIDTH'(1);
    end else begin
      low <= low_sum[LOW_WIDTH-1:0];
      carry <= low_sum[LOW_WIDTH];
      if (carry) begin
        high <= high_plus_one;
        high_plus_one <= high_plus_one + HIGH_WIDTH'(1);
      end
    end
  end

  assign count = {carry ? high_plus_one : high, low};

endmodule
