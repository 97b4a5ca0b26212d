--- a/rtl/stc_decoder.sv
+++ b/rtl/stc_decoder.sv
@@ -16,7 +16,9 @@
   output logic [2:0]   out_flips_col_a,
   output logic [2:0]   out_flips_row_a,
   output logic [2:0]   out_flips_col_b,
-  output logic [2:0]   out_flips_row_b
+  output logic [2:0]   out_flips_row_b,
+  output logic         skip_writeback_a,
+  output logic         skip_writeback_b
 );
 
   localparam int P = stc_dec_pkg::log2(LIST_SIZE);
@@ -282,4 +284,35 @@
     .out_flips_row_b  (out_flips_row_b)
   );
 
+  // Skipped writeback
+
+  logic [1:0] skip_condition;
+  logic [1:0] skip_writeback_front;
+
+  // Skip a codeword read with zero syndrome, even parity and no magnitude below 5
+  for (genvar c = 0; c < 2; c++) begin : g_skip
+    assign skip_condition[c] = front_syndrome[c] == '0 && !front_parity[c] && front_magnitude[c][0] >= 3'd5;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      skip_writeback_front <= '0;
+    else if (front_valid[0])
+      skip_writeback_front <= skip_condition;
+  end
+
+  // Move the flags on as quarter 0 of the pair reaches stage UPDATE_STAGE - 1,
+  // so that they are steady while the extrinsic stage takes the pair's four
+  // quarters. That cycle is the last one before the next pair's front end
+  // output replaces the first flags.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      skip_writeback_a <= 1'b0;
+      skip_writeback_b <= 1'b0;
+    end else if (delay_first[UPDATE_STAGE-1]) begin
+      skip_writeback_a <= skip_writeback_front[0];
+      skip_writeback_b <= skip_writeback_front[1];
+    end
+  end
+
 endmodule
--- a/rtl/stc_partition.sv
+++ b/rtl/stc_partition.sv
@@ -405,6 +405,8 @@
   logic [2:0]   flips_row_a;
   logic [2:0]   flips_column_b;
   logic [2:0]   flips_row_b;
+  logic         skip_writeback_a;
+  logic         skip_writeback_b;
 
   stc_decoder #(
     .LIST_SIZE(LIST_SIZE)
@@ -423,7 +425,9 @@
     .out_flips_col_a(flips_column_a),
     .out_flips_row_a(flips_row_a),
     .out_flips_col_b(flips_column_b),
-    .out_flips_row_b(flips_row_b)
+    .out_flips_row_b(flips_row_b),
+    .skip_writeback_a(skip_writeback_a),
+    .skip_writeback_b(skip_writeback_b)
   );
 
   // Write enables
@@ -443,7 +447,7 @@
     if (!local_rst_n) begin
       wb_row_enable_a <= 1'b0;
     end else begin
-      wb_row_enable_a <= send_next_valid & row_write_allowed;
+      wb_row_enable_a <= send_next_valid & row_write_allowed & ~skip_writeback_a;
     end
   end
 
@@ -451,7 +455,7 @@
     if (!local_rst_n) begin
       wb_row_enable_b <= 1'b0;
     end else begin
-      wb_row_enable_b <= send_next_valid & row_write_allowed;
+      wb_row_enable_b <= send_next_valid & row_write_allowed & ~skip_writeback_b;
     end
   end
 
@@ -459,7 +463,7 @@
     if (!local_rst_n) begin
       wb_col_enable_a <= 1'b0;
     end else begin
-      wb_col_enable_a <= send_next_valid & column_write_allowed;
+      wb_col_enable_a <= send_next_valid & column_write_allowed & ~skip_writeback_a;
     end
   end
 
@@ -467,7 +471,7 @@
     if (!local_rst_n) begin
       wb_col_enable_b <= 1'b0;
     end else begin
-      wb_col_enable_b <= send_next_valid & column_write_allowed;
+      wb_col_enable_b <= send_next_valid & column_write_allowed & ~skip_writeback_b;
     end
   end
 
@@ -619,6 +623,14 @@
       reset_edges <= reset_edges + 2'd1;
   end
 
+  // Hold the skip flags of a pair through its four writeback beats
+  logic [1:0] skip_pair;
+
+  always_ff @(posedge clk) begin
+    if (send_next_valid && send_next_first)
+      skip_pair <= {skip_writeback_b, skip_writeback_a};
+  end
+
   always_ff @(posedge clk) begin
     if (checks_armed && local_rst_n) begin
       for (int slot = 0; slot < 2; slot++) begin
@@ -640,6 +652,9 @@
         else $error("%m: writeback to slot A while it is being loaded");
       assert (!((|fill_write_b) && writeback_valid_b && (|writeback_enable_b)))
         else $error("%m: writeback to slot B while it is being loaded");
+      assert (!(skip_pair[0] && (wb_row_enable_a || wb_col_enable_a))
+              && !(skip_pair[1] && (wb_row_enable_b || wb_col_enable_b)))
+        else $error("%m: a skipped codeword is written back");
     end
   end
 
