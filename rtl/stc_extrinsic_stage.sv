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
  input  logic [SLOTS-1:0][3:0] slot_reliability,
  input  logic [SLOTS-1:0]      slot_flip,
  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic [127:0]          value_col,
  input  logic [127:0]          value_row,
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
  logic [SLOTS-1:0][3:0]        hold_reliability;
  logic [SLOTS-1:0]             hold_flip;
  logic                         table_gclk;
  logic [1:0][SLOTS-1:0][6:0]   table_position;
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
    table_reliability <= {slot_reliability, hold_reliability};
    table_flip <= {slot_flip, hold_flip};
  end

  // Spread the slots over the positions of the quarter

  logic [1:0]                       quarter;
  logic [1:0]                       last_quarter;
  logic [1:0][SLOTS-1:0][1:0][15:0] selected;
  logic [1:0][1:0][15:0][3:0]       reliability;
  logic [1:0][1:0][15:0]            flip;

  assign quarter = in_first ? 2'd0 : last_quarter + 2'd1;

  always_ff @(posedge clk) begin
    if (in_valid)
      last_quarter <= quarter;
  end

  // Decode the slots that fall in the quarter
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < SLOTS; j++) begin
        automatic logic [6:0] position = table_position[c][j];
        automatic logic       current = position[5:4] == quarter;
        for (int h = 0; h < 2; h++) begin
          for (int n = 0; n < 16; n++)
            selected[c][j][h][n] = current && position[6] == h[0] && position[3:0] == n[3:0];
        end
      end
    end
  end

  // Collect each position's slots. Slots on one position agree, and a position
  // in no slot is in no candidate and takes the full reliability.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int h = 0; h < 2; h++) begin
        for (int n = 0; n < 16; n++) begin
          automatic logic matched = 1'b0;
          reliability[c][h][n] = '0;
          flip[c][h][n] = 1'b0;
          for (int j = 0; j < SLOTS; j++) begin
            if (selected[c][j][h][n]) begin
              matched = 1'b1;
              reliability[c][h][n] = reliability[c][h][n] | table_reliability[c][j];
              flip[c][h][n] = flip[c][h][n] | table_flip[c][j];
            end
          end
          if (!matched)
            reliability[c][h][n] = 4'd15;
        end
      end
    end
  end

  logic                          update_valid;
  logic                          update_first;
  logic                          update_gclk;
  logic [1:0][1:0][15:0][3:0]    update_reliability;
  logic [1:0][1:0][15:0]         update_flip;

  stc_clock_gate u_update_gate (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (update_gclk)
  );

  always_ff @(posedge update_gclk) begin
    update_reliability <= reliability;
    update_flip <= flip;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_first <= 1'b0;
    end else begin
      update_valid <= in_valid;
      update_first <= in_first;
    end
  end

  // New values and flips

  logic [1:0][1:0][15:0][3:0] old_value;
  logic [1:0][1:0][15:0][3:0] new_value;
  logic [1:0][1:0][15:0]      flipped;
  logic [1:0][1:0][2:0]       flip_count;

  // Unpack the values read
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; n < 16; n++) begin
        old_value[c][0][n] = value_col[64*c+4*n +: 4];
        old_value[c][1][n] = value_row[64*c+4*n +: 4];
      end
    end
  end

  // Taken along the decision, the sum is R + m outside the best candidate and
  // R - m inside it, so its sign picks the decision or keeps the sign read
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int h = 0; h < 2; h++) begin
        for (int n = 0; n < 16; n++) begin
          automatic logic signed [5:0] level = signed'({3'b000, old_value[c][h][n][2:0]});
          automatic logic signed [5:0] along = signed'({2'b00, update_reliability[c][h][n]});
          automatic logic [5:0]        size;
          automatic logic [4:0]        halved;
          automatic logic              reverse;
          if (update_flip[c][h][n])
            along = along - level;
          else
            along = along + level;
          reverse = update_flip[c][h][n] && along >= 0;
          size = along < 0 ? -along : along;
          halved = 5'(size >> 1);
          flipped[c][h][n] = reverse;
          new_value[c][h][n] = {old_value[c][h][n][3] ^ reverse, halved > 5'd7 ? 3'd7 : halved[2:0]};
        end
      end
    end
  end

  // Count the flips of each half
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int h = 0; h < 2; h++) begin
        flip_count[c][h] = '0;
        for (int n = 0; n < 16; n++)
          flip_count[c][h] = flip_count[c][h] + 3'(flipped[c][h][n]);
      end
    end
  end

  // Register the new values and add up the flips over the four quarters
  logic output_gclk;

  stc_clock_gate u_output_gate (
    .clk     (clk),
    .en      (update_valid),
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
    out_flips_col_a <= update_first ? flip_count[0][0] : out_flips_col_a + flip_count[0][0];
    out_flips_row_a <= update_first ? flip_count[0][1] : out_flips_row_a + flip_count[0][1];
    out_flips_col_b <= update_first ? flip_count[1][0] : out_flips_col_b + flip_count[1][0];
    out_flips_row_b <= update_first ? flip_count[1][1] : out_flips_row_b + flip_count[1][1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= update_valid;
      out_first <= update_valid && update_first;
    end
  end

endmodule
