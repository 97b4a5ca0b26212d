// Register file write clock count
`timescale 1ns / 1ps

// Counts by owner, the slice's partitions P0 to P3 and the bench's own
// partition as owner 4
package stc_write_clock_counts;

  localparam int OWNERS = 5;

  int edges [OWNERS];
  int writes [OWNERS];
  int macros [OWNERS];

endpackage

// Write port counter, bound into every register file. Edges are added at
// the falling clk edge after they occur, as the memory gate test adds them.
module stc_write_clock_count
  import stc_write_clock_counts::*;
(
  input logic wclk,
  input logic wen_in
);

  int owner = OWNERS - 1;
  int pending_edges = 0;
  int pending_writes = 0;

  // Find the owning partition in the instance path
  initial begin
    string path;
    path = $sformatf("%m");
    for (int position = 0; position + 13 < path.len(); position++)
      if (path.substr(position, position + 11) == "u_partition_" && path[position + 12] >= "0"
          && path[position + 12] <= "3")
        owner = path[position + 12] - "0";
    macros[owner]++;
  end

  // Count edges and writes as the macro samples them
  always @(posedge wclk) begin
    pending_edges++;
    pending_writes += int'(wen_in === 1'b1);
  end

  always @(negedge stc_write_clocks_tb.clk) begin
    edges[owner] += pending_edges;
    writes[owner] += pending_writes;
    pending_edges = 0;
    pending_writes = 0;
  end

endmodule

bind fakeregfile_64x64 stc_write_clock_count u_write_clock_count (.wclk(wclk), .wen_in(wen_in));

module stc_write_clocks_tb;

  import stc_write_clock_counts::*;

  localparam string BENCH = "write_clocks_tb";
  localparam real WATCHDOG_CYCLES = 60000.0;

  `include "stc_unit_traffic.svh"

  localparam int MAX_BLOCKS = 64;
  localparam int HD_BEATS = 64;
  localparam int HD_DRAIN_LIMIT = 8000;
  localparam logic [127:0] LLR_UNSET = {4{32'hDEAD_BEEF}};

  // Hold the scan inputs low throughout. The traffic drivers still draw
  // their random values, so the traffic follows the memory gate test's.
  initial begin
    force scan_en = 1'b0;
    force partition_scan_in = '0;
    force slice_scan_in = '0;
  end

  // Fold the hd_ beats of the counted traffic into a signature. Beats that
  // leave before the reset come from the random start and are left out.
  bit          hd_folding = 1'b0;
  int          hd_folded = 0;
  logic [63:0] hd_signature = '0;

  always @(posedge clk)
    if (hd_folding && hd_valid && hd_ready) begin
      hd_signature <= {hd_signature[62:0], hd_signature[63]} ^ hd_data;
      hd_folded++;
    end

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
    $display("%s: %s holds %0d blocks", BENCH, file, stream_blocks);
    if (stream_blocks == 0 || beats % LLR_BEATS != 0)
      fail($sformatf("%s holds %0d beats, not whole blocks", file, beats));
  endtask

  function automatic logic [127:0] llr_beat(input int index);
    return llr_memory[index];
  endfunction

  // Stream the blocks while polling STATUS, flush and wait for the output
  task automatic slice_traffic(input int blocks);
    logic [31:0] data;
    bit          done;
    int          taken;
    int          start;
    int          blocks_before;

    $display("%s: stc_slice takes %0d blocks on llr_ with APB reads, then a flush", BENCH, blocks);
    blocks_before = hd_blocks;
    send_blocks(blocks, taken);
    if (taken != blocks * LLR_BEATS)
      fail($sformatf("%0d of %0d llr_ beats taken", taken, blocks * LLR_BEATS));

    flush_slice(1'b1);
    start = $rtoi($realtime / clk_period_ns);
    while (hd_blocks - blocks_before < blocks && $rtoi($realtime / clk_period_ns) - start < HD_DRAIN_LIMIT)
      @(posedge clk);

    apb_read(ADDR_BLOCKS_IN, data, done);
    $display("%s: BLOCKS_IN reads %0d", BENCH, data);
    apb_read(ADDR_BLOCKS_OUT, data, done);
    $display("%s: BLOCKS_OUT reads %0d, %0d blocks left on hd_", BENCH, data, hd_blocks - blocks_before);
    if (!done || data != blocks || hd_blocks - blocks_before != blocks)
      fail($sformatf("BLOCKS_OUT reads %0d and hd_ sent %0d blocks, expected %0d", data,
                     hd_blocks - blocks_before, blocks));
  endtask

  // Report the slice's counts over the traffic
  task automatic report(input int edges_before [OWNERS], input int writes_before [OWNERS], input int blocks);
    int    total_edges;
    int    total_writes;
    string line;

    total_edges = 0;
    total_writes = 0;
    line = "";
    for (int owner = 0; owner < 4; owner++) begin
      total_edges += edges[owner] - edges_before[owner];
      total_writes += writes[owner] - writes_before[owner];
      line = {line, $sformatf(", P%0d %0.2f", owner, real'(edges[owner] - edges_before[owner]) / real'(blocks))};
    end
    $display("%s: register files counted: P0 %0d, P1 %0d, P2 %0d, P3 %0d, bench partition %0d", BENCH,
             macros[0], macros[1], macros[2], macros[3], macros[4]);
    $display("%s: stc_slice P0 to P3: %0d wclk edges and %0d writes for %0d blocks", BENCH, total_edges,
             total_writes, blocks);
    $display("%s: wclk edges per block %0.2f%s", BENCH, real'(total_edges) / real'(blocks), line);
    $display("%s: writes per block %0.2f", BENCH, real'(total_writes) / real'(blocks));
    $display("%s: hd_ signature %016h over %0d beats", BENCH, hd_signature, hd_folded);
    for (int owner = 0; owner < 4; owner++)
      if (macros[owner] != 8)
        fail($sformatf("partition %0d holds %0d register files, expected 8", owner, macros[owner]));
    if (total_writes == 0)
      fail("no write reached a register file");
    if (hd_folded != blocks * HD_BEATS)
      fail($sformatf("%0d hd_ beats for %0d blocks", hd_folded, blocks));
  endtask

  // Sequence

  string llr_file = "tests/cases/workload_llr.hex";

  initial begin
    int edges_before [OWNERS];
    int writes_before [OWNERS];
    int blocks_before;
    int blocks;

    seed_random();
    void'($value$plusargs("llr_file=%s", llr_file));
    read_stream(llr_file);

    // Power up, then hold both resets for about five pclk cycles
    $display("%s: power-up and reset, scan_en low", BENCH);
    repeat (24) @(posedge clk);
    hold_reset(60);
    repeat (16) @(posedge clk);

    // Run the traffic of the memory gate test's first section
    $display("%s: traffic, scan_en low", BENCH);
    set_scan(1'b0);
    edges_before = edges;
    writes_before = writes;
    blocks_before = hd_blocks;
    hd_folding = 1'b1;
    fork
      partition_traffic();
      slice_traffic(stream_blocks);
    join
    blocks = hd_blocks - blocks_before;
    if (blocks == 0)
      fail("no block left the slice");
    else
      report(edges_before, writes_before, blocks);

    finish_run();
  end

endmodule
