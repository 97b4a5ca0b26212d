// Memory clock gate test
`timescale 1ns / 1ps

// Counts of one gate
package stc_memory_gate_counts;

  typedef struct {
    int edges;
    int access_cycles;
    int shift_cycles;
    int idle_edges;
    int missing;
    int extra;
  } gate_counts_t;

  function automatic void add(ref gate_counts_t total, input gate_counts_t counts);
    total.edges += counts.edges;
    total.access_cycles += counts.access_cycles;
    total.shift_cycles += counts.shift_cycles;
    total.idle_edges += counts.idle_edges;
    total.missing += counts.missing;
    total.extra += counts.extra;
  endfunction

endpackage

// Clock pin check. With FACING set, a pin may also rise in a cycle in
// which only the other macro on its gate is enabled, and the edge is counted
// as idle. Facing banks share a write gate, and a bus load writes only one
// bank of a pair in half of its beats.
module stc_memory_gate_check
  import stc_memory_gate_counts::*;
#(
  parameter int    PINS = 8,
  parameter int    PINS_PER_GATE = 2,
  parameter bit    FACING = 1'b0,
  parameter string NAMES = "",
  parameter string PIN = "clk",
  parameter string ENABLE = "ce_in"
) (
  input logic            clk,
  input logic            scan_en,
  input logic [PINS-1:0] clock_pin,
  input logic [PINS-1:0] port_enable
);

  localparam int GATES = PINS / PINS_PER_GATE;
  localparam int MESSAGE_LIMIT = 3;

  int           edges [PINS];
  int           accesses [PINS];
  int           last_edges [PINS];
  int           all_edges = 0;
  int           all_accesses = 0;
  int           messages = 0;
  string        path;
  gate_counts_t gate [GATES];

  initial begin
    path = $sformatf("%m");
    for (int index = 0; index < PINS; index++) begin
      edges[index] = 0;
      accesses[index] = 0;
      last_edges[index] = 0;
    end
    for (int index = 0; index < GATES; index++)
      gate[index] = '{default: 0};
  end

  // Pick a macro's instance name from NAMES
  function automatic string name(input int index);
    int word;
    int start;
    word = 0;
    start = 0;
    for (int position = 0; position <= NAMES.len(); position++) begin
      if (position == NAMES.len() || NAMES[position] == " ") begin
        if (word == index)
          return NAMES.substr(start, position - 1);
        word++;
        start = position + 1;
      end
    end
    return $sformatf("pin %0d", index);
  endfunction

  // Count the rising edges of each pin
  for (genvar index = 0; index < PINS; index++) begin : g_pin
    always @(posedge clock_pin[index]) edges[index]++;
  end

  // Sample the enables as the macros see them at the clk edge
  logic [PINS-1:0] sampled_enable;
  logic            sampled_scan;
  realtime         sampled_time;
  bit              sampled = 1'b0;

  always @(posedge clk) begin
    sampled_enable = port_enable;
    sampled_scan = scan_en;
    sampled_time = $realtime;
    sampled = 1'b1;
  end

  // Judge the cycle's edges half a cycle later
  always @(negedge clk) begin
    if (sampled) begin
      for (int index = 0; index < GATES; index++) begin
        logic [PINS_PER_GATE-1:0] enables;
        bit                       any_edge;
        enables = sampled_enable[index*PINS_PER_GATE +: PINS_PER_GATE];
        any_edge = 1'b0;
        for (int member = 0; member < PINS_PER_GATE; member++) begin
          int  pin;
          int  count;
          bit  own;
          bit  expected;
          pin = index * PINS_PER_GATE + member;
          count = edges[pin] - last_edges[pin];
          last_edges[pin] = edges[pin];
          own = sampled_enable[pin] === 1'b1;
          expected = sampled_scan === 1'b1 || own || (FACING && |enables);
          any_edge |= count > 0;
          all_edges += count;
          if (sampled_scan !== 1'b1 && own) begin
            accesses[pin]++;
            all_accesses++;
          end
          if (sampled_scan !== 1'b1 && !own && expected && count == 1)
            gate[index].idle_edges++;
          if (count != int'(expected)) begin
            if (count == 0)
              gate[index].missing++;
            else
              gate[index].extra++;
            if (messages++ < MESSAGE_LIMIT)
              $display("memory_gates_tb: %s: %s.u_macro.%s rose %0d times at %0t (%s %b, gate %b, scan_en %b)",
                       path, name(pin), PIN, count, sampled_time, ENABLE, sampled_enable[pin], enables,
                       sampled_scan);
          end
        end
        gate[index].edges += int'(any_edge);
        gate[index].access_cycles += int'(sampled_scan !== 1'b1 && |enables);
        gate[index].shift_cycles += int'(sampled_scan === 1'b1);
      end
    end
  end

  // Name the wrong edge counts and the pins never accessed
  function automatic string verdict();
    int    errors;
    string result;
    errors = 0;
    result = "";
    for (int index = 0; index < GATES; index++)
      errors += gate[index].missing + gate[index].extra;
    if (errors != 0)
      result = $sformatf(" %0d missing or extra %s edges", errors, PIN);
    for (int index = 0; index < PINS; index++)
      if (accesses[index] == 0)
        result = {result, " ", name(index), ".", ENABLE, " never set"};
    return result;
  endfunction

endmodule

// Partition banks, a0 to b3, two facing banks to a gate
bind stc_partition stc_memory_gate_check #(
  .PINS(8), .PINS_PER_GATE(2), .FACING(1'b0), .PIN("rclk"), .ENABLE("ren_in"),
  .NAMES("u_bank_a0 u_bank_a1 u_bank_a2 u_bank_a3 u_bank_b0 u_bank_b1 u_bank_b2 u_bank_b3")
) u_read_gate_check (
  .clk        (clk),
  .scan_en    (scan_en),
  .clock_pin  ({u_bank_b3.u_macro.rclk, u_bank_b2.u_macro.rclk, u_bank_b1.u_macro.rclk, u_bank_b0.u_macro.rclk,
                u_bank_a3.u_macro.rclk, u_bank_a2.u_macro.rclk, u_bank_a1.u_macro.rclk, u_bank_a0.u_macro.rclk}),
  .port_enable({u_bank_b3.u_macro.ren_in, u_bank_b2.u_macro.ren_in, u_bank_b1.u_macro.ren_in,
                u_bank_b0.u_macro.ren_in, u_bank_a3.u_macro.ren_in, u_bank_a2.u_macro.ren_in,
                u_bank_a1.u_macro.ren_in, u_bank_a0.u_macro.ren_in})
);

bind stc_partition stc_memory_gate_check #(
  .PINS(8), .PINS_PER_GATE(2), .FACING(1'b1), .PIN("wclk"), .ENABLE("wen_in"),
  .NAMES("u_bank_a0 u_bank_a1 u_bank_a2 u_bank_a3 u_bank_b0 u_bank_b1 u_bank_b2 u_bank_b3")
) u_write_gate_check (
  .clk        (clk),
  .scan_en    (scan_en),
  .clock_pin  ({u_bank_b3.u_macro.wclk, u_bank_b2.u_macro.wclk, u_bank_b1.u_macro.wclk, u_bank_b0.u_macro.wclk,
                u_bank_a3.u_macro.wclk, u_bank_a2.u_macro.wclk, u_bank_a1.u_macro.wclk, u_bank_a0.u_macro.wclk}),
  .port_enable({u_bank_b3.u_macro.wen_in, u_bank_b2.u_macro.wen_in, u_bank_b1.u_macro.wen_in,
                u_bank_b0.u_macro.wen_in, u_bank_a3.u_macro.wen_in, u_bank_a2.u_macro.wen_in,
                u_bank_a1.u_macro.wen_in, u_bank_a0.u_macro.wen_in})
);

// Slice buffers, two intake SRAMs to a gate and one output SRAM to a gate
bind stc_slice stc_memory_gate_check #(
  .PINS(4), .PINS_PER_GATE(2), .FACING(1'b0),
  .NAMES("u_llr_ram_0 u_llr_ram_1 u_llr_ram_2 u_llr_ram_3")
) u_llr_gate_check (
  .clk        (clk),
  .scan_en    (scan_en),
  .clock_pin  ({u_llr_ram_3.u_macro.clk, u_llr_ram_2.u_macro.clk, u_llr_ram_1.u_macro.clk,
                u_llr_ram_0.u_macro.clk}),
  .port_enable({u_llr_ram_3.u_macro.ce_in, u_llr_ram_2.u_macro.ce_in, u_llr_ram_1.u_macro.ce_in,
                u_llr_ram_0.u_macro.ce_in})
);

bind stc_slice stc_memory_gate_check #(
  .PINS(2), .PINS_PER_GATE(1), .FACING(1'b0),
  .NAMES("u_hd_ram_0 u_hd_ram_1")
) u_hd_gate_check (
  .clk        (clk),
  .scan_en    (scan_en),
  .clock_pin  ({u_hd_ram_1.u_macro.clk, u_hd_ram_0.u_macro.clk}),
  .port_enable({u_hd_ram_1.u_macro.ce_in, u_hd_ram_0.u_macro.ce_in})
);

module stc_memory_gates_tb;

  import stc_memory_gate_counts::*;

  localparam string BENCH = "memory_gates_tb";
  localparam real WATCHDOG_CYCLES = 80000.0;

  `include "stc_unit_traffic.svh"

  localparam int MAX_BLOCKS = 64;
  localparam int SHIFT_BLOCKS = 8;
  localparam int HD_DRAIN_LIMIT = 8000;
  localparam logic [127:0] LLR_UNSET = {4{32'hDEAD_BEEF}};

  // Channel blocks from the stream case
  logic [127:0] llr_memory [MAX_BLOCKS * LLR_BEATS];
  int           stream_blocks = 0;

  task automatic read_stream(input string file);
    int beats;
    for (int index = 0; index < MAX_BLOCKS * LLR_BEATS; index++)
      llr_memory[index] = LLR_UNSET;
    $readmemh(file, llr_memory);
    beats = 0;
    while (beats < MAX_BLOCKS * LLR_BEATS && llr_memory[beats] !== LLR_UNSET)
      beats++;
    stream_blocks = beats / LLR_BEATS;
    $display("memory_gates_tb: %s holds %0d blocks", file, stream_blocks);
    if (stream_blocks == 0 || beats % LLR_BEATS != 0)
      fail($sformatf("%s holds %0d beats, not whole blocks", file, beats));
  endtask

  // Stream case beats
  function automatic logic [127:0] llr_beat(input int index);
    return llr_memory[index];
  endfunction

  // Stream blocks while polling STATUS, flush, wait for the output, and read
  // the block counters
  task automatic slice_traffic(input int blocks, input bit checked);
    logic [31:0] data;
    bit          done;
    int          taken;
    int          start;
    int          blocks_before;

    $display("memory_gates_tb: stc_slice takes %0d blocks on llr_ with APB reads, then a flush", blocks);
    blocks_before = hd_blocks;
    send_blocks(blocks, taken);
    if (checked && taken != blocks * LLR_BEATS)
      fail($sformatf("%0d of %0d llr_ beats taken", taken, blocks * LLR_BEATS));

    flush_slice(checked);
    start = $rtoi($realtime / clk_period_ns);
    while (checked && hd_blocks - blocks_before < blocks
           && $rtoi($realtime / clk_period_ns) - start < HD_DRAIN_LIMIT)
      @(posedge clk);

    apb_read(ADDR_BLOCKS_IN, data, done);
    $display("memory_gates_tb: BLOCKS_IN reads %0d", data);
    apb_read(ADDR_BLOCKS_OUT, data, done);
    $display("memory_gates_tb: BLOCKS_OUT reads %0d, %0d blocks left on hd_", data,
             hd_blocks - blocks_before);
    if (checked && (!done || data != blocks || hd_blocks - blocks_before != blocks))
      fail($sformatf("BLOCKS_OUT reads %0d and hd_ sent %0d blocks, expected %0d", data,
                     hd_blocks - blocks_before, blocks));
  endtask

  // Take the write clock edges and writes of the slice's partitions

  task automatic count_writes(output int edges [4], output int writes [4]);
    edges[0] = slice.u_partition_0.u_write_gate_check.all_edges;
    edges[1] = slice.u_partition_1.u_write_gate_check.all_edges;
    edges[2] = slice.u_partition_2.u_write_gate_check.all_edges;
    edges[3] = slice.u_partition_3.u_write_gate_check.all_edges;
    writes[0] = slice.u_partition_0.u_write_gate_check.all_accesses;
    writes[1] = slice.u_partition_1.u_write_gate_check.all_accesses;
    writes[2] = slice.u_partition_2.u_write_gate_check.all_accesses;
    writes[3] = slice.u_partition_3.u_write_gate_check.all_accesses;
  endtask

  task automatic report_writes(input int edges_before [4], input int writes_before [4], input int blocks);
    int    edges [4];
    int    writes [4];
    int    total_edges;
    int    total_writes;
    string line;

    count_writes(edges, writes);
    total_edges = 0;
    total_writes = 0;
    line = "";
    for (int index = 0; index < 4; index++) begin
      total_edges += edges[index] - edges_before[index];
      total_writes += writes[index] - writes_before[index];
      line = {line, $sformatf(", P%0d %0.2f", index, real'(edges[index] - edges_before[index]) / real'(blocks))};
    end
    $display("memory_gates_tb: stc_slice P0 to P3: %0d wclk edges and %0d writes for %0d blocks", total_edges,
             total_writes, blocks);
    $display("memory_gates_tb: wclk edges per block %0.2f%s", real'(total_edges) / real'(blocks), line);
    $display("memory_gates_tb: writes per block %0.2f", real'(total_writes) / real'(blocks));
  endtask

  task automatic check_verdict(input string level, input string result);
    if (result != "")
      fail({level, ":", result});
  endtask

  // Report one gate, and fail it if it was never exercised both ways

  task automatic report_gate(input string level, input string gate_name, input gate_counts_t counts);
    string numbers;

    // Format the figures apart, since Verilator 5.046 left-justifies them
    // after some string arguments
    numbers = $sformatf("%8d %8d %8d %8d %8d %8d", counts.edges, counts.access_cycles, counts.shift_cycles,
                        counts.idle_edges, counts.missing, counts.extra);
    $display("memory_gates_tb: %-18s %-16s %s", level, gate_name, numbers);
    if (counts.access_cycles == 0 || counts.shift_cycles == 0)
      fail($sformatf("%s %s saw %0d access cycles and %0d shift cycles", level, gate_name,
                     counts.access_cycles, counts.shift_cycles));
  endtask

  string pair_name [4] = '{"a01", "a23", "b01", "b23"};

  task automatic report();
    gate_counts_t total;

    $display("memory_gates_tb: %-18s %-16s %s", "level", "gate",
             $sformatf("%8s %8s %8s %8s %8s %8s", "edges", "accessed", "shift", "idle", "missing", "extra"));
    for (int pair = 0; pair < 4; pair++)
      report_gate("stc_partition", $sformatf("u_read_gate_%s", pair_name[pair]),
                  partition.u_read_gate_check.gate[pair]);
    for (int pair = 0; pair < 4; pair++)
      report_gate("stc_partition", $sformatf("u_write_gate_%s", pair_name[pair]),
                  partition.u_write_gate_check.gate[pair]);

    for (int pair = 0; pair < 4; pair++) begin
      total = '{default: 0};
      add(total, slice.u_partition_0.u_read_gate_check.gate[pair]);
      add(total, slice.u_partition_1.u_read_gate_check.gate[pair]);
      add(total, slice.u_partition_2.u_read_gate_check.gate[pair]);
      add(total, slice.u_partition_3.u_read_gate_check.gate[pair]);
      report_gate("stc_slice P0 to P3", $sformatf("u_read_gate_%s", pair_name[pair]), total);
    end
    for (int pair = 0; pair < 4; pair++) begin
      total = '{default: 0};
      add(total, slice.u_partition_0.u_write_gate_check.gate[pair]);
      add(total, slice.u_partition_1.u_write_gate_check.gate[pair]);
      add(total, slice.u_partition_2.u_write_gate_check.gate[pair]);
      add(total, slice.u_partition_3.u_write_gate_check.gate[pair]);
      report_gate("stc_slice P0 to P3", $sformatf("u_write_gate_%s", pair_name[pair]), total);
    end

    for (int buffer = 0; buffer < 2; buffer++)
      report_gate("stc_slice", $sformatf("g_llr_gate[%0d]", buffer), slice.u_llr_gate_check.gate[buffer]);
    for (int buffer = 0; buffer < 2; buffer++)
      report_gate("stc_slice", $sformatf("g_hd_gate[%0d]", buffer), slice.u_hd_gate_check.gate[buffer]);

    check_verdict("stc_partition", partition.u_read_gate_check.verdict());
    check_verdict("stc_partition", partition.u_write_gate_check.verdict());
    check_verdict("stc_slice u_partition_0", slice.u_partition_0.u_read_gate_check.verdict());
    check_verdict("stc_slice u_partition_0", slice.u_partition_0.u_write_gate_check.verdict());
    check_verdict("stc_slice u_partition_1", slice.u_partition_1.u_read_gate_check.verdict());
    check_verdict("stc_slice u_partition_1", slice.u_partition_1.u_write_gate_check.verdict());
    check_verdict("stc_slice u_partition_2", slice.u_partition_2.u_read_gate_check.verdict());
    check_verdict("stc_slice u_partition_2", slice.u_partition_2.u_write_gate_check.verdict());
    check_verdict("stc_slice u_partition_3", slice.u_partition_3.u_read_gate_check.verdict());
    check_verdict("stc_slice u_partition_3", slice.u_partition_3.u_write_gate_check.verdict());
    check_verdict("stc_slice", slice.u_llr_gate_check.verdict());
    check_verdict("stc_slice", slice.u_hd_gate_check.verdict());
  endtask

  // Sequence

  string llr_file = "tests/cases/workload_llr.hex";

  initial begin
    int edges_before [4];
    int writes_before [4];
    int blocks_before;
    int blocks;

    seed_random();
    void'($value$plusargs("llr_file=%s", llr_file));
    read_stream(llr_file);

    // Run from power-up, then hold both resets for about five pclk cycles
    $display("memory_gates_tb: power-up and reset, scan_en random");
    repeat (24) @(posedge clk);
    hold_reset(60);
    repeat (16) @(posedge clk);

    // Run traffic in functional mode
    $display("memory_gates_tb: traffic, scan_en low");
    set_scan(1'b0);
    count_writes(edges_before, writes_before);
    blocks_before = hd_blocks;
    fork
      partition_traffic();
      slice_traffic(stream_blocks, 1'b1);
    join
    blocks = hd_blocks - blocks_before;
    if (blocks == 0)
      fail("no block left the slice");
    else
      report_writes(edges_before, writes_before, blocks);

    // Run traffic with scan_en toggling. Shift clocking upsets the
    // functional state, so only the clock pins are judged here.
    $display("memory_gates_tb: traffic, scan_en random");
    set_scan(1'b1);
    fork
      partition_traffic();
      slice_traffic(SHIFT_BLOCKS, 1'b0);
    join

    // Reset again with scan_en toggling
    $display("memory_gates_tb: reset, scan_en random");
    hold_reset(60);
    repeat (32) @(posedge clk);

    report();
    finish_run();
  end

endmodule
