// Scan shift bench
module scan_shift_tb;

`ifdef SCAN_SLICE
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 16384;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Both clocks at 10 ns in shift mode
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Hold every functional input low and both resets asserted
`ifdef SCAN_SLICE
  stc_slice dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .pclk       (pclk),
    .presetn    (1'b0),
    .llr_valid  (1'b0),
    .llr_ready  (),
    .llr_data   (128'b0),
    .llr_last   (1'b0),
    .hd_valid   (),
    .hd_ready   (1'b0),
    .hd_data    (),
    .hd_last    (),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'b0),
    .apb_pwdata (32'b0),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr(),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  stc_partition dut (
    .clk               (clk),
    .rst_n             (1'b0),
    .ctrl_index        (2'b0),
    .ctrl_phase_start  (1'b0),
    .ctrl_phase_x      (1'b0),
    .ctrl_pair_en      (4'b0),
    .ctrl_slot_wen     (8'b0),
    .ctrl_load_start   (1'b0),
    .ctrl_load_slot    (3'b0),
    .ctrl_load_mode    (2'b0),
    .ctrl_drain_en     (1'b0),
    .load_valid        (1'b0),
    .load_data         (128'b0),
    .drain_valid       (),
    .drain_data        (),
    .stat_valid        (),
    .stat_flips        (),
    .ring_prev_rd_valid(1'b0),
    .ring_prev_rd_data (128'b0),
    .ring_prev_wb_valid(),
    .ring_prev_wb_data (),
    .ring_prev_wb_en   (),
    .ring_next_rd_valid(),
    .ring_next_rd_data (),
    .ring_next_wb_valid(1'b0),
    .ring_next_wb_data (128'b0),
    .ring_next_wb_en   (2'b0),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`endif

  int                depth;
  int                pattern_bits;
  int                cycles;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int                traced_length [CHAINS];
  int                traced_invert [CHAINS];
  int                learned_length [CHAINS];
  int                learned_invert [CHAINS];

  // Shift one pattern through every chain, sampling before each new bit
  task automatic shift(input string name);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = CHAINS'($urandom());
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
    end
    @(negedge clk);
    $display("scan: shifted %s, %0d bits in %0d cycles", name, pattern_bits, cycles);
  endtask

  // Find the delay and polarity with which a chain returns the pattern
  function automatic void learn(input int chain);
    learned_length[chain] = -1;
    learned_invert[chain] = 0;
    for (int delay = 1; delay <= depth; delay++) begin
      logic polarity;
      logic match;
      polarity = seen[delay][chain] ^ sent[0][chain];
      match = 1'b1;
      for (int bit_index = 0; bit_index < pattern_bits && match; bit_index++) begin
        if (seen[bit_index + delay][chain] !== (sent[bit_index][chain] ^ polarity)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        learned_length[chain] = delay;
        learned_invert[chain] = int'(polarity);
        return;
      end
    end
  endfunction

  // Count the pattern bits that a chain returns wrongly
  function automatic int mismatches(input int chain, input int length, input int invert);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
      if (seen[bit_index + length][chain] !== (sent[bit_index][chain] ^ invert[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int seed;
    int value;
    bit found;
    int passed;
    int failed;
    int longest;

    // Set shift mode from the first instant. Driven here rather than
    // declared constant, so that the scan enable tree is simulated.
    scan_en = 1'b1;

    // Read the traced chains. Verilator writes an array element given to
    // $value$plusargs after the enclosing if, and writes 0 when the plusarg
    // is missing, so each value goes through a scalar first.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = $value$plusargs($sformatf("trace_length_%0d=%%d", chain), value);
      traced_length[chain] = found ? value : -1;
      found = $value$plusargs($sformatf("trace_invert_%0d=%%d", chain), value);
      traced_invert[chain] = found ? value : -1;
      longest = traced_length[chain] > longest ? traced_length[chain] : longest;
    end
    found = $value$plusargs("depth=%d", value);
    depth = found ? value : longest + MARGIN;
    found = $value$plusargs("seed=%d", value);
    seed = found ? value : 1;
    void'($urandom(seed));
    pattern_bits = depth + MARGIN;
    cycles = pattern_bits + depth;
    if (cycles + 1 > MAX_CYCLES) begin
      $fatal(1, "scan: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    end
    $display("scan: %0d chains, searching delays up to %0d cycles", CHAINS, depth);

    // Flush a first pattern and learn each chain's delay and polarity
    repeat (4) @(negedge clk);
    shift("flush pattern");
    for (int chain = 0; chain < CHAINS; chain++) begin
      learn(chain);
    end

    // Check a second pattern against the traced chains
    shift("check pattern");
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      string returned;
      string polarity;
      int errors;
      polarity = "non-inverting";
      if (traced_invert[chain] == 1) begin
        polarity = "inverting";
      end
      returned = "pattern not returned";
      if (learned_length[chain] >= 0 && learned_invert[chain] == 1) begin
        returned = $sformatf("returned after %0d cycles, inverted", learned_length[chain]);
      end else if (learned_length[chain] >= 0) begin
        returned = $sformatf("returned after %0d cycles, not inverted", learned_length[chain]);
      end
      errors = -1;
      if (traced_length[chain] < 0) begin
        verdict = {"FAIL, not traced, ", returned};
      end else if (learned_length[chain] != traced_length[chain] || learned_invert[chain] != traced_invert[chain]) begin
        verdict = {"FAIL, ", returned};
      end else begin
        errors = mismatches(chain, traced_length[chain], traced_invert[chain]);
        verdict = "PASS";
        if (errors != 0) begin
          verdict = $sformatf("FAIL, %0d of %0d bits wrong", errors, pattern_bits);
        end
      end
      if (traced_length[chain] < 0) begin
        $display("scan: chain %0d  length ?     %s", chain, verdict);
      end else begin
        $display("scan: chain %0d  length %-5d %-14s %s", chain, traced_length[chain], polarity, verdict);
      end
      if (errors == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("scan: %0d chains passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan: chains failed");
    end
    $finish;
  end

endmodule
