// Event counters and sticky status
module stc_counters (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic [3:0]  stat_valid,
  input  logic [11:0] stat_flips,
  input  logic        block_received,
  input  logic        block_sent,
  input  logic        frame_error,
  input  logic        clear_error,

  output logic [31:0] corrected_0,
  output logic [31:0] corrected_1,
  output logic [31:0] corrected_2,
  output logic [31:0] corrected_3,
  output logic [31:0] corrected_total,
  output logic [31:0] blocks_in,
  output logic [31:0] blocks_out,
  output logic        frame_error_seen
);

  logic [3:0]  stat_valid_q;
  logic [11:0] stat_flips_q;
  logic [11:0] flips;
  logic [4:0]  flips_sum;

  // Capture the partition reports at the boundary
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stat_valid_q <= 4'd0;
    end else begin
      stat_valid_q <= stat_valid;
    end
  end

  always_ff @(posedge clk) begin
    stat_flips_q <= stat_flips;
  end

  // Add up the four reports a cycle ahead of the counters
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flips <= 12'd0;
      flips_sum <= 5'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        flips[3*p +: 3] <= stat_valid_q[p] ? stat_flips_q[3*p +: 3] : 3'd0;
      end
      flips_sum <= (stat_valid_q[0] ? {2'd0, stat_flips_q[2:0]} : 5'd0)
                 + (stat_valid_q[1] ? {2'd0, stat_flips_q[5:3]} : 5'd0)
                 + (stat_valid_q[2] ? {2'd0, stat_flips_q[8:6]} : 5'd0)
                 + (stat_valid_q[3] ? {2'd0, stat_flips_q[11:9]} : 5'd0);
    end
  end

  // Count in the same cycle, so that every snapshot is consistent
  stc_event_counter #(.STEP_WIDTH(3)) u_corrected_0 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .step       (flips[2:0]),
    .count      (corrected_0)
  );

  stc_event_counter #(.STEP_WIDTH(3)) u_corrected_1 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .step       (flips[5:3]),
    .count      (corrected_1)
  );

  stc_event_counter #(.STEP_WIDTH(3)) u_corrected_2 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .step       (flips[8:6]),
    .count      (corrected_2)
  );

  stc_event_counter #(.STEP_WIDTH(3)) u_corrected_3 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .step       (flips[11:9]),
    .count      (corrected_3)
  );

  stc_event_counter #(.STEP_WIDTH(5)) u_corrected_total (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .step       (flips_sum),
    .count      (corrected_total)
  );

  stc_event_counter #(.STEP_WIDTH(1)) u_blocks_in (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .step       (block_received),
    .count      (blocks_in)
  );

  stc_event_counter #(.STEP_WIDTH(1)) u_blocks_out (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .step       (block_sent),
    .count      (blocks_out)
  );

  // Hold a framing error until it is cleared
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_error_seen <= 1'b0;
    end else if (frame_error) begin
      frame_error_seen <= 1'b1;
    end else if (clear_error) begin
      frame_error_seen <= 1'b0;
    end
  end

endmodule
