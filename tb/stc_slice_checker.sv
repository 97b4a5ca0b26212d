// Slice port protocol checks
module stc_slice_checker (
  input logic clk,
  input logic rst_n,
  input logic pclk,
  input logic presetn,
  input logic llr_valid,
  input logic llr_ready,
  input logic hd_valid,
  input logic hd_ready,
  input logic hd_last,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pready
);

  timeunit 1ns;
  timeprecision 1ps;

  // Reference synchronizers start released, so that only a reset that the
  // bench applies opens a window in which the ports must be quiet.
  logic [1:0] core_sync  = 2'b11;
  logic [1:0] apb_sync   = 2'b11;
  int         hd_beat    = 0;
  int         hd_blocks  = 0;
  logic       core_held  = 1'b0;
  logic       apb_held   = 1'b0;
  logic       llr_ready_held;
  logic       hd_valid_held;
  logic       apb_pready_held;

  // Partition ports, P0 to P3
  localparam int PARTITIONS = 4;

  logic [PARTITIONS-1:0] partition_rst_n;
  logic [PARTITIONS-1:0] partition_phase_start;
  logic [PARTITIONS-1:0] ring_next_rd_valid;
  logic [PARTITIONS-1:0] ring_prev_wb_valid;
  logic [PARTITIONS-1:0] drain_valid;
  logic [PARTITIONS-1:0] stat_valid;
  logic [PARTITIONS-1:0] partition_rst_n_held = '1;
  logic [PARTITIONS-1:0] partition_quiet      = '0;
  int                    partition_windows    = 0;

  // Take each partition's ports from the slice
  assign partition_rst_n[0]       = stc_slice_tb.dut.u_partition_0.rst_n;
  assign partition_phase_start[0] = stc_slice_tb.dut.u_partition_0.ctrl_phase_start;
  assign ring_next_rd_valid[0]    = stc_slice_tb.dut.u_partition_0.ring_next_rd_valid;
  assign ring_prev_wb_valid[0]    = stc_slice_tb.dut.u_partition_0.ring_prev_wb_valid;
  assign drain_valid[0]           = stc_slice_tb.dut.u_partition_0.drain_valid;
  assign stat_valid[0]            = stc_slice_tb.dut.u_partition_0.stat_valid;

  assign partition_rst_n[1]       = stc_slice_tb.dut.u_partition_1.rst_n;
  assign partition_phase_start[1] = stc_slice_tb.dut.u_partition_1.ctrl_phase_start;
  assign ring_next_rd_valid[1]    = stc_slice_tb.dut.u_partition_1.ring_next_rd_valid;
  assign ring_prev_wb_valid[1]    = stc_slice_tb.dut.u_partition_1.ring_prev_wb_valid;
  assign drain_valid[1]           = stc_slice_tb.dut.u_partition_1.drain_valid;
  assign stat_valid[1]            = stc_slice_tb.dut.u_partition_1.stat_valid;

  assign partition_rst_n[2]       = stc_slice_tb.dut.u_partition_2.rst_n;
  assign partition_phase_start[2] = stc_slice_tb.dut.u_partition_2.ctrl_phase_start;
  assign ring_next_rd_valid[2]    = stc_slice_tb.dut.u_partition_2.ring_next_rd_valid;
  assign ring_prev_wb_valid[2]    = stc_slice_tb.dut.u_partition_2.ring_prev_wb_valid;
  assign drain_valid[2]           = stc_slice_tb.dut.u_partition_2.drain_valid;
  assign stat_valid[2]            = stc_slice_tb.dut.u_partition_2.stat_valid;

  assign partition_rst_n[3]       = stc_slice_tb.dut.u_partition_3.rst_n;
  assign partition_phase_start[3] = stc_slice_tb.dut.u_partition_3.ctrl_phase_start;
  assign ring_next_rd_valid[3]    = stc_slice_tb.dut.u_partition_3.ring_next_rd_valid;
  assign ring_prev_wb_valid[3]    = stc_slice_tb.dut.u_partition_3.ring_prev_wb_valid;
  assign drain_valid[3]           = stc_slice_tb.dut.u_partition_3.drain_valid;
  assign stat_valid[3]            = stc_slice_tb.dut.u_partition_3.stat_valid;

  task automatic report(input string message);
    $display("BENCH FAIL %s at %0t", message, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // Check core ports against the synchronized rst_n
  always @(posedge clk) begin
    if (!core_sync[1]) begin
      if (llr_valid && llr_ready)
        report("llr_ beat taken while the synchronized rst_n is asserted");
      if (hd_valid && hd_ready)
        report("hd_ beat sent while the synchronized rst_n is asserted");
      if (llr_ready)
        report("llr_ready is 1 from the second clk edge after rst_n fell");
      if (hd_valid)
        report("hd_valid is 1 from the second clk edge after rst_n fell");
    end

    if (hd_valid && hd_ready) begin
      if (hd_last !== (hd_beat == 63))
        report($sformatf("hd_last is %b on beat %0d of a block", hd_last, hd_beat));
      hd_beat = (hd_beat + 1) % 64;
      if (hd_beat == 0)
        hd_blocks = hd_blocks + 1;
    end

    // Drop a block that a reset cut short
    if (!core_sync[1])
      hd_beat = 0;

    core_sync = {core_sync[0], rst_n};
  end

  // Check the APB port against the synchronized presetn
  always @(posedge pclk) begin
    if (!apb_sync[1]) begin
      if (apb_psel && apb_penable && apb_pready)
        report("APB access completed while the synchronized presetn is asserted");
      if (apb_pready)
        report("apb_pready is 1 from the second pclk edge after presetn fell");
    end
    apb_sync = {apb_sync[0], presetn};
  end

  // Check partition outputs in and after reset. A partition takes rst_n
  // into its boundary register, so its output registers are clear from the
  // second clk edge that samples rst_n low. Every read, writeback, drain
  // and report belongs to a phase, so the outputs stay low after the
  // release until the partition's first ctrl_phase_start.
  always @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (partition_quiet[p]) begin
        if (ring_next_rd_valid[p] !== 1'b0)
          report(quiet_message("ring_next_rd_valid", p));
        if (ring_prev_wb_valid[p] !== 1'b0)
          report(quiet_message("ring_prev_wb_valid", p));
        if (drain_valid[p] !== 1'b0)
          report(quiet_message("drain_valid", p));
        if (stat_valid[p] !== 1'b0)
          report(quiet_message("stat_valid", p));
      end

      // Close the window at a phase start, open it in reset
      if (partition_rst_n[p] && partition_phase_start[p]) begin
        partition_quiet[p] = 1'b0;
      end else if (!partition_rst_n_held[p] && !partition_quiet[p]) begin
        partition_quiet[p] = 1'b1;
        partition_windows  = partition_windows + 1;
      end
      partition_rst_n_held[p] = partition_rst_n[p];
    end
  end

  // Name the output and the part of the window it broke
  function automatic string quiet_message(input string port, input int p);
    return $sformatf("%s of P%0d is 1 %s", port, p,
                     partition_rst_n_held[p] ? "before its first ctrl_phase_start after reset"
                                             : "from the second clk edge after its rst_n fell");
  endfunction

  // Check that handshake outputs change only at their clock edge
  always @(posedge clk) begin
    if (core_held && (llr_ready !== llr_ready_held || hd_valid !== hd_valid_held))
      report("llr_ready or hd_valid changed between clk edges");
    #0.001;
    llr_ready_held = llr_ready;
    hd_valid_held  = hd_valid;
    core_held      = 1'b1;
  end

  always @(posedge pclk) begin
    if (apb_held && apb_pready !== apb_pready_held)
      report("apb_pready changed between pclk edges");
    #0.001;
    apb_pready_held = apb_pready;
    apb_held        = 1'b1;
  end

endmodule
