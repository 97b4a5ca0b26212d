// Staircase decoder slice
module stc_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic [127:0] llr_data,
  input  logic         llr_last,

  output logic         hd_valid,
  input  logic         hd_ready,
  output logic [63:0]  hd_data,
  output logic         hd_last,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_core_rst_n;
  logic core_held_n;
  logic core_hold_n;

  stc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  stc_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .reset_out_n (apb_rst_n)
  );

  stc_reset_sync u_apb_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (presetn),
    .reset_out_n (apb_core_rst_n)
  );

  // Reset the partitions one cycle behind the core, from a register that
  // rst_n clears without a clock edge. Its level is defined from power-up,
  // so it also holds the top's SRAMs until their registers have taken reset.
  stc_reset_hold u_core_hold (
    .clk      (clk),
    .reset_n  (rst_n),
    .release_n(core_rst_n),
    .hold_n   (core_held_n)
  );

  // Gate the hold with rst_n as well. A simulator runs the register's
  // asynchronous clear only on an edge of rst_n, so with rst_n low from
  // time zero the hold would keep its random start until the first clock
  // edge, and the partitions' reset with it. The partitions take no such
  // gate, because there it would put their reset input ahead of every
  // memory enable, beyond the input's timing budget.
  assign core_hold_n = core_held_n & rst_n;

  // Window sequencer
  logic       flush_request;
  logic       flush_busy;
  logic       stall_in;
  logic       stall_out;
  logic       block_ready;
  logic       block_open;
  logic       head_buffer;
  logic       buffer_free;
  logic       reserve;
  logic       load_start;
  logic       load_busy;

  logic       ctrl_phase_start;
  logic       ctrl_phase_x;
  logic [3:0] ctrl_pair_en;
  logic [7:0] ctrl_slot_wen;
  logic       ctrl_load_start;
  logic [2:0] ctrl_load_slot;
  logic [1:0] ctrl_load_mode;
  logic       ctrl_drain_en;

  stc_window_sequencer u_window_sequencer (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .flush_request    (flush_request),
    .flush_busy       (flush_busy),
    .stall_in         (stall_in),
    .stall_out        (stall_out),
    .block_ready      (block_ready),
    .block_open       (block_open),
    .buffer_free      (buffer_free),
    .reserve          (reserve),
    .load_start       (load_start),
    .load_busy        (load_busy),
    .ctrl_phase_start (ctrl_phase_start),
    .ctrl_phase_x     (ctrl_phase_x),
    .ctrl_pair_en     (ctrl_pair_en),
    .ctrl_slot_wen    (ctrl_slot_wen),
    .ctrl_load_start  (ctrl_load_start),
    .ctrl_load_slot   (ctrl_load_slot),
    .ctrl_load_mode   (ctrl_load_mode),
    .ctrl_drain_en    (ctrl_drain_en)
  );

  // LLR intake and its ping-pong buffer
  logic         intake_release;
  logic         intake_read_enable;
  logic         intake_read_buffer;
  logic [6:0]   intake_read_address;
  logic [1:0]   llr_ram_enable;
  logic [1:0]   llr_ram_write_enable;
  logic [6:0]   llr_ram_address_0;
  logic [6:0]   llr_ram_address_1;
  logic [127:0] llr_ram_write_data;
  logic [127:0] llr_ram_read_data_0;
  logic [127:0] llr_ram_read_data_1;
  logic         block_received;
  logic         frame_error;

  stc_llr_intake u_llr_intake (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .llr_valid        (llr_valid),
    .llr_ready        (llr_ready),
    .llr_data         (llr_data),
    .llr_last         (llr_last),
    .flush_request    (flush_request),
    .flush_busy       (flush_busy),
    .block_take       (load_start),
    .head_buffer      (head_buffer),
    .block_ready      (block_ready),
    .block_open       (block_open),
    .block_release    (intake_release),
    .release_buffer   (intake_read_buffer),
    .read_enable      (intake_read_enable),
    .read_buffer      (intake_read_buffer),
    .read_address     (intake_read_address),
    .ram_enable       (llr_ram_enable),
    .ram_write_enable (llr_ram_write_enable),
    .ram_address_0    (llr_ram_address_0),
    .ram_address_1    (llr_ram_address_1),
    .ram_write_data   (llr_ram_write_data),
    .block_received   (block_received),
    .frame_error      (frame_error)
  );

  // Gate each buffer's pair of macros by its enable
  logic [1:0] llr_ram_clock;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_llr_gate
    stc_clock_gate u_gate (
      .clk     (clk),
      .en      (llr_ram_enable[buffer] & core_hold_n),
      .scan_en (scan_en),
      .gclk    (llr_ram_clock[buffer])
    );
  end

  stc_sram_1p128x64 u_llr_ram_0 (
    .clk          (llr_ram_clock[0]),
    .hold_n       (core_hold_n),
    .enable       (llr_ram_enable[0]),
    .write_enable (llr_ram_write_enable[0]),
    .address      (llr_ram_address_0),
    .write_data   (llr_ram_write_data[63:0]),
    .read_data    (llr_ram_read_data_0[63:0])
  );

  stc_sram_1p128x64 u_llr_ram_1 (
    .clk          (llr_ram_clock[0]),
    .hold_n       (core_hold_n),
    .enable       (llr_ram_enable[0]),
    .write_enable (llr_ram_write_enable[0]),
    .address      (llr_ram_address_0),
    .write_data   (llr_ram_write_data[127:64]),
    .read_data    (llr_ram_read_data_0[127:64])
  );

  stc_sram_1p128x64 u_llr_ram_2 (
    .clk          (llr_ram_clock[1]),
    .hold_n       (core_hold_n),
    .enable       (llr_ram_enable[1]),
    .write_enable (llr_ram_write_enable[1]),
    .address      (llr_ram_address_1),
    .write_data   (llr_ram_write_data[63:0]),
    .read_data    (llr_ram_read_data_1[63:0])
  );

  stc_sram_1p128x64 u_llr_ram_3 (
    .clk          (llr_ram_clock[1]),
    .hold_n       (core_hold_n),
    .enable       (llr_ram_enable[1]),
    .write_enable (llr_ram_write_enable[1]),
    .address      (llr_ram_address_1),
    .write_data   (llr_ram_write_data[127:64]),
    .read_data    (llr_ram_read_data_1[127:64])
  );

  // Load engine
  logic         load_valid;
  logic [127:0] load_data;

  stc_load_engine u_load_engine (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .start         (load_start),
    .buffer        (head_buffer),
    .read_enable   (intake_read_enable),
    .read_buffer   (intake_read_buffer),
    .read_address  (intake_read_address),
    .read_data_0   (llr_ram_read_data_0),
    .read_data_1   (llr_ram_read_data_1),
    .block_release (intake_release),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .busy          (load_busy)
  );

  // Partitions and the ring
  logic [3:0]   drain_valid;
  logic [63:0]  drain_data [4];
  logic [3:0]   stat_valid;
  logic [11:0]  stat_flips;
  logic [7:0]   scan_link [5];

  logic [3:0]   ring_rd_valid;
  logic [127:0] ring_rd_data [4];
  logic [3:0]   ring_wb_valid;
  logic [127:0] ring_wb_data [4];
  logic [1:0]   ring_wb_en [4];

  assign scan_link[0] = scan_in[7:0];

  // Link q runs from partition q to partition q+1, and link 3 is the wrap from P3 to P0
  stc_partition u_partition_0 (
    .clk                (clk),
    .rst_n              (core_hold_n),
    .ctrl_index         (2'd0),
    .ctrl_phase_start   (ctrl_phase_start),
    .ctrl_phase_x       (ctrl_phase_x),
    .ctrl_pair_en       (ctrl_pair_en),
    .ctrl_slot_wen      (ctrl_slot_wen),
    .ctrl_load_start    (ctrl_load_start),
    .ctrl_load_slot     (ctrl_load_slot),
    .ctrl_load_mode     (ctrl_load_mode),
    .ctrl_drain_en      (ctrl_drain_en),
    .load_valid         (load_valid),
    .load_data          (load_data),
    .drain_valid        (drain_valid[0]),
    .drain_data         (drain_data[0]),
    .stat_valid         (stat_valid[0]),
    .stat_flips         (stat_flips[2:0]),
    .ring_prev_rd_valid (ring_rd_valid[3]),
    .ring_prev_rd_data  (ring_rd_data[3]),
    .ring_prev_wb_valid (ring_wb_valid[3]),
    .ring_prev_wb_data  (ring_wb_data[3]),
    .ring_prev_wb_en    (ring_wb_en[3]),
    .ring_next_rd_valid (ring_rd_valid[0]),
    .ring_next_rd_data  (ring_rd_data[0]),
    .ring_next_wb_valid (ring_wb_valid[0]),
    .ring_next_wb_data  (ring_wb_data[0]),
    .ring_next_wb_en    (ring_wb_en[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_link[0]),
    .scan_out           (scan_link[1])
  );

  stc_partition u_partition_1 (
    .clk                (clk),
    .rst_n              (core_hold_n),
    .ctrl_index         (2'd1),
    .ctrl_phase_start   (ctrl_phase_start),
    .ctrl_phase_x       (ctrl_phase_x),
    .ctrl_pair_en       (ctrl_pair_en),
    .ctrl_slot_wen      (ctrl_slot_wen),
    .ctrl_load_start    (ctrl_load_start),
    .ctrl_load_slot     (ctrl_load_slot),
    .ctrl_load_mode     (ctrl_load_mode),
    .ctrl_drain_en      (ctrl_drain_en),
    .load_valid         (load_valid),
    .load_data          (load_data),
    .drain_valid        (drain_valid[1]),
    .drain_data         (drain_data[1]),
    .stat_valid         (stat_valid[1]),
    .stat_flips         (stat_flips[5:3]),
    .ring_prev_rd_valid (ring_rd_valid[0]),
    .ring_prev_rd_data  (ring_rd_data[0]),
    .ring_prev_wb_valid (ring_wb_valid[0]),
    .ring_prev_wb_data  (ring_wb_data[0]),
    .ring_prev_wb_en    (ring_wb_en[0]),
    .ring_next_rd_valid (ring_rd_valid[1]),
    .ring_next_rd_data  (ring_rd_data[1]),
    .ring_next_wb_valid (ring_wb_valid[1]),
    .ring_next_wb_data  (ring_wb_data[1]),
    .ring_next_wb_en    (ring_wb_en[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_link[1]),
    .scan_out           (scan_link[2])
  );

  stc_partition u_partition_2 (
    .clk                (clk),
    .rst_n              (core_hold_n),
    .ctrl_index         (2'd2),
    .ctrl_phase_start   (ctrl_phase_start),
    .ctrl_phase_x       (ctrl_phase_x),
    .ctrl_pair_en       (ctrl_pair_en),
    .ctrl_slot_wen      (ctrl_slot_wen),
    .ctrl_load_start    (ctrl_load_start),
    .ctrl_load_slot     (ctrl_load_slot),
    .ctrl_load_mode     (ctrl_load_mode),
    .ctrl_drain_en      (ctrl_drain_en),
    .load_valid         (load_valid),
    .load_data          (load_data),
    .drain_valid        (drain_valid[2]),
    .drain_data         (drain_data[2]),
    .stat_valid         (stat_valid[2]),
    .stat_flips         (stat_flips[8:6]),
    .ring_prev_rd_valid (ring_rd_valid[1]),
    .ring_prev_rd_data  (ring_rd_data[1]),
    .ring_prev_wb_valid (ring_wb_valid[1]),
    .ring_prev_wb_data  (ring_wb_data[1]),
    .ring_prev_wb_en    (ring_wb_en[1]),
    .ring_next_rd_valid (ring_rd_valid[2]),
    .ring_next_rd_data  (ring_rd_data[2]),
    .ring_next_wb_valid (ring_wb_valid[2]),
    .ring_next_wb_data  (ring_wb_data[2]),
    .ring_next_wb_en    (ring_wb_en[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_link[2]),
    .scan_out           (scan_link[3])
  );

  stc_partition u_partition_3 (
    .clk                (clk),
    .rst_n              (core_hold_n),
    .ctrl_index         (2'd3),
    .ctrl_phase_start   (ctrl_phase_start),
    .ctrl_phase_x       (ctrl_phase_x),
    .ctrl_pair_en       (ctrl_pair_en),
    .ctrl_slot_wen      (ctrl_slot_wen),
    .ctrl_load_start    (ctrl_load_start),
    .ctrl_load_slot     (ctrl_load_slot),
    .ctrl_load_mode     (ctrl_load_mode),
    .ctrl_drain_en      (ctrl_drain_en),
    .load_valid         (load_valid),
    .load_data          (load_data),
    .drain_valid        (drain_valid[3]),
    .drain_data         (drain_data[3]),
    .stat_valid         (stat_valid[3]),
    .stat_flips         (stat_flips[11:9]),
    .ring_prev_rd_valid (ring_rd_valid[2]),
    .ring_prev_rd_data  (ring_rd_data[2]),
    .ring_prev_wb_valid (ring_wb_valid[2]),
    .ring_prev_wb_data  (ring_wb_data[2]),
    .ring_prev_wb_en    (ring_wb_en[2]),
    .ring_next_rd_valid (ring_rd_valid[3]),
    .ring_next_rd_data  (ring_rd_data[3]),
    .ring_next_wb_valid (ring_wb_valid[3]),
    .ring_next_wb_data  (ring_wb_data[3]),
    .ring_next_wb_en    (ring_wb_en[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_link[3]),
    .scan_out           (scan_link[4])
  );

  // Chain 8 and the top's share of chains 0 to 7 are stitched after synthesis, so chain 8 is tied low here
  assign scan_out[7:0] = scan_link[4];
  assign scan_out[8] = 1'b0;

  // Merge the drain buses, an idle partition drives 0
  logic        drain_merged_valid;
  logic [63:0] drain_merged_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drain_merged_valid <= 1'b0;
    end else begin
      drain_merged_valid <= |drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_merged_data <= drain_data[0] | drain_data[1] | drain_data[2] | drain_data[3];
  end

  // Drain collector and output buffer
  logic [1:0]  hd_ram_enable;
  logic [1:0]  hd_ram_write_enable;
  logic [6:0]  hd_ram_address_0;
  logic [6:0]  hd_ram_address_1;
  logic [63:0] hd_ram_write_data;
  logic [63:0] hd_ram_read_data_0;
  logic [63:0] hd_ram_read_data_1;
  logic        block_sent;

  stc_drain_collector u_drain_collector (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .reserve          (reserve),
    .buffer_free      (buffer_free),
    .drain_valid      (drain_merged_valid),
    .drain_data       (drain_merged_data),
    .ram_enable       (hd_ram_enable),
    .ram_write_enable (hd_ram_write_enable),
    .ram_address_0    (hd_ram_address_0),
    .ram_address_1    (hd_ram_address_1),
    .ram_write_data   (hd_ram_write_data),
    .ram_read_data_0  (hd_ram_read_data_0),
    .ram_read_data_1  (hd_ram_read_data_1),
    .hd_valid         (hd_valid),
    .hd_ready         (hd_ready),
    .hd_data          (hd_data),
    .hd_last          (hd_last),
    .block_sent       (block_sent)
  );

  // Gate each output buffer by its enable
  logic [1:0] hd_ram_clock;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_hd_gate
    stc_clock_gate u_gate (
      .clk     (clk),
      .en      (hd_ram_enable[buffer] & core_hold_n),
      .scan_en (scan_en),
      .gclk    (hd_ram_clock[buffer])
    );
  end

  stc_sram_1p128x64 u_hd_ram_0 (
    .clk          (hd_ram_clock[0]),
    .hold_n       (core_hold_n),
    .enable       (hd_ram_enable[0]),
    .write_enable (hd_ram_write_enable[0]),
    .address      (hd_ram_address_0),
    .write_data   (hd_ram_write_data),
    .read_data    (hd_ram_read_data_0)
  );

  stc_sram_1p128x64 u_hd_ram_1 (
    .clk          (hd_ram_clock[1]),
    .hold_n       (core_hold_n),
    .enable       (hd_ram_enable[1]),
    .write_enable (hd_ram_write_enable[1]),
    .address      (hd_ram_address_1),
    .write_data   (hd_ram_write_data),
    .read_data    (hd_ram_read_data_1)
  );

  // Counters
  logic        clear_error;
  logic [31:0] corrected_0;
  logic [31:0] corrected_1;
  logic [31:0] corrected_2;
  logic [31:0] corrected_3;
  logic [31:0] corrected_total;
  logic [31:0] blocks_in;
  logic [31:0] blocks_out;
  logic        frame_error_seen;

  stc_counters u_counters (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .stat_valid       (stat_valid),
    .stat_flips       (stat_flips),
    .block_received   (block_received),
    .block_sent       (block_sent),
    .frame_error      (frame_error),
    .clear_error      (clear_error),
    .corrected_0      (corrected_0),
    .corrected_1      (corrected_1),
    .corrected_2      (corrected_2),
    .corrected_3      (corrected_3),
    .corrected_total  (corrected_total),
    .blocks_in        (blocks_in),
    .blocks_out       (blocks_out),
    .frame_error_seen (frame_error_seen)
  );

  // APB block
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [1:0]  request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  stc_apb_target u_apb_target (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  stc_apb_core u_apb_core (
    .clk              (clk),
    .apb_core_rst_n   (apb_core_rst_n),
    .core_rst_n       (core_rst_n),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_error   (response_error),
    .flush_busy       (flush_busy),
    .frame_error_seen (frame_error_seen),
    .stall_in         (stall_in),
    .stall_out        (stall_out),
    .blocks_in        (blocks_in),
    .blocks_out       (blocks_out),
    .corrected_0      (corrected_0),
    .corrected_1      (corrected_1),
    .corrected_2      (corrected_2),
    .corrected_3      (corrected_3),
    .corrected_total  (corrected_total),
    .flush_request    (flush_request),
    .clear_error      (clear_error)
  );

endmodule
