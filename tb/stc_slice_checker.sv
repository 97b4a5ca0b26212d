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
