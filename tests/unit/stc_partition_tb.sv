// Partition unit test
`timescale 1ns / 1ps

module stc_partition_tb;

  import stc_pkg::*;

  localparam int PARTITIONS = 4;
  localparam int SLOTS = 8;
  localparam int SIZE = 64;
  localparam int LOAD_BEATS = 128;
  localparam int DRAIN_BEATS = 64;
  localparam int MINIMUM_PERIOD = 143;
  localparam int REPORT_LIMIT = 10;
  localparam int SETTINGS_DELAY = 5;
  localparam int CHECK_PERIOD = 147;
  localparam int NOISE = -1;

  // Clock and reset

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Broadcast command and load bus, driven like registers of the top

  logic         ctrl_phase_start = 1'b0;
  logic         ctrl_phase_x;
  logic [3:0]   ctrl_pair_en;
  logic [7:0]   ctrl_slot_wen;
  logic         ctrl_load_start;
  logic [2:0]   ctrl_load_slot;
  logic [1:0]   ctrl_load_mode;
  logic         ctrl_drain_en;
  logic         load_valid = 1'b0;
  logic [127:0] load_data;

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

  // Register every input, because the gated load registers would otherwise
  // race with the stimulus processes in simulation
  always_ff @(posedge clk) begin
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

  // Partition outputs and ring

  logic [PARTITIONS-1:0]         drain_valid;
  logic [PARTITIONS-1:0][63:0]   drain_data;
  logic [PARTITIONS-1:0]         stat_valid;
  logic [PARTITIONS-1:0][2:0]    stat_flips;
  logic [PARTITIONS-1:0]         ring_rd_valid;
  logic [PARTITIONS-1:0][127:0]  ring_rd_data;
  logic [PARTITIONS-1:0]         ring_wb_valid;
  logic [PARTITIONS-1:0][127:0]  ring_wb_data;
  logic [PARTITIONS-1:0][1:0]    ring_wb_en;
  logic [PARTITIONS-1:0][7:0]    scan_out;

  // Test state

  logic [3:0] block_model [SLOTS][SIZE][SIZE];
  logic [3:0] next_model [SLOTS][SIZE][SIZE];
  logic [3:0] staircase [SLOTS][SIZE][SIZE];
  logic [3:0] load_block [SIZE][SIZE];
  int         write_count [SLOTS][SIZE][SIZE];

  int errors = 0;
  int total_reads = 0;
  int total_writes = 0;
  int collisions = 0;
  int decoded_pairs = 0;
  int stat_reports = 0;
  int total_flips = 0;
  int phases = 0;

  // settings of the running phase, as the monitors see them
  bit         phase_x;
  logic [3:0] phase_pair_en;
  logic [7:0] phase_slot_wen;
  int         input_pair [PARTITIONS];
  int         input_quarter [PARTITIONS];
  int         output_pair [PARTITIONS];
  int         output_quarter [PARTITIONS];
  int         expected_stats [PARTITIONS][$];
  logic [63:0] drain_beats [$];
  int         drain_sources;
  logic [63:0] expected_drain [DRAIN_BEATS];
  bit         drain_expected;
  int         drain_slot;
  int         expected_writes [SLOTS];
  int         ring_reads [PARTITIONS];
  int         ring_writebacks [PARTITIONS];
  int         expected_ring_reads [PARTITIONS];
  int         expected_ring_writebacks [PARTITIONS];
  logic [3:0] phase_block [SIZE][SIZE];

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Slots of a partition's pair in the running phase
  function automatic int row_slot(input int partition);
    return phase_x ? 2 * partition : 2 * partition + 1;
  endfunction

  function automatic int column_slot(input int partition);
    return phase_x ? (2 * partition + SLOTS - 1) % SLOTS : 2 * partition;
  endfunction

  // Code helpers

  function automatic logic [6:0] position_column(input int position);
    int count = 0;
    if (position >= 120) begin
      return position == 127 ? 7'd0 : 7'(1 << (position - 120));
    end
    for (int value = 3; value < 128; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (count == position) begin
          return 7'(value);
        end
        count++;
      end
    end
    return 7'd0;
  endfunction

  // Encode blocks 1 to 7 against B(0) with every magnitude at 7
  task automatic build_staircase();
    logic [SIZE-1:0] bits [SLOTS][SIZE];
    logic [127:0] word;
    logic [6:0] syndrome;
    for (int row = 0; row < SIZE; row++) begin
      bits[0][row] = '0;
    end
    for (int block = 1; block < SLOTS; block++) begin
      for (int row = 0; row < SIZE; row++) begin
        for (int position = 0; position < 64; position++) begin
          word[position] = bits[block-1][position][row];
        end
        for (int column = 0; column < 56; column++) begin
          word[64 + column] = 1'($urandom);
        end
        syndrome = '0;
        for (int position = 0; position < 120; position++) begin
          if (word[position]) begin
            syndrome ^= position_column(position);
          end
        end
        for (int k = 0; k < 7; k++) begin
          word[120 + k] = syndrome[k];
        end
        word[127] = ^word[126:0];
        bits[block][row] = word[127:64];
      end
    end
    for (int block = 0; block < SLOTS; block++) begin
      for (int row = 0; row < SIZE; row++) begin
        for (int column = 0; column < SIZE; column++) begin
          staircase[block][row][column] = {bits[block][row][column], 3'd7};
        end
      end
    end
  endtask

  // Partitions in a ring

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_partition
    localparam int PREVIOUS = (partition + PARTITIONS - 1) % PARTITIONS;
    localparam int NEXT = (partition + 1) % PARTITIONS;

    stc_partition dut (
      .clk                 (clk),
      .rst_n               (rst_n),
      .ctrl_index          (2'(partition)),
      .ctrl_phase_start    (ctrl_phase_start),
      .ctrl_phase_x        (ctrl_phase_x),
      .ctrl_pair_en        (ctrl_pair_en),
      .ctrl_slot_wen       (ctrl_slot_wen),
      .ctrl_load_start     (ctrl_load_start),
      .ctrl_load_slot      (ctrl_load_slot),
      .ctrl_load_mode      (ctrl_load_mode),
      .ctrl_drain_en       (ctrl_drain_en),
      .load_valid          (load_valid),
      .load_data           (load_data),
      .drain_valid         (drain_valid[partition]),
      .drain_data          (drain_data[partition]),
      .stat_valid          (stat_valid[partition]),
      .stat_flips          (stat_flips[partition]),
      .ring_prev_rd_valid  (ring_rd_valid[PREVIOUS]),
      .ring_prev_rd_data   (ring_rd_data[PREVIOUS]),
      .ring_prev_wb_valid  (ring_wb_valid[partition]),
      .ring_prev_wb_data   (ring_wb_data[partition]),
      .ring_prev_wb_en     (ring_wb_en[partition]),
      .ring_next_rd_valid  (ring_rd_valid[partition]),
      .ring_next_rd_data   (ring_rd_data[partition]),
      .ring_next_wb_valid  (ring_wb_valid[NEXT]),
      .ring_next_wb_data   (ring_wb_data[NEXT]),
      .ring_next_wb_en     (ring_wb_en[NEXT]),
      .scan_en             (1'b0),
      .scan_in             ('0),
      .scan_out            (scan_out[partition])
    );

`define STC_WATCH_BANK(NAME, SLOT_B, BANK) \
    always @(posedge clk) begin \
      watch_bank(2 * partition + SLOT_B, BANK, dut.NAME.u_macro.wen_in, dut.NAME.u_macro.waddr_in, \
                 dut.NAME.u_macro.wmask_in, dut.NAME.u_macro.ren_in, dut.NAME.u_macro.raddr_in); \
    end

    `STC_WATCH_BANK(u_bank_a0, 0, 0)
    `STC_WATCH_BANK(u_bank_a1, 0, 1)
    `STC_WATCH_BANK(u_bank_a2, 0, 2)
    `STC_WATCH_BANK(u_bank_a3, 0, 3)
    `STC_WATCH_BANK(u_bank_b0, 1, 0)
    `STC_WATCH_BANK(u_bank_b1, 1, 1)
    `STC_WATCH_BANK(u_bank_b2, 1, 2)
    `STC_WATCH_BANK(u_bank_b3, 1, 3)

`undef STC_WATCH_BANK

    // Watch the decoder's ports and the flip report
    always @(posedge clk) begin
      if (rst_n) begin
        watch_decoder_input(partition, dut.u_decoder.in_valid, dut.u_decoder.in_first,
                            dut.u_decoder.in_col, dut.u_decoder.in_row);
        watch_decoder_output(partition, dut.u_decoder.out_valid, dut.u_decoder.out_first,
                             dut.u_decoder.out_col, dut.u_decoder.out_row,
                             dut.u_decoder.out_flips_col_a, dut.u_decoder.out_flips_row_a,
                             dut.u_decoder.out_flips_col_b, dut.u_decoder.out_flips_row_b);
        watch_stat(partition, stat_valid[partition], stat_flips[partition]);
      end
    end

    // Watch the ring ports, including the first cycles after reset
    always @(posedge clk) begin
      if (rst_n) begin
        watch_ring(partition, ring_rd_valid[partition], ring_wb_valid[partition], ring_wb_en[partition]);
      end
    end
  end

  // Value of a slot as stored in its bank
`define STC_BANK_WORD(PARTITION) \
      case (4 * (slot % 2) + bank) \
        0: word = g_partition[PARTITION].dut.u_bank_a0.u_macro.memory[address]; \
        1: word = g_partition[PARTITION].dut.u_bank_a1.u_macro.memory[address]; \
        2: word = g_partition[PARTITION].dut.u_bank_a2.u_macro.memory[address]; \
        3: word = g_partition[PARTITION].dut.u_bank_a3.u_macro.memory[address]; \
        4: word = g_partition[PARTITION].dut.u_bank_b0.u_macro.memory[address]; \
        5: word = g_partition[PARTITION].dut.u_bank_b1.u_macro.memory[address]; \
        6: word = g_partition[PARTITION].dut.u_bank_b2.u_macro.memory[address]; \
        default: word = g_partition[PARTITION].dut.u_bank_b3.u_macro.memory[address]; \
      endcase

  function automatic logic [3:0] stored_value(input int slot, input int row, input int column);
    int tile_row = row / 4;
    int tile_column = column / 4;
    int bank = (tile_row + tile_column) % 4;
    int address = 4 * tile_row + tile_column / 4;
    logic [63:0] word;
    case (slot / 2)
      0: begin
        `STC_BANK_WORD(0)
      end
      1: begin
        `STC_BANK_WORD(1)
      end
      2: begin
        `STC_BANK_WORD(2)
      end
      default: begin
        `STC_BANK_WORD(3)
      end
    endcase
    return word[16 * (row % 4) + 4 * (column % 4) +: 4];
  endfunction

`undef STC_BANK_WORD

  // Monitors

  // Count every value position written, and every read and write of one address
  function automatic void watch_bank(input int slot, input int bank, input logic write_enable,
                                     input logic [5:0] write_address, input logic [63:0] write_mask,
                                     input logic read_enable, input logic [5:0] read_address);
    int tile_row;
    int tile_column;
    logic [3:0] group;
    if (read_enable) begin
      total_reads++;
    end
    if (!write_enable) begin
      return;
    end
    total_writes++;
    if (read_enable && read_address == write_address) begin
      collisions++;
      fail($sformatf("slot %0d bank %0d reads and writes address %0d in one cycle", slot, bank, write_address));
    end
    if (write_mask == '0) begin
      fail($sformatf("slot %0d bank %0d write with an empty mask", slot, bank));
    end
    tile_row = int'(write_address) / 4;
    tile_column = 4 * (int'(write_address) % 4) + (bank - tile_row % 4 + 4) % 4;
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        group = write_mask[16 * row + 4 * column +: 4];
        if (group != 4'h0 && group != 4'hf) begin
          fail($sformatf("slot %0d bank %0d mask splits a value: %h", slot, bank, write_mask));
        end
        if (group[0]) begin
          write_count[slot][4 * tile_row + row][4 * tile_column + column]++;
        end
      end
    end
  endfunction

  // Compare the decoder input with the specification's quarter format
  function automatic void watch_decoder_input(input int partition, input logic valid, input logic first,
                                              input logic [127:0] columns, input logic [127:0] rows);
    int pair;
    int quarter;
    logic [3:0] expected;
    if (!valid) begin
      return;
    end
    if (first) begin
      input_pair[partition]++;
      input_quarter[partition] = 0;
    end else begin
      input_quarter[partition]++;
    end
    pair = input_pair[partition];
    quarter = input_quarter[partition];
    if (!phase_pair_en[partition] || pair >= PAIRS || quarter > 3) begin
      fail($sformatf("P%0d decoder input pair %0d quarter %0d is not expected", partition, pair, quarter));
      return;
    end
    for (int codeword = 0; codeword < 2; codeword++) begin
      for (int value = 0; value < 16; value++) begin
        expected = block_model[column_slot(partition)][16 * quarter + value][2 * pair + codeword];
        if (columns[64 * codeword + 4 * value +: 4] !== expected) begin
          fail($sformatf("P%0d pair %0d quarter %0d column half %0d value %0d: %h, expected %h",
                         partition, pair, quarter, codeword, value, columns[64 * codeword + 4 * value +: 4], expected));
        end
        expected = block_model[row_slot(partition)][2 * pair + codeword][16 * quarter + value];
        if (rows[64 * codeword + 4 * value +: 4] !== expected) begin
          fail($sformatf("P%0d pair %0d quarter %0d row half %0d value %0d: %h, expected %h",
                         partition, pair, quarter, codeword, value, rows[64 * codeword + 4 * value +: 4], expected));
        end
      end
    end
  endfunction

  // Apply the decoder output to the expected slots and queue the flip report
  function automatic void watch_decoder_output(input int partition, input logic valid, input logic first,
                                               input logic [127:0] columns, input logic [127:0] rows,
                                               input logic [2:0] flips_column_a, input logic [2:0] flips_row_a,
                                               input logic [2:0] flips_column_b, input logic [2:0] flips_row_b);
    int pair;
    int quarter;
    bit column_written;
    bit row_written;
    if (!valid) begin
      return;
    end
    if (first) begin
      output_pair[partition]++;
      output_quarter[partition] = 0;
    end else begin
      output_quarter[partition]++;
    end
    pair = output_pair[partition];
    quarter = output_quarter[partition];
    if (!phase_pair_en[partition] || pair >= PAIRS || quarter > 3) begin
      fail($sformatf("P%0d decoder output pair %0d quarter %0d is not expected", partition, pair, quarter));
      return;
    end
    column_written = phase_slot_wen[column_slot(partition)];
    row_written = phase_slot_wen[row_slot(partition)];
    for (int codeword = 0; codeword < 2; codeword++) begin
      for (int value = 0; value < 16; value++) begin
        if (column_written) begin
          next_model[column_slot(partition)][16 * quarter + value][2 * pair + codeword] = columns[64 * codeword + 4 * value +: 4];
        end
        if (row_written) begin
          next_model[row_slot(partition)][2 * pair + codeword][16 * quarter + value] = rows[64 * codeword + 4 * value +: 4];
        end
      end
    end
    if (quarter == 3) begin
      decoded_pairs++;
      expected_stats[partition].push_back(int'(3'((column_written ? flips_column_a : 3'd0) + (row_written ? flips_row_a : 3'd0))));
      expected_stats[partition].push_back(int'(3'((column_written ? flips_column_b : 3'd0) + (row_written ? flips_row_b : 3'd0))));
    end
  endfunction

  function automatic void watch_stat(input int partition, input logic valid, input logic [2:0] flips);
    int expected;
    if (!valid) begin
      if (flips != '0) begin
        fail($sformatf("P%0d stat_flips is %0d without stat_valid", partition, flips));
      end
      return;
    end
    stat_reports++;
    total_flips += int'(flips);
    if (expected_stats[partition].size() == 0) begin
      fail($sformatf("P%0d reports flips with no codeword pending", partition));
      return;
    end
    expected = expected_stats[partition].pop_front();
    if (int'(flips) != expected) begin
      fail($sformatf("P%0d reports %0d flips, expected %0d", partition, flips, expected));
    end
  endfunction

  // Count the ring quarters, which only phase X sends, and check the column
  // half's write enables against the slot it belongs to
  function automatic void watch_ring(input int partition, input logic read_valid, input logic writeback_valid,
                                     input logic [1:0] writeback_enable);
    logic enable;
    if (read_valid) begin
      ring_reads[partition]++;
    end
    if (!writeback_valid) begin
      return;
    end
    ring_writebacks[partition]++;
    enable = phase_slot_wen[(2 * partition + SLOTS - 1) % SLOTS];
    if (!phase_x || writeback_enable !== {2{enable}}) begin
      fail($sformatf("P%0d ring writeback in phase %s with enables %b, slot %0d write enable %b", partition,
                     phase_x ? "X" : "L", writeback_enable, (2 * partition + SLOTS - 1) % SLOTS, enable));
    end
  endfunction

  // Collect drain beats from the ORed drain buses
  always @(posedge clk) begin
    if (rst_n) begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (!drain_valid[partition] && drain_data[partition] != '0) begin
          fail($sformatf("P%0d drives drain data without drain_valid", partition));
        end
      end
      if ($countones(drain_valid) > 1) begin
        fail("two partitions drain in one cycle");
      end
      if (drain_valid != '0) begin
        drain_beats.push_back(drain_data[0] | drain_data[1] | drain_data[2] | drain_data[3]);
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          if (drain_valid[partition]) begin
            drain_sources |= 1 << partition;
          end
        end
      end
    end
  end

  // Stimulus

  // Pick the next load block: a staircase block, or noise
  function automatic void fill_block(input int block);
    for (int row = 0; row < SIZE; row++) begin
      for (int column = 0; column < SIZE; column++) begin
        load_block[row][column] = block == NOISE ? 4'($urandom) : staircase[block][row][column];
      end
    end
  endfunction

  // Send the load block as 128 beats, two tiles a beat, with a few gaps
  task automatic send_load(input int offset, input int gaps);
    logic [127:0] beat;
    int gaps_left = gaps;
    repeat (offset) @(posedge clk);
    for (int index = 0; index < LOAD_BEATS; index++) begin
      while (gaps_left > 0 && $urandom_range(0, 15) == 0) begin
        next_load_valid <= 1'b0;
        next_load_data <= 128'($urandom);
        gaps_left--;
        @(posedge clk);
      end
      for (int half = 0; half < 2; half++) begin
        for (int row = 0; row < 4; row++) begin
          for (int column = 0; column < 4; column++) begin
            beat[64 * half + 16 * row + 4 * column +: 4] =
              load_block[4 * (index / 8) + row][4 * (2 * (index % 8) + half) + column];
          end
        end
      end
      next_load_valid <= 1'b1;
      next_load_data <= beat;
      @(posedge clk);
    end
    next_load_valid <= 1'b0;
    next_load_data <= '0;
  endtask

  // Take over the settings of a new phase once the previous phase's decoder
  // output and flip reports are complete and before its own decoder input
  task automatic begin_phase(input bit x, input logic [3:0] pair_en, input logic [7:0] slot_wen,
                             input bit load, input int load_slot, input logic [1:0] load_mode, input bit drain);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      int expected_pairs = phase_pair_en[partition] ? PAIRS - 1 : -1;
      if (input_pair[partition] != expected_pairs || output_pair[partition] != expected_pairs) begin
        fail($sformatf("P%0d decoded pairs %0d in, %0d out, expected %0d",
                       partition, input_pair[partition] + 1, output_pair[partition] + 1, expected_pairs + 1));
      end
      if (expected_stats[partition].size() != 0) begin
        fail($sformatf("P%0d still owes %0d flip reports", partition, expected_stats[partition].size()));
        expected_stats[partition].delete();
      end
      input_pair[partition] = -1;
      output_pair[partition] = -1;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int row = 0; row < SIZE; row++) begin
        for (int column = 0; column < SIZE; column++) begin
          block_model[slot][row][column] = next_model[slot][row][column];
        end
      end
    end
    phase_x = x;
    phase_pair_en = pair_en;
    phase_slot_wen = slot_wen;
    drain_expected = load && drain;
    drain_slot = load_slot;
    if (drain_expected) begin
      for (int beat = 0; beat < DRAIN_BEATS; beat++) begin
        for (int tile = 0; tile < 4; tile++) begin
          for (int row = 0; row < 4; row++) begin
            for (int column = 0; column < 4; column++) begin
              expected_drain[beat][16 * tile + 4 * row + column] =
                block_model[load_slot][4 * (beat / 4) + row][4 * (4 * (beat % 4) + tile) + column][3];
            end
          end
        end
      end
    end
    for (int row = 0; row < SIZE; row++) begin
      for (int column = 0; column < SIZE; column++) begin
        if (load && load_mode == LOAD_BUS) begin
          next_model[load_slot][row][column] = phase_block[row][column];
        end
        if (load && load_mode == LOAD_CONST) begin
          next_model[load_slot][row][column] = 4'b0111;
        end
      end
    end
  endtask

  // Check the stored values, the write counts and the drain against all
  // phases since the last check
  task automatic check_phases(input bit expect_identity);
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int row = 0; row < SIZE; row++) begin
        for (int column = 0; column < SIZE; column++) begin
          if (write_count[slot][row][column] != expected_writes[slot]) begin
            fail($sformatf("slot %0d row %0d column %0d written %0d times, expected %0d",
                           slot, row, column, write_count[slot][row][column], expected_writes[slot]));
          end
          if (stored_value(slot, row, column) !== next_model[slot][row][column]) begin
            fail($sformatf("slot %0d row %0d column %0d holds %h, expected %h",
                           slot, row, column, stored_value(slot, row, column), next_model[slot][row][column]));
          end
          write_count[slot][row][column] = 0;
        end
      end
      expected_writes[slot] = 0;
    end
    if (drain_expected) begin
      if (drain_beats.size() != DRAIN_BEATS || drain_sources != 1 << (drain_slot / 2)) begin
        fail($sformatf("drain gave %0d beats from partitions %b, expected %0d from P%0d",
                       drain_beats.size(), drain_sources, DRAIN_BEATS, drain_slot / 2));
      end else begin
        for (int beat = 0; beat < DRAIN_BEATS; beat++) begin
          if (drain_beats[beat] !== expected_drain[beat]) begin
            fail($sformatf("drain beat %0d: %h, expected %h", beat, drain_beats[beat], expected_drain[beat]));
          end
        end
      end
    end else if (drain_beats.size() != 0) begin
      fail($sformatf("%0d drain beats without a drain", drain_beats.size()));
    end
    drain_beats.delete();
    drain_sources = 0;
    drain_expected = 1'b0;
    if (expect_identity) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int row = 0; row < SIZE; row++) begin
          for (int column = 0; column < SIZE; column++) begin
            if (next_model[slot][row][column] !== block_model[slot][row][column]) begin
              fail($sformatf("decoding a clean staircase changed slot %0d row %0d column %0d", slot, row, column));
            end
          end
        end
      end
    end
  endtask

  // Run one phase from its start pulse until the next pulse is due. The
  // checks wait for a later phase when the next pulse comes before the last
  // write of this one has been seen.
  task automatic run_phase(input string name, input bit x, input logic [3:0] pair_en, input logic [7:0] slot_wen,
                           input bit load, input int load_slot, input logic [1:0] load_mode, input bit drain,
                           input int load_offset, input int load_gaps, input int period,
                           input bit expect_identity);
    string detail = "";
    if (load) begin
      detail = $sformatf(", load slot %0d mode %0d", load_slot, load_mode);
    end
    if (load && drain) begin
      detail = {detail, " after drain"};
    end
    $display("phase %0d: %s (%s, pairs %b, write enables %b, %0d cycles%s)", phases, name, x ? "X" : "L",
             pair_en, slot_wen, period, detail);
    phases++;
    for (int row = 0; row < SIZE; row++) begin
      for (int column = 0; column < SIZE; column++) begin
        phase_block[row][column] = load_block[row][column];
      end
    end

    // Add the writes that the phase must make
    if (load && load_mode != LOAD_EMPTY) begin
      expected_writes[load_slot]++;
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (pair_en[partition]) begin
        int row = x ? 2 * partition : 2 * partition + 1;
        int column = x ? (2 * partition + SLOTS - 1) % SLOTS : 2 * partition;
        expected_writes[row] += int'(slot_wen[row]);
        expected_writes[column] += int'(slot_wen[column]);
      end
      if (x && pair_en[(partition + 1) % PARTITIONS]) begin
        expected_ring_reads[partition] += 4 * PAIRS;
      end
      if (x && pair_en[partition]) begin
        expected_ring_writebacks[partition] += 4 * PAIRS;
      end
    end

    // Pulse the command; the fields are random outside the pulse
    next_phase_start <= 1'b1;
    next_phase_x <= x;
    next_pair_en <= pair_en;
    next_slot_wen <= slot_wen;
    next_load_start <= load;
    next_load_slot <= 3'(load_slot);
    next_load_mode <= load_mode;
    next_drain_en <= drain;
    fork
      begin
        @(posedge clk);
        next_phase_start <= 1'b0;
        next_phase_x <= 1'($urandom);
        next_pair_en <= 4'($urandom);
        next_slot_wen <= 8'($urandom);
        next_load_start <= 1'($urandom);
        next_load_slot <= 3'($urandom);
        next_load_mode <= 2'($urandom);
        next_drain_en <= 1'($urandom);
      end
      begin
        repeat (SETTINGS_DELAY) @(posedge clk);
        begin_phase(x, pair_en, slot_wen, load, load_slot, load_mode, drain);
      end
      if (load && load_mode == LOAD_BUS) begin
        send_load(load_offset, load_gaps);
      end
    join_none
    repeat (period) @(posedge clk);
    if (period >= CHECK_PERIOD) begin
      check_phases(expect_identity);
    end
  endtask

  // Enable every pair whose slots are not being loaded
  function automatic logic [3:0] pairs_clear_of(input bit x, input logic [3:0] wanted, input int load_slot);
    logic [3:0] pairs = wanted;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      int row = x ? 2 * partition : 2 * partition + 1;
      int column = x ? (2 * partition + SLOTS - 1) % SLOTS : 2 * partition;
      if (row == load_slot || column == load_slot) begin
        pairs[partition] = 1'b0;
      end
    end
    return pairs;
  endfunction

  // Sequence of phases

  typedef struct {
    string      name;
    bit         x;
    logic [3:0] pairs;
    logic [7:0] enables;
    bit         load;
    int         slot;
    logic [1:0] mode;
    bit         drain;
    int         offset;
    int         gaps;
    int         period;
    bit         identity;
    int         block;
  } phase_plan_t;


  phase_plan_t plan [$];

  function automatic void add_phase(input string name, input bit x, input logic [3:0] pairs, input logic [7:0] enables,
                                    input bit load, input int slot, input logic [1:0] mode, input bit drain,
                                    input int offset, input int gaps, input int period, input bit identity,
                                    input int block);
    phase_plan_t phase;
    phase.name = name;
    phase.x = x;
    phase.pairs = load ? pairs_clear_of(x, pairs, slot) : pairs;
    phase.enables = enables;
    phase.load = load;
    phase.slot = slot;
    phase.mode = mode;
    phase.drain = drain;
    phase.offset = offset;
    phase.gaps = gaps;
    phase.period = period;
    phase.identity = identity;
    phase.block = block;
    plan.push_back(phase);
  endfunction

  function automatic void plan_phases();
    int slot;

    // Bring up the window: B(0), then a clean staircase by the load bus
    add_phase("load B(0)", 1'b1, 4'b0000, 8'h00, 1'b1, 0, LOAD_CONST, 1'b0, 0, 0, 148, 1'b0, 0);
    for (int block = 1; block < SLOTS; block++) begin
      add_phase("load staircase block", block % 2 == 0, 4'b0000, 8'h00, 1'b1, block, LOAD_BUS, 1'b0,
                block % 4, 2 * block, 148, 1'b0, block);
    end

    // Decode the clean staircase, which no decoder may change
    add_phase("decode clean, local", 1'b0, 4'b1111, 8'hfe, 1'b0, 0, LOAD_EMPTY, 1'b0, 0, 0, 148, 1'b1, 0);
    add_phase("decode clean, cross", 1'b1, 4'b1110, 8'hfe, 1'b0, 0, LOAD_EMPTY, 1'b0, 0, 0, 148, 1'b1, 0);

    // Drain and reload while the other pairs decode, the first beat with the pulse
    add_phase("drain and reload", 1'b0, 4'b1111, 8'hff, 1'b1, 1, LOAD_BUS, 1'b1, 0, 6, 148, 1'b0, NOISE);
    add_phase("drain and fill B(0)", 1'b1, 4'b1111, 8'hef, 1'b1, 4, LOAD_CONST, 1'b1, 0, 0, 148, 1'b0, 0);
    add_phase("drain and leave empty", 1'b0, 4'b1111, 8'h7f, 1'b1, 7, LOAD_EMPTY, 1'b1, 0, 0, 160, 1'b0, 0);

    // Fill every slot with noise
    for (int block = 0; block < SLOTS; block++) begin
      add_phase("load noise", block % 2 == 0, 4'b1111, 8'h00, 1'b1, block, LOAD_BUS, 1'b1,
                $urandom_range(0, 3), $urandom_range(0, 10), 148, 1'b0, NOISE);
    end

    // Decode noise with every pair, then with random enables, some at the shortest period
    add_phase("decode noise, local", 1'b0, 4'b1111, 8'hff, 1'b0, 0, LOAD_EMPTY, 1'b0, 0, 0, 148, 1'b0, 0);
    add_phase("decode noise, cross", 1'b1, 4'b1111, 8'hff, 1'b0, 0, LOAD_EMPTY, 1'b0, 0, 0, 148, 1'b0, 0);
    for (int round = 0; round < 8; round++) begin
      add_phase("decode noise, random enables", round % 2 == 1, 4'($urandom), 8'($urandom), 1'b0, 0, LOAD_EMPTY,
                1'b0, 0, 0, round % 3 == 0 ? MINIMUM_PERIOD : $urandom_range(MINIMUM_PERIOD, 170), 1'b0, 0);
    end

    // Leave every other partition idle, so that its neighbour must not read for it
    add_phase("decode noise, cross, alternate pairs", 1'b1, 4'b0101, 8'hff, 1'b0, 0, LOAD_EMPTY, 1'b0, 0, 0, 148,
              1'b0, 0);

    // Load phases as the window runs them, with and without a drain
    for (int round = 0; round < 4; round++) begin
      slot = round % 2 == 0 ? 2 * $urandom_range(0, 3) + 1 : 2 * $urandom_range(0, 3);
      add_phase("load during decoding", round % 2 == 1, 4'b1111, 8'($urandom), 1'b1, slot, LOAD_BUS,
                1'($urandom), $urandom_range(0, 4), $urandom_range(0, 10), 148, 1'b0, NOISE);
    end
  endfunction

  // Watchdog
  initial begin
    #200us;
    $display("FAIL: watchdog expired");
    $fatal(1, "watchdog");
  end

  initial begin
    int seed = 1;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("partition unit test, seed %0d", seed);
    build_staircase();
    plan_phases();
    phase_pair_en = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      input_pair[partition] = -1;
      output_pair[partition] = -1;
    end

    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    foreach (plan[index]) begin
      fill_block(plan[index].block);
      run_phase(plan[index].name, plan[index].x, plan[index].pairs, plan[index].enables, plan[index].load,
                plan[index].slot, plan[index].mode, plan[index].drain, plan[index].offset, plan[index].gaps,
                plan[index].period, plan[index].identity);
      if (plan[index].identity && total_flips != 0) begin
        fail($sformatf("%0d flips reported on a clean staircase", total_flips));
      end
    end

    repeat (SETTINGS_DELAY) @(posedge clk);
    begin_phase(1'b0, 4'b0000, 8'h00, 1'b0, 0, LOAD_EMPTY, 1'b0);
    check_phases(1'b0);

    // Check the ring quarter counts of the whole run
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (ring_reads[partition] != expected_ring_reads[partition]) begin
        fail($sformatf("P%0d sent %0d ring read quarters, expected %0d", partition, ring_reads[partition],
                       expected_ring_reads[partition]));
      end
      if (ring_writebacks[partition] != expected_ring_writebacks[partition]) begin
        fail($sformatf("P%0d sent %0d ring writeback quarters, expected %0d", partition,
                       ring_writebacks[partition], expected_ring_writebacks[partition]));
      end
    end
    $display("ring read quarters %0d %0d %0d %0d, ring writeback quarters %0d %0d %0d %0d",
             ring_reads[0], ring_reads[1], ring_reads[2], ring_reads[3],
             ring_writebacks[0], ring_writebacks[1], ring_writebacks[2], ring_writebacks[3]);
    $display("phases %0d, pairs decoded %0d, flip reports %0d (%0d flips), bank reads %0d, bank writes %0d, read-write collisions %0d",
             phases, decoded_pairs, stat_reports, total_flips, total_reads, total_writes, collisions);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "partition unit test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
