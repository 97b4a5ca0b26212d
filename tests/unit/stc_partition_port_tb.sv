// Partition port testbench
`timescale 1ns / 1ps

module stc_partition_port_tb #(
    // 0 where a simulation top holds this bench beside another
    parameter bit STANDALONE = 1'b1
);

  import stc_pkg::*;

  localparam int LOAD_BEATS = 128;
  localparam int DRAIN_BEATS = 64;
  localparam int READ_CYCLES = 4 * PAIRS;
  localparam int TILES = 16;
  localparam int PHASES = 40;
  localparam int HORIZON = 256;

  // Reads leave the send register two cycles after the first address, which
  // follows the captured start pulse by one cycle
  localparam int SEND_DELAY = 4;

  // One ring hop to the receive register, then DECODE_LATENCY to the send
  // register of the column half
  localparam int ANSWER_DELAY = 1 + DECODE_LATENCY;

  // Codeword A is reported the cycle after its pair's last quarter leaves
  // the decoder, codeword B one cycle later
  localparam int REPORT_DELAY = SEND_DELAY + ANSWER_DELAY + 4;

  // The boundary register takes rst_n first, so outputs clear two edges later
  localparam int RESET_DELAY = 2;

  localparam logic [63:0] CONSTANT_TILE = {16{4'b0111}};

  // Clock

  logic clk = 1'b0;
  real  clk_period_ns = 0.8889;

  // One bench of several in one simulation runs only when selected
  // (+bench=port), and waits on an event that never comes otherwise. Its
  // clock runs either way, and the partition then stays in reset, since
  // sign-off's power check reads the clock of every partition instance in
  // the workload run.
  event never_selected;

  function automatic bit selected();
    return STANDALONE || $test$plusargs("bench=port");
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  // Inputs, registered like the top's command registers so that the gated
  // load registers of the partition do not race with the stimulus
  logic         next_rst_n = 1'b0;
  logic         next_phase_start = 1'b0;
  logic         next_phase_x = 1'b0;
  logic [3:0]   next_pair_en = '0;
  logic [7:0]   next_slot_wen = '0;
  logic         next_load_start = 1'b0;
  logic [2:0]   next_load_slot = '0;
  logic [1:0]   next_load_mode = '0;
  logic         next_drain_en = 1'b0;
  logic         next_load_valid = 1'b0;
  logic [127:0] next_load_data = '0;

  logic         rst_n = 1'b0;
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

  always_ff @(posedge clk) begin
    rst_n <= next_rst_n;
    ctrl_phase_start <= next_phase_start;
    ctrl_phase_x <= next_phase_x;
    ctrl_pair_en <= next_pair_en;
    ctrl_slot_wen <= next_slot_wen;
    ctrl_load_start <= next_load_start;
    ctrl_load_slot <= next_load_slot;
    ctrl_load_mode <= next_load_mode;
    ctrl_drain_en <= next_drain_en;
    load_valid <= next_load_valid;
    load_data <= next_load_data;
  end

  // Partition, looped back as a ring of one

  logic         drain_valid;
  logic [63:0]  drain_data;
  logic         stat_valid;
  logic [2:0]   stat_flips;
  logic         ring_rd_valid;
  logic [127:0] ring_rd_data;
  logic         ring_wb_valid;
  logic [127:0] ring_wb_data;
  logic [1:0]   ring_wb_en;
  logic [7:0]   scan_out;

  stc_partition dut (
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
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // Reporting

  int cycle = 0;

  task automatic fail(input string message);
    if (!selected())
      return;
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // Expected port activity, by cycle modulo HORIZON

  bit          expect_read [HORIZON];
  bit          expect_answer [HORIZON];
  bit          answer_enable [HORIZON];
  bit          expect_stat [HORIZON];
  bit          stat_unwritten [HORIZON];
  bit          expect_drain [HORIZON];
  int          drain_beat [HORIZON];

  // Drain words that the running drain must return, set by the driver
  logic [63:0] drain_words [DRAIN_BEATS];
  bit          drain_known = 1'b0;
  logic [63:0] check_words [DRAIN_BEATS];
  bit          check_known = 1'b0;

  logic [1:0]  reset_history = 2'b11;
  bit          armed = 1'b0;
  int          reads = 0;
  int          answers = 0;
  int          reports = 0;
  int          drains = 0;
  int          drain_beats = 0;
  int          checked_drains = 0;
  int          resets = 0;
  int          phases_started = 0;

  initial begin
    for (int index = 0; index < HORIZON; index++) begin
      expect_read[index] = 1'b0;
      expect_answer[index] = 1'b0;
      answer_enable[index] = 1'b0;
      expect_stat[index] = 1'b0;
      stat_unwritten[index] = 1'b0;
      expect_drain[index] = 1'b0;
      drain_beat[index] = 0;
    end
  end

  // Check the ports in every cycle
  always @(posedge clk) begin : check
    int  now;
    int  at;
    bit  cleared;
    bit  row_wen;
    bit  column_wen;

    now = cycle % HORIZON;
    cleared = !reset_history[1];
    if (cleared)
      armed = 1'b1;

    // Check the outputs of this cycle
    if (armed) begin
      // scan_out is not checked: the RTL ties it low, and a netlist after
      // scan insertion, which sign-off simulates with this bench, drives it
      // from the last register of each chain

      if (cleared) begin
        if (ring_rd_valid !== 1'b0)
          fail($sformatf("ring_next_rd_valid is %b during reset", ring_rd_valid));
        if (ring_wb_valid !== 1'b0)
          fail($sformatf("ring_prev_wb_valid is %b during reset", ring_wb_valid));
        if (stat_valid !== 1'b0)
          fail($sformatf("stat_valid is %b during reset", stat_valid));
        if (drain_valid !== 1'b0)
          fail($sformatf("drain_valid is %b during reset", drain_valid));
      end else begin
        if (ring_rd_valid !== expect_read[now])
          fail($sformatf("ring_next_rd_valid is %b, expected %b", ring_rd_valid, expect_read[now]));

        if (ring_wb_valid !== expect_answer[now])
          fail($sformatf("ring_prev_wb_valid is %b, expected %b %0d cycles after the read quarter",
                         ring_wb_valid, expect_answer[now], ANSWER_DELAY));
        else if (ring_wb_valid && ring_wb_en !== {2{answer_enable[now]}})
          fail($sformatf("ring_prev_wb_en is %b with slot 7 %0s", ring_wb_en,
                         answer_enable[now] ? "enabled" : "not enabled"));

        if (stat_valid !== expect_stat[now])
          fail($sformatf("stat_valid is %b, expected %b", stat_valid, expect_stat[now]));
        else if (stat_valid && stat_unwritten[now] && stat_flips !== 3'd0)
          fail($sformatf("stat_flips is %0d for a pair with no half written back", stat_flips));

        if (drain_valid !== expect_drain[now])
          fail($sformatf("drain_valid is %b, expected %b", drain_valid, expect_drain[now]));
        else if (drain_valid && check_known && drain_data !== check_words[drain_beat[now]])
          fail($sformatf("drain beat %0d is %h, expected %h", drain_beat[now], drain_data,
                         check_words[drain_beat[now]]));
      end

      reads += int'(ring_rd_valid === 1'b1);
      answers += int'(ring_wb_valid === 1'b1);
      reports += int'(stat_valid === 1'b1);
      drain_beats += int'(drain_valid === 1'b1);
    end

    // Drop whatever a reset cut short
    if (cleared) begin
      for (int index = 0; index < HORIZON; index++) begin
        expect_read[index] = 1'b0;
        expect_answer[index] = 1'b0;
        expect_stat[index] = 1'b0;
        expect_drain[index] = 1'b0;
      end
    end
    expect_read[now] = 1'b0;
    expect_answer[now] = 1'b0;
    expect_stat[now] = 1'b0;
    expect_drain[now] = 1'b0;

    // Schedule a phase from its start pulse
    if (ctrl_phase_start && reset_history[0]) begin
      phases_started++;
      row_wen = ctrl_phase_x ? ctrl_slot_wen[0] : ctrl_slot_wen[1];
      column_wen = ctrl_phase_x ? ctrl_slot_wen[7] : ctrl_slot_wen[0];
      for (int position = 0; position < READ_CYCLES; position++) begin
        at = (cycle + SEND_DELAY + position) % HORIZON;
        expect_read[at] = ctrl_phase_x && ctrl_pair_en[1];
        at = (cycle + SEND_DELAY + ANSWER_DELAY + position) % HORIZON;
        expect_answer[at] = ctrl_phase_x && ctrl_pair_en[0];
        answer_enable[at] = ctrl_slot_wen[7];
      end
      if (ctrl_pair_en[0]) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
          for (int codeword = 0; codeword < 2; codeword++) begin
            at = (cycle + REPORT_DELAY + 4 * pair + codeword) % HORIZON;
            expect_stat[at] = 1'b1;
            stat_unwritten[at] = !row_wen && !column_wen;
          end
        end
      end
      if (ctrl_load_start && ctrl_load_slot[2:1] == 2'd0 && ctrl_drain_en) begin
        drains++;
        check_known = drain_known;
        checked_drains += int'(drain_known);
        check_words = drain_words;
        for (int beat = 0; beat < DRAIN_BEATS; beat++) begin
          at = (cycle + SEND_DELAY + beat) % HORIZON;
          expect_drain[at] = 1'b1;
          drain_beat[at] = beat;
        end
      end
    end

    resets += int'(reset_history == 2'b10);
    reset_history = {reset_history[0], rst_n};
    cycle = cycle + 1;
  end

  // Slot contents at this partition, slot A and slot B

  logic [63:0] tiles [2][TILES][TILES];
  bit          slot_known [2];

  initial begin
    slot_known[0] = 1'b0;
    slot_known[1] = 1'b0;
  end

  // Signs of a slot in the drain order
  task automatic predict_drain(input int slot);
    logic [63:0] word;
    logic [63:0] tile;
    for (int row = 0; row < TILES; row++) begin
      for (int group = 0; group < 4; group++) begin
        for (int column = 0; column < 4; column++) begin
          tile = tiles[slot][row][4 * group + column];
          for (int a = 0; a < 4; a++)
            for (int b = 0; b < 4; b++)
              word[16 * column + 4 * a + b] = tile[16 * a + 4 * b + 3];
        end
        drain_words[4 * row + group] = word;
      end
    end
    drain_known = slot_known[slot];
  endtask

  // Stimulus

  int seed = 1;
  int load_phases = 0;
  int decode_phases = 0;

  // Fill the command fields with noise, which the partition must ignore
  task automatic randomize_command();
    next_phase_x <= 1'($urandom);
    next_pair_en <= 4'($urandom);
    next_slot_wen <= 8'($urandom);
    next_load_slot <= 3'($urandom);
    next_load_mode <= 2'($urandom);
    next_drain_en <= 1'($urandom);
  endtask

  // Run one phase: the start pulse, its load beats and an optional reset
  task automatic run_phase(input bit phase_x, input logic [3:0] pair_en, input logic [7:0] slot_wen,
                           input bit load, input int load_slot, input logic [1:0] load_mode,
                           input bit drain, input int length, input int reset_at);
    bit here;
    int slot;
    int beats;
    int gaps;
    bit cut;
    logic [127:0] beat_data;

    here = load && load_slot / 2 == 0;
    slot = load_slot % 2;
    if (here && drain)
      predict_drain(slot);
    else
      drain_known = 1'b0;

    $display("phase %0d: %s pair_en %b slot_wen %b%0s%0s", phases_started, phase_x ? "X" : "L", pair_en,
             slot_wen, load ? $sformatf(" load slot %0d mode %0d drain %0d", load_slot, load_mode, drain) : "",
             reset_at >= 0 ? $sformatf(" reset at %0d", reset_at) : "");

    beats = 0;
    gaps = $urandom_range(0, 12);
    cut = 1'b0;
    for (int step = 0; step < length; step++) begin
      @(posedge clk);

      // Send the start pulse, else noise
      if (step == 0) begin
        next_phase_start <= 1'b1;
        next_phase_x <= phase_x;
        next_pair_en <= pair_en;
        next_slot_wen <= slot_wen;
        next_load_start <= load;
        next_load_slot <= 3'(load_slot);
        next_load_mode <= load_mode;
        next_drain_en <= drain;
      end else begin
        next_phase_start <= 1'b0;
        next_load_start <= 1'b0;
        randomize_command();
      end

      // Pulse the reset for one cycle
      if (step == reset_at) begin
        next_rst_n <= 1'b0;
        cut = 1'b1;
      end else begin
        next_rst_n <= 1'b1;
      end

      // Send the load beats, with a few gaps
      next_load_data <= {$urandom, $urandom, $urandom, $urandom};
      if (load && load_mode == LOAD_BUS && !cut && beats < LOAD_BEATS
          && !(gaps > 0 && $urandom_range(0, 7) == 0)) begin
        beat_data = {$urandom, $urandom, $urandom, $urandom};
        next_load_valid <= 1'b1;
        next_load_data <= beat_data;
        if (here) begin
          tiles[slot][beats / 8][2 * (beats % 8)] = beat_data[63:0];
          tiles[slot][beats / 8][2 * (beats % 8) + 1] = beat_data[127:64];
        end
        beats++;
      end else begin
        next_load_valid <= 1'b0;
        if (load && load_mode == LOAD_BUS && !cut && beats < LOAD_BEATS)
          gaps--;
      end
    end

    // Keep track of the slot contents
    if (here && load_mode == LOAD_BUS)
      slot_known[slot] = !cut;
    if (here && load_mode == LOAD_CONST) begin
      for (int row = 0; row < TILES; row++)
        for (int column = 0; column < TILES; column++)
          tiles[slot][row][column] = CONSTANT_TILE;
      slot_known[slot] = !cut;
    end
    if (pair_en[0]) begin
      if (slot_wen[0])
        slot_known[0] = 1'b0;
      if (phase_x ? slot_wen[7] : slot_wen[1])
        slot_known[1] = 1'b0;
    end
    if (load)
      load_phases++;
    else
      decode_phases++;
  endtask

  // Phase length: PHASE_CYCLES, or the few cycles to the reset and after it
  function automatic int phase_length(input int reset_at);
    if (reset_at >= 0)
      return reset_at + 2 + $urandom_range(0, 5);
    return PHASE_CYCLES + ($urandom_range(0, 2) == 0 ? 0 : $urandom_range(0, 30));
  endfunction

  // Draw a cross pair enable: the own bit and the next bit agree in phase X,
  // because the partition answers its own reads
  function automatic logic [3:0] pair_enable(input bit phase_x, input bit decode);
    logic [3:0] enable;
    enable = 4'($urandom);
    enable[0] = decode;
    if (phase_x)
      enable[1] = decode;
    return enable;
  endfunction

  task automatic random_phase();
    int       kind;
    bit       phase_x;
    int       slot;
    int       reset_at;
    logic [7:0] slot_wen;
    logic [1:0] mode;

    kind = $urandom_range(0, 99);
    phase_x = 1'($urandom);
    slot_wen = 8'($urandom);
    reset_at = $urandom_range(0, 6) == 0 ? $urandom_range(1, 150) : -1;
    if (kind < 25) begin
      // Load a slot of this partition, slot A in phase X and slot B in phase L
      mode = $urandom_range(0, 9) < 5 ? LOAD_BUS : ($urandom_range(0, 3) == 0 ? LOAD_EMPTY : LOAD_CONST);
      slot = phase_x ? 0 : 1;
      run_phase(phase_x, pair_enable(phase_x, 1'b0), slot_wen, 1'b1, slot, mode,
                $urandom_range(0, 3) != 0, phase_length(reset_at), reset_at);
    end else if (kind < 40) begin
      // Load a slot of another partition while this one decodes
      slot = 2 * $urandom_range(1, 3) + (phase_x ? 0 : 1);
      mode = 2'($urandom_range(0, 2));
      run_phase(phase_x, pair_enable(phase_x, $urandom_range(0, 3) != 0), slot_wen, 1'b1, slot, mode,
                1'($urandom), phase_length(reset_at), reset_at);
    end else begin
      // Decode, often with the written halves turned off
      if ($urandom_range(0, 1) == 0)
        slot_wen = slot_wen & ~8'b1000_0011;
      run_phase(phase_x, pair_enable(phase_x, $urandom_range(0, 3) != 0), slot_wen, 1'b0, 0, LOAD_EMPTY,
                1'b0, phase_length(reset_at), reset_at);
    end
  endtask

  // Give up if the test hangs
  initial begin
    #(clk_period_ns * 1.0e5);
    fail("watchdog: the test did not finish");
  end

  initial begin
    if (!selected())
      @(never_selected);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("stc_partition_port_tb: seed %0d, period %0.4f ns", seed, clk_period_ns);

    // Hold the reset well past the boundary register
    repeat (8) begin
      @(posedge clk);
      randomize_command();
    end
    @(posedge clk);
    next_rst_n <= 1'b1;
    repeat ($urandom_range(2, 8)) begin
      @(posedge clk);
      randomize_command();
    end

    // Start from B(0) in slot A and a block in slot B, drain both unchanged
    run_phase(1'b1, pair_enable(1'b1, 1'b0), 8'($urandom), 1'b1, 0, LOAD_CONST, 1'b0, PHASE_CYCLES, -1);
    run_phase(1'b0, pair_enable(1'b0, 1'b0), 8'($urandom), 1'b1, 1, LOAD_BUS, 1'b1, PHASE_CYCLES, -1);
    run_phase(1'b0, pair_enable(1'b0, 1'b1), 8'($urandom) & ~8'b0000_0011, 1'b0, 0, LOAD_EMPTY, 1'b0,
              PHASE_CYCLES, -1);
    run_phase(1'b1, pair_enable(1'b1, 1'b1), 8'($urandom) & ~8'b1000_0001, 1'b0, 0, LOAD_EMPTY, 1'b0,
              PHASE_CYCLES, -1);
    run_phase(1'b1, pair_enable(1'b1, 1'b0), 8'($urandom), 1'b1, 0, LOAD_BUS, 1'b1, PHASE_CYCLES, -1);
    run_phase(1'b0, pair_enable(1'b0, 1'b0), 8'($urandom), 1'b1, 1, LOAD_CONST, 1'b1, PHASE_CYCLES, -1);

    // Cut a cross phase short while it reads for the ring
    run_phase(1'b1, pair_enable(1'b1, 1'b1), 8'($urandom), 1'b0, 0, LOAD_EMPTY, 1'b0, 60,
              $urandom_range(20, 50));

    // Random phases
    for (int phase = 0; phase < PHASES; phase++)
      random_phase();

    // Let the last phase finish
    repeat (PHASE_CYCLES) begin
      @(posedge clk);
      next_phase_start <= 1'b0;
      next_load_start <= 1'b0;
      next_load_valid <= 1'b0;
      next_rst_n <= 1'b1;
      randomize_command();
    end

    $display("stc_partition_port_tb: %0d phases (%0d load, %0d decode), %0d resets", phases_started,
             load_phases, decode_phases, resets);
    $display("stc_partition_port_tb: %0d ring reads, %0d answers, %0d reports, %0d drains (%0d beats, %0d checked)",
             reads, answers, reports, drains, drain_beats, checked_drains);
    if (reads == 0 || answers == 0 || reports == 0 || checked_drains == 0 || resets < 2)
      fail("the test did not reach every check");
    $display("BENCH PASS");
    $finish;
  end

endmodule
