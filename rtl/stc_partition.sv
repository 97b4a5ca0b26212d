// Staircase decoder partition
module stc_partition #(
  parameter int LIST_SIZE = stc_pkg::LIST_SIZE
) (
  input  logic         clk,
  input  logic         rst_n,

  // phase command
  input  logic [1:0]   ctrl_index,
  input  logic         ctrl_phase_start,
  input  logic         ctrl_phase_x,
  input  logic [3:0]   ctrl_pair_en,
  input  logic [7:0]   ctrl_slot_wen,
  input  logic         ctrl_load_start,
  input  logic [2:0]   ctrl_load_slot,
  input  logic [1:0]   ctrl_load_mode,
  input  logic         ctrl_drain_en,

  // load and drain
  input  logic         load_valid,
  input  logic [127:0] load_data,
  output logic         drain_valid,
  output logic [63:0]  drain_data,

  // flip report
  output logic         stat_valid,
  output logic [2:0]   stat_flips,

  // ring to the previous partition
  input  logic         ring_prev_rd_valid,
  input  logic [127:0] ring_prev_rd_data,
  output logic         ring_prev_wb_valid,
  output logic [127:0] ring_prev_wb_data,
  output logic [1:0]   ring_prev_wb_en,

  // ring to the next partition
  output logic         ring_next_rd_valid,
  output logic [127:0] ring_next_rd_data,
  input  logic         ring_next_wb_valid,
  input  logic [127:0] ring_next_wb_data,
  input  logic [1:0]   ring_next_wb_en,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Boundary reset register

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Memory hold. The boundary register is random until a clock edge has
  // passed through it, so the banks are held by a register that rst_n
  // clears without an edge and the boundary register releases.

  logic memory_hold_n;

  stc_reset_hold u_memory_hold (
    .clk      (clk),
    .reset_n  (rst_n),
    .release_n(local_rst_n),
    .hold_n   (memory_hold_n)
  );

  // Sequencer

  logic             command_start;
  logic             command_bus_load;
  logic             command_here;
  logic             command_slot_b;
  logic [1:0]       command_mode;
  logic             command_drain;
  logic             phase_x;
  logic [3:0]       mask_mode_a;
  logic [3:0]       mask_mode_b;
  logic [3:0]       data_mode_a;
  logic [3:0]       data_mode_b;
  logic             write_select_a;
  logic             write_select_b;
  logic             phase_running;
  logic [7:0]       phase_count;
  logic             row_write_allowed;
  logic             column_write_allowed;
  logic [6:0]       read_position;
  logic             decode_read_a;
  logic             decode_read_b;
  logic             select_odd;
  logic [1:0]       select_rotation;
  logic             receive_valid;
  logic             receive_first;
  logic             send_next_valid;
  logic             send_next_first;
  logic             send_next_last;
  logic [6:0]       writeback_position;

  stc_partition_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (local_rst_n),
    .ctrl_index          (ctrl_index),
    .ctrl_phase_start    (ctrl_phase_start),
    .ctrl_phase_x        (ctrl_phase_x),
    .ctrl_pair_en        (ctrl_pair_en),
    .ctrl_slot_wen       (ctrl_slot_wen),
    .ctrl_load_start     (ctrl_load_start),
    .ctrl_load_slot      (ctrl_load_slot),
    .ctrl_load_mode      (ctrl_load_mode),
    .ctrl_drain_en       (ctrl_drain_en),
    .command_start       (command_start),
    .command_bus_load    (command_bus_load),
    .command_here        (command_here),
    .command_slot_b      (command_slot_b),
    .command_mode        (command_mode),
    .command_drain       (command_drain),
    .phase_x             (phase_x),
    .mask_mode_a         (mask_mode_a),
    .mask_mode_b         (mask_mode_b),
    .data_mode_a         (data_mode_a),
    .data_mode_b         (data_mode_b),
    .write_select_a      (write_select_a),
    .write_select_b      (write_select_b),
    .phase_running       (phase_running),
    .phase_count         (phase_count),
    .row_write_allowed   (row_write_allowed),
    .column_write_allowed(column_write_allowed),
    .read_position       (read_position),
    .decode_read_a       (decode_read_a),
    .decode_read_b       (decode_read_b),
    .select_odd          (select_odd),
    .select_rotation     (select_rotation),
    .ring_next_rd_valid  (ring_next_rd_valid),
    .receive_valid       (receive_valid),
    .receive_first       (receive_first),
    .send_next_valid     (send_next_valid),
    .send_next_first     (send_next_first),
    .send_next_last      (send_next_last),
    .writeback_position  (writeback_position)
  );

  // Load and drain

  logic [3:0][15:0] signs_a;
  logic [3:0][15:0] signs_b;
  logic             drain_read_a;
  logic             drain_read_b;
  logic [5:0]       drain_address;
  logic [3:0]       fill_write_a;
  logic [3:0]       fill_write_b;
  logic [5:0]       fill_address;
  logic [3:0][63:0] fill_data;

  stc_load_drain u_load_drain (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .scan_en         (scan_en),
    .command_start   (command_start),
    .command_bus_load(command_bus_load),
    .command_here    (command_here),
    .command_slot_b  (command_slot_b),
    .command_mode    (command_mode),
    .command_drain   (command_drain),
    .phase_running   (phase_running),
    .phase_count     (phase_count),
    .load_valid      (load_valid),
    .load_data       (load_data),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .signs_a         (signs_a),
    .signs_b         (signs_b),
    .drain_read_a    (drain_read_a),
    .drain_read_b    (drain_read_b),
    .drain_address   (drain_address),
    .fill_write_a    (fill_write_a),
    .fill_write_b    (fill_write_b),
    .fill_address    (fill_address),
    .fill_data       (fill_data)
  );

  // Tile ports

  logic [3:0]        read_enable_a;
  logic [3:0]        read_enable_b;
  logic [3:0][5:0]   read_address_a;
  logic [3:0][5:0]   read_address_b;
  logic [3:0][63:0]  read_data_a;
  logic [3:0][63:0]  read_data_b;
  logic [3:0][31:0]  pair_values_a;
  logic [3:0][31:0]  pair_values_b;
  logic [3:0]        write_enable_a;
  logic [3:0]        write_enable_b;
  logic [3:0][5:0]   write_address_a;
  logic [3:0][5:0]   write_address_b;
  logic [3:0][63:0]  write_data_a;
  logic [3:0][63:0]  write_data_b;
  logic [3:0][63:0]  write_mask_a;
  logic [3:0][63:0]  write_mask_b;
  logic              writeback_valid_a;
  logic              writeback_valid_b;
  logic [1:0]        writeback_enable_a;
  logic [1:0]        writeback_enable_b;
  logic [127:0]      writeback_quarter_a;
  logic [127:0]      writeback_quarter_b;

  for (genvar bank = 0; bank < 4; bank++) begin : g_tile
    stc_tile_port #(
      .BANK(bank)
    ) u_tile_port_a (
      .mask_mode         (mask_mode_a[bank]),
      .data_mode         (data_mode_a[bank]),
      .decode_read       (decode_read_a),
      .read_position     (read_position),
      .drain_read        (drain_read_a),
      .drain_address     (drain_address),
      .read_enable       (read_enable_a[bank]),
      .read_address      (read_address_a[bank]),
      .read_data         (read_data_a[bank]),
      .select_odd        (select_odd),
      .pair_values       (pair_values_a[bank]),
      .signs             (signs_a[bank]),
      .writeback_valid   (writeback_valid_a),
      .writeback_enable_a(writeback_enable_a[0]),
      .writeback_enable_b(writeback_enable_a[1]),
      .writeback_position(writeback_position),
      .writeback_quarter (writeback_quarter_a),
      .fill_write        (fill_write_a[bank]),
      .fill_address      (fill_address),
      .fill_data         (fill_data[bank]),
      .write_enable      (write_enable_a[bank]),
      .write_address     (write_address_a[bank]),
      .write_data        (write_data_a[bank]),
      .write_mask        (write_mask_a[bank])
    );

    stc_tile_port #(
      .BANK(bank)
    ) u_tile_port_b (
      .mask_mode         (mask_mode_b[bank]),
      .data_mode         (data_mode_b[bank]),
      .decode_read       (decode_read_b),
      .read_position     (read_position),
      .drain_read        (drain_read_b),
      .drain_address     (drain_address),
      .read_enable       (read_enable_b[bank]),
      .read_address      (read_address_b[bank]),
      .read_data         (read_data_b[bank]),
      .select_odd        (select_odd),
      .pair_values       (pair_values_b[bank]),
      .signs             (signs_b[bank]),
      .writeback_valid   (writeback_valid_b),
      .writeback_enable_a(writeback_enable_b[0]),
      .writeback_enable_b(writeback_enable_b[1]),
      .writeback_position(writeback_position),
      .writeback_quarter (writeback_quarter_b),
      .fill_write        (fill_write_b[bank]),
      .fill_address      (fill_address),
      .fill_data         (fill_data[bank]),
      .write_enable      (write_enable_b[bank]),
      .write_address     (write_address_b[bank]),
      .write_data        (write_data_b[bank]),
      .write_mask        (write_mask_b[bank])
    );
  end

  // Bank clock gates. The four banks of a slot share one read enable, and
  // their write enables differ only while a load fills the slot. Each pair
  // of facing banks shares a read gate and a write gate, which stand in the
  // pair's pin gap. The memory hold closes them, since it clears the
  // enables that they follow.

  logic [1:0] read_clock_a;
  logic [1:0] read_clock_b;
  logic [1:0] write_clock_a;
  logic [1:0] write_clock_b;

  stc_clock_gate u_read_gate_a01 (
    .clk     (clk),
    .en      ((|read_enable_a[1:0]) & memory_hold_n),
    .scan_en (scan_en),
    .gclk    (read_clock_a[0])
  );

  stc_clock_gate u_write_gate_a01 (
    .clk     (clk),
    .en      ((|write_enable_a[1:0]) & memory_hold_n),
    .scan_en (scan_en),
    .gclk    (write_clock_a[0])
  );

  stc_clock_gate u_read_gate_a23 (
    .clk     (clk),
    .en      ((|read_enable_a[3:2]) & memory_hold_n),
    .scan_en (scan_en),
    .gclk    (read_clock_a[1])
  );

  stc_clock_gate u_write_gate_a23 (
    .clk     (clk),
    .en      ((|write_enable_a[3:2]) & memory_hold_n),
    .scan_en (scan_en),
    .gclk    (write_clock_a[1])
  );

  stc_clock_gate u_read_gate_b01 (
    .clk     (clk),
    .en      ((|read_enable_b[1:0]) & memory_hold_n),
    .scan_en (scan_en),
    .gclk    (read_clock_b[0])
  );

  stc_clock_gate u_write_gate_b01 (
    .clk     (clk),
    .en      ((|write_enable_b[1:0]) & memory_hold_n),
    .scan_en (scan_en),
    .gclk    (write_clock_b[0])
  );

  stc_clock_gate u_read_gate_b23 (
    .clk     (clk),
    .en      ((|read_enable_b[3:2]) & memory_hold_n),
    .scan_en (scan_en),
    .gclk    (read_clock_b[1])
  );

  stc_clock_gate u_write_gate_b23 (
    .clk     (clk),
    .en      ((|write_enable_b[3:2]) & memory_hold_n),
    .scan_en (scan_en),
    .gclk    (write_clock_b[1])
  );

  // Slot A banks

  stc_sram_2p64x64 u_bank_a0 (
    .read_clock   (read_clock_a[0]),
    .write_clock  (write_clock_a[0]),
    .scan_en      (scan_en),
    .hold_n       (memory_hold_n),
    .read_enable  (read_enable_a[0]),
    .read_address (read_address_a[0]),
    .read_data    (read_data_a[0]),
    .write_enable (write_enable_a[0]),
    .write_address(write_address_a[0]),
    .write_data   (write_data_a[0]),
    .write_mask   (write_mask_a[0])
  );

  stc_sram_2p64x64 u_bank_a1 (
    .read_clock   (read_clock_a[0]),
    .write_clock  (write_clock_a[0]),
    .scan_en      (scan_en),
    .hold_n       (memory_hold_n),
    .read_enable  (read_enable_a[1]),
    .read_address (read_address_a[1]),
    .read_data    (read_data_a[1]),
    .write_enable (write_enable_a[1]),
    .write_address(write_address_a[1]),
    .write_data   (write_data_a[1]),
    .write_mask   (write_mask_a[1])
  );

  stc_sram_2p64x64 u_bank_a2 (
    .read_clock   (read_clock_a[1]),
    .write_clock  (write_clock_a[1]),
    .scan_en      (scan_en),
    .hold_n       (memory_hold_n),
    .read_enable  (read_enable_a[2]),
    .read_address (read_address_a[2]),
    .read_data    (read_data_a[2]),
    .write_enable (write_enable_a[2]),
    .write_address(write_address_a[2]),
    .write_data   (write_data_a[2]),
    .write_mask   (write_mask_a[2])
  );

  stc_sram_2p64x64 u_bank_a3 (
    .read_clock   (read_clock_a[1]),
    .write_clock  (write_clock_a[1]),
    .scan_en      (scan_en),
    .hold_n       (memory_hold_n),
    .read_enable  (read_enable_a[3]),
    .read_address (read_address_a[3]),
    .read_data    (read_data_a[3]),
    .write_enable (write_enable_a[3]),
    .write_address(write_address_a[3]),
    .write_data   (write_data_a[3]),
    .write_mask   (write_mask_a[3])
  );

  // Slot B banks

  stc_sram_2p64x64 u_bank_b0 (
    .read_clock   (read_clock_b[0]),
    .write_clock  (write_clock_b[0]),
    .scan_en      (scan_en),
    .hold_n       (memory_hold_n),
    .read_enable  (read_enable_b[0]),
    .read_address (read_address_b[0]),
    .read_data    (read_data_b[0]),
    .write_enable (write_enable_b[0]),
    .write_address(write_address_b[0]),
    .write_data   (write_data_b[0]),
    .write_mask   (write_mask_b[0])
  );

  stc_sram_2p64x64 u_bank_b1 (
    .read_clock   (read_clock_b[0]),
    .write_clock  (write_clock_b[0]),
    .scan_en      (scan_en),
    .hold_n       (memory_hold_n),
    .read_enable  (read_enable_b[1]),
    .read_address (read_address_b[1]),
    .read_data    (read_data_b[1]),
    .write_enable (write_enable_b[1]),
    .write_address(write_address_b[1]),
    .write_data   (write_data_b[1]),
    .write_mask   (write_mask_b[1])
  );

  stc_sram_2p64x64 u_bank_b2 (
    .read_clock   (read_clock_b[1]),
    .write_clock  (write_clock_b[1]),
    .scan_en      (scan_en),
    .hold_n       (memory_hold_n),
    .read_enable  (read_enable_b[2]),
    .read_address (read_address_b[2]),
    .read_data    (read_data_b[2]),
    .write_enable (write_enable_b[2]),
    .write_address(write_address_b[2]),
    .write_data   (write_data_b[2]),
    .write_mask   (write_mask_b[2])
  );

  stc_sram_2p64x64 u_bank_b3 (
    .read_clock   (read_clock_b[1]),
    .write_clock  (write_clock_b[1]),
    .scan_en      (scan_en),
    .hold_n       (memory_hold_n),
    .read_enable  (read_enable_b[3]),
    .read_address (read_address_b[3]),
    .read_data    (read_data_b[3]),
    .write_enable (write_enable_b[3]),
    .write_address(write_address_b[3]),
    .write_data   (write_data_b[3]),
    .write_mask   (write_mask_b[3])
  );

  // Pair reader

  logic [127:0] quarter_a;
  logic [127:0] quarter_b;
  logic [127:0] row_send;
  logic [127:0] row_receive;
  logic [127:0] column_receive;
  logic         column_receive_valid;

  // Rotate the banks into quarter order, value group n from bank n + rotation
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      quarter_a[16*group +: 16] = pair_values_a[2'(group + select_rotation)][15:0];
      quarter_a[64 + 16*group +: 16] = pair_values_a[2'(group + select_rotation)][31:16];
      quarter_b[16*group +: 16] = pair_values_b[2'(group + select_rotation)][15:0];
      quarter_b[64 + 16*group +: 16] = pair_values_b[2'(group + select_rotation)][31:16];
    end
  end

  logic [127:0] ring_receive;
  logic [127:0] local_column_receive;

  // The local column half takes the same send and receive registers as the
  // ring, so that phases L and X have equal timing. The ring input is
  // registered at the boundary with no logic ahead of it, because the wrap
  // link from P3 leaves the receiver little of the cycle.
  always_ff @(posedge clk) begin
    row_send <= phase_x ? quarter_a : quarter_b;
    ring_next_rd_data <= phase_x ? quarter_b : quarter_a;
    row_receive <= row_send;
    ring_receive <= ring_prev_rd_data;
    local_column_receive <= ring_next_rd_data;
  end

  assign column_receive = phase_x ? ring_receive : local_column_receive;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      column_receive_valid <= 1'b0;
    end else begin
      column_receive_valid <= ring_prev_rd_valid;
    end
  end

  // Component decoder

  logic         decoder_valid;
  logic         decoder_first;
  logic [127:0] decoder_row;
  logic [2:0]   flips_column_a;
  logic [2:0]   flips_row_a;
  logic [2:0]   flips_column_b;
  logic [2:0]   flips_row_b;

  stc_decoder #(
    .LIST_SIZE(LIST_SIZE)
  ) u_decoder (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .in_valid       (receive_valid),
    .in_first       (receive_first),
    .in_col         (column_receive),
    .in_row         (row_receive),
    .out_valid      (decoder_valid),
    .out_first      (decoder_first),
    .out_col        (ring_prev_wb_data),
    .out_row        (decoder_row),
    .out_flips_col_a(flips_column_a),
    .out_flips_row_a(flips_row_a),
    .out_flips_col_b(flips_column_b),
    .out_flips_row_b(flips_row_b)
  );

  // Write enables

  // The ECO rewires the D inputs of these four registers only, so they are
  // kept apart from each other and keep their names.
  (* keep *) logic wb_row_enable_a;
  (* keep *) logic wb_row_enable_b;
  (* keep *) logic wb_col_enable_a;
  (* keep *) logic wb_col_enable_b;

  logic send_valid;
  logic send_first;
  logic send_last;

  (* keep *) always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      wb_row_enable_a <= 1'b0;
    end else begin
      wb_row_enable_a <= send_next_valid & row_write_allowed;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      wb_row_enable_b <= 1'b0;
    end else begin
      wb_row_enable_b <= send_next_valid & row_write_allowed;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      wb_col_enable_a <= 1'b0;
    end else begin
      wb_col_enable_a <= send_next_valid & column_write_allowed;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      wb_col_enable_b <= 1'b0;
    end else begin
      wb_col_enable_b <= send_next_valid & column_write_allowed;
    end
  end

  assign ring_prev_wb_en = {wb_col_enable_b, wb_col_enable_a};

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      send_valid <= 1'b0;
      send_first <= 1'b0;
      send_last <= 1'b0;
      ring_prev_wb_valid <= 1'b0;
    end else begin
      send_valid <= send_next_valid;
      send_first <= send_next_valid & send_next_first;
      send_last <= send_next_valid & send_next_last;
      ring_prev_wb_valid <= send_next_valid & phase_x;
    end
  end

  // Tile writer

  logic [127:0] row_write_data;
  logic [127:0] local_column_write_data;
  logic [127:0] ring_write_data;
  logic         row_write_valid;
  logic         local_column_write_valid;
  logic         ring_write_valid;
  logic [1:0]   row_write_enable;
  logic [1:0]   local_column_write_enable;
  logic [1:0]   ring_write_enable;

  // Receive the writeback. The column half from the next partition in
  // phase X is registered at the boundary with no logic ahead of it, and
  // the phase selects it behind the register, where slot B takes it.
  always_ff @(posedge clk) begin
    row_write_data <= decoder_row;
    local_column_write_data <= ring_prev_wb_data;
    ring_write_data <= ring_next_wb_data;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      row_write_valid <= 1'b0;
      row_write_enable <= '0;
      local_column_write_valid <= 1'b0;
      local_column_write_enable <= '0;
      ring_write_valid <= 1'b0;
      ring_write_enable <= '0;
    end else begin
      row_write_valid <= send_valid;
      row_write_enable <= {wb_row_enable_b, wb_row_enable_a};
      local_column_write_valid <= send_valid;
      local_column_write_enable <= ring_prev_wb_en;
      ring_write_valid <= ring_next_wb_valid;
      ring_write_enable <= ring_next_wb_en;
    end
  end

  // Slot A takes rows in phase X and columns in phase L, slot B the reverse
  assign writeback_valid_a = write_select_a ? row_write_valid : local_column_write_valid;
  assign writeback_enable_a = write_select_a ? row_write_enable : local_column_write_enable;
  assign writeback_quarter_a = write_select_a ? row_write_data : local_column_write_data;
  assign writeback_valid_b = write_select_b ? ring_write_valid : row_write_valid;
  assign writeback_enable_b = write_select_b ? ring_write_enable : row_write_enable;
  assign writeback_quarter_b = write_select_b ? ring_write_data : row_write_data;

  // Flip report

  logic [2:0] flips_a;
  logic [2:0] flips_b;
  logic [2:0] pending_flips_b;
  logic       pending_b;

  // Count only the halves that are written back
  assign flips_a = (wb_col_enable_a ? flips_column_a : 3'd0) + (wb_row_enable_a ? flips_row_a : 3'd0);
  assign flips_b = (wb_col_enable_b ? flips_column_b : 3'd0) + (wb_row_enable_b ? flips_row_b : 3'd0);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      stat_valid <= 1'b0;
      stat_flips <= '0;
      pending_b <= 1'b0;
    end else begin
      stat_valid <= send_last | pending_b;
      stat_flips <= send_last ? flips_a : (pending_b ? pending_flips_b : 3'd0);
      pending_b <= send_last;
    end
  end

  always_ff @(posedge clk) begin
    pending_flips_b <= flips_b;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Checks

  logic [1:0]       pair_issue;
  logic [1:0]       pair_retire;
  logic [1:0][18:0] issue_history;
  logic [1:0][7:0]  issued_pairs;
  logic [1:0][7:0]  due_pairs;
  logic [1:0][7:0]  retired_pairs;
  logic [1:0][7:0]  retired_next;
  logic [1:0][7:0]  due_next;

  // Count pairs by their first read and by their last write to each slot
  assign pair_issue[0] = decode_read_a & (read_position[1:0] == 2'd0);
  assign pair_issue[1] = decode_read_b & (read_position[1:0] == 2'd0);
  assign pair_retire[0] = writeback_valid_a & (writeback_position[1:0] == 2'd3);
  assign pair_retire[1] = writeback_valid_b & (writeback_position[1:0] == 2'd3);

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      retired_next[slot] = retired_pairs[slot] + 8'(pair_retire[slot]);
      due_next[slot] = due_pairs[slot] + 8'(issue_history[slot][18]);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      issue_history <= '0;
      issued_pairs <= '0;
      due_pairs <= '0;
      retired_pairs <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        issue_history[slot] <= {issue_history[slot][17:0], pair_issue[slot]};
        issued_pairs[slot] <= issued_pairs[slot] + 8'(pair_issue[slot]);
        due_pairs[slot] <= due_next[slot];
        retired_pairs[slot] <= retired_next[slot];
      end
    end
  end

  // Arm the checks after four reset edges in a row. The count starts from
  // its initialiser, not from the random start state of a simulation, and
  // four edges outlast the random start of the reset registers.
  bit       checks_armed = 1'b0;
  bit [1:0] reset_edges  = 2'd0;

  always_ff @(posedge clk) begin
    if (local_rst_n)
      reset_edges <= 2'd0;
    else if (reset_edges == 2'd3)
      checks_armed <= 1'b1;
    else
      reset_edges <= reset_edges + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && local_rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        // A pair first read 19 cycles ago must have had its last write by now
        assert ($signed(retired_next[slot] - due_next[slot]) >= 0)
          else $error("%m: slot %0d, a pair's last write came more than 20 cycles after its first read", slot);
        assert ($signed(issued_pairs[slot] - retired_next[slot]) >= 0)
          else $error("%m: slot %0d, a pair was written back without being read", slot);
      end
      assert (decoder_valid == send_valid && decoder_first == send_first)
        else $error("%m: decoder output is not DECODE_LATENCY cycles after its input");
      assert (column_receive_valid == (receive_valid & phase_x))
        else $error("%m: column half from the previous partition does not match the own pair");
      assert (phase_x || !ring_next_wb_valid)
        else $error("%m: writeback from the next partition in phase L");
      assert (!(decode_read_a && drain_read_a) && !(decode_read_b && drain_read_b))
        else $error("%m: decode read of the slot being drained");
      assert (!((|fill_write_a) && writeback_valid_a && (|writeback_enable_a)))
        else $error("%m: writeback to slot A while it is being loaded");
      assert (!((|fill_write_b) && writeback_valid_b && (|writeback_enable_b)))
        else $error("%m: writeback to slot B while it is being loaded");
    end
  end

endmodule
