// Decoder extrinsic stage
module stc_extrinsic_stage #(
  parameter int SLOTS = 7
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  list_valid,
  input  logic                  list_second,
  input  logic [SLOTS-1:0][6:0] slot_position,
  input  logic [SLOTS-1:0][2:0] slot_magnitude,
  input  logic [SLOTS-1:0][3:0] slot_reliability,
  input  logic [SLOTS-1:0]      slot_flip,
  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic [31:0]           in_sign_col,
  input  logic [31:0]           in_sign_row,
  output logic                  out_valid,
  output logic                  out_first,
  output logic [127:0]          out_col,
  output logic [127:0]          out_row,
  output logic [2:0]            out_flips_col_a,
  output logic [2:0]            out_flips_row_a,
  output logic [2:0]            out_flips_col_b,
  output logic [2:0]            out_flips_row_b
);

  // Slot tables of codewords A and B

  logic                         hold_gclk;
  logic [SLOTS-1:0][6:0]        hold_position;
  logic [SLOTS-1:0][2:0]        hold_magnitude;
  logic [SLOTS-1:0][3:0]        hold_reliability;
  logic [SLOTS-1:0]             hold_flip;
  logic                         table_valid;
  logic                         table_gclk;
  logic [1:0][SLOTS-1:0][6:0]   table_position;
  logic [1:0][SLOTS-1:0][2:0]   table_magnitude;
  logic [1:0][SLOTS-1:0][3:0]   table_reliability;
  logic [1:0][SLOTS-1:0]        table_flip;

  // Hold codeword A until codeword B leaves the list stage
  stc_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (list_valid && !list_second),
    .scan_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_position <= slot_position;
    hold_magnitude <= slot_magnitude;
    hold_reliability <= slot_reliability;
    hold_flip <= slot_flip;
  end

  stc_clock_gate u_table_gate (
    .clk     (clk),
    .en      (list_valid && list_second),
    .scan_en (scan_en),
    .gclk    (table_gclk)
  );

  always_ff @(posedge table_gclk) begin
    table_position <= {slot_position, hold_position};
    table_magnitude <= {slot_magnitude, hold_magnitude};
    table_reliability <= {slot_reliability, hold_reliability};
    table_flip <= {slot_flip, hold_flip};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      table_valid <= 1'b0;
    else
      table_valid <= list_valid && list_second;
  end

  // New value of each slot

  logic [1:0][SLOTS-1:0][2:0]   new_magnitude;
  logic [1:0][SLOTS-1:0]        reverse;
  logic [1:0][SLOTS-1:0]        first_copy;
  logic [1:0][1:0][2:0]         flip_count;

  // Taken along the decision, the sum is R + m outside the best candidate and
  // R - m inside it, so its sign tells whether the decision overturns the sign read
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < SLOTS; j++) begin
        automatic logic signed [5:0] level = signed'({3'b000, table_magnitude[c][j]});
        automatic logic signed [5:0] along = signed'({2'b00, table_reliability[c][j]});
        automatic logic [5:0]        size;
        automatic logic [4:0]        halved;
        if (table_flip[c][j])
          along = along - level;
        else
          along = along + level;
        size = along < 0 ? -along : along;
        halved = 5'(size >> 1);
        reverse[c][j] = table_flip[c][j] && along >= 0;
        new_magnitude[c][j] = halved > 5'd7 ? 3'd7 : halved[2:0];
      end
    end
  end

  // Count each position once, since two slots can hold the same position
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < SLOTS; j++) begin
        first_copy[c][j] = 1'b1;
        for (int i = 0; i < j; i++) begin
          if (table_position[c][i] == table_position[c][j])
            first_copy[c][j] = 1'b0;
        end
      end
      for (int h = 0; h < 2; h++) begin
        flip_count[c][h] = '0;
        for (int j = 0; j < SLOTS; j++)
          flip_count[c][h] = flip_count[c][h]
                             + 3'(first_copy[c][j] && reverse[c][j] && table_position[c][j][6] == h[0]);
      end
    end
  end

  logic                         result_gclk;
  logic [1:0][SLOTS-1:0][6:0]   result_position;
  logic [1:0][SLOTS-1:0][2:0]   result_magnitude;
  logic [1:0][SLOTS-1:0]        result_reverse;
  logic [1:0][1:0][2:0]         result_flips;

  stc_clock_gate u_result_gate (
    .clk     (clk),
    .en      (table_valid),
    .scan_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    result_position <= table_position;
    result_magnitude <= new_magnitude;
    result_reverse <= reverse;
    result_flips <= flip_count;
  end

  // New values of the quarter

  logic [1:0]                       quarter;
  logic [1:0]                       last_quarter;
  logic [1:0][SLOTS-1:0][1:0][15:0] selected;
  logic [1:0][1:0][15:0][3:0]       new_value;

  assign quarter = in_first ? 2'd0 : last_quarter + 2'd1;

  always_ff @(posedge clk) begin
    if (in_valid)
      last_quarter <= quarter;
  end

  // Decode the slots that fall in the quarter
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < SLOTS; j++) begin
        automatic logic [6:0] position = result_position[c][j];
        automatic logic       current = position[5:4] == quarter;
        for (int h = 0; h < 2; h++) begin
          for (int n = 0; n < 16; n++)
            selected[c][j][h][n] = current && position[6] == h[0] && position[3:0] == n[3:0];
        end
      end
    end
  end

  // Give a position in no slot the full magnitude, since it is in no candidate
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int h = 0; h < 2; h++) begin
        for (int n = 0; n < 16; n++) begin
          automatic logic       sign = h == 0 ? in_sign_col[16*c+n] : in_sign_row[16*c+n];
          automatic logic       matched = 1'b0;
          automatic logic       overturn = 1'b0;
          automatic logic [2:0] magnitude = '0;
          for (int j = 0; j < SLOTS; j++) begin
            if (selected[c][j][h][n]) begin
              matched = 1'b1;
              overturn = overturn | result_reverse[c][j];
              magnitude = magnitude | result_magnitude[c][j];
            end
          end
          new_value[c][h][n] = matched ? {sign ^ overturn, magnitude} : {sign, 3'd7};
        end
      end
    end
  end

  logic output_gclk;

  stc_clock_gate u_output_gate (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; n < 16; n++) begin
        out_col[64*c+4*n +: 4] <= new_value[c][0][n];
        out_row[64*c+4*n +: 4] <= new_value[c][1][n];
      end
    end
  end

  // Report the flips with the last quarter
  always_ff @(posedge clk) begin
    if (in_valid && quarter == 2'd3) begin
      out_flips_col_a <= result_flips[0][0];
      out_flips_row_a <= result_flips[0][1];
      out_flips_col_b <= result_flips[1][0];
      out_flips_row_b <= result_flips[1][1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_valid && in_first;
    end
  end

endmodule
