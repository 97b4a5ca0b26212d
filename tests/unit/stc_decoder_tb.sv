// Decoder unit testbench
`timescale 1ns/1ps

module stc_decoder_tb #(
  parameter int LIST_SIZE = 8
);

  localparam int LATENCY = stc_pkg::DECODE_LATENCY;
  localparam int MAX_CODEWORDS = 8192;

  logic         clk;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [127:0] in_col = '0;
  logic [127:0] in_row = '0;
  logic         out_valid;
  logic         out_first;
  logic [127:0] out_col;
  logic [127:0] out_row;
  logic [2:0]   out_flips_col_a;
  logic [2:0]   out_flips_row_a;
  logic [2:0]   out_flips_col_b;
  logic [2:0]   out_flips_row_b;

  stc_decoder #(.LIST_SIZE(LIST_SIZE)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_col          (in_col),
    .in_row          (in_row),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_col         (out_col),
    .out_row         (out_row),
    .out_flips_col_a (out_flips_col_a),
    .out_flips_row_a (out_flips_row_a),
    .out_flips_col_b (out_flips_col_b),
    .out_flips_row_b (out_flips_row_b)
  );

  initial begin
    clk = 1'b0;
    forever #0.4445 clk = ~clk;
  end

  // Codeword table
  logic [511:0] case_input [MAX_CODEWORDS];
  logic [511:0] case_output [MAX_CODEWORDS];
  logic [7:0]   case_flips [MAX_CODEWORDS];
  int           codewords;
  int           pairs;

  // Pair and quarter due at the output in each busy cycle
  int           expect_pair [int];
  int           expect_quarter [int];
  int           cycle;
  int           errors;
  int           checked_pairs;
  int           failed_pairs;
  bit           pair_failed;
  int           last_cycle;

  // Read the case file
  initial begin
    string path;
    string line;
    int    file;
    int    fields;
    int    line_number;
    logic [511:0] values_in;
    logic [511:0] values_out;
    logic [7:0]   flips;
    if (!$value$plusargs("cases=%s", path))
      path = $sformatf("tests/cases/decoder_cw_L%0d.hex", LIST_SIZE);
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("decoder_tb: cannot open %s", path);
      $display("FAIL");
      $fatal(1, "no cases");
    end
    codewords = 0;
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      fields = $sscanf(line, "%h %h %h", values_in, values_out, flips);
      if (fields != 3 || codewords == MAX_CODEWORDS) begin
        $display("decoder_tb: cannot use line %0d of %s", line_number, path);
        $display("FAIL");
        $fatal(1, "bad case file");
      end
      case_input[codewords] = values_in;
      case_output[codewords] = values_out;
      case_flips[codewords] = flips;
      codewords++;
    end
    $fclose(file);
    if (codewords < 2) begin
      $display("decoder_tb: %s holds %0d codewords", path, codewords);
      $display("FAIL");
      $fatal(1, "too few cases");
    end
    pairs = (codewords + 1) / 2;
    $display("decoder_tb: LIST_SIZE %0d, %0d codewords from %s", LIST_SIZE, codewords, path);
  end

  // Codeword B of a pair, wrapping to the first line for an odd count
  function automatic int second_of(int pair);
    return 2 * pair + 1 < codewords ? 2 * pair + 1 : 0;
  endfunction

  function automatic logic [63:0] quarter_of(logic [511:0] values, int first_position);
    return values[4*first_position +: 64];
  endfunction

  // Drive pairs in phases of up to 32, back to back, with gaps between phases
  initial begin
    int pair;
    int gap;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    pair = 0;
    while (pair < pairs) begin
      int phase_pairs;
      phase_pairs = 1 + ($urandom % 32);
      if (pair == 0)
        phase_pairs = 32;
      for (int i = 0; i < phase_pairs && pair < pairs; i++) begin
        for (int k = 0; k < 4; k++) begin
          in_valid = 1'b1;
          in_first = k == 0;
          in_col = {quarter_of(case_input[second_of(pair)], 16 * k),
                     quarter_of(case_input[2 * pair], 16 * k)};
          in_row = {quarter_of(case_input[second_of(pair)], 64 + 16 * k),
                     quarter_of(case_input[2 * pair], 64 + 16 * k)};
          expect_pair[cycle + LATENCY] = pair;
          expect_quarter[cycle + LATENCY] = k;
          @(negedge clk);
        end
        pair++;
      end
      in_valid = 1'b0;
      in_first = 1'b0;
      in_col = 'x;
      in_row = 'x;
      gap = ($urandom % 3 == 0) ? 0 : 1 + ($urandom % 24);
      repeat (gap) @(negedge clk);
      $display("decoder_tb: %0d of %0d pairs sent", pair, pairs);
    end
    last_cycle = cycle + LATENCY + 4;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    cycle = 0;
    errors = 0;
    checked_pairs = 0;
    failed_pairs = 0;
    last_cycle = -1;
  end

  // Compare the outputs in the cycle they are due
  always @(posedge clk) begin
    if (rst_n) begin
      if (expect_pair.exists(cycle)) begin
        automatic int pair = expect_pair[cycle];
        automatic int k = expect_quarter[cycle];
        automatic int a = 2 * pair;
        automatic int b = second_of(pair);
        automatic logic [127:0] want_col = {quarter_of(case_output[b], 16 * k),
                                            quarter_of(case_output[a], 16 * k)};
        automatic logic [127:0] want_row = {quarter_of(case_output[b], 64 + 16 * k),
                                            quarter_of(case_output[a], 64 + 16 * k)};
        if (k == 0)
          pair_failed = 1'b0;
        if (out_valid !== 1'b1 || out_first !== (k == 0)) begin
          report(pair, $sformatf("quarter %0d: out_valid %b out_first %b", k, out_valid, out_first));
        end else begin
          for (int n = 0; n < 32; n++) begin
            automatic int c = n / 16;
            automatic int word = c == 0 ? a : b;
            if (out_col[4*n +: 4] !== want_col[4*n +: 4])
              report(pair, $sformatf("codeword %0d position %0d: %h, expected %h", word,
                                     16 * k + n % 16, out_col[4*n +: 4], want_col[4*n +: 4]));
            if (out_row[4*n +: 4] !== want_row[4*n +: 4])
              report(pair, $sformatf("codeword %0d position %0d: %h, expected %h", word,
                                     64 + 16 * k + n % 16, out_row[4*n +: 4], want_row[4*n +: 4]));
          end
        end
        if (k == 3) begin
          check_flips(pair, a, 0, out_flips_col_a);
          check_flips(pair, a, 64, out_flips_row_a);
          check_flips(pair, b, 0, out_flips_col_b);
          check_flips(pair, b, 64, out_flips_row_b);
          checked_pairs++;
          if (pair_failed)
            failed_pairs++;
        end
      end else if (out_valid !== 1'b0) begin
        errors++;
        if (errors <= 20)
          $display("decoder_tb: cycle %0d: out_valid %b where no output is due", cycle, out_valid);
      end
      if (last_cycle >= 0 && cycle == last_cycle) begin
        $display("decoder_tb: %0d passed, %0d failed", checked_pairs - failed_pairs, failed_pairs);
        if (errors == 0 && checked_pairs == pairs) begin
          $display("PASS");
          $finish;
        end else begin
          $display("FAIL");
          $fatal(1, "%0d mismatches", errors);
        end
      end
    end
  end

  // Count the sign changes of a half, which must add up to the flips of the case file
  function automatic int sign_changes(int word, int first_position);
    int count = 0;
    for (int i = first_position; i < first_position + 64; i++)
      count += int'(case_input[word][4*i+3] != case_output[word][4*i+3]);
    return count;
  endfunction

  task automatic check_flips(int pair, int word, int first_position, logic [2:0] flips);
    automatic int expected = sign_changes(word, first_position);
    if (first_position == 0 && expected + sign_changes(word, 64) != int'(case_flips[word]))
      report(pair, $sformatf("codeword %0d: case file gives %0d flips for %0d sign changes", word,
                             case_flips[word], expected + sign_changes(word, 64)));
    if (int'(flips) != expected)
      report(pair, $sformatf("codeword %0d: %0d flips in the half from position %0d, expected %0d",
                             word, flips, first_position, expected));
  endtask

  task automatic report(int pair, string message);
    errors++;
    pair_failed = 1'b1;
    if (errors <= 20)
      $display("decoder_tb: pair %0d, %s", pair, message);
  endtask

  initial begin
    #5000000;
    $display("decoder_tb: timeout");
    $display("FAIL");
    $fatal(1, "timeout");
  end

endmodule
