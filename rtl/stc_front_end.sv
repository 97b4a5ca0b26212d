// Decoder front end
module stc_front_end #(
  parameter int P = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [1:0]          in_quarter,
  input  logic [31:0][3:0]    in_values,
  output logic                out_valid,
  output logic [P-1:0][2:0]   lrp_magnitude,
  output logic [P-1:0][6:0]   lrp_position,
  output logic [P-1:0][6:0]   lrp_column,
  output logic [6:0]          syndrome,
  output logic                parity
);

  localparam stc_dec_pkg::table_t COLUMN = stc_dec_pkg::column_table();
  localparam int CANDIDATES = 5 * P;

  logic                    search_valid;
  logic                    search_gclk;
  logic [1:0]              search_quarter;
  logic [3:0][P-1:0][2:0]  search_magnitude;
  logic [3:0][P-1:0][2:0]  search_index;
  logic [6:0]              search_syndrome;
  logic                    search_parity;
  logic [3:0][P-1:0][2:0]  group_magnitude;
  logic [3:0][P-1:0][2:0]  group_index;
  logic [6:0]              quarter_syndrome;
  logic                    quarter_parity;

  // Sort each group of eight values
  for (genvar g = 0; g < 4; g++) begin : g_group
    stc_dec_group_sort #(.P(P)) u_sort (
      .magnitude        ({in_values[8*g+7][2:0], in_values[8*g+6][2:0],
                          in_values[8*g+5][2:0], in_values[8*g+4][2:0],
                          in_values[8*g+3][2:0], in_values[8*g+2][2:0],
                          in_values[8*g+1][2:0], in_values[8*g][2:0]}),
      .sorted_magnitude (group_magnitude[g]),
      .sorted_index     (group_index[g])
    );
  end

  // Add up the columns of the ones in the quarter

  logic [6:0][31:0] syndrome_term;
  logic [31:0]      hard_decision;

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      automatic logic [6:0] column_value = COLUMN[{n[4], in_quarter, n[3:0]}];
      hard_decision[n] = in_values[n][3];
      for (int bit_index = 0; bit_index < 7; bit_index++)
        syndrome_term[bit_index][n] = in_values[n][3] & column_value[bit_index];
    end
    for (int bit_index = 0; bit_index < 7; bit_index++)
      quarter_syndrome[bit_index] = ^syndrome_term[bit_index];
    quarter_parity = ^hard_decision;
  end

  stc_clock_gate u_search_gate (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (search_gclk)
  );

  always_ff @(posedge search_gclk) begin
    search_quarter <= in_quarter;
    search_magnitude <= group_magnitude;
    search_index <= group_index;
    search_syndrome <= quarter_syndrome;
    search_parity <= quarter_parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      search_valid <= 1'b0;
    else
      search_valid <= in_valid;
  end

  // Merge the four group lists into the running list

  logic                                 restart;
  logic [CANDIDATES-1:0][2:0]           candidate_magnitude;
  logic [CANDIDATES-1:0][6:0]           candidate_position;
  logic [CANDIDATES-1:0][6:0]           candidate_column;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] ahead;
  logic [P-1:0][2:0]                    merged_magnitude;
  logic [P-1:0][6:0]                    merged_position;
  logic [P-1:0][6:0]                    merged_column;

  assign restart = search_quarter == 2'd0;

  // Line up the candidates, list 0 being the running list and lists 1 to 4 the groups
  always_comb begin
    for (int b = 0; b < P; b++) begin
      candidate_magnitude[b] = lrp_magnitude[b];
      candidate_position[b] = lrp_position[b];
      candidate_column[b] = lrp_column[b];
    end
    for (int g = 0; g < 4; g++) begin
      for (int b = 0; b < P; b++) begin
        candidate_magnitude[P*(g+1)+b] = search_magnitude[g][b];
        candidate_position[P*(g+1)+b] = {g[1], search_quarter, g[0], search_index[g][b]};
        candidate_column[P*(g+1)+b] = COLUMN[{g[1], search_quarter, g[0], search_index[g][b]}];
      end
    end
  end

  // Compare the candidates by magnitude, then by position. Running entries come from
  // earlier quarters, so on a tie they go first unless a row entry meets a column group.
  // A new codeword puts every running entry last.
  always_comb begin
    for (int e = 0; e < CANDIDATES; e++) begin
      for (int f = 0; f < CANDIDATES; f++) begin
        automatic int list_e = e / P;
        automatic int list_f = f / P;
        automatic logic tie_first;
        if (list_e == 0)
          tie_first = !(candidate_position[e][6] && (list_f < 3));
        else if (list_f == 0)
          tie_first = candidate_position[f][6] && (list_e < 3);
        else
          tie_first = list_e < list_f;
        ahead[e][f] = candidate_magnitude[e] < candidate_magnitude[f]
                      || (candidate_magnitude[e] == candidate_magnitude[f] && tie_first);
        if (restart && list_e == 0)
          ahead[e][f] = 1'b0;
        if (restart && list_f == 0 && list_e != 0)
          ahead[e][f] = 1'b1;
      end
    end
  end

  // Count the candidates ahead of each one in thermometer code, saturated at P.
  // Because a list is sorted, bit k of its code is whether its entry k - 1 is ahead.
  function automatic logic [P:0] add_counts(logic [P:0] left, logic [P:0] right);
    logic [P:0] total;
    for (int k = 0; k <= P; k++) begin
      total[k] = 1'b0;
      for (int i = 0; i <= k; i++)
        total[k] = total[k] | (left[i] & right[k-i]);
    end
    return total;
  endfunction

  logic [CANDIDATES-1:0][3:0][P:0] list_count;
  logic [CANDIDATES-1:0][P:0]      others_ahead;

  always_comb begin
    for (int e = 0; e < CANDIDATES; e++) begin
      for (int other = 0; other < 4; other++) begin
        automatic int list_index = other < e / P ? other : other + 1;
        list_count[e][other][0] = 1'b1;
        for (int k = 1; k <= P; k++)
          list_count[e][other][k] = ahead[P*list_index+k-1][e];
      end
      others_ahead[e] = add_counts(add_counts(list_count[e][0], list_count[e][1]),
                                   add_counts(list_count[e][2], list_count[e][3]));
    end
  end

  // Entry i of a list lands on output b when exactly b - i others are ahead
  always_comb begin
    for (int b = 0; b < P; b++) begin
      merged_magnitude[b] = '0;
      merged_position[b] = '0;
      merged_column[b] = '0;
      for (int e = 0; e < CANDIDATES; e++) begin
        if (e % P <= b && others_ahead[e][b - e % P] && !others_ahead[e][b - e % P + 1]) begin
          merged_magnitude[b] = merged_magnitude[b] | candidate_magnitude[e];
          merged_position[b] = merged_position[b] | candidate_position[e];
          merged_column[b] = merged_column[b] | candidate_column[e];
        end
      end
    end
  end

  // Accumulate the codeword

  logic merge_gclk;

  stc_clock_gate u_merge_gate (
    .clk     (clk),
    .en      (search_valid),
    .scan_en (scan_en),
    .gclk    (merge_gclk)
  );

  always_ff @(posedge merge_gclk) begin
    lrp_magnitude <= merged_magnitude;
    lrp_position <= merged_position;
    lrp_column <= merged_column;
    syndrome <= restart ? search_syndrome : syndrome ^ search_syndrome;
    parity <= restart ? search_parity : parity ^ search_parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= search_valid && search_quarter == 2'd3;
  end

endmodule
