// Full window monitor and activity dump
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
