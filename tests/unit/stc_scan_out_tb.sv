// scan_out tie-off test
`timescale 1ns / 1ps

module stc_scan_out_tb;

  localparam string BENCH = "scan_out_tb";
  localparam real WATCHDOG_CYCLES = 60000.0;

  `include "stc_unit_traffic.svh"

  localparam int HD_BEATS = 64;
  localparam int BLOCKS = 8;
  localparam int MESSAGE_LIMIT = 3;
  localparam logic [31:0] ID_VALUE = 32'h5354_4331;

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

  // Partition counters

  int ring_reads = 0;
  int ring_answers = 0;
  int reports = 0;
  int drain_beats = 0;

  always @(posedge clk) begin
    ring_reads += int'(ring_rd_valid === 1'b1);
    ring_answers += int'(ring_wb_valid === 1'b1);
    reports += int'(stat_valid === 1'b1);
    drain_beats += int'(drain_valid === 1'b1);
  end

  // Random llr_ beats
  function automatic logic [127:0] llr_beat(input int index);
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Read the ID, stream blocks while polling STATUS, flush, and read the block counters
  task automatic slice_traffic(input bit checked);
    logic [31:0] data;
    bit          done;
    int          taken;

    $display("scan_out_tb: stc_slice takes %0d blocks on llr_ with APB reads, then a flush", BLOCKS);
    apb_read(ADDR_ID, data, done);
    if (checked && (!done || data !== ID_VALUE))
      fail($sformatf("ID reads 0x%08h (access %0s), expected 0x%08h", data, done ? "done" : "timed out",
                     ID_VALUE));

    send_blocks(BLOCKS, taken);
    $display("scan_out_tb: %0d llr_ beats taken", taken);
    if (checked && taken != BLOCKS * LLR_BEATS)
      fail($sformatf("%0d of %0d llr_ beats taken", taken, BLOCKS * LLR_BEATS));

    flush_slice(checked);

    apb_read(ADDR_BLOCKS_IN, data, done);
    $display("scan_out_tb: BLOCKS_IN reads %0d", data);
    if (checked && (!done || data != BLOCKS))
      fail($sformatf("BLOCKS_IN reads %0d, expected %0d", data, BLOCKS));
    apb_read(ADDR_BLOCKS_OUT, data, done);
    $display("scan_out_tb: BLOCKS_OUT reads %0d", data);
  endtask

  // Switch sections at the drive point of a cycle
  task automatic enter(input section_t next, input bit random);
    $display("scan_out_tb: %s", section_name[next]);
    set_scan(random);
    section = next;
  endtask

  // Sequence

  initial begin
    bit clean;
    int reads_before;
    int answers_before;
    int reports_before;
    int drains_before;
    int hd_before;

    seed_random();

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
    finish_run();
  end

endmodule
