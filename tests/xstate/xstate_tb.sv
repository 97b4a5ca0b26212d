// Four-state power-up bench
`timescale 1ns/1ps
module xstate_tb;

  localparam real CLK_HALF = 0.44445;
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_OFFSET = 3.3;
  localparam int  IDLE_CYCLES = 600;
  localparam int  SIGNALS = 29;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         llr_ready;
  logic         hd_valid;
  logic [63:0]  hd_data;
  logic         hd_last;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

  // Clocks, pclk out of phase with clk
  always #(CLK_HALF) clk = ~clk;
  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // Idle inputs in functional mode
  stc_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .llr_valid  (1'b0),
    .llr_ready  (llr_ready),
    .llr_data   (128'b0),
    .llr_last   (1'b0),
    .hd_valid   (hd_valid),
    .hd_ready   (1'b1),
    .hd_data    (hd_data),
    .hd_last    (hd_last),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'b0),
    .apb_pwdata (32'b0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (1'b0),
    .scan_in    (9'b0),
    .scan_out   (scan_out)
  );

  // Checked signals. The ready and valid outputs that the reset level
  // gates must be known from the second edge of their reset, every other
  // signal from the release.
  logic [SIGNALS-1:0] value;
  string              name [SIGNALS];
  bit                 on_pclk [SIGNALS];
  bit                 after_release [SIGNALS];
  int                 samples [SIGNALS];
  int                 unknown [SIGNALS];
  realtime            first_unknown [SIGNALS];

  assign value[0] = llr_ready;
  assign value[1] = hd_valid;
  assign value[2] = hd_last;
  assign value[3] = apb_pready;
  assign value[4] = apb_pslverr;
  assign value[5] = dut.u_partition_0.drain_valid;
  assign value[6] = dut.u_partition_0.stat_valid;
  assign value[7] = dut.u_partition_0.ring_prev_wb_valid;
  assign value[8] = dut.u_partition_0.ring_prev_wb_en[0];
  assign value[9] = dut.u_partition_0.ring_prev_wb_en[1];
  assign value[10] = dut.u_partition_0.ring_next_rd_valid;
  assign value[11] = dut.u_partition_1.drain_valid;
  assign value[12] = dut.u_partition_1.stat_valid;
  assign value[13] = dut.u_partition_1.ring_prev_wb_valid;
  assign value[14] = dut.u_partition_1.ring_prev_wb_en[0];
  assign value[15] = dut.u_partition_1.ring_prev_wb_en[1];
  assign value[16] = dut.u_partition_1.ring_next_rd_valid;
  assign value[17] = dut.u_partition_2.drain_valid;
  assign value[18] = dut.u_partition_2.stat_valid;
  assign value[19] = dut.u_partition_2.ring_prev_wb_valid;
  assign value[20] = dut.u_partition_2.ring_prev_wb_en[0];
  assign value[21] = dut.u_partition_2.ring_prev_wb_en[1];
  assign value[22] = dut.u_partition_2.ring_next_rd_valid;
  assign value[23] = dut.u_partition_3.drain_valid;
  assign value[24] = dut.u_partition_3.stat_valid;
  assign value[25] = dut.u_partition_3.ring_prev_wb_valid;
  assign value[26] = dut.u_partition_3.ring_prev_wb_en[0];
  assign value[27] = dut.u_partition_3.ring_prev_wb_en[1];
  assign value[28] = dut.u_partition_3.ring_next_rd_valid;

  initial begin
    name[0] = "llr_ready";
    name[1] = "hd_valid";
    name[2] = "hd_last";
    name[3] = "apb_pready";
    name[4] = "apb_pslverr";
    for (int partition = 0; partition < 4; partition++) begin
      name[5 + 6 * partition] = $sformatf("P%0d drain_valid", partition);
      name[6 + 6 * partition] = $sformatf("P%0d stat_valid", partition);
      name[7 + 6 * partition] = $sformatf("P%0d ring_prev_wb_valid", partition);
      name[8 + 6 * partition] = $sformatf("P%0d ring_prev_wb_en[0]", partition);
      name[9 + 6 * partition] = $sformatf("P%0d ring_prev_wb_en[1]", partition);
      name[10 + 6 * partition] = $sformatf("P%0d ring_next_rd_valid", partition);
    end
    for (int index = 0; index < SIGNALS; index++) begin
      on_pclk[index] = index == 3 || index == 4;
      after_release[index] = !(index == 0 || index == 1 || index == 3);
      samples[index] = 0;
      unknown[index] = 0;
    end
  end

  // Resets, each low for exactly its minimum length unless left out or
  // lengthened by a plusarg
  string   skipped;
  int      core_reset_edges;
  int      apb_reset_edges;
  bit      core_acted = 1'b0;
  bit      apb_acted = 1'b0;
  bit      core_released = 1'b0;
  bit      apb_released = 1'b0;
  realtime core_acted_at;
  realtime apb_acted_at;
  realtime core_released_at;
  realtime apb_released_at;

  function automatic string note(input bit never_asserted);
    if (never_asserted) begin
      return " (never asserted)";
    end
    return "";
  endfunction

  initial begin
    if (!$value$plusargs("skip_reset=%s", skipped)) begin
      skipped = "";
    end
    if (!$value$plusargs("core_reset_edges=%d", core_reset_edges)) begin
      core_reset_edges = 5;
    end
    if (!$value$plusargs("apb_reset_edges=%d", apb_reset_edges)) begin
      apb_reset_edges = 4;
    end
    rst_n = skipped == "rst_n";
    presetn = skipped == "presetn";
    if (skipped != "") begin
      $display("xstate: %s is never asserted", skipped);
    end
  end

  initial begin
    #0;
    repeat (2) @(posedge clk);
    #0.1;
    core_acted = 1'b1;
    core_acted_at = $realtime;
    repeat (core_reset_edges - 2) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    core_released = 1'b1;
    core_released_at = $realtime;
    $display("xstate: rst_n released at %0.3f ns, after %0d clk edges%s", $realtime, core_reset_edges,
             note(skipped == "rst_n"));
  end

  initial begin
    #0;
    repeat (2) @(posedge pclk);
    #1.0;
    apb_acted = 1'b1;
    apb_acted_at = $realtime;
    repeat (apb_reset_edges - 2) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    apb_released = 1'b1;
    apb_released_at = $realtime;
    $display("xstate: presetn released at %0.3f ns, after %0d pclk edges%s", $realtime, apb_reset_edges,
             note(skipped == "presetn"));
  end

  // Sample each domain between its edges
  task automatic sample(input bit apb);
    for (int index = 0; index < SIGNALS; index++) begin
      bit active;
      if (on_pclk[index] != apb) begin
        continue;
      end
      if (apb) begin
        active = after_release[index] ? apb_released : apb_acted;
      end else begin
        active = after_release[index] ? core_released : core_acted;
      end
      if (!active) begin
        continue;
      end
      samples[index]++;
      if ($isunknown(value[index])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown[index]++;
      end
    end
  endtask

  always @(negedge clk) begin
    sample(1'b0);
  end

  always @(negedge pclk) begin
    sample(1'b1);
  end

  // Run idle, then report every signal
  initial begin
    int failed;
    wait (core_released && apb_released);
    repeat (IDLE_CYCLES) @(posedge clk);
    #0.1;
    failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      realtime from;
      string verdict;
      if (on_pclk[index]) begin
        from = after_release[index] ? apb_released_at : apb_acted_at;
      end else begin
        from = after_release[index] ? core_released_at : core_acted_at;
      end
      if (samples[index] == 0) begin
        verdict = "FAIL, never sampled";
        failed++;
      end else if (unknown[index] != 0) begin
        verdict = $sformatf("FAIL, unknown in %0d samples from %0.3f ns", unknown[index], first_unknown[index]);
        failed++;
      end else begin
        verdict = "PASS";
      end
      $display("xstate: %-24s %-4s from %8.3f ns  %4d samples  %s", name[index], on_pclk[index] ? "pclk" : "clk",
               from, samples[index], verdict);
    end
    $display("xstate: %0d signals known, %0d not", SIGNALS - failed, failed);
    $finish;
  end

endmodule
