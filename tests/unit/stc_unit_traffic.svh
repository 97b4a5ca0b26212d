// Unit bench traffic

  import stc_pkg::*;

  localparam int LOAD_BEATS = 128;
  localparam int LLR_BEATS = 128;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BLOCKS_IN = 12'h010;
  localparam logic [11:0] ADDR_BLOCKS_OUT = 12'h014;
  localparam logic [31:0] CONTROL_FLUSH = 32'h1;

  // Bounds in cycles of each access's own clock
  localparam int APB_WAIT_LIMIT = 40;
  localparam int LLR_WAIT_LIMIT = 4000;
  localparam int FLUSH_LIMIT = 12000;

  // Inputs change this long after the rising clk edge, away from both edges
  // and from the clock gates' transparent phase
  localparam real CLK_DRIVE_NS = 0.2;
  localparam real PCLK_DRIVE_NS = 2.5;

  // Clocks

  real clk_period_ns = 0.8889;
  real pclk_period_ns = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(3.3);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // Resets, inactive at power-up

  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Scan inputs

  logic       scan_en = 1'b0;
  logic [7:0] partition_scan_in = '0;
  logic [8:0] slice_scan_in = '0;
  logic [7:0] partition_scan_out;
  logic [8:0] slice_scan_out;

  // Partition, looped back as a ring of one

  logic         ctrl_phase_start = 1'b0;
  logic         ctrl_phase_x = 1'b0;
  logic [3:0]   ctrl_pair_en = '0;
  logic [7:0]   ctrl_slot_wen = '0;
  logic         ctrl_load_start = 1'b0;
  logic [2:0]   ctrl_load_slot = '0;
  logic [1:0]   ctrl_load_mode = '0;
  logic         ctrl_drain_en = 1'b0;
  logic         load_valid = 1'b0;
  logic [127:0] load_data = '0;
  logic         drain_valid;
  logic [63:0]  drain_data;
  logic         stat_valid;
  logic [2:0]   stat_flips;
  logic         ring_rd_valid;
  logic [127:0] ring_rd_data;
  logic         ring_wb_valid;
  logic [127:0] ring_wb_data;
  logic [1:0]   ring_wb_en;

  stc_partition partition (
    .clk               (clk),
    .rst_n             (rst_n),
    .ctrl_index        (2'd0),
    .ctrl_phase_start  (ctrl_phase_start),
    .ctrl_phase_x      (ctrl_phase_x),
    .ctrl_pair_en      (ctrl_pair_en),
    .ctrl_slot_wen     (ctrl_slot_wen),
    .ctrl_load_start   (ctrl_load_start),
    .ctrl_load_slot    (ctrl_load_slot),
    .ctrl_load_mode    (ctrl_load_mode),
    .ctrl_drain_en     (ctrl_drain_en),
    .load_valid        (load_valid),
    .load_data         (load_data),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .stat_valid        (stat_valid),
    .stat_flips        (stat_flips),
    .ring_prev_rd_valid(ring_rd_valid),
    .ring_prev_rd_data (ring_rd_data),
    .ring_prev_wb_valid(ring_wb_valid),
    .ring_prev_wb_data (ring_wb_data),
    .ring_prev_wb_en   (ring_wb_en),
    .ring_next_rd_valid(ring_rd_valid),
    .ring_next_rd_data (ring_rd_data),
    .ring_next_wb_valid(ring_wb_valid),
    .ring_next_wb_data (ring_wb_data),
    .ring_next_wb_en   (ring_wb_en),
    .scan_en           (scan_en),
    .scan_in           (partition_scan_in),
    .scan_out          (partition_scan_out)
  );

  // Slice

  logic         llr_valid = 1'b0;
  logic         llr_ready;
  logic [127:0] llr_data = '0;
  logic         llr_last = 1'b0;
  logic         hd_valid;
  logic         hd_ready = 1'b0;
  logic [63:0]  hd_data;
  logic         hd_last;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  stc_slice slice (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .hd_valid   (hd_valid),
    .hd_ready   (hd_ready),
    .hd_data    (hd_data),
    .hd_last    (hd_last),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .scan_in    (slice_scan_in),
    .scan_out   (slice_scan_out)
  );

  // Count a failure. Every line starts with BENCH, since the runner shows
  // only the lines that carry the bench's prefix.

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("%s: FAIL %s (%0t)", BENCH, message, $realtime);
  endtask

  // Drive the scan inputs, holding scan_en for random runs of 1 to 16 cycles
  // while scan_random is set

  bit scan_random = 1'b1;

  initial begin
    int hold;
    hold = 0;
    forever begin
      @(posedge clk);
      #(CLK_DRIVE_NS);
      partition_scan_in = 8'($urandom);
      slice_scan_in = 9'($urandom);
      if (!scan_random) begin
        scan_en = 1'b0;
      end else if (hold == 0) begin
        scan_en = 1'($urandom);
        hold = $urandom_range(1, 16);
      end
      hold = hold > 0 ? hold - 1 : 0;
    end
  end

  task automatic set_scan(input bit random);
    @(posedge clk);
    #(CLK_DRIVE_NS);
    scan_random = random;
    if (!random)
      scan_en = 1'b0;
  endtask

  // Activity counters

  int llr_taken = 0;
  int hd_beats = 0;
  int hd_blocks = 0;
  int apb_accesses = 0;
  int apb_timeouts = 0;
  bit apb_done = 1'b0;
  logic [31:0] apb_read_data = '0;

  always @(posedge clk) begin
    llr_taken += int'(llr_valid && llr_ready);
    hd_beats += int'(hd_valid && hd_ready);
    hd_blocks += int'(hd_valid && hd_ready && hd_last);
  end

  always @(posedge pclk) begin
    apb_done = apb_psel && apb_penable && apb_pready;
    if (apb_done)
      apb_read_data = apb_prdata;
  end

  // Take hd_ beats in three cycles of four on average
  initial begin
    forever begin
      @(posedge clk);
      #(CLK_DRIVE_NS);
      hd_ready = $urandom_range(0, 3) != 0;
    end
  end

  // Partition stimulus

  task automatic partition_phase(input bit phase_x, input logic [3:0] pair_en, input logic [7:0] slot_wen,
                                 input bit load, input int load_slot, input logic [1:0] load_mode,
                                 input bit drain);
    for (int step = 0; step < PHASE_CYCLES; step++) begin
      @(posedge clk);
      #(CLK_DRIVE_NS);
      ctrl_phase_start = step == 0;
      ctrl_load_start = step == 0 && load;
      if (step == 0) begin
        ctrl_phase_x = phase_x;
        ctrl_pair_en = pair_en;
        ctrl_slot_wen = slot_wen;
        ctrl_load_slot = 3'(load_slot);
        ctrl_load_mode = load_mode;
        ctrl_drain_en = drain;
      end
      load_valid = load && load_mode == LOAD_BUS && step < LOAD_BEATS;
      load_data = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // Load both slots, decode in phases X and L, then drain both slots
  task automatic partition_traffic();
    $display("%s: stc_partition loads, decodes and drains its two slots", BENCH);
    partition_phase(1'b1, 4'b0000, 8'h00, 1'b1, 0, LOAD_BUS, 1'b0);
    partition_phase(1'b0, 4'b0000, 8'h00, 1'b1, 1, LOAD_BUS, 1'b0);
    partition_phase(1'b1, 4'b0011, 8'h81, 1'b0, 0, LOAD_EMPTY, 1'b0);
    partition_phase(1'b0, 4'b0001, 8'h03, 1'b0, 0, LOAD_EMPTY, 1'b0);
    partition_phase(1'b1, 4'b0011, 8'h81, 1'b0, 0, LOAD_EMPTY, 1'b0);
    partition_phase(1'b1, 4'b0000, 8'h00, 1'b1, 0, LOAD_CONST, 1'b1);
    partition_phase(1'b0, 4'b0000, 8'h00, 1'b1, 1, LOAD_EMPTY, 1'b1);
    partition_phase(1'b1, 4'b0000, 8'h00, 1'b0, 0, LOAD_EMPTY, 1'b0);
  endtask

  // Slice stimulus

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    done = 1'b0;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    apb_penable = 1'b1;
    for (int waits = 0; waits < APB_WAIT_LIMIT && !done; waits++) begin
      @(posedge pclk);
      #(PCLK_DRIVE_NS);
      done = apb_done;
    end
    read_data = apb_read_data;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_accesses += int'(done);
    apb_timeouts += int'(!done);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    apb_access(1'b0, address, '0, data, done);
  endtask

  // Offer beats until they are taken or the bound runs out. The including
  // bench gives each beat's data in its own llr_beat function.
  task automatic send_llr(input int beats, output int taken);
    int start;
    int index;
    int waits;
    start = llr_taken;
    index = -1;
    waits = 0;
    @(posedge clk);
    #(CLK_DRIVE_NS);
    while (llr_taken - start < beats && waits < LLR_WAIT_LIMIT) begin
      if (llr_taken - start != index) begin
        index = llr_taken - start;
        llr_data = llr_beat(index);
        llr_last = index % LLR_BEATS == LLR_BEATS - 1;
        waits = 0;
      end
      llr_valid = 1'b1;
      @(posedge clk);
      #(CLK_DRIVE_NS);
      waits++;
    end
    llr_valid = 1'b0;
    llr_last = 1'b0;
    taken = llr_taken - start;
  endtask

  // Send blocks on llr_ while polling STATUS
  task automatic send_blocks(input int blocks, output int taken);
    logic [31:0] data;
    bit          done;
    bit          sending;
    int          beats;

    sending = 1'b1;
    fork
      begin
        send_llr(blocks * LLR_BEATS, beats);
        sending = 1'b0;
      end
      while (sending)
        apb_read(ADDR_STATUS, data, done);
    join
    taken = beats;
  endtask

  // Flush and wait until the window restarts and the blocks have left
  task automatic flush_slice(input bit checked);
    logic [31:0] data;
    bit          done;
    int          start;

    apb_access(1'b1, ADDR_CONTROL, CONTROL_FLUSH, data, done);
    start = $rtoi($realtime / clk_period_ns);
    do
      apb_read(ADDR_STATUS, data, done);
    while (done && data[0] && $rtoi($realtime / clk_period_ns) - start < FLUSH_LIMIT);
    if (checked && data[0])
      fail("STATUS.FLUSH_BUSY does not clear after the flush");
  endtask

  // Resets

  task automatic hold_reset(input int cycles);
    @(posedge clk);
    #(CLK_DRIVE_NS);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (cycles) @(posedge clk);
    #(CLK_DRIVE_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // Give up if the test hangs
  initial begin
    #(clk_period_ns * WATCHDOG_CYCLES);
    fail("watchdog: the test did not finish");
    $display("FAIL");
    $fatal(1, "%s: watchdog", BENCH);
  end

  // Seed the random values from +seed

  int seed = 1;

  task automatic seed_random();
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("%s: seed %0d, clk period %0.4f ns", BENCH, seed, clk_period_ns);
  endtask

  // End with the verdict
  task automatic finish_run();
    if (failures != 0) begin
      $display("FAIL");
      $fatal(1, "%s: %0d failures", BENCH, failures);
    end
    $display("PASS");
    $finish;
  endtask
