--- a/tests/unit/stc_decoder_tb.sv
+++ b/tests/unit/stc_decoder_tb.sv
@@ -22,6 +22,8 @@
   logic [2:0]   out_flips_row_a;
   logic [2:0]   out_flips_col_b;
   logic [2:0]   out_flips_row_b;
+  logic         skip_writeback_a;
+  logic         skip_writeback_b;
 
   stc_decoder #(.LIST_SIZE(LIST_SIZE)) dut (
     .clk             (clk),
@@ -38,7 +40,9 @@
     .out_flips_col_a (out_flips_col_a),
     .out_flips_row_a (out_flips_row_a),
     .out_flips_col_b (out_flips_col_b),
-    .out_flips_row_b (out_flips_row_b)
+    .out_flips_row_b (out_flips_row_b),
+    .skip_writeback_a(skip_writeback_a),
+    .skip_writeback_b(skip_writeback_b)
   );
 
   initial begin
@@ -62,6 +66,9 @@
   int           failed_pairs;
   bit           pair_failed;
   int           last_cycle;
+  int           skip_errors;
+  int           skipped_codewords;
+  int           written_codewords;
 
   // Read the case file
   initial begin
@@ -164,6 +171,46 @@
     checked_pairs = 0;
     failed_pairs = 0;
     last_cycle = -1;
+    skip_errors = 0;
+    skipped_codewords = 0;
+    written_codewords = 0;
+  end
+
+  // Return whether the ECO revision skips a codeword's writeback: zero
+  // syndrome, even parity and every magnitude 5 or more
+  function automatic bit skipped(int word);
+    logic [6:0] syndrome = '0;
+    logic       parity = 1'b0;
+    int         smallest = 7;
+    for (int i = 0; i < 128; i++) begin
+      if (case_input[word][4*i+3]) begin
+        syndrome ^= stc_dec_pkg::column(i);
+        parity = ~parity;
+      end
+      if (int'(case_input[word][4*i +: 3]) < smallest)
+        smallest = int'(case_input[word][4*i +: 3]);
+    end
+    return syndrome == '0 && !parity && smallest >= 5;
+  endfunction
+
+  // Check the skip flags in the cycle ahead of each output quarter, where
+  // the partition's write enable registers take them
+  always @(posedge clk) begin
+    if (rst_n && expect_pair.exists(cycle + 1)) begin
+      automatic int pair = expect_pair[cycle + 1];
+      automatic int a = 2 * pair;
+      automatic int b = second_of(pair);
+      if (skip_writeback_a !== skipped(a) || skip_writeback_b !== skipped(b)) begin
+        skip_errors++;
+        if (skip_errors <= 20)
+          $display("decoder_tb: pair %0d quarter %0d: skip flags a %b b %b, expected %b %b", pair,
+                   expect_quarter[cycle + 1], skip_writeback_a, skip_writeback_b, skipped(a), skipped(b));
+      end
+      if (expect_quarter[cycle + 1] == 0) begin
+        skipped_codewords += int'(skipped(a)) + int'(skipped(b));
+        written_codewords += int'(!skipped(a)) + int'(!skipped(b));
+      end
+    end
   end
 
   // Compare the outputs in the cycle they are due
@@ -210,12 +257,17 @@
       end
       if (last_cycle >= 0 && cycle == last_cycle) begin
         $display("decoder_tb: %0d passed, %0d failed", checked_pairs - failed_pairs, failed_pairs);
-        if (errors == 0 && checked_pairs == pairs) begin
+        $display("decoder_tb: skip flags of %0d codewords checked, %0d skipped, %0d mismatches",
+                 skipped_codewords + written_codewords, skipped_codewords, skip_errors);
+        if (skipped_codewords == 0 || written_codewords == 0)
+          $display("decoder_tb: the cases do not reach both skip flag values");
+        if (errors == 0 && skip_errors == 0 && skipped_codewords > 0 && written_codewords > 0
+            && checked_pairs == pairs) begin
           $display("PASS");
           $finish;
         end else begin
           $display("FAIL");
-          $fatal(1, "%0d mismatches", errors);
+          $fatal(1, "%0d mismatches", errors + skip_errors);
         end
       end
     end
--- a/tests/unit/stc_partition_port_tb.sv
+++ b/tests/unit/stc_partition_port_tb.sv
@@ -144,6 +144,8 @@
   bit          answer_enable [HORIZON];
   bit          expect_stat [HORIZON];
   bit          stat_unwritten [HORIZON];
+  logic [1:0]  answer_skip [HORIZON];
+  bit          report_skip [HORIZON];
   bit          expect_drain [HORIZON];
   int          drain_beat [HORIZON];
 
@@ -163,6 +165,15 @@
   int          checked_drains = 0;
   int          resets = 0;
   int          phases_started = 0;
+  int          skipped_answers = 0;
+  int          skipped_reports = 0;
+
+  // Skip test of the pair at the decoder input, codeword A and B
+  int          input_quarter = 0;
+  logic [6:0]  input_syndrome [2];
+  bit          input_parity [2];
+  int          input_smallest [2];
+  logic [1:0]  input_skip;
 
   initial begin
     for (int index = 0; index < HORIZON; index++) begin
@@ -171,6 +182,8 @@
       answer_enable[index] = 1'b0;
       expect_stat[index] = 1'b0;
       stat_unwritten[index] = 1'b0;
+      answer_skip[index] = '0;
+      report_skip[index] = 1'b0;
       expect_drain[index] = 1'b0;
       drain_beat[index] = 0;
     end
@@ -210,14 +223,16 @@
         if (ring_wb_valid !== expect_answer[now])
           fail($sformatf("ring_prev_wb_valid is %b, expected %b %0d cycles after the read quarter",
                          ring_wb_valid, expect_answer[now], ANSWER_DELAY));
-        else if (ring_wb_valid && ring_wb_en !== {2{answer_enable[now]}})
-          fail($sformatf("ring_prev_wb_en is %b with slot 7 %0s", ring_wb_en,
-                         answer_enable[now] ? "enabled" : "not enabled"));
+        else if (ring_wb_valid && ring_wb_en !== ({2{answer_enable[now]}} & ~answer_skip[now]))
+          fail($sformatf("ring_prev_wb_en is %b with slot 7 %0s and skip flags %b", ring_wb_en,
+                         answer_enable[now] ? "enabled" : "not enabled", answer_skip[now]));
 
         if (stat_valid !== expect_stat[now])
           fail($sformatf("stat_valid is %b, expected %b", stat_valid, expect_stat[now]));
         else if (stat_valid && stat_unwritten[now] && stat_flips !== 3'd0)
           fail($sformatf("stat_flips is %0d for a pair with no half written back", stat_flips));
+        else if (stat_valid && report_skip[now] && stat_flips !== 3'd0)
+          fail($sformatf("stat_flips is %0d for a skipped codeword", stat_flips));
 
         if (drain_valid !== expect_drain[now])
           fail($sformatf("drain_valid is %b, expected %b", drain_valid, expect_drain[now]));
@@ -229,6 +244,8 @@
       reads += int'(ring_rd_valid === 1'b1);
       answers += int'(ring_wb_valid === 1'b1);
       reports += int'(stat_valid === 1'b1);
+      skipped_answers += int'(ring_wb_valid === 1'b1 && answer_skip[now] != 2'b00);
+      skipped_reports += int'(stat_valid === 1'b1 && report_skip[now]);
       drain_beats += int'(drain_valid === 1'b1);
     end
 
@@ -238,12 +255,16 @@
         expect_read[index] = 1'b0;
         expect_answer[index] = 1'b0;
         expect_stat[index] = 1'b0;
+        answer_skip[index] = '0;
+        report_skip[index] = 1'b0;
         expect_drain[index] = 1'b0;
       end
     end
     expect_read[now] = 1'b0;
     expect_answer[now] = 1'b0;
     expect_stat[now] = 1'b0;
+    answer_skip[now] = '0;
+    report_skip[now] = 1'b0;
     expect_drain[now] = 1'b0;
 
     // Schedule a phase from its start pulse
@@ -280,6 +301,38 @@
       end
     end
 
+    // Test each pair at the decoder input for the skipped writeback: zero
+    // syndrome, even parity and every magnitude 5 or more. Its ring enables
+    // and its flips are then expected clear.
+    if (dut.u_decoder.in_valid === 1'b1) begin
+      input_quarter = dut.u_decoder.in_first ? 0 : input_quarter + 1;
+      for (int c = 0; c < 2; c++) begin
+        if (input_quarter == 0) begin
+          input_syndrome[c] = '0;
+          input_parity[c] = 1'b0;
+          input_smallest[c] = 7;
+        end
+        for (int n = 0; n < 32; n++) begin
+          automatic int         position = n < 16 ? 16 * input_quarter + n : 48 + 16 * input_quarter + n;
+          automatic logic [3:0] value = n < 16 ? dut.u_decoder.in_col[64 * c + 4 * n +: 4]
+                                               : dut.u_decoder.in_row[64 * c + 4 * (n - 16) +: 4];
+          if (value[3]) begin
+            input_syndrome[c] = input_syndrome[c] ^ stc_dec_pkg::column(position);
+            input_parity[c] = ~input_parity[c];
+          end
+          if (int'(value[2:0]) < input_smallest[c])
+            input_smallest[c] = int'(value[2:0]);
+        end
+        input_skip[c] = input_syndrome[c] == '0 && !input_parity[c] && input_smallest[c] >= 5;
+      end
+      if (input_quarter == 3) begin
+        for (int quarter = 0; quarter < 4; quarter++)
+          answer_skip[(cycle - 3 + DECODE_LATENCY + quarter) % HORIZON] = input_skip;
+        report_skip[(cycle + DECODE_LATENCY + 1) % HORIZON] = input_skip[0];
+        report_skip[(cycle + DECODE_LATENCY + 2) % HORIZON] = input_skip[1];
+      end
+    end
+
     resets += int'(reset_history == 2'b10);
     reset_history = {reset_history[0], rst_n};
     cycle = cycle + 1;
@@ -527,7 +580,10 @@
              load_phases, decode_phases, resets);
     $display("stc_partition_port_tb: %0d ring reads, %0d answers, %0d reports, %0d drains (%0d beats, %0d checked)",
              reads, answers, reports, drains, drain_beats, checked_drains);
-    if (reads == 0 || answers == 0 || reports == 0 || checked_drains == 0 || resets < 2)
+    $display("stc_partition_port_tb: %0d answers and %0d reports of skipped codewords", skipped_answers,
+             skipped_reports);
+    if (reads == 0 || answers == 0 || reports == 0 || checked_drains == 0 || resets < 2
+        || skipped_answers == 0 || skipped_reports == 0)
       fail("the test did not reach every check");
     $display("BENCH PASS");
     $finish;
--- a/tests/unit/stc_partition_tb.sv
+++ b/tests/unit/stc_partition_tb.sv
@@ -109,6 +109,11 @@
   int         expected_writes [SLOTS];
   int         ring_reads [PARTITIONS];
   int         ring_writebacks [PARTITIONS];
+  logic [1:0] skip_flags [PARTITIONS][PAIRS];
+  int         missing_writes [SLOTS][SIZE][SIZE];
+  int         ring_quarter [PARTITIONS];
+  int         skipped_codewords = 0;
+  int         written_codewords = 0;
   int         expected_ring_reads [PARTITIONS];
   int         expected_ring_writebacks [PARTITIONS];
   logic [3:0] phase_block [SIZE][SIZE];
@@ -373,6 +378,35 @@
         end
       end
     end
+    if (quarter == 3) begin
+      for (int codeword = 0; codeword < 2; codeword++) begin
+        skip_flags[partition][pair][codeword] = skipped(partition, 2 * pair + codeword);
+        skipped_codewords += int'(skip_flags[partition][pair][codeword]);
+        written_codewords += int'(!skip_flags[partition][pair][codeword]);
+      end
+    end
+  endfunction
+
+  // Return whether the ECO revision skips the writeback of a codeword as the
+  // model holds it: zero syndrome, even parity and every magnitude 5 or more
+  function automatic bit skipped(input int partition, input int row);
+    logic [6:0] syndrome = '0;
+    bit         parity = 1'b0;
+    int         smallest = 7;
+    logic [3:0] value;
+    for (int position = 0; position < 128; position++) begin
+      if (position < 64)
+        value = block_model[column_slot(partition)][position][row];
+      else
+        value = block_model[row_slot(partition)][row][position - 64];
+      if (value[3]) begin
+        syndrome ^= position_column(position);
+        parity = ~parity;
+      end
+      if (int'(value[2:0]) < smallest)
+        smallest = int'(value[2:0]);
+    end
+    return syndrome == '0 && !parity && smallest >= 5;
   endfunction
 
   // Apply the decoder output to the expected slots and queue the flip report
@@ -401,20 +435,27 @@
     end
     column_written = phase_slot_wen[column_slot(partition)];
     row_written = phase_slot_wen[row_slot(partition)];
+    // Keep a skipped codeword as it was and count the writes it leaves out
     for (int codeword = 0; codeword < 2; codeword++) begin
       for (int value = 0; value < 16; value++) begin
-        if (column_written) begin
+        if (column_written && skip_flags[partition][pair][codeword]) begin
+          missing_writes[column_slot(partition)][16 * quarter + value][2 * pair + codeword]++;
+        end else if (column_written) begin
           next_model[column_slot(partition)][16 * quarter + value][2 * pair + codeword] = columns[64 * codeword + 4 * value +: 4];
         end
-        if (row_written) begin
+        if (row_written && skip_flags[partition][pair][codeword]) begin
+          missing_writes[row_slot(partition)][2 * pair + codeword][16 * quarter + value]++;
+        end else if (row_written) begin
           next_model[row_slot(partition)][2 * pair + codeword][16 * quarter + value] = rows[64 * codeword + 4 * value +: 4];
         end
       end
     end
     if (quarter == 3) begin
       decoded_pairs++;
-      expected_stats[partition].push_back(int'(3'((column_written ? flips_column_a : 3'd0) + (row_written ? flips_row_a : 3'd0))));
-      expected_stats[partition].push_back(int'(3'((column_written ? flips_column_b : 3'd0) + (row_written ? flips_row_b : 3'd0))));
+      expected_stats[partition].push_back(skip_flags[partition][pair][0] ? 0 :
+          int'(3'((column_written ? flips_column_a : 3'd0) + (row_written ? flips_row_a : 3'd0))));
+      expected_stats[partition].push_back(skip_flags[partition][pair][1] ? 0 :
+          int'(3'((column_written ? flips_column_b : 3'd0) + (row_written ? flips_row_b : 3'd0))));
     end
   endfunction
 
@@ -443,6 +484,7 @@
   function automatic void watch_ring(input int partition, input logic read_valid, input logic writeback_valid,
                                      input logic [1:0] writeback_enable);
     logic enable;
+    int   pair;
     if (read_valid) begin
       ring_reads[partition]++;
     end
@@ -451,9 +493,16 @@
     end
     ring_writebacks[partition]++;
     enable = phase_slot_wen[(2 * partition + SLOTS - 1) % SLOTS];
-    if (!phase_x || writeback_enable !== {2{enable}}) begin
-      fail($sformatf("P%0d ring writeback in phase %s with enables %b, slot %0d write enable %b", partition,
-                     phase_x ? "X" : "L", writeback_enable, (2 * partition + SLOTS - 1) % SLOTS, enable));
+    pair = ring_quarter[partition] / 4;
+    ring_quarter[partition]++;
+    if (pair >= PAIRS) begin
+      fail($sformatf("P%0d ring writeback quarter %0d is past the last pair", partition, ring_quarter[partition]));
+      return;
+    end
+    if (!phase_x || writeback_enable !== ({2{enable}} & ~skip_flags[partition][pair])) begin
+      fail($sformatf("P%0d ring writeback of pair %0d in phase %s with enables %b, slot %0d write enable %b, skip flags %b",
+                     partition, pair, phase_x ? "X" : "L", writeback_enable, (2 * partition + SLOTS - 1) % SLOTS,
+                     enable, skip_flags[partition][pair]));
     end
   endfunction
 
@@ -534,6 +583,7 @@
       end
       input_pair[partition] = -1;
       output_pair[partition] = -1;
+      ring_quarter[partition] = 0;
     end
     for (int slot = 0; slot < SLOTS; slot++) begin
       for (int row = 0; row < SIZE; row++) begin
@@ -577,15 +627,17 @@
     for (int slot = 0; slot < SLOTS; slot++) begin
       for (int row = 0; row < SIZE; row++) begin
         for (int column = 0; column < SIZE; column++) begin
-          if (write_count[slot][row][column] != expected_writes[slot]) begin
+          if (write_count[slot][row][column] != expected_writes[slot] - missing_writes[slot][row][column]) begin
             fail($sformatf("slot %0d row %0d column %0d written %0d times, expected %0d",
-                           slot, row, column, write_count[slot][row][column], expected_writes[slot]));
+                           slot, row, column, write_count[slot][row][column],
+                           expected_writes[slot] - missing_writes[slot][row][column]));
           end
           if (stored_value(slot, row, column) !== next_model[slot][row][column]) begin
             fail($sformatf("slot %0d row %0d column %0d holds %h, expected %h",
                            slot, row, column, stored_value(slot, row, column), next_model[slot][row][column]));
           end
           write_count[slot][row][column] = 0;
+          missing_writes[slot][row][column] = 0;
         end
       end
       expected_writes[slot] = 0;
@@ -853,6 +905,10 @@
              ring_writebacks[0], ring_writebacks[1], ring_writebacks[2], ring_writebacks[3]);
     $display("phases %0d, pairs decoded %0d, flip reports %0d (%0d flips), bank reads %0d, bank writes %0d, read-write collisions %0d",
              phases, decoded_pairs, stat_reports, total_flips, total_reads, total_writes, collisions);
+    $display("codewords skipped %0d, written %0d", skipped_codewords, written_codewords);
+    if (skipped_codewords == 0 || written_codewords == 0) begin
+      fail("the run does not reach both skip flag values");
+    end
     if (errors != 0) begin
       $display("FAIL: %0d errors", errors);
       $fatal(1, "partition unit test failed");
