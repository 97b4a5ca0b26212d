// Window sequencer
module stc_window_sequencer
  import stc_pkg::*;
(
  input  logic       clk,
  input  logic       core_rst_n,

  input  logic       flush_request,
  output logic       flush_busy,
  output logic       stall_in,
  output logic       stall_out,

  input  logic       block_ready,
  input  logic       block_open,
  input  logic       buffer_free,
  output logic       reserve,
  output logic       load_start,
  input  logic       load_busy,

  output logic       ctrl_phase_start,
  output logic       ctrl_phase_x,
  output logic [3:0] ctrl_pair_en,
  output logic [7:0] ctrl_slot_wen,
  output logic       ctrl_load_start,
  output logic [2:0] ctrl_load_slot,
  output logic [1:0] ctrl_load_mode,
  output logic       ctrl_drain_en
);

  // Slot states share the encoding of the load modes
  localparam logic [1:0] EMPTY = LOAD_EMPTY;
  localparam logic [1:0] DATA  = LOAD_BUS;

  localparam logic [7:0] PHASE_LAST = 8'(PHASE_CYCLES - 1);

  // Start the first phase a few cycles after reset, once the reset registers of the top and the partitions have released
  localparam logic [7:0] START_DELAY = 8'(PHASE_CYCLES - 4);

  logic [1:0] slot_state [8];
  logic [2:0] next_slot;
  logic [1:0] position;
  logic       startup;
  logic [7:0] phase_count;

  logic       phase_due;
  logic       load_phase;
  logic [7:0] slot_data;
  logic [7:0] slot_used;
  logic       next_data;
  logic       restart;
  logic       input_ok;
  logic       output_ok;
  logic       issue;
  logic [1:0] load_mode;
  logic [3:0] pair_en;
  logic [7:0] slot_wen;
  logic [1:0] loaded_kind [8];

  // Decode the slot states
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_data[s] = slot_state[s] == DATA;
      slot_used[s] = slot_state[s] != EMPTY;
    end
  end

  assign phase_due = phase_count == PHASE_LAST;
  assign load_phase = position == 2'd0 || position == 2'd3;
  assign next_data = slot_data[next_slot];

  // Restart once a flush has emptied the window and the intake
  assign restart = phase_due && flush_busy && slot_data == 8'd0 && !block_ready && !block_open;

  // Start a load phase only when its load and drain can be done
  assign input_ok = startup || block_ready || (flush_busy && !block_open);
  assign output_ok = !next_data || buffer_free;
  assign issue = phase_due && !restart && (!load_phase || (input_ok && output_ok));

  always_comb begin
    if (startup) begin
      load_mode = LOAD_CONST;
    end else if (block_ready) begin
      load_mode = LOAD_BUS;
    end else begin
      load_mode = LOAD_EMPTY;
    end
  end

  // Enable pairs whose slots are filled and clear of the slot being loaded
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [2:0] row_slot;
      logic [2:0] column_slot;
      if (position[0]) begin
        row_slot = 3'(2 * p);
        column_slot = 3'(2 * p + 7);
      end else begin
        row_slot = 3'(2 * p + 1);
        column_slot = 3'(2 * p);
      end
      pair_en[p] = slot_used[row_slot]
                && slot_used[column_slot]
                && row_slot != next_slot
                && !(load_phase && column_slot == next_slot);
    end
  end

  // Allow writeback to every DATA slot except the one being loaded
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_wen[s] = slot_data[s] && !(load_phase && next_slot == 3'(s));
    end
  end

  // Advance the window
  always_ff @(posedge clk) begin
    if (!core_rst_n || restart) begin
      for (int s = 0; s < 8; s++) begin
        slot_state[s] <= EMPTY;
      end
      next_slot <= 3'd0;
      position <= 2'd3;
      startup <= 1'b1;
    end else if (issue) begin
      position <= position + 2'd1;
      if (load_phase) begin
        slot_state[next_slot] <= load_mode;
        next_slot <= next_slot + 3'd1;
        startup <= 1'b0;
      end
    end
  end

  // Time the phases, holding at the end while a load stalls
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase_count <= START_DELAY;
    end else if (issue) begin
      phase_count <= 8'd0;
    end else if (!phase_due) begin
      phase_count <= phase_count + 8'd1;
    end
  end

  // Hold a flush until the restart
  always_ff @(posedge clk) begin
    if (!core_rst_n || restart) begin
      flush_busy <= 1'b0;
    end else if (flush_request) begin
      flush_busy <= 1'b1;
    end
  end

  // Register the phase command
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctrl_phase_start <= 1'b0;
      ctrl_load_start <= 1'b0;
      reserve <= 1'b0;
      load_start <= 1'b0;
      stall_in <= 1'b0;
      stall_out <= 1'b0;
    end else begin
      ctrl_phase_start <= issue;
      ctrl_load_start <= issue && load_phase;
      reserve <= issue && load_phase && next_data;
      load_start <= issue && load_phase && load_mode == LOAD_BUS;
      stall_in <= phase_due && !restart && load_phase && !input_ok;
      stall_out <= phase_due && !restart && load_phase && !output_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctrl_phase_x <= 1'b0;
      ctrl_pair_en <= 4'd0;
      ctrl_slot_wen <= 8'd0;
      ctrl_load_slot <= 3'd0;
      ctrl_load_mode <= LOAD_EMPTY;
      ctrl_drain_en <= 1'b0;
    end else if (issue) begin
      ctrl_phase_x <= position[0];
      ctrl_pair_en <= pair_en;
      ctrl_slot_wen <= slot_wen;
      ctrl_load_slot <= next_slot;
      ctrl_load_mode <= load_phase ? load_mode : LOAD_EMPTY;
      ctrl_drain_en <= load_phase && next_data;
    end
  end

  // Keep the kind of block each slot was told to load, to check drains against it
  always_ff @(posedge clk) begin
    if (!core_rst_n || restart) begin
      for (int s = 0; s < 8; s++) begin
        loaded_kind[s] <= LOAD_EMPTY;
      end
    end else if (ctrl_load_start) begin
      loaded_kind[ctrl_load_slot] <= ctrl_load_mode;
    end
  end

  // Arm the checks after four reset edges in a row. The count starts from
  // its initialiser, not from the random start state of a simulation, and
  // four edges outlast the random start of the reset registers.
  bit       checks_armed = 1'b0;
  bit [1:0] reset_edges  = 2'd0;

  always_ff @(posedge clk) begin
    if (core_rst_n)
      reset_edges <= 2'd0;
    else if (reset_edges == 2'd3)
      checks_armed <= 1'b1;
    else
      reset_edges <= reset_edges + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && core_rst_n && ctrl_load_start && ctrl_drain_en) begin
      drain_of_data: assert (loaded_kind[ctrl_load_slot] == LOAD_BUS)
        else $error("slot %0d is drained but holds no channel block", ctrl_load_slot);
    end
    if (checks_armed && core_rst_n && issue) begin
      load_in_phase: assert (!load_busy)
        else $error("load stream still running at the start of the next phase");
    end
  end

endmodule
