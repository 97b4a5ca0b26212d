// Component decoder
module stc_decoder #(
  parameter int LIST_SIZE = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [127:0] in_col,
  input  logic [127:0] in_row,
  output logic         out_valid,
  output logic         out_first,
  output logic [127:0] out_col,
  output logic [127:0] out_row,
  output logic [2:0]   out_flips_col_a,
  output logic [2:0]   out_flips_row_a,
  output logic [2:0]   out_flips_col_b,
  output logic [2:0]   out_flips_row_b
);

  localparam int P = stc_dec_pkg::log2(LIST_SIZE);
  localparam int SLOTS = P + LIST_SIZE / 2;

  // Stage numbers count cycles after an input quarter. The list stage reads the
  // magnitudes up to stage LIST_STAGE + 1, and the output register loads in
  // stage UPDATE_STAGE.
  localparam int LIST_STAGE = 5;
  localparam int MAGNITUDE_STAGE = LIST_STAGE + 1;
  localparam int UPDATE_STAGE = 10;

  // Delay the values read, and only their signs after the list stage

  logic [UPDATE_STAGE:0]                     delay_valid;
  logic [UPDATE_STAGE:0]                     delay_first;
  logic [MAGNITUDE_STAGE:0][127:0]           delay_col;
  logic [MAGNITUDE_STAGE:0][127:0]           delay_row;
  logic [UPDATE_STAGE:MAGNITUDE_STAGE][31:0] delay_sign_col;
  logic [UPDATE_STAGE:MAGNITUDE_STAGE][31:0] delay_sign_row;

  assign delay_valid[0] = in_valid;
  assign delay_first[0] = in_valid && in_first;
  assign delay_col[0] = in_col;
  assign delay_row[0] = in_row;

  for (genvar s = 1; s <= UPDATE_STAGE; s++) begin : g_control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay_valid[s] <= 1'b0;
        delay_first[s] <= 1'b0;
      end else begin
        delay_valid[s] <= delay_valid[s-1];
        delay_first[s] <= delay_first[s-1];
      end
    end
  end

  // Store every other stage inverted, so that the library's flops, which have
  // only a QN output, chain without inverters
  for (genvar s = 1; s <= MAGNITUDE_STAGE; s++) begin : g_value
    logic         stage_gclk;
    logic [127:0] stage_col;
    logic [127:0] stage_row;

    stc_clock_gate u_gate (
      .clk     (clk),
      .en      (delay_valid[s-1]),
      .scan_en (scan_en),
      .gclk    (stage_gclk)
    );

    always_ff @(posedge stage_gclk) begin
      stage_col <= s % 2 == 0 ? ~delay_col[s-1] : delay_col[s-1];
      stage_row <= s % 2 == 0 ? ~delay_row[s-1] : delay_row[s-1];
    end

    assign delay_col[s] = s % 2 == 0 ? ~stage_col : stage_col;
    assign delay_row[s] = s % 2 == 0 ? ~stage_row : stage_row;
  end

  for (genvar n = 0; n < 32; n++) begin : g_sign
    assign delay_sign_col[MAGNITUDE_STAGE][n] = delay_col[MAGNITUDE_STAGE][4*n+3];
    assign delay_sign_row[MAGNITUDE_STAGE][n] = delay_row[MAGNITUDE_STAGE][4*n+3];
  end

  for (genvar s = MAGNITUDE_STAGE + 1; s <= UPDATE_STAGE; s++) begin : g_sign_delay
    logic        stage_gclk;
    logic [31:0] stage_sign_col;
    logic [31:0] stage_sign_row;

    stc_clock_gate u_gate (
      .clk     (clk),
      .en      (delay_valid[s-1]),
      .scan_en (scan_en),
      .gclk    (stage_gclk)
    );

    always_ff @(posedge stage_gclk) begin
      stage_sign_col <= s % 2 == 0 ? ~delay_sign_col[s-1] : delay_sign_col[s-1];
      stage_sign_row <= s % 2 == 0 ? ~delay_sign_row[s-1] : delay_sign_row[s-1];
    end

    assign delay_sign_col[s] = s % 2 == 0 ? ~stage_sign_col : stage_sign_col;
    assign delay_sign_row[s] = s % 2 == 0 ? ~stage_sign_row : stage_sign_row;
  end

  // Find the least reliable positions of codewords A and B

  logic [1:0] quarter;
  logic [1:0] last_quarter;

  assign quarter = in_first ? 2'd0 : last_quarter + 2'd1;

  always_ff @(posedge clk) begin
    if (in_valid)
      last_quarter <= quarter;
  end

  logic [1:0]                front_valid;
  logic [1:0][P-1:0][2:0]    front_magnitude;
  logic [1:0][P-1:0][6:0]    front_position;
  logic [1:0][P-1:0][6:0]    front_column;
  logic [1:0][6:0]           front_syndrome;
  logic [1:0]                front_parity;

  for (genvar c = 0; c < 2; c++) begin : g_front
    stc_front_end #(.P(P)) u_front_end (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (in_valid),
      .in_quarter    (quarter),
      .in_values     ({in_row[64*c +: 64], in_col[64*c +: 64]}),
      .out_valid     (front_valid[c]),
      .lrp_magnitude (front_magnitude[c]),
      .lrp_position  (front_position[c]),
      .lrp_column    (front_column[c]),
      .syndrome      (front_syndrome[c]),
      .parity        (front_parity[c])
    );
  end

  // Hold codeword B for a cycle, so that it follows A through the list stage

  logic                second_valid;
  logic                second_gclk;
  logic [P-1:0][2:0]   second_magnitude;
  logic [P-1:0][6:0]   second_position;
  logic [P-1:0][6:0]   second_column;
  logic [6:0]          second_syndrome;
  logic                second_parity;

  stc_clock_gate u_second_gate (
    .clk     (clk),
    .en      (front_valid[1]),
    .scan_en (scan_en),
    .gclk    (second_gclk)
  );

  always_ff @(posedge second_gclk) begin
    second_magnitude <= front_magnitude[1];
    second_position <= front_position[1];
    second_column <= front_column[1];
    second_syndrome <= front_syndrome[1];
    second_parity <= front_parity[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= front_valid[1];
  end

  // Copy second_valid for the magnitude selects, one register for each
  // quarter and half. A single register drives 384 multiplexers there,
  // and its buffer tree cost about 400 ps of the list stage's cycle.
  logic [3:0] second_valid_col;
  logic [3:0] second_valid_row;

  for (genvar k = 0; k < 4; k++) begin : g_second_copy
    (* keep *) logic col_q;
    (* keep *) logic row_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n)
        col_q <= 1'b0;
      else
        col_q <= front_valid[1];
    end

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n)
        row_q <= 1'b0;
      else
        row_q <= front_valid[1];
    end

    assign second_valid_col[k] = col_q;
    assign second_valid_row[k] = row_q;
  end

  // Select the magnitudes of the codeword entering the list stage, whose quarter k
  // is at stage LIST_STAGE - k for A and one stage further for B
  logic [127:0][2:0] magnitude;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 16; n++) begin
        if (second_valid_col[k])
          magnitude[16*k+n] = delay_col[LIST_STAGE+1-k][64+4*n +: 3];
        else
          magnitude[16*k+n] = delay_col[LIST_STAGE-k][4*n +: 3];
        if (second_valid_row[k])
          magnitude[64+16*k+n] = delay_row[LIST_STAGE+1-k][64+4*n +: 3];
        else
          magnitude[64+16*k+n] = delay_row[LIST_STAGE-k][4*n +: 3];
      end
    end
  end

  // Check that every copy follows second_valid once a reset has been seen
  bit copies_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      copies_armed <= 1'b1;
    else if (copies_armed)
      assert (second_valid_col == {4{second_valid}} && second_valid_row == {4{second_valid}})
        else $error("%m: a copy of second_valid differs from it");
  end

  logic                  list_valid;
  logic                  list_second;
  logic [SLOTS-1:0][6:0] slot_position;
  logic [SLOTS-1:0][2:0] slot_magnitude;
  logic [SLOTS-1:0][3:0] slot_reliability;
  logic [SLOTS-1:0]      slot_flip;

  // Decode A and B, then update them quarter by quarter
  stc_list_stage #(.LIST_SIZE(LIST_SIZE)) u_list_stage (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (front_valid[0] || second_valid),
    .in_second        (second_valid),
    .lrp_magnitude    (second_valid ? second_magnitude : front_magnitude[0]),
    .lrp_position     (second_valid ? second_position : front_position[0]),
    .lrp_column       (second_valid ? second_column : front_column[0]),
    .syndrome         (second_valid ? second_syndrome : front_syndrome[0]),
    .parity           (second_valid ? second_parity : front_parity[0]),
    .magnitude        (magnitude),
    .out_valid        (list_valid),
    .out_second       (list_second),
    .slot_position    (slot_position),
    .slot_magnitude   (slot_magnitude),
    .slot_reliability (slot_reliability),
    .slot_flip        (slot_flip)
  );

  stc_extrinsic_stage #(.SLOTS(SLOTS)) u_extrinsic_stage (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .list_valid       (list_valid),
    .list_second      (list_second),
    .slot_position    (slot_position),
    .slot_magnitude   (slot_magnitude),
    .slot_reliability (slot_reliability),
    .slot_flip        (slot_flip),
    .in_valid         (delay_valid[UPDATE_STAGE]),
    .in_first         (delay_first[UPDATE_STAGE]),
    .in_sign_col      (delay_sign_col[UPDATE_STAGE]),
    .in_sign_row      (delay_sign_row[UPDATE_STAGE]),
    .out_valid        (out_valid),
    .out_first        (out_first),
    .out_col          (out_col),
    .out_row          (out_row),
    .out_flips_col_a  (out_flips_col_a),
    .out_flips_row_a  (out_flips_row_a),
    .out_flips_col_b  (out_flips_col_b),
    .out_flips_row_b  (out_flips_row_b)
  );

endmodule
