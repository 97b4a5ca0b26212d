// Decoder list stage
module stc_list_stage #(
  parameter int LIST_SIZE = 8,
  parameter int P = stc_dec_pkg::log2(LIST_SIZE),
  parameter int SLOTS = P + LIST_SIZE / 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic                  in_second,
  input  logic [P-1:0][2:0]     lrp_magnitude,
  input  logic [P-1:0][6:0]     lrp_position,
  input  logic [P-1:0][6:0]     lrp_column,
  input  logic [6:0]            syndrome,
  input  logic                  parity,
  input  logic [127:0][2:0]     magnitude,
  output logic                  out_valid,
  output logic                  out_second,
  output logic [SLOTS-1:0][6:0] slot_position,
  output logic [SLOTS-1:0][2:0] slot_magnitude,
  output logic [SLOTS-1:0][3:0] slot_reliability,
  output logic [SLOTS-1:0]      slot_flip
);

  localparam stc_dec_pkg::table_t POSITION = stc_dec_pkg::position_table();
  localparam int UNITS = LIST_SIZE / 2;

  // Test patterns and their corrections

  logic [LIST_SIZE-1:0][6:0]             pattern_syndrome;
  logic [LIST_SIZE-1:0]                  pattern_parity;
  logic [LIST_SIZE-1:0]                  pattern_zero;
  logic [LIST_SIZE-1:0]                  pattern_valid;
  logic [LIST_SIZE-1:0][4:0]             flip_sum;
  logic [UNITS-1:0]                      unit_odd;
  logic [UNITS-1:0][6:0]                 unit_syndrome;
  logic [UNITS-1:0][2:0]                 correction_magnitude;
  logic [SLOTS-1:0][LIST_SIZE-1:0]       member;
  logic [SLOTS-1:0][6:0]                 position;
  logic [SLOTS-1:0][2:0]                 position_magnitude;
  logic [127:0][2:0]                     magnitude_by_syndrome;

  // Index the magnitudes by the syndrome that points at them
  for (genvar s = 0; s < 128; s++) begin : g_permute
    assign magnitude_by_syndrome[s] = magnitude[POSITION[s]];
  end

  // Flip the least reliable positions of each pattern
  always_comb begin
    for (int t = 0; t < LIST_SIZE; t++) begin
      pattern_syndrome[t] = syndrome;
      pattern_parity[t] = parity;
      flip_sum[t] = '0;
      for (int b = 0; b < P; b++) begin
        if (t[b]) begin
          pattern_syndrome[t] = pattern_syndrome[t] ^ lrp_column[b];
          pattern_parity[t] = ~pattern_parity[t];
          flip_sum[t] = flip_sum[t] + 5'(lrp_magnitude[b]);
        end
      end
      pattern_zero[t] = pattern_syndrome[t] == '0 && !pattern_parity[t];
    end
  end

  // Reject a pattern whose correction hits its own flips. The correction of t
  // is position b exactly when t with b cleared leaves syndrome 0 and even parity.
  always_comb begin
    for (int t = 0; t < LIST_SIZE; t++) begin
      automatic logic overlap = 1'b0;
      for (int b = 0; b < P; b++) begin
        if (t[b])
          overlap = overlap | pattern_zero[t ^ (1 << b)];
      end
      pattern_valid[t] = pattern_parity[t] ? !overlap : pattern_syndrome[t] == '0;
    end
  end

  // Look up the corrected magnitudes. Of patterns 2k and 2k+1 exactly one has odd
  // parity and a correction, so unit k serves only that one.
  always_comb begin
    for (int k = 0; k < UNITS; k++) begin
      unit_odd[k] = !pattern_parity[2*k];
      unit_syndrome[k] = unit_odd[k] ? pattern_syndrome[2*k+1] : pattern_syndrome[2*k];
      correction_magnitude[k] = magnitude_by_syndrome[unit_syndrome[k]];
    end
  end

  // Mark the candidates that contain each slot. Slots 0 to P-1 are the least
  // reliable positions and the others the corrections of the units. A pattern
  // reaches a slot through its flips or through an equal correction.
  always_comb begin
    for (int b = 0; b < P; b++) begin
      position[b] = lrp_position[b];
      position_magnitude[b] = lrp_magnitude[b];
      for (int t = 0; t < LIST_SIZE; t++)
        member[b][t] = t[b] ? 1'b1 : pattern_zero[t | (1 << b)];
    end
    for (int k = 0; k < UNITS; k++) begin
      position[P+k] = POSITION[unit_syndrome[k]];
      position_magnitude[P+k] = correction_magnitude[k];
      for (int t = 0; t < LIST_SIZE; t++) begin
        automatic int other = t / 2;
        member[P+k][t] = t[0] == unit_odd[other]
                         && (other == k || unit_syndrome[other] == unit_syndrome[k]);
        for (int b = 0; b < P; b++) begin
          if (t[b] && pattern_zero[(2*k + int'(unit_odd[k])) ^ (1 << b)])
            member[P+k][t] = 1'b1;
        end
      end
    end
  end

  logic                              metric_valid;
  logic                              metric_second;
  logic                              metric_gclk;
  logic [UNITS-1:0]                  metric_unit_odd;
  logic [LIST_SIZE-1:0]              metric_pattern_valid;
  logic [UNITS-1:0][2:0]             metric_correction;
  logic [LIST_SIZE-1:0][4:0]         metric_flip_sum;
  logic [SLOTS-1:0][LIST_SIZE-1:0]   metric_member;
  logic [SLOTS-1:0][6:0]             metric_position;
  logic [SLOTS-1:0][2:0]             metric_position_magnitude;

  stc_clock_gate u_metric_gate (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (metric_gclk)
  );

  always_ff @(posedge metric_gclk) begin
    metric_unit_odd <= unit_odd;
    metric_pattern_valid <= pattern_valid;
    metric_correction <= correction_magnitude;
    metric_flip_sum <= flip_sum;
    metric_member <= member;
    metric_position <= position;
    metric_position_magnitude <= position_magnitude;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
      metric_second <= 1'b0;
    end else begin
      metric_valid <= in_valid;
      metric_second <= in_second;
    end
  end

  // Metrics and best pattern

  logic [LIST_SIZE-1:0][5:0]             metric;
  logic [LIST_SIZE-1:0][LIST_SIZE-1:0]   ahead;
  logic [LIST_SIZE-1:0]                  best;

  // Add the corrected magnitude to the flipped ones
  always_comb begin
    for (int t = 0; t < LIST_SIZE; t++)
      metric[t] = 6'(metric_flip_sum[t])
                  + (t[0] == metric_unit_odd[t/2] ? 6'(metric_correction[t/2]) : 6'd0);
  end

  // Order the patterns by metric, the lower index first on a tie
  always_comb begin
    for (int t = 0; t < LIST_SIZE; t++) begin
      for (int u = 0; u < LIST_SIZE; u++) begin
        if (t < u)
          ahead[t][u] = metric[t] <= metric[u];
        else
          ahead[t][u] = metric[t] < metric[u];
      end
    end
  end

  // Pick the valid pattern ahead of all others. Pattern 1 is valid whenever
  // pattern 0 is not, so a codeword always has a best pattern.
  always_comb begin
    for (int t = 0; t < LIST_SIZE; t++) begin
      best[t] = metric_pattern_valid[t];
      for (int u = 0; u < LIST_SIZE; u++) begin
        if (u != t && metric_pattern_valid[u] && !ahead[t][u])
          best[t] = 1'b0;
      end
    end
  end

  logic                              select_valid;
  logic                              select_second;
  logic                              select_gclk;
  logic [LIST_SIZE-1:0][5:0]         select_metric;
  logic [LIST_SIZE-1:0]              select_pattern_valid;
  logic [LIST_SIZE-1:0][LIST_SIZE-1:0] select_ahead;
  logic [LIST_SIZE-1:0]              select_best;
  logic [SLOTS-1:0][LIST_SIZE-1:0]   select_member;
  logic [SLOTS-1:0][6:0]             select_position;
  logic [SLOTS-1:0][2:0]             select_position_magnitude;

  stc_clock_gate u_select_gate (
    .clk     (clk),
    .en      (metric_valid),
    .scan_en (scan_en),
    .gclk    (select_gclk)
  );

  always_ff @(posedge select_gclk) begin
    select_metric <= metric;
    select_pattern_valid <= metric_pattern_valid;
    select_ahead <= ahead;
    select_best <= best;
    select_member <= metric_member;
    select_position <= metric_position;
    select_position_magnitude <= metric_position_magnitude;
  end

  // Arm the checks after four reset edges in a row. The count starts from
  // its initialiser, not from the random start state of a simulation, and
  // four edges outlast the random start of the reset registers.
  bit       checks_armed = 1'b0;
  bit [1:0] reset_edges  = 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n)
      reset_edges <= 2'd0;
    else if (reset_edges == 2'd3)
      checks_armed <= 1'b1;
    else
      reset_edges <= reset_edges + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && metric_valid)
      assert (metric_pattern_valid[0] || metric_pattern_valid[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_second <= 1'b0;
    end else begin
      select_valid <= metric_valid;
      select_second <= metric_second;
    end
  end

  // Competitors and reliabilities

  logic [5:0]                        best_metric;
  logic [LIST_SIZE-1:0][3:0]         delta;
  logic [SLOTS-1:0]                  in_best;
  logic [SLOTS-1:0][LIST_SIZE-1:0]   eligible;
  logic [SLOTS-1:0][LIST_SIZE-1:0]   competitor;

  // Select the best metric
  always_comb begin
    best_metric = '0;
    for (int t = 0; t < LIST_SIZE; t++) begin
      if (select_best[t])
        best_metric = best_metric | select_metric[t];
    end
  end

  // Saturate the metric gaps at 15
  always_comb begin
    for (int t = 0; t < LIST_SIZE; t++) begin
      automatic logic [5:0] gap = select_metric[t] - best_metric;
      delta[t] = gap > 6'd15 ? 4'd15 : gap[3:0];
    end
  end

  // Find the patterns that disagree with the best one on each slot
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      in_best[j] = |(select_best & select_member[j]);
      for (int t = 0; t < LIST_SIZE; t++)
        eligible[j][t] = select_pattern_valid[t] && (select_member[j][t] != in_best[j]);
    end
  end

  // Take the first eligible pattern in metric order
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    always_comb begin
      for (int t = 0; t < LIST_SIZE; t++) begin
        competitor[j][t] = eligible[j][t];
        for (int u = 0; u < LIST_SIZE; u++) begin
          if (u != t && eligible[j][u] && !select_ahead[t][u])
            competitor[j][t] = 1'b0;
        end
      end
    end

    // Take its gap, or 15 when no pattern disagrees
    always_comb begin
      slot_reliability[j] = |eligible[j] ? 4'd0 : 4'd15;
      for (int t = 0; t < LIST_SIZE; t++) begin
        if (competitor[j][t])
          slot_reliability[j] = slot_reliability[j] | delta[t];
      end
    end
  end

  assign slot_flip = in_best;
  assign slot_position = select_position;
  assign slot_magnitude = select_position_magnitude;
  assign out_valid = select_valid;
  assign out_second = select_second;

endmodule
