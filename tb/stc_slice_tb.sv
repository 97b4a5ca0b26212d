// Staircase slice testbench
module stc_slice_tb #(
    // 0 where a simulation top holds this bench beside another
    parameter bit STANDALONE = 1'b1
);
  import stc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONFIG  = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_STATUS  = 12'h00C;

  localparam logic [31:0] ID_VALUE          = 32'h5354_4331;
  localparam logic [31:0] CONFIG_VALUE      = 32'(((PHASE_CYCLES / 4) << 8) | LIST_SIZE);
  localparam logic [31:0] CONTROL_FLUSH     = 32'h1;
  localparam logic [31:0] CONTROL_CLEAR_ERR = 32'h2;

  localparam int FLUSH_BUSY = 0;
  localparam int FRAME_ERR  = 1;
  localparam int STALL_IN   = 2;
  localparam int STALL_OUT  = 3;

  // Counters in register order
  localparam int BLOCKS_IN  = 0;
  localparam int BLOCKS_OUT = 1;
  localparam int CORR_P0    = 2;
  localparam int CORR_TOTAL = 6;
  localparam int COUNTERS   = 7;

  // Case files
  localparam int LLR_BEATS   = 128;
  localparam int HD_BEATS    = 64;
  localparam int MAX_BLOCKS  = 64;
  localparam int SLOT_LLR    = MAX_BLOCKS * LLR_BEATS;
  localparam int SLOT_HD     = MAX_BLOCKS * HD_BEATS;
  localparam int MAX_STREAMS = 4;
  localparam int INFO_WORDS  = 16;
  localparam logic [127:0] LLR_UNSET = {4{32'hDEAD_BEEF}};
  localparam logic [63:0]  HD_UNSET  = {2{32'hDEAD_BEEF}};

  // Handshake bounds. The acknowledge toggles after the request register,
  // then passes two pclk synchronizer stages and the pready register, so no
  // access can complete in fewer than APB_WAIT_MIN wait states. An earlier
  // pready has not waited for the core, whose answer is then wrong only
  // when the core answers late (see late_core_accesses).
  localparam int APB_WAIT_MIN     = 4;
  localparam int APB_WAIT_LIMIT   = 12;
  localparam int LLR_WAIT_LIMIT   = 4000;
  localparam int FLUSH_LIMIT      = 12000;
  localparam int HD_DRAIN_LIMIT   = 8000;
  localparam int OUTPUT_HOLD      = 3500;
  localparam int CYCLES_PER_BLOCK_LIMIT = 300;

  // Minimum reset lengths in cycles of their own clock
  localparam int RST_N_CYCLES   = 5;
  localparam int PRESETN_CYCLES = 4;

  // Run settings
  string test_name       = "workload";
  int    seed            = 0;
  real   clk_period_ns   = 0.8889;
  real   pclk_period_ns  = 10.0;
  real   pclk_phase_ns   = 0.0;
  real   clk_drive_ns    = 0.2;
  real   pclk_drive_ns   = 2.5;
  real   watchdog_us     = 150.0;
  logic  clocks_on       = 1'b0;

  // Ports
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b0;
  logic         llr_valid   = 1'b0;
  logic         llr_ready;
  logic [127:0] llr_data    = '0;
  logic         llr_last    = 1'b0;
  logic         hd_valid;
  logic         hd_ready    = 1'b0;
  logic [63:0]  hd_data;
  logic         hd_last;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic [8:0]   scan_in     = '0;
  logic [8:0]   scan_out;

  stc_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .llr_last    (llr_last),
    .hd_valid    (hd_valid),
    .hd_ready    (hd_ready),
    .hd_data     (hd_data),
    .hd_last     (hd_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  stc_slice_checker protocol (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .hd_valid    (hd_valid),
    .hd_ready    (hd_ready),
    .hd_last     (hd_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pready  (apb_pready)
  );

  // Reporting and random numbers

  logic failed = 1'b0;

  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL %s (test %s, %0.3f ns)", message, test_name, $realtime);
    $error("%s", message);
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%9.3f us] %s", $realtime / 1000.0, message);
  endtask

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // Random point inside a cycle, away from both edges
  function automatic real random_fraction();
    return 0.3 + 0.6 * real'(random_word() % 1000) / 1000.0;
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Clocks

  // Take the period again in every cycle, so that a test can slow the core
  // clock for a while
  initial begin : core_clock
    real high_ns;
    wait (clocks_on);
    forever begin
      high_ns = real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
      #(clk_period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin : apb_clock
    wait (clocks_on);
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      #(pclk_period_ns / 2.0);
    end
  end

  initial begin : watchdog
    wait (clocks_on);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
  end

  // Vectors

  logic [127:0] llr_mem  [0:2*SLOT_LLR-1];
  logic [63:0]  hd_mem   [0:2*SLOT_HD-1];
  logic [31:0]  info_mem [0:2*INFO_WORDS-1];
  string        revision = "";
  string        case_name    [2];
  int           case_streams [2];
  int           case_total   [2];
  int           stream_blocks [2][MAX_STREAMS];
  int           stream_first  [2][MAX_STREAMS];
  logic [31:0]  case_counter [2][COUNTERS];

  task automatic load_case(input int slot, input string name);
    string    prefix;
    int       total;
    int       word;
    logic [31:0] sum;
    prefix = {"tests/cases/", name};
    for (int i = 0; i < SLOT_LLR; i++)
      llr_mem[slot * SLOT_LLR + i] = LLR_UNSET;
    for (int i = 0; i < SLOT_HD; i++)
      hd_mem[slot * SLOT_HD + i] = HD_UNSET;
    for (int i = 0; i < INFO_WORDS; i++)
      info_mem[slot * INFO_WORDS + i] = '1;

    // Info words: streams, blocks of each stream, CORR_P0 to CORR_P3,
    // CORR_TOTAL, BLOCKS_IN, BLOCKS_OUT
    $readmemh({prefix, "_info", revision, ".hex"}, info_mem, slot * INFO_WORDS);
    case_name[slot]    = name;
    case_streams[slot] = int'(info_mem[slot * INFO_WORDS]);
    if (case_streams[slot] < 1 || case_streams[slot] > MAX_STREAMS)
      fail($sformatf("case %s: %0d streams, outside 1 to %0d", name, case_streams[slot], MAX_STREAMS));
    total = 0;
    for (int stream = 0; stream < case_streams[slot]; stream++) begin
      stream_first[slot][stream]  = total;
      stream_blocks[slot][stream] = int'(info_mem[slot * INFO_WORDS + 1 + stream]);
      if (stream_blocks[slot][stream] < 1 || stream_blocks[slot][stream] > MAX_BLOCKS)
        fail($sformatf("case %s: stream %0d has %0d blocks", name, stream + 1, stream_blocks[slot][stream]));
      total = total + stream_blocks[slot][stream];
    end
    case_total[slot] = total;
    if (total > MAX_BLOCKS)
      fail($sformatf("case %s: %0d blocks, more than %0d", name, total, MAX_BLOCKS));
    word = slot * INFO_WORDS + 1 + case_streams[slot];
    if (info_mem[word + COUNTERS] !== '1 || info_mem[word + COUNTERS - 1] === '1)
      fail($sformatf("case %s: %s_info%s.hex does not hold %0d words", name, name, revision,
                     case_streams[slot] + COUNTERS + 1));
    sum = '0;
    for (int p = 0; p < 4; p++) begin
      case_counter[slot][CORR_P0 + p] = info_mem[word + p];
      sum = sum + case_counter[slot][CORR_P0 + p];
    end
    case_counter[slot][CORR_TOTAL] = info_mem[word + 4];
    case_counter[slot][BLOCKS_IN]  = info_mem[word + 5];
    case_counter[slot][BLOCKS_OUT] = info_mem[word + 6];
    if (sum !== case_counter[slot][CORR_TOTAL])
      fail($sformatf("case %s: CORR_TOTAL %0d is not the sum %0d of the partitions",
                     name, case_counter[slot][CORR_TOTAL], sum));
    if (case_counter[slot][BLOCKS_IN] !== 32'(total) || case_counter[slot][BLOCKS_OUT] !== 32'(total))
      fail($sformatf("case %s: BLOCKS_IN %0d and BLOCKS_OUT %0d do not match %0d blocks",
                     name, case_counter[slot][BLOCKS_IN], case_counter[slot][BLOCKS_OUT], total));

    $readmemh({prefix, "_llr.hex"}, llr_mem, slot * SLOT_LLR);
    $readmemh({prefix, "_hd", revision, ".hex"}, hd_mem, slot * SLOT_HD);
    if (llr_mem[slot * SLOT_LLR + total * LLR_BEATS - 1] === LLR_UNSET)
      fail($sformatf("case %s: %s_llr.hex has fewer than %0d beats", name, name, total * LLR_BEATS));
    if (hd_mem[slot * SLOT_HD + total * HD_BEATS - 1] === HD_UNSET)
      fail($sformatf("case %s: %s_hd.hex has fewer than %0d beats", name, name, total * HD_BEATS));
    if (total < MAX_BLOCKS && llr_mem[slot * SLOT_LLR + total * LLR_BEATS] !== LLR_UNSET)
      fail($sformatf("case %s: %s_llr.hex has more than %0d beats", name, name, total * LLR_BEATS));
    if (total < MAX_BLOCKS && hd_mem[slot * SLOT_HD + total * HD_BEATS] !== HD_UNSET)
      fail($sformatf("case %s: %s_hd.hex has more than %0d beats", name, name, total * HD_BEATS));
    note($sformatf("case %s%s: %0d stream(s), %0d blocks, %0d corrected bits",
                   name, revision, case_streams[slot], total, case_counter[slot][CORR_TOTAL]));
  endtask

  // Hard decisions of one llr_ row, as hd_ sends it
  function automatic logic [63:0] row_signs(input int slot, input int block, input int row);
    logic [63:0] signs;
    logic [127:0] half;
    for (int h = 0; h < 2; h++) begin
      half = llr_mem[slot * SLOT_LLR + block * LLR_BEATS + 2 * row + h];
      for (int n = 0; n < 32; n++)
        signs[32 * h + n] = half[4 * n + 3];
    end
    return signs;
  endfunction

  // Triple errors in a clean stream. Every block is the all-zero block at
  // magnitude 7, except one row whose three least reliable positions L0 to
  // L2 have magnitude 0, with wrong signs at L0 and L2, and whose position X
  // has a wrong sign at magnitude 1. Test pattern 5 (L0 and L2) then finds X
  // by its correction at metric 1, under every other candidate, so the first
  // decode of the row corrects exactly three bits and no later decode flips
  // any. X has bit 2 clear and L2 = X + 4, so the flip count must keep two
  // list positions apart that differ in bit 2 alone. Row 47 is codeword B of
  // its pair, the other rows codeword A.
  localparam int TRIPLE_BLOCKS = 6;

  task automatic load_triple_errors(input int slot);
    int rows [TRIPLE_BLOCKS][5] = '{'{20, 64, 65, 76, 72}, '{34, 70, 83, 92, 88}, '{47, 66, 99, 108, 104},
                                    '{58, 100, 121, 127, 123}, '{16, 81, 90, 124, 120}, '{26, 64, 65, 76, 72}};
    logic [3:0] values [4] = '{4'h8, 4'h0, 4'h8, 4'h9};
    int block;
    int column;
    int beat;
    case_name[slot]         = "triple_errors";
    case_streams[slot]      = 1;
    stream_first[slot][0]   = 0;
    stream_blocks[slot][0]  = TRIPLE_BLOCKS;
    case_total[slot]        = TRIPLE_BLOCKS;
    for (int index = 0; index < COUNTERS; index++)
      case_counter[slot][index] = '0;
    case_counter[slot][BLOCKS_IN]  = TRIPLE_BLOCKS;
    case_counter[slot][BLOCKS_OUT] = TRIPLE_BLOCKS;
    for (int i = 0; i < TRIPLE_BLOCKS * LLR_BEATS; i++)
      llr_mem[slot * SLOT_LLR + i] = {32{4'h7}};
    for (int i = 0; i < TRIPLE_BLOCKS * HD_BEATS; i++)
      hd_mem[slot * SLOT_HD + i] = '0;

    // Place each row in block j = index + 1, decoded by the partition of slot j
    foreach (rows[index]) begin
      block = index + 1;
      for (int k = 0; k < 4; k++) begin
        column = rows[index][1 + k] - 64;
        beat = slot * SLOT_LLR + index * LLR_BEATS + 2 * rows[index][0] + column / 32;
        llr_mem[beat][4 * (column % 32) +: 4] = values[k];
      end
      case_counter[slot][CORR_P0 + (block % 8) / 2] += 3;
      case_counter[slot][CORR_TOTAL] += 3;
    end
    note($sformatf("case %s: %0d blocks, %0d corrected bits", case_name[slot], TRIPLE_BLOCKS,
                   case_counter[slot][CORR_TOTAL]));
  endtask

  // Prefixes of a stream that the decoder leaves unchanged are valid
  // streams of their own, which the sweeps use as short traffic.
  task automatic require_unchanged(input int slot);
    for (int block = 0; block < case_total[slot]; block++)
      for (int row = 0; row < HD_BEATS; row++)
        if (hd_mem[slot * SLOT_HD + block * HD_BEATS + row] !== row_signs(slot, block, row))
          fail($sformatf("case %s: block %0d row %0d is corrected, so its prefixes have no expectation",
                         case_name[slot], block, row));
    if (case_counter[slot][CORR_TOTAL] != 0)
      fail($sformatf("case %s corrects bits", case_name[slot]));
  endtask

  // Monitors

  int clk_cycle        = 0;
  int llr_taken        = 0;
  int llr_tag          = -1;
  int llr_corrupt      = -1;
  int llr_corrupt_cycle = -1;
  int frame_clear_cycle = -1;
  int blocks_in_seen   = 0;
  int blocks_out_seen  = 0;

  int hd_base          = 0;
  int hd_total         = 0;
  int hd_count         = 0;
  int hd_stream_end    = 0;
  logic hd_compare     = 1'b1;
  logic figure_open    = 1'b0;
  int last_cycles [0:MAX_BLOCKS];
  int last_count       = 0;

  logic flush_watch    = 1'b0;
  int   flush_ready_cycle = -1;

  always @(posedge clk) begin
    clk_cycle = clk_cycle + 1;

    if (llr_valid && llr_ready) begin
      llr_taken = llr_taken + 1;
      if (llr_tag % LLR_BEATS == LLR_BEATS - 1)
        blocks_in_seen = blocks_in_seen + 1;
      if (llr_tag == llr_corrupt)
        llr_corrupt_cycle = clk_cycle;
    end

    if (flush_watch && llr_ready && flush_ready_cycle < 0)
      flush_ready_cycle = clk_cycle;

    if (hd_valid && hd_ready) begin
      if (hd_count >= hd_total)
        fail($sformatf("hd_ beat beyond the %0d expected", hd_total));
      if (hd_compare && hd_data !== hd_mem[hd_base + hd_count])
        fail($sformatf("hd_data of block %0d row %0d is %h, expected %h", hd_count / HD_BEATS,
                       hd_count % HD_BEATS, hd_data, hd_mem[hd_base + hd_count]));
      if (hd_last !== (hd_count % HD_BEATS == HD_BEATS - 1))
        fail($sformatf("hd_last is %b on block %0d row %0d", hd_last, hd_count / HD_BEATS,
                       hd_count % HD_BEATS));
      hd_count = hd_count + 1;
      if (hd_last) begin
        blocks_out_seen = blocks_out_seen + 1;
        if (figure_open && last_count <= MAX_BLOCKS) begin
          last_cycles[last_count] = clk_cycle;
          last_count = last_count + 1;
        end
      end
    end
  end

  logic        apb_done     = 1'b0;
  logic [31:0] apb_rdata_q  = '0;
  logic        apb_error_q  = 1'b0;
  logic        apb_abandon  = 1'b0;

  always @(posedge pclk) begin
    apb_done = apb_psel && apb_penable && apb_pready;
    if (apb_done) begin
      apb_rdata_q = apb_prdata;
      apb_error_q = apb_pslverr;
    end
  end

  // The bus master is reset by presetn as well
  always @(negedge presetn) begin
    apb_abandon = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  end

  // llr_ driver

  int   llr_idle_percent = 0;
  int   llr_gap_permille = 0;
  int   llr_pause_beat   = -1;
  int   llr_pause_cycles = 0;
  logic llr_pausing      = 1'b0;
  logic llr_busy         = 1'b0;
  logic llr_abort        = 1'b0;
  logic llr_random       = 1'b0;

  function automatic int idle_before(input int index);
    if (index == llr_pause_beat)
      return llr_pause_cycles;
    if (llr_gap_permille > 0 && random_range(0, 999) < llr_gap_permille)
      return random_range(200, 800);
    if (llr_idle_percent > 0 && random_range(0, 99) < llr_idle_percent)
      return random_range(1, 6);
    return 0;
  endfunction

  task automatic send_llr(input int first, input int beats);
    int start;
    int index;
    int planned;
    int idle;
    int waited;
    start   = llr_taken;
    planned = -1;
    idle    = 0;
    waited  = 0;
    forever begin
      index = llr_taken - start;
      if (llr_abort || index >= beats)
        break;
      if (!llr_valid) begin
        if (index != planned) begin
          planned = index;
          idle = idle_before(index);
        end
        if (idle > 0) begin
          idle = idle - 1;
          llr_pausing = (index == llr_pause_beat);
          llr_data = random_beat();
          llr_last = random_word() % 2 == 0;
        end else begin
          llr_pausing = 1'b0;
          llr_valid = 1'b1;
          llr_data  = llr_random ? random_beat() : llr_mem[first + index];
          llr_last  = (index % LLR_BEATS == LLR_BEATS - 1) ^ (index == llr_corrupt);
          llr_tag   = index;
        end
      end
      @(posedge clk);
      #(clk_drive_ns);
      if (llr_taken - start != index) begin
        llr_valid = 1'b0;
        waited = 0;
      end else if (llr_valid) begin
        waited = waited + 1;
        if (waited > LLR_WAIT_LIMIT)
          fail($sformatf("llr_ beat %0d not taken within %0d cycles", index, LLR_WAIT_LIMIT));
      end
    end
    llr_valid   = 1'b0;
    llr_pausing = 1'b0;
    llr_busy    = 1'b0;
  endtask

  task automatic start_llr(input int first, input int beats);
    llr_busy  = 1'b1;
    llr_abort = 1'b0;
    fork
      send_llr(first, beats);
    join_none
  endtask

  // Stop the driver at its next clk edge
  task automatic stop_llr();
    llr_abort = 1'b1;
    wait (!llr_busy);
    llr_abort = 1'b0;
  endtask

  // hd_ready driver

  int   hd_stall_percent = 0;
  logic hd_hold          = 1'b0;
  logic hd_enable        = 1'b0;

  initial begin : hd_driver
    wait (clocks_on);
    forever begin
      @(posedge clk);
      #(clk_drive_ns);
      hd_ready = hd_enable && !hd_hold && random_range(0, 99) >= hd_stall_percent;
    end
  end

  // APB master

  int apb_start_cycle = 0;
  int apb_end_cycle   = 0;
  int apb_waits       = 0;
  int apb_waits_most  = 0;
  int apb_wait_limit  = APB_WAIT_LIMIT;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output logic done);
    rdata = '0;
    error = 1'b0;
    done  = 1'b0;
    @(posedge pclk);
    #(pclk_drive_ns);
    if (!presetn)
      return;
    apb_abandon = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    apb_start_cycle = clk_cycle;
    @(posedge pclk);
    #(pclk_drive_ns);
    if (apb_abandon)
      return;
    apb_penable = 1'b1;
    apb_waits   = 0;
    forever begin
      @(posedge pclk);
      #(pclk_drive_ns);
      if (apb_abandon)
        return;
      if (apb_done) begin
        if (apb_waits < APB_WAIT_MIN)
          fail($sformatf("APB %s of 0x%03h completed after %0d wait states, before the acknowledge can cross back",
                         write ? "write" : "read", address, apb_waits));
        break;
      end
      apb_waits = apb_waits + 1;
      apb_waits_most = apb_waits > apb_waits_most ? apb_waits : apb_waits_most;
      if (apb_waits > apb_wait_limit)
        fail($sformatf("APB %s of 0x%03h not completed within %0d wait states",
                       write ? "write" : "read", address, apb_wait_limit));
    end
    rdata = apb_rdata_q;
    error = apb_error_q;
    done  = 1'b1;
    apb_end_cycle = clk_cycle;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'(random_word());
    apb_pwdata  = random_word();
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    logic done;
    apb_access(1'b0, address, '0, data, error, done);
    if (!done)
      fail($sformatf("APB read of 0x%03h abandoned", address));
    if (error && data !== '0)
      fail($sformatf("APB read of 0x%03h failed with data 0x%08h, not 0", address, data));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error_expected);
    logic [31:0] unused;
    logic error;
    logic done;
    apb_access(1'b1, address, data, unused, error, done);
    if (!done)
      fail($sformatf("APB write of 0x%03h abandoned", address));
    if (error !== error_expected)
      fail($sformatf("APB write of 0x%08h to 0x%03h: pslverr %b, expected %b", data, address, error,
                     error_expected));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic error_expected);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== error_expected || data !== expected)
      fail($sformatf("APB read of 0x%03h: 0x%08h pslverr %b, expected 0x%08h pslverr %b", address, data,
                     error, expected, error_expected));
  endtask

  task automatic pclk_idle(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic clk_idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #(clk_drive_ns);
  endtask

  // Register checks

  string       counter_name [COUNTERS] = '{"BLOCKS_IN", "BLOCKS_OUT", "CORR_P0", "CORR_P1", "CORR_P2",
                                           "CORR_P3", "CORR_TOTAL"};
  logic [31:0] expect_final [COUNTERS];
  logic [31:0] last_read    [COUNTERS];

  function automatic logic [11:0] counter_address(input int index);
    case (index)
      BLOCKS_IN:  return 12'h010;
      BLOCKS_OUT: return 12'h014;
      CORR_TOTAL: return 12'h030;
      default:    return 12'h020 + 12'(4 * (index - CORR_P0));
    endcase
  endfunction

  // Counters may be read at any time: each snapshot lies between the
  // previous one and the final value, and the block counters lie between
  // the transfers seen at the start and at the end of the access.
  task automatic check_counter(input int index);
    int in_before;
    int out_before;
    logic [31:0] value;
    logic error;
    in_before  = blocks_in_seen;
    out_before = blocks_out_seen;
    apb_read(counter_address(index), value, error);
    if (error)
      fail($sformatf("%s read failed", counter_name[index]));
    if (value < last_read[index])
      fail($sformatf("%s decreased from %0d to %0d", counter_name[index], last_read[index], value));
    if (value > expect_final[index])
      fail($sformatf("%s is %0d, beyond its final %0d", counter_name[index], value, expect_final[index]));
    if (index == BLOCKS_IN && (value < 32'(in_before) || value > 32'(blocks_in_seen)))
      fail($sformatf("BLOCKS_IN is %0d while %0d to %0d blocks were taken", value, in_before,
                     blocks_in_seen));
    if (index == BLOCKS_OUT && (value < 32'(out_before) || value > 32'(blocks_out_seen)))
      fail($sformatf("BLOCKS_OUT is %0d while %0d to %0d blocks were sent", value, out_before,
                     blocks_out_seen));
    last_read[index] = value;
  endtask

  task automatic check_counters();
    for (int index = 0; index < COUNTERS; index++)
      check_counter(index);
  endtask

  // FRAME_ERR as the corrupt beat and the last CLEAR_ERR leave it: 0, 1,
  // or 2 when the access overlapped a change
  logic frame_err_known = 1'b1;

  function automatic int frame_err_expected(input int start, input int finish);
    if (!frame_err_known)
      return 2;
    if (llr_corrupt_cycle < 0)
      return 0;
    if (frame_clear_cycle > llr_corrupt_cycle)
      return frame_clear_cycle < start ? 0 : 2;
    return llr_corrupt_cycle + 8 < start ? 1 : 2;
  endfunction

  task automatic read_status(output logic [31:0] status);
    logic error;
    int start;
    int frame;
    start = clk_cycle;
    apb_read(ADDR_STATUS, status, error);
    if (error)
      fail("STATUS read failed");
    if (status[31:4] !== '0)
      fail($sformatf("STATUS reads 0x%08h, with bits above 3 set", status));
    frame = frame_err_expected(start, clk_cycle);
    if (frame < 2 && status[FRAME_ERR] !== frame[0])
      fail($sformatf("STATUS.FRAME_ERR is %b, expected %0d", status[FRAME_ERR], frame));
  endtask

  task automatic check_status_idle_flush();
    logic [31:0] status;
    read_status(status);
    if (status[FLUSH_BUSY])
      fail("STATUS.FLUSH_BUSY is 1 with no flush requested");
  endtask

  task automatic check_at_rest();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] sum;
    logic error;
    clk_idle(400);
    read_status(status);
    if (status[FLUSH_BUSY] || !status[STALL_IN] || status[STALL_OUT])
      fail($sformatf("STATUS at rest is 0x%08h: FLUSH_BUSY 0, STALL_IN 1, STALL_OUT 0 expected", status));
    sum = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      apb_read(counter_address(index), value, error);
      if (error || value !== expect_final[index])
        fail($sformatf("%s at rest is %0d (pslverr %b), expected %0d", counter_name[index], value, error,
                       expect_final[index]));
      if (index >= CORR_P0 && index < CORR_TOTAL)
        sum = sum + value;
      if (index == CORR_TOTAL && value !== sum)
        fail($sformatf("CORR_TOTAL %0d is not the sum %0d of the partition counters", value, sum));
      last_read[index] = value;
    end
    note($sformatf("at rest: BLOCKS_IN %0d, BLOCKS_OUT %0d, CORR_TOTAL %0d, STATUS 0x%01h",
                   expect_final[BLOCKS_IN], expect_final[BLOCKS_OUT], expect_final[CORR_TOTAL], status));
  endtask

  // Expectations

  task automatic expect_case(input int slot);
    hd_base  = slot * SLOT_HD;
    hd_total = case_total[slot] * HD_BEATS;
    hd_count = 0;
    hd_stream_end = hd_total;
    for (int index = 0; index < COUNTERS; index++)
      expect_final[index] = expect_final[index] + case_counter[slot][index];
  endtask

  // The first blocks of an unchanged case, as a stream of their own
  task automatic expect_prefix(input int slot, input int blocks);
    hd_base  = slot * SLOT_HD;
    hd_total = blocks * HD_BEATS;
    hd_count = 0;
    hd_stream_end = hd_total;
    expect_final[BLOCKS_IN]  = expect_final[BLOCKS_IN] + 32'(blocks);
    expect_final[BLOCKS_OUT] = expect_final[BLOCKS_OUT] + 32'(blocks);
  endtask

  // What rst_n clears
  task automatic forget_core_state();
    hd_total = 0;
    hd_count = 0;
    hd_stream_end = 0;
    blocks_in_seen  = 0;
    blocks_out_seen = 0;
    llr_corrupt       = -1;
    llr_corrupt_cycle = -1;
    frame_clear_cycle = -1;
    frame_err_known   = 1'b1;
    for (int index = 0; index < COUNTERS; index++) begin
      expect_final[index] = '0;
      last_read[index]    = '0;
    end
  endtask

  // Resets

  task automatic power_on();
    for (int index = 0; index < COUNTERS; index++) begin
      expect_final[index] = '0;
      last_read[index]    = '0;
    end
    clocks_on = 1'b1;
    repeat (6) @(posedge pclk);
    @(posedge clk);
    #(random_fraction() * clk_period_ns);
    rst_n = 1'b1;
    @(posedge pclk);
    #(random_fraction() * pclk_period_ns);
    presetn = 1'b1;
    clk_idle(8);
    hd_enable = 1'b1;
    note("resets released");
  endtask

  // Hold each reset for its minimum length from the interface description
  task automatic pulse_rst_n();
    rst_n = 1'b0;
    #(real'(RST_N_CYCLES) * clk_period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn();
    presetn = 1'b0;
    #(real'(PRESETN_CYCLES) * pclk_period_ns);
    presetn = 1'b1;
  endtask

  task automatic pulse_both();
    fork
      pulse_rst_n();
      pulse_presetn();
    join
  endtask

  // Stream steps

  // Write FLUSH and poll STATUS until the window has restarted. llr_ready
  // must stay 0 up to the snapshot of every read that still finds the flush
  // busy, and at most the two output buffers may be left to send.
  task automatic flush_stream(input logic blocks_held, input logic hold_output);
    logic [31:0] status;
    int start;
    int flush_cycle;
    logic first;
    figure_open = 1'b0;
    hd_hold = hold_output;
    apb_write(ADDR_CONTROL, CONTROL_FLUSH, 1'b0);
    flush_cycle = clk_cycle;
    flush_ready_cycle = -1;
    flush_watch = 1'b1;
    first = 1'b1;

    if (hold_output) begin
      clk_idle(OUTPUT_HOLD);
      read_status(status);
      if (!status[FLUSH_BUSY] || !status[STALL_OUT] || status[STALL_IN])
        fail($sformatf("STATUS is 0x%01h with hd_ready held 0 in a flush: FLUSH_BUSY 1, STALL_OUT 1, STALL_IN 0 expected",
                       status));
      note($sformatf("flush waits for an output buffer: STATUS 0x%01h", status));
      hd_hold = 1'b0;
      first = 1'b0;
    end

    forever begin
      start = clk_cycle;
      read_status(status);
      if (!status[FLUSH_BUSY])
        break;
      if (flush_ready_cycle >= 0 && flush_ready_cycle < start)
        fail("llr_ready is 1 while the flush is busy");
      if (clk_cycle - flush_cycle > FLUSH_LIMIT + (hold_output ? OUTPUT_HOLD : 0))
        fail($sformatf("flush still busy after %0d cycles", clk_cycle - flush_cycle));
      first = 1'b0;
      pclk_idle(random_range(0, 3));
    end
    if (first && blocks_held)
      fail("STATUS.FLUSH_BUSY reads 0 right after a flush with blocks in the window");
    if (hd_stream_end - hd_count > 2 * HD_BEATS)
      fail($sformatf("flush ended with %0d hd_ beats left, more than the two output buffers hold",
                     hd_stream_end - hd_count));
    flush_watch = 1'b0;
    note($sformatf("flush done after %0d cycles", clk_cycle - flush_cycle));
    wait_hd_done();
  endtask

  task automatic wait_hd_done();
    int start;
    start = clk_cycle;
    while (hd_count < hd_stream_end) begin
      clk_idle(1);
      if (clk_cycle - start > HD_DRAIN_LIMIT)
        fail($sformatf("%0d of %0d hd_ beats after %0d cycles", hd_count, hd_stream_end, HD_DRAIN_LIMIT));
    end
  endtask

  // Counter and STATUS reads while the llr_ driver runs
  task automatic read_during_traffic(input int spacing);
    int index;
    index = 0;
    while (llr_busy) begin
      if (index == COUNTERS)
        check_status_idle_flush();
      else
        check_counter(index);
      index = (index + 1) % (COUNTERS + 1);
      pclk_idle(random_range(spacing / 2, spacing));
    end
  endtask

  task automatic begin_stream(input int slot, input int stream);
    int first;
    int blocks;
    first  = stream_first[slot][stream];
    blocks = stream_blocks[slot][stream];
    hd_stream_end = (first + blocks) * HD_BEATS;
    note($sformatf("stream %0d of %s: %0d blocks", stream + 1, case_name[slot], blocks));
    start_llr(slot * SLOT_LLR + first * LLR_BEATS, blocks * LLR_BEATS);
  endtask

  task automatic send_stream(input int slot, input int stream, input int spacing);
    begin_stream(slot, stream);
    read_during_traffic(spacing);
  endtask

  task automatic run_case(input int slot, input int spacing, input logic hold_output);
    expect_case(slot);
    for (int stream = 0; stream < case_streams[slot]; stream++) begin
      send_stream(slot, stream, spacing);
      flush_stream(1'b1, hold_output);
    end
    check_at_rest();
  endtask

  // A short stream of unchanged blocks from a fresh start
  task automatic run_prefix(input int slot, input int blocks);
    expect_prefix(slot, blocks);
    start_llr(slot * SLOT_LLR, blocks * LLR_BEATS);
    wait (!llr_busy);
    flush_stream(1'b1, 1'b0);
    check_at_rest();
  endtask

  // Flush requested in the middle of a block of an unchanged case. The
  // block in progress must complete, no later beat may be taken, and exactly
  // the blocks taken must leave on hd_, as a stream of their own. A second
  // FLUSH while the first is busy must change nothing.
  task automatic flush_mid_block(input int slot);
    logic [31:0] status;
    int base;
    int started_before;
    int started_after;
    int blocks;
    int flush_cycle;
    int start;
    require_unchanged(slot);
    figure_open   = 1'b0;
    hd_base       = slot * SLOT_HD;
    hd_total      = case_total[slot] * HD_BEATS;
    hd_count      = 0;
    hd_stream_end = hd_total;
    base = llr_taken;
    start_llr(slot * SLOT_LLR, case_total[slot] * LLR_BEATS);

    // Wait for the first beat of the fourth block
    start = clk_cycle;
    while (llr_taken - base < 3 * LLR_BEATS + 1) begin
      clk_idle(1);
      if (clk_cycle - start > FLUSH_LIMIT)
        fail($sformatf("only %0d llr_ beats taken before the flush point", llr_taken - base));
    end

    // Request the flush twice, the second while the first is busy
    started_before = (llr_taken - base + LLR_BEATS - 1) / LLR_BEATS;
    apb_write(ADDR_CONTROL, CONTROL_FLUSH, 1'b0);
    flush_cycle = clk_cycle;
    started_after = (llr_taken - base + LLR_BEATS - 1) / LLR_BEATS;
    apb_write(ADDR_CONTROL, CONTROL_FLUSH, 1'b0);
    note($sformatf("FLUSH written twice in mid-block, %0d to %0d blocks started", started_before, started_after));

    // Let the block in progress complete, then stop offering beats
    while ((llr_taken - base) % LLR_BEATS != 0) begin
      clk_idle(1);
      if (clk_cycle - flush_cycle > LLR_WAIT_LIMIT)
        fail($sformatf("the block in progress stopped at beat %0d after the flush", (llr_taken - base) % LLR_BEATS));
    end
    blocks = (llr_taken - base) / LLR_BEATS;
    stop_llr();
    if (blocks < started_before || blocks > started_after)
      fail($sformatf("%0d blocks taken through a flush, expected %0d to %0d", blocks, started_before,
                     started_after));
    flush_ready_cycle = -1;
    flush_watch = 1'b1;

    // Poll until the window restarts, with llr_ready held at 0
    forever begin
      start = clk_cycle;
      read_status(status);
      if (!status[FLUSH_BUSY])
        break;
      if (flush_ready_cycle >= 0 && flush_ready_cycle < start)
        fail("llr_ready is 1 while the flush is busy after the block in progress");
      if (clk_cycle - flush_cycle > FLUSH_LIMIT)
        fail($sformatf("flush still busy after %0d cycles", clk_cycle - flush_cycle));
      pclk_idle(random_range(0, 3));
    end
    flush_watch = 1'b0;
    if (llr_taken - base != blocks * LLR_BEATS)
      fail($sformatf("%0d llr_ beats taken during the flush, beyond %0d blocks", llr_taken - base, blocks));

    // Expect exactly the blocks taken
    hd_total      = blocks * HD_BEATS;
    hd_stream_end = hd_total;
    expect_final[BLOCKS_IN]  = expect_final[BLOCKS_IN] + 32'(blocks);
    expect_final[BLOCKS_OUT] = expect_final[BLOCKS_OUT] + 32'(blocks);
    note($sformatf("flush in mid-block done after %0d cycles, %0d blocks", clk_cycle - flush_cycle, blocks));
    wait_hd_done();
    check_at_rest();
  endtask

  // Random channel values give about 250 corrected bits a block, far more
  // than the cases, and carry each corrected-bit counter well into its
  // upper part. Only the block counts and the hd_ framing are known for such
  // a stream. The counters must rise in every read, add up at rest and pass
  // counter_floor, or the stream was too short for its purpose.
  task automatic stress_counters(input int blocks, input logic [31:0] counter_floor);
    logic [31:0] value;
    logic [31:0] sum;
    logic error;
    note($sformatf("%0d blocks of random channel values", blocks));
    hd_compare = 1'b0;
    llr_random = 1'b1;
    hd_count = 0;
    hd_total = blocks * HD_BEATS;
    hd_stream_end = hd_total;
    expect_final[BLOCKS_IN]  = expect_final[BLOCKS_IN] + 32'(blocks);
    expect_final[BLOCKS_OUT] = expect_final[BLOCKS_OUT] + 32'(blocks);
    for (int index = CORR_P0; index <= CORR_TOTAL; index++)
      expect_final[index] = '1;
    start_llr(0, blocks * LLR_BEATS);
    read_during_traffic(150);
    flush_stream(1'b1, 1'b0);
    llr_random = 1'b0;
    hd_compare = 1'b1;

    // Take the counters at rest as the new base
    sum = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      apb_read(counter_address(index), value, error);
      if (error || value < last_read[index])
        fail($sformatf("%s after random blocks is %0d (pslverr %b), below an earlier read of %0d",
                       counter_name[index], value, error, last_read[index]));
      if (index < CORR_P0 && value !== expect_final[index])
        fail($sformatf("%s after random blocks is %0d, expected %0d", counter_name[index], value,
                       expect_final[index]));
      if (index >= CORR_P0 && index < CORR_TOTAL) begin
        if (value < counter_floor)
          fail($sformatf("%s reached only %0d after random blocks, below %0d", counter_name[index], value,
                         counter_floor));
        sum = sum + value;
      end
      if (index == CORR_TOTAL && value !== sum)
        fail($sformatf("CORR_TOTAL %0d is not the sum %0d of the partition counters", value, sum));
      expect_final[index] = value;
      last_read[index] = value;
    end
    note($sformatf("counters after random blocks: CORR_P0 to CORR_P3 %0d %0d %0d %0d, CORR_TOTAL %0d",
                   last_read[CORR_P0], last_read[CORR_P0 + 1], last_read[CORR_P0 + 2], last_read[CORR_P0 + 3],
                   last_read[CORR_TOTAL]));
  endtask

  // Access length of this clock pair, for the sweeps
  int access_pclk = 0;
  int access_clk  = 0;

  task automatic measure_access();
    apb_expect(ADDR_ID, ID_VALUE, 1'b0);
    access_pclk = apb_waits + 2;
    access_clk  = apb_end_cycle - apb_start_cycle;
    note($sformatf("an access takes %0d pclk cycles (%0d wait states), %0d clk cycles", access_pclk,
                   apb_waits, access_clk));
  endtask

  // Wait from the setup phase of the access in flight to a random point of
  // its pclk cycle k
  task automatic wait_pclk_cycle(input int k);
    wait (apb_psel);
    #(real'(k) * pclk_period_ns - pclk_drive_ns + random_fraction() * pclk_period_ns);
  endtask

  task automatic wait_clk_cycle(input int k);
    wait (apb_psel);
    repeat (k + 1) @(posedge clk);
    #(random_fraction() * clk_period_ns);
  endtask

  // Tests

  task automatic test_workload();
    int differences [0:MAX_BLOCKS];
    int count;
    int value;
    int median;
    string sequence_text;
    load_case(0, "workload");
    power_on();
    figure_open = 1'b1;
    run_case(0, 150, 1'b0);

    // Loads fall at positions 0 and 3 of the four phases, so drains
    // alternate one and three phases apart. Take each interval over two
    // blocks and halve it.
    count = 0;
    sequence_text = "";
    for (int i = 2; i < last_count; i++) begin
      differences[count] = (last_cycles[i] - last_cycles[i - 2]) / 2;
      sequence_text = {sequence_text, $sformatf(" %0d", last_cycles[i - 1] - last_cycles[i - 2])};
      count = count + 1;
    end
    if (last_count > 1)
      sequence_text = {sequence_text, $sformatf(" %0d", last_cycles[last_count - 1] - last_cycles[last_count - 2])};
    if (count < 3)
      fail($sformatf("only %0d two-block hd_last intervals before the flush, too few for cycles_per_block", count));
    note($sformatf("hd_last intervals:%s", sequence_text));
    for (int i = 1; i < count; i++) begin
      value = differences[i];
      for (int j = i; j > 0 && differences[j - 1] > value; j--) begin
        differences[j] = differences[j - 1];
        differences[j - 1] = value;
      end
    end
    median = differences[count / 2];
    $display("FIGURE cycles_per_block %0d", median);
    if (median > CYCLES_PER_BLOCK_LIMIT)
      fail($sformatf("cycles_per_block %0d exceeds %0d", median, CYCLES_PER_BLOCK_LIMIT));
  endtask

  task automatic test_stalls();
    load_case(0, "heavy");
    power_on();
    llr_idle_percent = 35;
    hd_stall_percent = 40;
    expect_case(0);
    for (int stream = 0; stream < case_streams[0]; stream++) begin
      send_stream(0, stream, 100);
      if (blocks_in_seen - blocks_out_seen >= 5)
        flush_stream(1'b1, 1'b1);
      else
        fail($sformatf("case heavy leaves %0d blocks outstanding, too few to fill the output buffers",
                       blocks_in_seen - blocks_out_seen));
    end
    check_at_rest();
  endtask

  task automatic test_gaps();
    logic [31:0] status;
    load_case(0, "workload");
    power_on();
    llr_gap_permille = 2;
    llr_pause_beat   = (stream_blocks[0][0] / 2) * LLR_BEATS + 37;
    llr_pause_cycles = 1600;
    expect_case(0);
    for (int stream = 0; stream < case_streams[0]; stream++) begin
      begin_stream(0, stream);
      if (stream == 0) begin
        wait (llr_pausing);
        clk_idle(1200);
        read_status(status);
        if (status[FLUSH_BUSY] || !status[STALL_IN] || status[STALL_OUT])
          fail($sformatf("STATUS is 0x%01h in a long llr_ gap: STALL_IN 1 expected", status));
        note($sformatf("window waits in a gap: STATUS 0x%01h", status));
      end
      read_during_traffic(200);
      flush_stream(1'b1, 1'b0);
    end
    check_at_rest();
  endtask

  // One pass over the register map with the stream running
  task automatic register_pass(input logic every_address);
    int unmapped [7] = '{12'h018, 12'h01C, 12'h034, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    int not_control [11] = '{12'h000, 12'h004, 12'h00C, 12'h010, 12'h014, 12'h020, 12'h024, 12'h028,
                           12'h02C, 12'h030, 12'h03C};
    apb_expect(ADDR_ID, ID_VALUE, 1'b0);
    apb_expect(12'h003, ID_VALUE, 1'b0);
    apb_expect(ADDR_CONFIG, CONFIG_VALUE, 1'b0);
    apb_expect(12'h006, CONFIG_VALUE, 1'b0);
    apb_expect(ADDR_CONTROL, 32'h0, 1'b0);
    check_status_idle_flush();
    check_counters();
    // Every unmapped address and read-only write once, then one of each
    if (every_address) begin
      foreach (unmapped[i])
        apb_expect(12'(unmapped[i]), 32'h0, 1'b1);
      foreach (not_control[i])
        apb_write(12'(not_control[i]), random_word(), 1'b1);
    end else begin
      apb_expect(12'(unmapped[random_range(0, 6)]), 32'h0, 1'b1);
      apb_write(12'(not_control[random_range(0, 10)]), random_word(), 1'b1);
    end
    apb_write(ADDR_CONTROL, 32'h0, 1'b0);
    apb_write(12'h040, 32'hFFFF_FFFF, 1'b1);
    check_status_idle_flush();
    check_counters();
  endtask

  // Change the core clock from the next cycle on, with its own access bound
  task automatic set_core_period(input real period_ns, input int wait_limit);
    @(posedge clk);
    clk_period_ns  = period_ns;
    clk_drive_ns   = 0.25 * period_ns;
    apb_wait_limit = wait_limit;
  endtask

  // With the core clock at LATE_CORE_RATIO pclk periods, the core answers
  // a request several pclk cycles after it is raised, so a ready that does
  // not wait for the acknowledge returns the answer of the access before.
  // Neighbouring accesses below differ in data or error for that reason.
  // Two blocks are held in the window, so that a FLUSH write must read as
  // busy in the next access.
  localparam real LATE_CORE_RATIO  = 3.0;
  localparam int  LATE_CORE_ROUNDS = 3;

  task automatic late_core_accesses(input int slot);
    logic [31:0] status;
    real nominal_ns;
    require_unchanged(slot);
    expect_prefix(slot, 2);
    start_llr(slot * SLOT_LLR, 2 * LLR_BEATS);
    wait (!llr_busy);
    clk_idle(800);

    // Serve every access at the slow core clock. The core's part of an
    // access, about five clk cycles, is counted twice as in APB_WAIT_LIMIT.
    nominal_ns = clk_period_ns;
    set_core_period(LATE_CORE_RATIO * pclk_period_ns,
                    APB_WAIT_LIMIT + 2 * $rtoi($ceil(5.0 * LATE_CORE_RATIO)));
    note($sformatf("core clock slowed to %0.3f ns, %0d blocks held in the window", clk_period_ns,
                   blocks_in_seen - blocks_out_seen));
    apb_waits_most = 0;
    for (int round = 0; round < LATE_CORE_ROUNDS; round++) begin
      apb_expect(ADDR_ID, ID_VALUE, 1'b0);
      apb_expect(12'h01C, 32'h0, 1'b1);
      apb_expect(ADDR_CONFIG, CONFIG_VALUE, 1'b0);
      apb_write(counter_address(BLOCKS_IN), random_word(), 1'b1);
      apb_expect(counter_address(BLOCKS_IN), 32'(blocks_in_seen), 1'b0);
      apb_expect(ADDR_CONTROL, 32'h0, 1'b0);
      apb_expect(counter_address(BLOCKS_OUT), 32'(blocks_out_seen), 1'b0);
      apb_expect(ADDR_STATUS, 32'(1 << STALL_IN), 1'b0);
    end

    // Check that the flush is busy in the access right after its write
    apb_write(ADDR_CONTROL, CONTROL_FLUSH, 1'b0);
    read_status(status);
    if (!status[FLUSH_BUSY])
      fail($sformatf("STATUS is 0x%01h in the access after a FLUSH write with the core clock at %0.3f ns",
                     status, clk_period_ns));
    note($sformatf("%0d accesses at the slow core clock, up to %0d wait states, flush busy",
                   8 * LATE_CORE_ROUNDS + 2, apb_waits_most));

    // Finish the flush at the nominal clock
    set_core_period(nominal_ns, APB_WAIT_LIMIT);
    flush_stream(1'b1, 1'b0);
    check_at_rest();
  endtask

  task automatic test_apb_traffic();
    logic [31:0] status;
    logic cleared;
    load_case(0, "heavy");
    load_case(1, "noiseless");
    power_on();
    llr_idle_percent = 10;
    hd_stall_percent = 10;
    llr_corrupt = LLR_BEATS + 72 + 1;
    expect_case(0);
    for (int stream = 0; stream < case_streams[0]; stream++) begin
      begin_stream(0, stream);
      cleared = stream > 0;
      register_pass(stream == 0);
      while (llr_busy) begin
        register_pass(1'b0);
        if (!cleared && llr_corrupt_cycle >= 0 && llr_corrupt_cycle + 8 < clk_cycle) begin
          read_status(status);
          if (!status[FRAME_ERR])
            fail("STATUS.FRAME_ERR is 0 after an llr_last on the wrong beat");
          apb_write(ADDR_STATUS, 32'h0, 1'b1);
          read_status(status);
          if (!status[FRAME_ERR])
            fail("a write to STATUS cleared FRAME_ERR");
          apb_write(ADDR_CONTROL, CONTROL_CLEAR_ERR, 1'b0);
          frame_clear_cycle = clk_cycle;
          read_status(status);
          if (status[FRAME_ERR] || status[FLUSH_BUSY])
            fail($sformatf("STATUS is 0x%01h after CLEAR_ERR", status));
          note("FRAME_ERR set by a misplaced llr_last and cleared");
          cleared = 1'b1;
        end
      end
      if (!cleared)
        fail("the misplaced llr_last was never checked");
      llr_corrupt = -1;
      flush_stream(1'b1, 1'b0);
    end
    check_at_rest();
    llr_idle_percent = 0;
    late_core_accesses(1);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic error;
    int out_before;
    load_case(0, "workload");
    load_case(1, "noiseless");
    power_on();

    // Carry every upper counter part (bits 31 to 6) past 64, then clear it
    stress_counters(72, 32'h1040);
    expect_case(0);
    hd_stall_percent = 0;
    out_before = blocks_out_seen;
    start_llr(0, stream_blocks[0][0] * LLR_BEATS);
    while (llr_busy && blocks_out_seen < out_before + 1)
      clk_idle(16);
    clk_idle(random_range(0, 600));
    if (!llr_busy)
      fail("case workload ended before the reset point");
    note($sformatf("rst_n in mid-traffic, %0d blocks in, %0d out", blocks_in_seen, blocks_out_seen));

    @(posedge clk);
    #(random_fraction() * clk_period_ns);
    pulse_rst_n();

    // First clk and pclk cycles after the release
    fork
      begin
        stop_llr();
        forget_core_state();
        expect_case(1);
        hd_stream_end = stream_blocks[1][0] * HD_BEATS;
        start_llr(SLOT_LLR, stream_blocks[1][0] * LLR_BEATS);
      end
      apb_read(counter_address(BLOCKS_IN), data, error);
    join
    if (error || data !== 32'h0)
      fail($sformatf("first access after rst_n: BLOCKS_IN 0x%08h pslverr %b", data, error));
    apb_expect(ADDR_ID, ID_VALUE, 1'b0);
    apb_expect(ADDR_CONFIG, CONFIG_VALUE, 1'b0);
    read_during_traffic(150);
    for (int stream = 0; stream < case_streams[1]; stream++) begin
      if (stream > 0)
        send_stream(1, stream, 150);
      flush_stream(1'b1, 1'b0);
    end
    check_at_rest();
  endtask

  // An access around a presetn pulse at pclk cycle k: done or abandoned,
  // then an ID read in the first pclk cycle after the release
  task automatic presetn_at(input int k, input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic done);
    logic [31:0] data;
    logic error;
    int in_before;
    in_before = blocks_in_seen;
    fork
      apb_access(write, address, wdata, data, error, done);
      begin
        wait_pclk_cycle(k);
        pulse_presetn();
      end
    join
    apb_expect(ADDR_ID, ID_VALUE, 1'b0);
    if (done && !write && error)
      fail($sformatf("read of 0x%03h before presetn failed", address));
    for (int index = 0; index < COUNTERS; index++)
      if (done && !write && address == counter_address(index) &&
          (data < last_read[index] || data > expect_final[index]))
        fail($sformatf("%s read before presetn is %0d, outside %0d to %0d", counter_name[index], data,
                       last_read[index], expect_final[index]));
    if (done && !write && address == counter_address(BLOCKS_IN) &&
        (data < 32'(in_before) || data > 32'(blocks_in_seen)))
      fail($sformatf("BLOCKS_IN read before presetn is %0d while %0d to %0d blocks were taken", data,
                     in_before, blocks_in_seen));
    if (done && write && error)
      fail("CONTROL write before presetn failed");
  endtask

  task automatic test_reset_apb();
    logic done;
    int events;
    load_case(0, "heavy");
    power_on();
    measure_access();
    expect_case(0);
    llr_idle_percent = 5;
    hd_stall_percent = 10;
    events = 0;
    for (int stream = 0; stream < case_streams[0]; stream++) begin
      begin_stream(0, stream);
      while (llr_busy) begin
        check_counter(random_range(0, COUNTERS - 1));
        pclk_idle(random_range(10, 30));
        if (llr_busy && events < 4) begin
          if (events % 2 == 0)
            presetn_at(random_range(0, access_pclk - 1), 1'b0, counter_address(CORR_TOTAL), 32'h0, done);
          else
            presetn_at(random_range(0, access_pclk - 1), 1'b1, ADDR_CONTROL, 32'h0, done);
          note($sformatf("presetn pulse %0d in mid-traffic, access %s", events + 1, done ? "done" : "abandoned"));
          events = events + 1;
        end
      end
      flush_stream(1'b1, 1'b0);
    end
    if (events < 2)
      fail($sformatf("only %0d presetn pulses fell in mid-traffic", events));
    check_at_rest();
  endtask

  // Bound on an access: request register and two-stage synchronizer into
  // clk plus the acknowledge register (under one pclk cycle), two-stage
  // synchronizer back on pclk with one cycle of phase slip, and the pready
  // register give at most 6 wait states. APB_WAIT_LIMIT doubles that for
  // a four-phase handshake, which first waits for the previous acknowledge
  // to return to 0.
  task automatic sweep_core_point(input int k, input logic write);
    logic [31:0] data;
    logic [31:0] status;
    logic error;
    logic done;
    int start;

    fork
      apb_access(write, write ? ADDR_CONTROL : counter_address(BLOCKS_IN), CONTROL_FLUSH, data, error, done);
      begin
        wait_clk_cycle(k);
        pulse_rst_n();
        forget_core_state();
      end
    join
    if (!done)
      fail($sformatf("access with rst_n at cycle %0d did not complete", k));
    if (!write && !error && data !== 32'h1 && data !== 32'h0)
      fail($sformatf("BLOCKS_IN read with rst_n at cycle %0d returned %0d", k, data));
    if (error && data !== 32'h0)
      fail($sformatf("failed read with rst_n at cycle %0d returned 0x%08h", k, data));
    if (error)
      sweep_refused = sweep_refused + 1;
    else
      sweep_served = sweep_served + 1;

    // Reset state, allowing a flush that landed after the release to end
    if (!write) begin
      apb_expect(counter_address(BLOCKS_IN), 32'h0, 1'b0);
      llr_corrupt = LLR_BEATS - 1;
      start_llr(SLOT_LLR, LLR_BEATS);
    end
    start = clk_cycle;
    forever begin
      read_status(status);
      if (!status[FLUSH_BUSY])
        break;
      if (!write || clk_cycle - start > 1000)
        fail($sformatf("STATUS.FLUSH_BUSY is 1 after rst_n at cycle %0d", k));
    end
    if (status[FRAME_ERR])
      fail($sformatf("STATUS.FRAME_ERR survives rst_n at cycle %0d", k));
    wait (!llr_busy);
  endtask

  int sweep_refused = 0;
  int sweep_served  = 0;

  // Write points flush an empty window. Read points find BLOCKS_IN 1 and
  // FRAME_ERR set by a misplaced llr_last, which the reset must clear. Each
  // sweep must see both outcomes: served before the reset or after it, and
  // refused with pslverr while the core is in reset.
  task automatic test_sweep_core();
    int limit;
    load_case(1, "noiseless");
    require_unchanged(1);
    power_on();
    measure_access();
    limit = access_clk + 2;
    for (int write = 1; write >= 0; write--) begin
      note($sformatf("rst_n swept over %0d clk cycles of an APB %s", limit + 1, write ? "write" : "read"));
      if (!write) begin
        llr_corrupt = LLR_BEATS - 1;
        start_llr(SLOT_LLR, LLR_BEATS);
        wait (!llr_busy);
      end
      sweep_refused = 0;
      sweep_served  = 0;
      for (int k = 0; k <= limit; k++)
        sweep_core_point(k, write[0]);
      note($sformatf("%0d accesses served, %0d refused in reset", sweep_served, sweep_refused));
      if (sweep_refused == 0 || sweep_served == 0)
        fail($sformatf("the rst_n sweep of an APB %s reached only one outcome", write ? "write" : "read"));
    end
    note("rst_n, then a normal stream");
    forget_core_state();
    pulse_rst_n();
    run_prefix(1, 2);
  endtask

  // presetn swept over the pclk cycles of a counter read and of a CLEAR_ERR
  // write while a stream runs, then over the final FLUSH write
  task automatic test_sweep_apb();
    logic [31:0] status;
    logic done;
    load_case(1, "noiseless");
    power_on();
    measure_access();
    hd_stall_percent = 20;
    llr_idle_percent = 20;
    llr_corrupt = 5;
    expect_case(1);
    begin_stream(1, 0);
    for (int k = 0; k < access_pclk; k++) begin
      presetn_at(k, 1'b0, counter_address(BLOCKS_IN), 32'h0, done);
      frame_err_known = 1'b0;
      presetn_at(k, 1'b1, ADDR_CONTROL, CONTROL_CLEAR_ERR, done);
      check_counter(k % COUNTERS);
    end
    note($sformatf("presetn swept over %0d pclk cycles of a read and a write, %0d blocks in", access_pclk,
                   blocks_in_seen));
    wait (!llr_busy);

    // A FLUSH write is performed at most once
    presetn_at(random_range(0, access_pclk - 1), 1'b1, ADDR_CONTROL, CONTROL_FLUSH, done);
    read_status(status);
    if (done && !status[FLUSH_BUSY])
      fail("FLUSH write completed before presetn but no flush is busy");
    note($sformatf("FLUSH write with presetn %s, flush %s", done ? "completed" : "abandoned",
                   status[FLUSH_BUSY] ? "busy" : "not started"));
    flush_stream(!status[FLUSH_BUSY], 1'b0);
    apb_write(ADDR_CONTROL, CONTROL_CLEAR_ERR, 1'b0);
    frame_clear_cycle = clk_cycle;
    frame_err_known = 1'b1;
    check_at_rest();

    // Flush in mid-block, then a fresh stream
    llr_corrupt = -1;
    flush_mid_block(1);
    run_prefix(1, 2);
  endtask

  // Each point starts from the stream of the point before, cut at a random
  // time in its traffic or flush. The last stream runs to its end.
  task automatic test_reset_both();
    logic [31:0] data;
    logic error;
    logic done;
    load_case(1, "noiseless");
    require_unchanged(1);
    power_on();
    measure_access();
    expect_prefix(1, 2);
    start_llr(SLOT_LLR, 2 * LLR_BEATS);
    for (int k = 0; k < access_pclk; k++) begin
      llr_idle_percent = random_range(0, 40);
      hd_stall_percent = random_range(0, 40);
      clk_idle(random_range(0, 2000));
      if (!llr_busy && !flush_watch && random_range(0, 1) == 1)
        apb_write(ADDR_CONTROL, CONTROL_FLUSH, 1'b0);
      note($sformatf("both resets in pclk cycle %0d of an access, %0d blocks in, %0d out", k, blocks_in_seen,
                     blocks_out_seen));

      fork
        apb_access(k % 2 == 1, k % 2 == 1 ? ADDR_CONTROL : counter_address(CORR_TOTAL), CONTROL_CLEAR_ERR,
                   data, error, done);
        begin
          wait_pclk_cycle(k);
          fork
            begin
              pulse_rst_n();
              stop_llr();
              forget_core_state();
            end
            pulse_presetn();
          join
        end
      join
      apb_expect(ADDR_ID, ID_VALUE, 1'b0);

      // Reset state, then a normal stream
      check_status_idle_flush();
      check_counters();
      expect_prefix(1, k == access_pclk - 1 ? 2 : 1);
      start_llr(SLOT_LLR, hd_total / HD_BEATS * LLR_BEATS);
    end
    llr_idle_percent = 0;
    hd_stall_percent = 0;
    wait (!llr_busy);
    flush_stream(1'b1, 1'b0);
    check_at_rest();
  endtask

  // Main

  // In a simulation top that holds another bench too, this one stays idle
  // when that one is selected (+bench=port), with its clocks off
  event never_selected;

  initial begin : main
    int pclk_skew;
    if (!STANDALONE && $test$plusargs("bench=port"))
      @(never_selected);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if ($test$plusargs("revision=eco"))
      revision = "_eco";
    if (clk_period_ns < 0.1 || clk_period_ns > 100.0)
      fail($sformatf("+period_ns=%f is out of range", clk_period_ns));

    // pclk 10 ns within 0.8%, with a phase of its own
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == '0)
      random_state = 32'h1;
    pclk_skew      = random_range(-80, 80);
    pclk_period_ns = 10.0 + real'(pclk_skew) / 1000.0;
    pclk_phase_ns  = real'(random_range(0, 9999)) / 1000.0;
    clk_drive_ns   = 0.25 * clk_period_ns;
    pclk_drive_ns  = 0.25 * pclk_period_ns;

    // Every run ends within about 40 us, and the handshake bounds catch
    // most hangs much earlier
    watchdog_us = 150.0;
    note($sformatf("test %s, seed %0d, clk %0.4f ns, pclk %0.3f ns from %0.3f ns", test_name, seed,
                   clk_period_ns, pclk_period_ns, pclk_phase_ns));

    case (test_name)
      "workload":    test_workload();
      "stalls":      test_stalls();
      "gaps":        test_gaps();
      "apb_traffic": test_apb_traffic();
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "sweep_core":  test_sweep_core();
      "sweep_apb":   test_sweep_apb();
      "reset_both":  test_reset_both();
      "r1_column": begin
        load_case(0, test_name);
        load_triple_errors(1);
        power_on();
        hd_stall_percent = 5;
        run_case(0, 150, 1'b0);
        run_case(1, 150, 1'b0);
      end
      "two_streams", "saturation": begin
        load_case(0, test_name);
        power_on();
        hd_stall_percent = 5;
        run_case(0, 150, 1'b0);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d clk cycles", clk_cycle));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
