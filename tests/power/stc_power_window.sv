// Full window monitor, activity dump and output check
`timescale 1ns / 1ps

// Bound into the window sequencer. The window is full from the first phase
// issued at position 0 or 2 with every slot in use to the end of the phase
// that loads the stream's last block. The bench's stream_blocks gives that
// block's number.
module stc_power_window
  import stc_pkg::*;
(
  input logic       clk,
  input logic       issue,
  input logic [1:0] position,
  input logic       load_phase,
  input logic [1:0] load_mode,
  input logic [7:0] slot_used
);

  timeunit 1ps;
  timeprecision 1ps;

  string dump_file = "";
  bit    opened = 1'b0;
  bit    full = 1'b0;
  bit    closing = 1'b0;
  int    loads = 0;
  int    phases = 0;
  int    cycles = 0;
  int    tail = 0;

  initial void'($value$plusargs("dump_file=%s", dump_file));

  always @(posedge clk) begin
    // Count the cycles since the window opened and since the last load
    if (full)
      cycles++;
    if (closing)
      tail++;
    if (issue && load_phase && load_mode == LOAD_BUS)
      loads++;

    // Close the window at the end of the last load's phase
    if (closing && tail == PHASE_CYCLES) begin
      full = 1'b0;
      closing = 1'b0;
      $display("power_window: closes at %0d ps after %0d cycles and %0d phases", $time, cycles, phases);
    end

    // Open it and start the dump. Verilator dumps every traced signal
    // whatever the scope given, and ignores $dumpoff, so the dump runs to the
    // end of the test and is cut to the window afterwards.
    if (issue && !opened && (position == 2'd0 || position == 2'd2) && &slot_used) begin
      opened = 1'b1;
      full = 1'b1;
      $display("power_window: opens at %0d ps at position %0d, %0d blocks loaded", $time, position, loads);
      if (dump_file != "") begin
        $dumpfile(dump_file);
        $dumpvars(0);
      end
    end

    // Count its phases up to the last block's load
    if (full && issue)
      phases++;
    if (full && issue && load_phase && load_mode == LOAD_BUS && loads == stc_write_clocks_tb.stream_blocks)
      closing = 1'b1;
  end

endmodule

bind stc_window_sequencer stc_power_window u_power_window (
  .clk       (clk),
  .issue     (issue),
  .position  (position),
  .load_phase(load_phase),
  .load_mode (load_mode),
  .slot_used (slot_used)
);

// Bound into the slice. Each hd_ beat of the counted traffic is compared
// with the reference model's hard decisions from +hd_file. Beats that leave
// before the reset come from the random start, so they are left out.
module stc_power_output (
  input logic        clk,
  input logic        hd_valid,
  input logic        hd_ready,
  input logic [63:0] hd_data,
  input logic        hd_last
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int HD_BEATS = 64;
  localparam int MAX_BEATS = 64 * HD_BEATS;
  localparam logic [63:0] HD_UNSET = {2{32'hDEAD_BEEF}};

  string       hd_file = "";
  logic [63:0] expected [MAX_BEATS];
  int          expected_beats = 0;
  int          beats = 0;
  int          blocks = 0;
  bit          stopped = 1'b0;

  // Stop the run at the first failure
  task automatic stop(input string message);
    stopped = 1'b1;
    $display("BENCH FAIL %s at %0t", message, $realtime);
    $display("FAIL");
    $fatal(1, "power_output: %s", message);
  endtask

  // Read the expected beats and match them to the bench's stream
  initial begin
    if (!$value$plusargs("hd_file=%s", hd_file))
      stop("no +hd_file given, so hd_data cannot be compared");
    for (int index = 0; index < MAX_BEATS; index++)
      expected[index] = HD_UNSET;
    $readmemh(hd_file, expected);
    while (expected_beats < MAX_BEATS && expected[expected_beats] !== HD_UNSET)
      expected_beats++;

    wait (stc_write_clocks_tb.hd_folding);
    if (expected_beats != stc_write_clocks_tb.stream_blocks * HD_BEATS)
      stop($sformatf("%s holds %0d hd_ beats, expected %0d for the stream's %0d blocks", hd_file,
                     expected_beats, stc_write_clocks_tb.stream_blocks * HD_BEATS,
                     stc_write_clocks_tb.stream_blocks));
    $display("power_output: comparing hd_ with %s, %0d blocks", hd_file, expected_beats / HD_BEATS);
  end

  // Compare data and framing beat by beat
  always @(posedge clk)
    if (stc_write_clocks_tb.hd_folding && hd_valid && hd_ready) begin
      if (beats >= expected_beats)
        stop($sformatf("hd_ beat %0d beyond the %0d in %s", beats, expected_beats, hd_file));
      if (hd_data !== expected[beats])
        stop($sformatf("hd_data of block %0d row %0d is %h, expected %h", beats / HD_BEATS,
                       beats % HD_BEATS, hd_data, expected[beats]));
      if (hd_last !== (beats % HD_BEATS == HD_BEATS - 1))
        stop($sformatf("hd_last is %b on block %0d row %0d", hd_last, beats / HD_BEATS, beats % HD_BEATS));
      beats++;
      blocks += int'(hd_last);
      if (beats == expected_beats)
        $display("power_output: %0d blocks and %0d hd_ beats equal to %s", blocks, beats, hd_file);
    end

  // Catch a run cut short
  final
    if (!stopped && beats != expected_beats) begin
      $display("BENCH FAIL %0d of %0d hd_ beats compared with %s", beats, expected_beats, hd_file);
      $display("FAIL");
    end

endmodule

bind stc_slice stc_power_output u_power_output (
  .clk     (clk),
  .hd_valid(hd_valid),
  .hd_ready(hd_ready),
  .hd_data (hd_data),
  .hd_last (hd_last)
);
