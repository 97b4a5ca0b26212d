// scan_out tie-off test
`timescale 1ns / 1ps

module stc_scan_out_tb;

  import stc_pkg::*;

  localparam int LOAD_BEATS = 128;
  localparam int LLR_BEATS = 128;
  localparam int HD_BEATS = 64;
  localparam int BLOCKS = 8;
  localparam int MESSAGE_LIMIT = 3;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BLOCKS_IN = 12'h010;
  localparam logic [11:0] ADDR_BLOCKS_OUT = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5354_4331;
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

  // Sections

  localparam int SECTIONS = 5;

  typedef enum int {POWER_UP, RESET, TRAFFIC, SCAN_TRAFFIC, SCAN_RESET} section_t;

  string    section_name [SECTIONS] = '{"before reset", "through reset", "traffic, scan_en low",
                                        "traffic, scan_en random", "reset, scan_en random"};
  section_t section = POWER_UP;
  int       samples [SECTIONS];
  int       partition_errors [SECTIONS];
  int       slice_errors [SECTIONS];
  int       inner_errors [SECTIONS];
  int       scan_en_high [SECTIONS];
  int       messages [SECTIONS];
  int       failures = 0;

  initial begin
    for (int index = 0; index < SECTIONS; index++) begin
      samples[index] = 0;
      partition_errors[index] = 0;
      slice_errors[index] = 0;
      inner_errors[index] = 0;
      messages[index] = 0;
      scan_en_high[index] = 0;
    end
  end

  task automatic fail(input string message);
    failures++;
    $display("scan_out_tb: FAIL %s (%0t)", message, $realtime);
  endtask

  // Check both levels on both clock edges, and the slice's partitions on
  // their own ports, since the slice shows only the last one

  logic [7:0] inner_scan_out [4];

  assign inner_scan_out[0] = slice.u_partition_0.scan_out;
  assign inner_scan_out[1] = slice.u_partition_1.scan_out;
  assign inner_scan_out[2] = slice.u_partition_2.scan_out;
  assign inner_scan_out[3] = slice.u_partition_3.scan_out;

  task automatic check_scan_out(input string edge_name);
    samples[section]++;
    scan_en_high[section] += int'(scan_en === 1'b1);
    if (partition_scan_out !== 8'd0) begin
      partition_errors[section]++;
      if (messages[section]++ < MESSAGE_LIMIT)
        $display("scan_out_tb: %s, %s clk edge at %0t: stc_partition scan_out %b (scan_en %b, scan_in %b)",
                 section_name[section], edge_name, $realtime, partition_scan_out, scan_en, partition_scan_in);
    end
    if (slice_scan_out !== 9'd0) begin
      slice_errors[section]++;
      if (messages[section]++ < MESSAGE_LIMIT)
        $display("scan_out_tb: %s, %s clk edge at %0t: stc_slice scan_out %b (scan_en %b, scan_in %b)",
                 section_name[section], edge_name, $realtime, slice_scan_out, scan_en, slice_scan_in);
    end
    for (int index = 0; index < 4; index++) begin
      if (inner_scan_out[index] !== 8'd0) begin
        inner_errors[section]++;
        if (messages[section]++ < MESSAGE_LIMIT)
          $display("scan_out_tb: %s, %s clk edge at %0t: stc_slice u_partition_%0d scan_out %b (scan_en %b)",
                   section_name[section], edge_name, $realtime, index, inner_scan_out[index], scan_en);
      end
    end
  endtask

  always @(posedge clk) check_scan_out("rising");
  always @(negedge clk) check_scan_out("falling");

  // Drive the scan inputs

  bit scan_en_random = 1'b1;

  initial begin
    int hold;
    hold = 0;
    forever begin
      @(posedge clk);
      #(CLK_DRIVE_NS);
      partition_scan_in = 8'($urandom);
      slice_scan_in = 9'($urandom);

      // Hold scan_en for a random run of 1 to 16 cycles
      if (!scan_en_random) begin
        scan_en = 1'b0;
      end else if (hold == 0) begin
        scan_en = 1'($urandom);
        hold = $urandom_range(1, 16);
      end
      hold = hold > 0 ? hold - 1 : 0;
    end
  end

  // Activity counters

  int llr_taken = 0;
  int hd_beats = 0;
  int ring_reads = 0;
  int ring_answers = 0;
  int reports = 0;
  int drain_beats = 0;
  bit apb_done = 1'b0;
  logic [31:0] apb_read_data = '0;

  always @(posedge clk) begin
    llr_taken += int'(llr_valid && llr_ready);
    hd_beats += int'(hd_valid && hd_ready);
    ring_reads += int'(ring_rd_valid === 1'b1);
    ring_answers += int'(ring_wb_valid === 1'b1);
    reports += int'(stat_valid === 1'b1);
    drain_beats += int'(drain_valid === 1'b1);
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
    $display("scan_out_tb: stc_partition loads, decodes and drains its two slots");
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
    read_data = '0;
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
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    apb_access(1'b0, address, '0, data, done);
  endtask

  // Offer beats until they are taken or the bound runs out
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
        llr_data = {$urandom, $urandom, $urandom, $urandom};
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

  int apb_accesses = 0;
  int apb_timeouts = 0;

  task automatic count_access(input bit done);
    apb_accesses += int'(done);
    apb_timeouts += int'(!done);
  endtask

  // Read the ID, stream blocks while polling STATUS, flush, and read the block counters
  task automatic slice_traffic(input bit checked);
    logic [31:0] data;
    bit          done;
    bit          sending;
    int          taken;
    int          start;

    $display("scan_out_tb: stc_slice takes %0d blocks on llr_ with APB reads, then a flush", BLOCKS);
    apb_read(ADDR_ID, data, done);
    count_access(done);
    if (checked && (!done || data !== ID_VALUE))
      fail($sformatf("ID reads 0x%08h (access %0s), expected 0x%08h", data, done ? "done" : "timed out",
                     ID_VALUE));

    sending = 1'b1;
    fork
      begin
        send_llr(BLOCKS * LLR_BEATS, taken);
        sending = 1'b0;
      end
      while (sending) begin
        apb_read(ADDR_STATUS, data, done);
        count_access(done);
      end
    join
    $display("scan_out_tb: %0d llr_ beats taken", taken);
    if (checked && taken != BLOCKS * LLR_BEATS)
      fail($sformatf("%0d of %0d llr_ beats taken", taken, BLOCKS * LLR_BEATS));

    // Flush and wait until the window restarts and the blocks have left
    apb_access(1'b1, ADDR_CONTROL, CONTROL_FLUSH, data, done);
    count_access(done);
    start = $rtoi($realtime / clk_period_ns);
    do begin
      apb_read(ADDR_STATUS, data, done);
      count_access(done);
    end while (done && data[0] && $rtoi($realtime / clk_period_ns) - start < FLUSH_LIMIT);
    if (checked && data[0])
      fail("STATUS.FLUSH_BUSY does not clear after the flush");

    apb_read(ADDR_BLOCKS_IN, data, done);
    count_access(done);
    $display("scan_out_tb: BLOCKS_IN reads %0d", data);
    if (checked && (!done || data != BLOCKS))
      fail($sformatf("BLOCKS_IN reads %0d, expected %0d", data, BLOCKS));
    apb_read(ADDR_BLOCKS_OUT, data, done);
    count_access(done);
    $display("scan_out_tb: BLOCKS_OUT reads %0d", data);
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

  // Switch sections at the drive point of a cycle
  task automatic enter(input section_t next, input bit scan_random);
    $display("scan_out_tb: %s", section_name[next]);
    @(posedge clk);
    #(CLK_DRIVE_NS);
    scan_en_random = scan_random;
    if (!scan_random)
      scan_en = 1'b0;
    section = next;
  endtask

  // Give up if the test hangs
  initial begin
    #(clk_period_ns * 60000.0);
    fail("watchdog: the test did not finish");
    $display("FAIL");
    $fatal(1, "scan_out_tb: watchdog");
  end

  // Sequence

  int seed = 1;

  initial begin
    bit clean;
    int reads_before;
    int answers_before;
    int reports_before;
    int drains_before;
    int hd_before;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("scan_out_tb: seed %0d, clk period %0.4f ns", seed, clk_period_ns);

    // Run from power-up with both resets inactive
    enter(POWER_UP, 1'b1);
    repeat (24) @(posedge clk);

    // Hold both resets for about five pclk cycles
    enter(RESET, 1'b1);
    hold_reset(60);
    repeat (16) @(posedge clk);

    // Run traffic in functional mode
    enter(TRAFFIC, 1'b0);
    reads_before = ring_reads;
    answers_before = ring_answers;
    reports_before = reports;
    drains_before = drain_beats;
    hd_before = hd_beats;
    fork
      partition_traffic();
      slice_traffic(1'b1);
    join
    $display("scan_out_tb: stc_partition %0d ring reads, %0d answers, %0d reports, %0d drain beats",
             ring_reads - reads_before, ring_answers - answers_before, reports - reports_before,
             drain_beats - drains_before);
    $display("scan_out_tb: stc_slice %0d hd_ beats, %0d APB accesses, %0d timed out", hd_beats - hd_before,
             apb_accesses, apb_timeouts);
    if (ring_reads == reads_before || ring_answers == answers_before || reports == reports_before
        || drain_beats - drains_before < 2 * HD_BEATS)
      fail("stc_partition traffic did not reach every port");
    if (hd_beats - hd_before < BLOCKS * HD_BEATS || apb_timeouts != 0)
      fail("stc_slice traffic did not complete");

    // Run the same traffic with scan_en toggling. Shift clocking may upset
    // the functional results, so only scan_out is judged here.
    enter(SCAN_TRAFFIC, 1'b1);
    fork
      partition_traffic();
      slice_traffic(1'b0);
    join

    // Reset again with scan_en toggling
    enter(SCAN_RESET, 1'b1);
    hold_reset(60);
    repeat (32) @(posedge clk);

    // Report
    clean = 1'b1;
    for (int index = 0; index < SECTIONS; index++) begin
      $display("scan_out_tb: %s: %0d samples, scan_en high in %0d, nonzero in stc_partition %0d, stc_slice %0d, its partitions %0d",
               section_name[index], samples[index], scan_en_high[index], partition_errors[index],
               slice_errors[index], inner_errors[index]);
      clean &= partition_errors[index] == 0 && slice_errors[index] == 0 && inner_errors[index] == 0;
      if (samples[index] == 0)
        fail($sformatf("no samples %s", section_name[index]));
    end
    if (!clean)
      fail("scan_out is not 0");
    if (failures != 0) begin
      $display("FAIL");
      $fatal(1, "scan_out_tb: %0d failures", failures);
    end
    $display("PASS");
    $finish;
  end

endmodule
