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

  import stc_pkg::*;
  import stc_memory_gate_counts::*;

  localparam int LOAD_BEATS = 128;
  localparam int LLR_BEATS = 128;
  localparam int MAX_BLOCKS = 64;
  localparam int SHIFT_BLOCKS = 8;

  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BLOCKS_IN = 12'h010;
  localparam logic [11:0] ADDR_BLOCKS_OUT = 12'h014;
  localparam logic [31:0] CONTROL_FLUSH = 32'h1;
  localparam logic [127:0] LLR_UNSET = {4{32'hDEAD_BEEF}};

  // Bounds in cycles of each access's own clock
  localparam int APB_WAIT_LIMIT = 40;
  localparam int LLR_WAIT_LIMIT = 4000;
  localparam int FLUSH_LIMIT = 12000;
  localparam int HD_DRAIN_LIMIT = 8000;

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

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("memory_gates_tb: FAIL %s (%0t)", message, $realtime);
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

  // Activity counters

  int llr_taken = 0;
  int hd_beats = 0;
  int hd_blocks = 0;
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
    $display("memory_gates_tb: stc_partition loads, decodes and drains its two slots");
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
  endtask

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

  // Offer the stream's first beats until they are taken or the bound runs out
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
        llr_data = llr_memory[index];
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

  // Stream blocks while polling STATUS, flush, wait for the output, and read
  // the block counters
  task automatic slice_traffic(input int blocks, input bit checked);
    logic [31:0] data;
    bit          done;
    bit          sending;
    int          taken;
    int          start;
    int          blocks_before;

    $display("memory_gates_tb: stc_slice takes %0d blocks on llr_ with APB reads, then a flush", blocks);
    blocks_before = hd_blocks;
    sending = 1'b1;
    fork
      begin
        send_llr(blocks * LLR_BEATS, taken);
        sending = 1'b0;
      end
      while (sending)
        apb_access(1'b0, ADDR_STATUS, '0, data, done);
    join
    if (checked && taken != blocks * LLR_BEATS)
      fail($sformatf("%0d of %0d llr_ beats taken", taken, blocks * LLR_BEATS));

    // Flush and wait until the window restarts and the blocks have left
    apb_access(1'b1, ADDR_CONTROL, CONTROL_FLUSH, data, done);
    start = $rtoi($realtime / clk_period_ns);
    do
      apb_access(1'b0, ADDR_STATUS, '0, data, done);
    while (done && data[0] && $rtoi($realtime / clk_period_ns) - start < FLUSH_LIMIT);
    if (checked && data[0])
      fail("STATUS.FLUSH_BUSY does not clear after the flush");
    start = $rtoi($realtime / clk_period_ns);
    while (checked && hd_blocks - blocks_before < blocks
           && $rtoi($realtime / clk_period_ns) - start < HD_DRAIN_LIMIT)
      @(posedge clk);

    apb_access(1'b0, ADDR_BLOCKS_IN, '0, data, done);
    $display("memory_gates_tb: BLOCKS_IN reads %0d", data);
    apb_access(1'b0, ADDR_BLOCKS_OUT, '0, data, done);
    $display("memory_gates_tb: BLOCKS_OUT reads %0d, %0d blocks left on hd_", data,
             hd_blocks - blocks_before);
    if (checked && (!done || data != blocks || hd_blocks - blocks_before != blocks))
      fail($sformatf("BLOCKS_OUT reads %0d and hd_ sent %0d blocks, expected %0d", data,
                     hd_blocks - blocks_before, blocks));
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

  task automatic set_scan(input bit random);
    @(posedge clk);
    #(CLK_DRIVE_NS);
    scan_random = random;
    if (!random)
      scan_en = 1'b0;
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

  // Give up if the test hangs
  initial begin
    #(clk_period_ns * 80000.0);
    fail("watchdog: the test did not finish");
    $display("FAIL");
    $fatal(1, "memory_gates_tb: watchdog");
  end

  // Sequence

  int    seed = 1;
  string llr_file = "tests/cases/workload_llr.hex";

  initial begin
    int edges_before [4];
    int writes_before [4];
    int blocks_before;
    int blocks;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("llr_file=%s", llr_file));
    void'($urandom(seed));
    $display("memory_gates_tb: seed %0d, clk period %0.4f ns", seed, clk_period_ns);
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
    if (failures != 0) begin
      $display("FAIL");
      $fatal(1, "memory_gates_tb: %0d failures", failures);
    end
    $display("PASS");
    $finish;
  end

endmodule
