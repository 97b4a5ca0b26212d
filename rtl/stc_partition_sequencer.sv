// Partition sequencer
module stc_partition_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // phase command
  input  logic [1:0] ctrl_index,
  input  logic       ctrl_phase_start,
  input  logic       ctrl_phase_x,
  input  logic [3:0] ctrl_pair_en,
  input  logic [7:0] ctrl_slot_wen,
  input  logic       ctrl_load_start,
  input  logic [2:0] ctrl_load_slot,
  input  logic [1:0] ctrl_load_mode,
  input  logic       ctrl_drain_en,

  // load command
  output logic       command_start,
  output logic       command_bus_load,
  output logic       command_here,
  output logic       command_slot_b,
  output logic [1:0] command_mode,
  output logic       command_drain,

  // phase state
  output logic       phase_x,
  output logic [3:0] mask_mode_a,
  output logic [3:0] mask_mode_b,
  output logic [3:0] data_mode_a,
  output logic [3:0] data_mode_b,
  output logic       write_select_a,
  output logic       write_select_b,
  output logic       phase_running,
  output logic [7:0] phase_count,
  output logic       row_write_allowed,
  output logic       column_write_allowed,

  // reader, address cycle
  output logic [6:0] read_position,
  output logic       decode_read_a,
  output logic       decode_read_b,

  // reader, read select cycle
  output logic       select_odd,
  output logic [1:0] select_rotation,

  // ring send and decoder input
  output logic       ring_next_rd_valid,
  output logic       receive_valid,
  output logic       receive_first,

  // decoder output, one cycle ahead
  output logic       send_next_valid,
  output logic       send_next_first,
  output logic       send_next_last,

  // writer
  output logic [6:0] writeback_position
);

  import stc_pkg::*;

  localparam int READ_CYCLES = 4 * PAIRS;
  localparam int SEND_STAGE = 3 + DECODE_LATENCY;
  localparam int WRITE_STAGE = SEND_STAGE + 1;
  localparam int LAST_COUNT = READ_CYCLES + WRITE_STAGE - 2;

  logic       start_q;
  logic [1:0] index_q;
  logic       phase_x_q;
  logic [3:0] pair_en_q;
  logic [7:0] slot_wen_q;
  logic       load_start_q;
  logic [2:0] load_slot_q;
  logic [1:0] load_mode_q;
  logic       drain_en_q;
  logic [2:0] row_slot;
  logic [2:0] column_slot;
  logic       own_pair;
  logic       next_pair;
  logic       read_active;
  logic       send_next_active;
  logic [7:0] send_offset;
  logic [1:0] own_valid;
  logic [1:0] own_first;
  logic       next_read;

  // Capture the command at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= ctrl_phase_start;
    end
  end

  always_ff @(posedge clk) begin
    index_q <= ctrl_index;
    if (ctrl_phase_start) begin
      phase_x_q <= ctrl_phase_x;
      pair_en_q <= ctrl_pair_en;
      slot_wen_q <= ctrl_slot_wen;
      load_start_q <= ctrl_load_start;
      load_slot_q <= ctrl_load_slot;
      load_mode_q <= ctrl_load_mode;
      drain_en_q <= ctrl_drain_en;
    end
  end

  // load command
  assign command_start = start_q;
  assign command_bus_load = load_start_q & (load_mode_q == LOAD_BUS);
  assign command_here = load_start_q & (load_slot_q[2:1] == index_q);
  assign command_slot_b = load_slot_q[0];
  assign command_mode = load_mode_q;
  assign command_drain = drain_en_q;

  // slots of the own pair
  assign row_slot = phase_x_q ? {index_q, 1'b0} : {index_q, 1'b1};
  assign column_slot = phase_x_q ? {index_q, 1'b0} - 3'd1 : {index_q, 1'b0};

  // Take over the phase settings only at the start, so that the last
  // writes of the previous phase still see their own settings
  always_ff @(posedge clk) begin
    if (start_q) begin
      phase_x <= phase_x_q;
      own_pair <= pair_en_q[index_q];
      next_pair <= pair_en_q[index_q + 2'd1];
      row_write_allowed <= slot_wen_q[row_slot];
      column_write_allowed <= slot_wen_q[column_slot];
    end
  end

  // Copies of the phase register. Each bank has its own for its masks and
  // addresses and one for its data, and each slot one for its write
  // selects, so that the paths into the register file pins start from a
  // register with few loads. They are kept apart through synthesis.
  for (genvar bank = 0; bank < 4; bank++) begin : g_mode
    (* keep *) logic mask_mode_a_q;
    (* keep *) logic mask_mode_b_q;
    (* keep *) logic data_mode_a_q;
    (* keep *) logic data_mode_b_q;

    (* keep *) always_ff @(posedge clk) begin
      if (start_q) begin
        mask_mode_a_q <= ~phase_x_q;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (start_q) begin
        mask_mode_b_q <= phase_x_q;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (start_q) begin
        data_mode_a_q <= ~phase_x_q;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (start_q) begin
        data_mode_b_q <= phase_x_q;
      end
    end

    assign mask_mode_a[bank] = mask_mode_a_q;
    assign mask_mode_b[bank] = mask_mode_b_q;
    assign data_mode_a[bank] = data_mode_a_q;
    assign data_mode_b[bank] = data_mode_b_q;
  end

  (* keep *) logic write_select_a_q;
  (* keep *) logic write_select_b_q;

  (* keep *) always_ff @(posedge clk) begin
    if (start_q) begin
      write_select_a_q <= phase_x_q;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (start_q) begin
      write_select_b_q <= phase_x_q;
    end
  end

  assign write_select_a = write_select_a_q;
  assign write_select_b = write_select_b_q;

  // phase counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_running <= 1'b0;
      phase_count <= '0;
    end else if (start_q) begin
      phase_running <= 1'b1;
      phase_count <= '0;
    end else if (phase_running) begin
      phase_running <= phase_count != 8'(LAST_COUNT);
      phase_count <= phase_count + 8'd1;
    end
  end

  // address cycle
  assign read_active = phase_running && phase_count < 8'(READ_CYCLES);
  assign read_position = phase_count[6:0];
  assign decode_read_a = read_active & own_pair;
  assign decode_read_b = read_active & (phase_x ? next_pair : own_pair);

  // read select cycle
  always_ff @(posedge clk) begin
    select_odd <= read_position[2];
    select_rotation <= read_position[4:3];
  end

  // Pipeline the own pair to the decoder input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= '0;
      own_first <= '0;
      receive_valid <= 1'b0;
      receive_first <= 1'b0;
      next_read <= 1'b0;
      ring_next_rd_valid <= 1'b0;
    end else begin
      own_valid <= {own_valid[0], read_active & own_pair};
      own_first <= {own_first[0], read_active & own_pair & (read_position[1:0] == 2'd0)};
      receive_valid <= own_valid[1];
      receive_first <= own_first[1];
      next_read <= read_active & phase_x & next_pair;
      ring_next_rd_valid <= next_read;
    end
  end

  // decoder output, one cycle ahead
  assign send_next_active = phase_running && phase_count >= 8'(SEND_STAGE - 1) && phase_count < 8'(READ_CYCLES + SEND_STAGE - 1);
  assign send_offset = phase_count - 8'(SEND_STAGE - 1);
  assign send_next_valid = send_next_active & own_pair;
  assign send_next_first = send_offset[1:0] == 2'd0;
  assign send_next_last = send_offset[1:0] == 2'd3;

  // writer position
  always_ff @(posedge clk) begin
    writeback_position <= 7'(phase_count - 8'(SEND_STAGE));
  end

  // Arm the checks after four reset edges in a row. The count starts from
  // its initialiser, not from the random start state of a simulation, and
  // four edges outlast the random start of the reset registers.
  bit       checks_armed = 1'b0;
  bit [1:0] reset_edges  = 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n)
      reset_edges <= 2'd0;
    else if (reset_edges == 2'd3)
      checks_armed <= 1'b1;
    else
      reset_edges <= reset_edges + 2'd1;
  end

  // Check that no tile of the new phase is read before the last write to it
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && start_q) begin
      assert (!phase_running)
        else $error("%m: phase started at count %0d while writes of the previous phase are pending", phase_count);
    end
  end

  // Check that every copy of the phase register follows it
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && phase_running) begin
      assert (mask_mode_a == {4{~phase_x}} && mask_mode_b == {4{phase_x}}
              && data_mode_a == {4{~phase_x}} && data_mode_b == {4{phase_x}}
              && write_select_a == phase_x && write_select_b == phase_x)
        else $error("%m: a copy of the phase register differs from it");
    end
  end

endmodule
