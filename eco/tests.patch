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
@@ -28,6 +28,11 @@
   localparam int RESET_DELAY = 2;
 
   localparam logic [63:0] CONSTANT_TILE = {16{4'b0111}};
+  localparam int SIZE = 64;
+
+  // The ECO revision writes back no codeword whose smallest magnitude is at
+  // least this, with zero syndrome and even parity
+  localparam int SKIP_MAGNITUDE = 5;
 
   // Clock
 
@@ -141,12 +146,21 @@
 
   bit          expect_read [HORIZON];
   bit          expect_answer [HORIZON];
-  bit          answer_enable [HORIZON];
   bit          expect_stat [HORIZON];
   bit          stat_unwritten [HORIZON];
   bit          expect_drain [HORIZON];
   int          drain_beat [HORIZON];
 
+  // Own decode: the read position seen on the ring read data, the position
+  // of each output beat, and the skip flags predicted for the pair
+  int          input_position [HORIZON];
+  int          beat_position [HORIZON];
+  bit          beat_enable [HORIZON];
+  logic [1:0]  beat_skip [HORIZON];
+  logic [1:0]  beat_predicted [HORIZON];
+  bit          report_skip [HORIZON];
+  bit          report_predicted [HORIZON];
+
   // Drain words that the running drain must return, set by the driver
   logic [63:0] drain_words [DRAIN_BEATS];
   bit          drain_known = 1'b0;
@@ -168,14 +182,187 @@
     for (int index = 0; index < HORIZON; index++) begin
       expect_read[index] = 1'b0;
       expect_answer[index] = 1'b0;
-      answer_enable[index] = 1'b0;
       expect_stat[index] = 1'b0;
       stat_unwritten[index] = 1'b0;
       expect_drain[index] = 1'b0;
       drain_beat[index] = 0;
+      input_position[index] = -1;
+      beat_position[index] = -1;
+      beat_enable[index] = 1'b0;
+      beat_skip[index] = '0;
+      beat_predicted[index] = '0;
+      report_skip[index] = 1'b0;
+      report_predicted[index] = 1'b0;
+    end
+  end
+
+  // Values of the own slots, A and B, as far as the ports show them. A load
+  // sets them, every column read and column writeback shows them, a row
+  // writeback hides them and a reset hides all.
+
+  logic [3:0]  slot_values [2][SIZE][SIZE];
+  bit          value_known [2][SIZE][SIZE];
+  logic [6:0]  check_columns [2 * SIZE];
+  int          compared_values = 0;
+
+  // Settings of the own decode phase
+  bit          decode_x = 1'b0;
+  bit          decode_row_wen = 1'b0;
+  bit          decode_column_wen = 1'b0;
+
+  // Skip test of the codewords of the pair at the decoder input, A and B
+  logic [6:0]  input_syndrome [2];
+  bit          input_parity [2];
+  int          input_smallest [2];
+  bit          input_complete [2];
+  int          skipped_codewords = 0;
+  int          written_codewords = 0;
+  int          unpredicted_codewords = 0;
+  int          skipped_reports = 0;
+
+  // Return the parity-check column of a codeword position. The bench keeps
+  // its own copy of the table, because a netlist run has no stc_dec_pkg.
+  function automatic logic [6:0] check_column(input int position);
+    int count;
+    if (position == 2 * SIZE - 1)
+      return 7'd0;
+    if (position >= 2 * SIZE - 8)
+      return 7'(1 << (position - (2 * SIZE - 8)));
+    count = 0;
+    for (int value = 3; value < 2 * SIZE; value++) begin
+      if ((value & (value - 1)) != 0) begin
+        if (count == position)
+          return 7'(value);
+        count++;
+      end
     end
+    return 7'd0;
+  endfunction
+
+  initial begin
+    for (int position = 0; position < 2 * SIZE; position++)
+      check_columns[position] = check_column(position);
+    forget_slot(0);
+    forget_slot(1);
   end
 
+  // Mark every value of a slot unknown
+  function automatic void forget_slot(input int slot);
+    for (int index = 0; index < SIZE * SIZE; index++)
+      value_known[slot][index / SIZE][index % SIZE] = 1'b0;
+  endfunction
+
+  // Add one value of codeword A or B to its skip test
+  function automatic void add_value(input int codeword, input int position, input logic [3:0] value);
+    if (value[3]) begin
+      input_syndrome[codeword] ^= check_columns[position];
+      input_parity[codeword] = ~input_parity[codeword];
+    end
+    if (int'(value[2:0]) < input_smallest[codeword])
+      input_smallest[codeword] = int'(value[2:0]);
+  endfunction
+
+  // Take a quarter at the decoder input. The column half is the ring read
+  // data of this cycle, which the receive register passes on unchanged in
+  // both phases of the looped ring, and the row half is the row slot as the
+  // phase started. A codeword is predicted once a value below
+  // SKIP_MAGNITUDE is known or all of its values are.
+  task automatic take_quarter(input int position);
+    int         pair;
+    int         quarter;
+    int         row_slot;
+    int         column_slot;
+    int         line;
+    int         at;
+    int         index;
+    logic [3:0] value;
+    bit         predicted;
+    bit         skip;
+
+    pair = position / 4;
+    quarter = position % 4;
+    row_slot = decode_x ? 0 : 1;
+    column_slot = 1 - row_slot;
+    for (int codeword = 0; codeword < 2; codeword++) begin
+      line = 2 * pair + codeword;
+      if (quarter == 0) begin
+        input_syndrome[codeword] = '0;
+        input_parity[codeword] = 1'b0;
+        input_smallest[codeword] = 7;
+        input_complete[codeword] = 1'b1;
+      end
+
+      // Compare the column half with the known values, then learn it
+      for (int n = 0; n < 16; n++) begin
+        index = 16 * quarter + n;
+        value = ring_rd_data[64 * codeword + 4 * n +: 4];
+        if (value_known[column_slot][index][line]) begin
+          compared_values++;
+          if (value !== slot_values[column_slot][index][line])
+            fail($sformatf("slot %s row %0d column %0d reads %h, expected %h", decode_x ? "B" : "A", index,
+                           line, value, slot_values[column_slot][index][line]));
+        end
+        slot_values[column_slot][index][line] = value;
+        value_known[column_slot][index][line] = 1'b1;
+        add_value(codeword, index, value);
+        if (value_known[row_slot][line][index])
+          add_value(codeword, SIZE + index, slot_values[row_slot][line][index]);
+        else
+          input_complete[codeword] = 1'b0;
+      end
+
+      if (quarter == 3) begin
+        predicted = input_smallest[codeword] < SKIP_MAGNITUDE || input_complete[codeword];
+        skip = input_smallest[codeword] >= SKIP_MAGNITUDE && input_syndrome[codeword] == '0
+               && !input_parity[codeword];
+        for (int beat = 0; beat < 4; beat++) begin
+          at = (cycle - 3 + ANSWER_DELAY + beat) % HORIZON;
+          beat_skip[at][codeword] = skip;
+          beat_predicted[at][codeword] = predicted;
+        end
+        at = (cycle + ANSWER_DELAY + 1 + codeword) % HORIZON;
+        report_skip[at] = skip;
+        report_predicted[at] = predicted;
+        unpredicted_codewords += int'(!predicted);
+        skipped_codewords += int'(predicted && skip && decode_column_wen);
+        written_codewords += int'(predicted && !skip && decode_column_wen);
+
+        // Keep the row half only where the codeword is not written back
+        if (decode_row_wen && !(predicted && skip))
+          for (int column = 0; column < SIZE; column++)
+            value_known[row_slot][line][column] = 1'b0;
+      end
+    end
+  endtask
+
+  // Check the column enables of an output beat against the skip flags and
+  // learn the written column half
+  task automatic take_beat(input int at);
+    int         position;
+    logic [1:0] expected;
+    logic [1:0] checked;
+    int         column_slot;
+
+    position = beat_position[at];
+    expected = {2{beat_enable[at]}} & ~beat_skip[at];
+    checked = beat_predicted[at] | {2{!beat_enable[at]}};
+    if ($isunknown(ring_wb_en) || ((ring_wb_en ^ expected) & checked) != 2'b00)
+      fail($sformatf("ring_prev_wb_en is %b for pair %0d quarter %0d, expected %b (column half %0s, skip %b, predicted %b)",
+                     ring_wb_en, position / 4, position % 4, expected, beat_enable[at] ? "enabled" : "not enabled",
+                     beat_skip[at], beat_predicted[at]));
+
+    column_slot = decode_x ? 1 : 0;
+    for (int codeword = 0; codeword < 2; codeword++) begin
+      if (ring_wb_en[codeword]) begin
+        for (int n = 0; n < 16; n++) begin
+          slot_values[column_slot][16 * (position % 4) + n][2 * (position / 4) + codeword]
+              = ring_wb_data[64 * codeword + 4 * n +: 4];
+          value_known[column_slot][16 * (position % 4) + n][2 * (position / 4) + codeword] = 1'b1;
+        end
+      end
+    end
+  endtask
+
   // Check the ports in every cycle
   always @(posedge clk) begin : check
     int  now;
@@ -210,14 +397,22 @@
         if (ring_wb_valid !== expect_answer[now])
           fail($sformatf("ring_prev_wb_valid is %b, expected %b %0d cycles after the read quarter",
                          ring_wb_valid, expect_answer[now], ANSWER_DELAY));
-        else if (ring_wb_valid && ring_wb_en !== {2{answer_enable[now]}})
-          fail($sformatf("ring_prev_wb_en is %b with slot 7 %0s", ring_wb_en,
-                         answer_enable[now] ? "enabled" : "not enabled"));
+
+        // Check ring_prev_wb_en in every output beat. In phase L it carries
+        // the column enables of the own slot A while ring_prev_wb_valid is low.
+        if (input_position[now] >= 0)
+          take_quarter(input_position[now]);
+        if (beat_position[now] >= 0)
+          take_beat(now);
+        else if (ring_wb_en !== 2'b00)
+          fail($sformatf("ring_prev_wb_en is %b outside the decoder's output beats", ring_wb_en));
 
         if (stat_valid !== expect_stat[now])
           fail($sformatf("stat_valid is %b, expected %b", stat_valid, expect_stat[now]));
         else if (stat_valid && stat_unwritten[now] && stat_flips !== 3'd0)
           fail($sformatf("stat_flips is %0d for a pair with no half written back", stat_flips));
+        else if (stat_valid && report_predicted[now] && report_skip[now] && stat_flips !== 3'd0)
+          fail($sformatf("stat_flips is %0d for a skipped codeword", stat_flips));
 
         if (drain_valid !== expect_drain[now])
           fail($sformatf("drain_valid is %b, expected %b", drain_valid, expect_drain[now]));
@@ -229,6 +424,7 @@
       reads += int'(ring_rd_valid === 1'b1);
       answers += int'(ring_wb_valid === 1'b1);
       reports += int'(stat_valid === 1'b1);
+      skipped_reports += int'(stat_valid === 1'b1 && report_predicted[now] && report_skip[now]);
       drain_beats += int'(drain_valid === 1'b1);
     end
 
@@ -239,12 +435,22 @@
         expect_answer[index] = 1'b0;
         expect_stat[index] = 1'b0;
         expect_drain[index] = 1'b0;
+        input_position[index] = -1;
+        beat_position[index] = -1;
+        beat_predicted[index] = '0;
+        report_predicted[index] = 1'b0;
       end
+      forget_slot(0);
+      forget_slot(1);
     end
     expect_read[now] = 1'b0;
     expect_answer[now] = 1'b0;
     expect_stat[now] = 1'b0;
     expect_drain[now] = 1'b0;
+    input_position[now] = -1;
+    beat_position[now] = -1;
+    beat_predicted[now] = '0;
+    report_predicted[now] = 1'b0;
 
     // Schedule a phase from its start pulse
     if (ctrl_phase_start && reset_history[0]) begin
@@ -256,9 +462,17 @@
         expect_read[at] = ctrl_phase_x && ctrl_pair_en[1];
         at = (cycle + SEND_DELAY + ANSWER_DELAY + position) % HORIZON;
         expect_answer[at] = ctrl_phase_x && ctrl_pair_en[0];
-        answer_enable[at] = ctrl_slot_wen[7];
       end
       if (ctrl_pair_en[0]) begin
+        decode_x = ctrl_phase_x;
+        decode_row_wen = row_wen;
+        decode_column_wen = column_wen;
+        for (int position = 0; position < READ_CYCLES; position++) begin
+          input_position[(cycle + SEND_DELAY + position) % HORIZON] = position;
+          at = (cycle + SEND_DELAY + ANSWER_DELAY + position) % HORIZON;
+          beat_position[at] = position;
+          beat_enable[at] = column_wen;
+        end
         for (int pair = 0; pair < PAIRS; pair++) begin
           for (int codeword = 0; codeword < 2; codeword++) begin
             at = (cycle + REPORT_DELAY + 4 * pair + codeword) % HORIZON;
@@ -313,12 +527,109 @@
     drain_known = slot_known[slot];
   endtask
 
+  // Take the tiles of a loaded slot into its values
+  function automatic void learn_slot(input int slot);
+    int row;
+    int column;
+    for (int index = 0; index < SIZE * SIZE; index++) begin
+      row = index / SIZE;
+      column = index % SIZE;
+      slot_values[slot][row][column] = tiles[slot][row / 4][column / 4][16 * (row % 4) + 4 * (column % 4) +: 4];
+      value_known[slot][row][column] = 1'b1;
+    end
+  endfunction
+
   // Stimulus
 
   int seed = 1;
   int load_phases = 0;
   int decode_phases = 0;
 
+  // Load beats of a crafted block, sent instead of random beats while set
+  logic [127:0] crafted_beats [LOAD_BEATS];
+  bit           crafted_load = 1'b0;
+
+  // Return row-half signs with zero syndrome and the given parity: one
+  // position of columns 0 to 55, the parity columns that cancel its column,
+  // and column 63 to set the parity
+  function automatic logic [63:0] zero_syndrome_signs(input bit odd);
+    logic [63:0] signs;
+    logic [6:0]  syndrome;
+    int          first;
+
+    signs = '0;
+    first = $urandom_range(0, 55);
+    signs[first] = 1'b1;
+    syndrome = check_columns[SIZE + first];
+    for (int index = 0; index < 7; index++)
+      signs[56 + index] = syndrome[index];
+    if (^signs != odd)
+      signs[63] = 1'b1;
+    return signs;
+  endfunction
+
+  // Build a block whose rows, each the row half of a codeword whose column
+  // half is B(0), cycle through the cases of the skip rule. Neighbouring
+  // rows differ, so that the two codewords of many pairs differ in their flag.
+  task automatic craft_block();
+    logic [3:0]  block [SIZE][SIZE];
+    logic [63:0] signs [SIZE];
+    bit          noise [SIZE];
+    logic [63:0] word;
+    int          offset;
+    int          low;
+    int          row;
+    int          column;
+
+    // Draw the case of each row
+    offset = $urandom_range(0, 6);
+    for (int index = 0; index < SIZE * SIZE; index++)
+      block[index / SIZE][index % SIZE] = {1'b0, 3'($urandom_range(SKIP_MAGNITUDE, 7))};
+    for (int line = 0; line < SIZE; line++) begin
+      signs[line] = '0;
+      noise[line] = 1'b0;
+      low = $urandom_range(0, SIZE - 1);
+      case ((line + offset) % 7)
+        // Skipped, smallest magnitude exactly at the threshold
+        0: block[line][low][2:0] = 3'(SKIP_MAGNITUDE);
+        // Written, smallest magnitude one below
+        1: block[line][low][2:0] = 3'(SKIP_MAGNITUDE - 1);
+        // Written, zero syndrome with odd parity
+        2: signs[line] = zero_syndrome_signs(1'b1);
+        // Written, two signs give a nonzero syndrome with even parity
+        3: begin
+          signs[line][low] = 1'b1;
+          signs[line][(low + $urandom_range(1, SIZE - 1)) % SIZE] = 1'b1;
+        end
+        // Skipped, a nonzero codeword
+        4: signs[line] = zero_syndrome_signs(1'b0);
+        // Written, random values
+        5: noise[line] = 1'b1;
+        // Skipped, all signs 0
+        default: ;
+      endcase
+    end
+
+    // Set the signs
+    for (int index = 0; index < SIZE * SIZE; index++) begin
+      row = index / SIZE;
+      column = index % SIZE;
+      if (noise[row])
+        block[row][column] = 4'($urandom);
+      block[row][column][3] = block[row][column][3] | signs[row][column];
+    end
+
+    // Pack the tiles in the load order
+    for (int beat = 0; beat < LOAD_BEATS; beat++) begin
+      for (int half = 0; half < 2; half++) begin
+        for (int a = 0; a < 4; a++)
+          for (int b = 0; b < 4; b++)
+            word[16 * a + 4 * b +: 4] = block[4 * (beat / 8) + a][4 * (2 * (beat % 8) + half) + b];
+        crafted_beats[beat][64 * half +: 64] = word;
+      end
+    end
+  endtask
+
   // Fill the command fields with noise, which the partition must ignore
   task automatic randomize_command();
     next_phase_x <= 1'($urandom);
@@ -385,7 +696,7 @@
       next_load_data <= {$urandom, $urandom, $urandom, $urandom};
       if (load && load_mode == LOAD_BUS && !cut && beats < LOAD_BEATS
           && !(gaps > 0 && $urandom_range(0, 7) == 0)) begin
-        beat_data = {$urandom, $urandom, $urandom, $urandom};
+        beat_data = crafted_load ? crafted_beats[beats] : {$urandom, $urandom, $urandom, $urandom};
         next_load_valid <= 1'b1;
         next_load_data <= beat_data;
         if (here) begin
@@ -409,6 +720,11 @@
           tiles[slot][row][column] = CONSTANT_TILE;
       slot_known[slot] = !cut;
     end
+
+    // Take the loaded values into the slot values
+    if (here && !cut && (load_mode == LOAD_BUS || load_mode == LOAD_CONST))
+      learn_slot(slot);
+
     if (pair_en[0]) begin
       if (slot_wen[0])
         slot_known[0] = 1'b0;
@@ -472,6 +788,27 @@
     end
   endtask
 
+  // Load a crafted block into the row slot of a phase and B(0) into its
+  // column slot, then decode that phase and the other pair of the same slots.
+  // The simulator compiles every call of run_phase apart, so a single call
+  // in a loop serves the four phases to keep the build short.
+  task automatic decode_crafted(input bit phase_x);
+    bit         step_x;
+    bit         decode;
+    logic [7:0] written;
+
+    craft_block();
+    for (int step = 0; step < 4; step++) begin
+      decode = step >= 2;
+      step_x = decode ? phase_x ^ (step == 3) : step == 0;
+      written = decode ? (step_x ? 8'b1000_0001 : 8'b0000_0011) : 8'h00;
+      crafted_load = !decode && step_x == phase_x;
+      run_phase(step_x, pair_enable(step_x, decode), 8'($urandom) | written, !decode, step % 2,
+                crafted_load ? LOAD_BUS : LOAD_CONST, 1'($urandom), PHASE_CYCLES, -1);
+    end
+    crafted_load = 1'b0;
+  endtask
+
   // Give up if the test hangs
   initial begin
     #(clk_period_ns * 1.0e5);
@@ -505,6 +842,10 @@
     run_phase(1'b1, pair_enable(1'b1, 1'b0), 8'($urandom), 1'b1, 0, LOAD_BUS, 1'b1, PHASE_CYCLES, -1);
     run_phase(1'b0, pair_enable(1'b0, 1'b0), 8'($urandom), 1'b1, 1, LOAD_CONST, 1'b1, PHASE_CYCLES, -1);
 
+    // Decode crafted blocks from slot A in phase X and from slot B in phase L
+    decode_crafted(1'b1);
+    decode_crafted(1'b0);
+
     // Cut a cross phase short while it reads for the ring
     run_phase(1'b1, pair_enable(1'b1, 1'b1), 8'($urandom), 1'b0, 0, LOAD_EMPTY, 1'b0, 60,
               $urandom_range(20, 50));
@@ -527,7 +868,12 @@
              load_phases, decode_phases, resets);
     $display("stc_partition_port_tb: %0d ring reads, %0d answers, %0d reports, %0d drains (%0d beats, %0d checked)",
              reads, answers, reports, drains, drain_beats, checked_drains);
-    if (reads == 0 || answers == 0 || reports == 0 || checked_drains == 0 || resets < 2)
+    $display("stc_partition_port_tb: skip rule predicted for %0d codewords with the column half enabled (%0d skipped, %0d written), %0d not predicted",
+             skipped_codewords + written_codewords, skipped_codewords, written_codewords, unpredicted_codewords);
+    $display("stc_partition_port_tb: %0d reports of skipped codewords, %0d read values compared", skipped_reports,
+             compared_values);
+    if (reads == 0 || answers == 0 || reports == 0 || checked_drains == 0 || resets < 2
+        || skipped_codewords == 0 || written_codewords == 0 || skipped_reports == 0 || compared_values == 0)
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
diff --git a/tests/unit/stc_partition_skip_tb.sv b/tests/unit/stc_partition_skip_tb.sv
new file mode 100644
--- a/tests/unit/stc_partition_skip_tb.sv
+++ b/tests/unit/stc_partition_skip_tb.sv
@@ -0,0 +1,146 @@
+// Partition skip flag testbench
+`timescale 1ns / 1ps
+
+module stc_partition_skip_tb;
+
+  import stc_pkg::*;
+
+  localparam int HORIZON = 256;
+  localparam int SKIP_MAGNITUDE = 5;
+
+  // The port testbench drives the partition and checks its ports. This
+  // bench adds the skip rule applied to the values at the decoder input.
+  stc_partition_port_tb bench ();
+
+  // Reporting
+
+  int cycle = 0;
+
+  task automatic fail(input string message);
+    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
+    $error("%s", message);
+    $finish;
+  endtask
+
+  // Expected decoder output, by cycle modulo HORIZON
+
+  bit          output_beat [HORIZON];
+  bit          beat_enable [HORIZON];
+  logic [1:0]  beat_skip [HORIZON];
+  bit          report_due [HORIZON];
+  bit          report_skip [HORIZON];
+
+  logic [1:0]  reset_history = 2'b11;
+  bit          column_wen = 1'b0;
+  int          skipped_codewords = 0;
+  int          written_codewords = 0;
+  int          skipped_reports = 0;
+
+  // Skip test of the pair at the decoder input, codeword A and B
+  int          input_quarter = 0;
+  logic [6:0]  input_syndrome [2];
+  bit          input_parity [2];
+  int          input_smallest [2];
+  logic [1:0]  input_skip;
+
+  initial begin
+    for (int index = 0; index < HORIZON; index++) begin
+      output_beat[index] = 1'b0;
+      report_due[index] = 1'b0;
+    end
+  end
+
+  always @(posedge bench.clk) begin : check
+    int         now;
+    int         at;
+    bit         cleared;
+    logic [1:0] expected;
+
+    now = cycle % HORIZON;
+    cleared = !reset_history[1];
+
+    // Compare the column enables and the flip report with the skip flags
+    if (!cleared && output_beat[now]) begin
+      expected = {2{beat_enable[now]}} & ~beat_skip[now];
+      if (bench.ring_wb_en !== expected)
+        fail($sformatf("ring_prev_wb_en is %b, expected %b with skip flags %b at the decoder input",
+                       bench.ring_wb_en, expected, beat_skip[now]));
+    end
+    if (!cleared && report_due[now] && report_skip[now]) begin
+      skipped_reports++;
+      if (bench.stat_valid !== 1'b1 || bench.stat_flips !== 3'd0)
+        fail($sformatf("stat_valid %b stat_flips %0d for a skipped codeword", bench.stat_valid,
+                       bench.stat_flips));
+    end
+
+    // Drop whatever a reset cut short
+    if (cleared) begin
+      for (int index = 0; index < HORIZON; index++) begin
+        output_beat[index] = 1'b0;
+        report_due[index] = 1'b0;
+      end
+    end
+    output_beat[now] = 1'b0;
+    report_due[now] = 1'b0;
+
+    // Take the column write enable of an own decode from its start pulse
+    if (bench.ctrl_phase_start && reset_history[0] && bench.ctrl_pair_en[0])
+      column_wen = bench.ctrl_phase_x ? bench.ctrl_slot_wen[7] : bench.ctrl_slot_wen[0];
+
+    // Test each pair at the decoder input: zero syndrome, even parity and
+    // every magnitude SKIP_MAGNITUDE or more
+    if (bench.dut.u_decoder.in_valid === 1'b1) begin
+      input_quarter = bench.dut.u_decoder.in_first ? 0 : input_quarter + 1;
+      for (int c = 0; c < 2; c++) begin
+        if (input_quarter == 0) begin
+          input_syndrome[c] = '0;
+          input_parity[c] = 1'b0;
+          input_smallest[c] = 7;
+        end
+        for (int n = 0; n < 32; n++) begin
+          automatic int         position = n < 16 ? 16 * input_quarter + n : 48 + 16 * input_quarter + n;
+          automatic logic [3:0] value = n < 16 ? bench.dut.u_decoder.in_col[64 * c + 4 * n +: 4]
+                                               : bench.dut.u_decoder.in_row[64 * c + 4 * (n - 16) +: 4];
+          if (value[3]) begin
+            input_syndrome[c] = input_syndrome[c] ^ stc_dec_pkg::column(position);
+            input_parity[c] = ~input_parity[c];
+          end
+          if (int'(value[2:0]) < input_smallest[c])
+            input_smallest[c] = int'(value[2:0]);
+        end
+        input_skip[c] = input_syndrome[c] == '0 && !input_parity[c] && input_smallest[c] >= SKIP_MAGNITUDE;
+      end
+
+      // Expect the flags on the four output beats and the two reports
+      if (input_quarter == 3) begin
+        for (int quarter = 0; quarter < 4; quarter++) begin
+          at = (cycle - 3 + DECODE_LATENCY + quarter) % HORIZON;
+          output_beat[at] = 1'b1;
+          beat_enable[at] = column_wen;
+          beat_skip[at] = input_skip;
+        end
+        for (int c = 0; c < 2; c++) begin
+          at = (cycle + DECODE_LATENCY + 1 + c) % HORIZON;
+          report_due[at] = 1'b1;
+          report_skip[at] = input_skip[c];
+          if (column_wen) begin
+            skipped_codewords += int'(input_skip[c]);
+            written_codewords += int'(!input_skip[c]);
+          end
+        end
+      end
+    end
+
+    reset_history = {reset_history[0], bench.rst_n};
+    cycle = cycle + 1;
+  end
+
+  // Require both flag values with the column half enabled
+  final begin
+    $display("stc_partition_skip_tb: %0d skipped and %0d written codewords with the column half enabled, %0d reports of skipped codewords",
+             skipped_codewords, written_codewords, skipped_reports);
+    if (skipped_codewords == 0 || written_codewords == 0 || skipped_reports == 0)
+      $display("BENCH FAIL the run did not reach both skip flag values");
+  end
+
+endmodule
diff --git a/tests/unit/run_partition_skip.sh b/tests/unit/run_partition_skip.sh
new file mode 100755
--- a/tests/unit/run_partition_skip.sh
+++ b/tests/unit/run_partition_skip.sh
@@ -0,0 +1,38 @@
+#!/bin/sh
+# Partition skip flag test
+set -eu
+cd "$(dirname "$0")/../.."
+
+build=${UNIT_OUT:-build/partition/skip}
+seeds="${SEEDS:-1 2 3 4}"
+period_ns=0.8889
+mkdir -p "$build"
+
+# Build the port bench inside the skip flag bench, which reads the decoder
+# input and so needs the RTL hierarchy
+echo "run_partition_skip: building stc_partition_skip_tb"
+files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/stc_partition.json"))["files"]))')
+if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
+    --top-module stc_partition_skip_tb -Mdir "$build/obj" \
+    $files tb/models/fakeregfile_64x64.sv tests/unit/stc_partition_port_tb.sv tests/unit/stc_partition_skip_tb.sv \
+    > "$build/build.log" 2>&1; then
+  tail -n 30 "$build/build.log"
+  echo "run_partition_skip: FAIL, the bench does not build (see $build/build.log)"
+  exit 1
+fi
+
+# Run each seed and require the port bench's BENCH PASS and no failure.
+# The skip bench's own count follows it from a final block.
+for seed in $seeds; do
+  echo "run_partition_skip: seed $seed"
+  log="$build/run_seed$seed.log"
+  status=0
+  "$build/obj/Vstc_partition_skip_tb" +seed="$seed" +period_ns="$period_ns" > "$log" 2>&1 || status=$?
+  grep -v -e '^phase ' -e '^- ' "$log" || true
+  if [ "$status" -ne 0 ] || ! grep -qx "BENCH PASS" "$log" \
+      || grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
+    echo "run_partition_skip: FAIL at seed $seed (see $log)"
+    exit 1
+  fi
+done
+echo "run_partition_skip: PASS"
