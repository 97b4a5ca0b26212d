// Drain collection and hard decision output
module stc_drain_collector (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        reserve,
  output logic        buffer_free,

  input  logic        drain_valid,
  input  logic [63:0] drain_data,

  output logic [1:0]  ram_enable,
  output logic [1:0]  ram_write_enable,
  output logic [6:0]  ram_address_0,
  output logic [6:0]  ram_address_1,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data_0,
  input  logic [63:0] ram_read_data_1,

  output logic        hd_valid,
  input  logic        hd_ready,
  output logic [63:0] hd_data,
  output logic        hd_last,

  output logic        block_sent
);

  logic        reserve_buffer;
  logic [1:0]  reserved;
  logic [1:0]  full;

  logic [5:0]  beat_count;
  logic        row_enable;
  logic        row_clk;
  logic [3:0][63:0] collect;
  logic [3:0][63:0] queue;
  logic [3:0][63:0] collect_final;
  logic [3:0][15:0] row_slice;

  logic        writing;
  logic [1:0]  write_row;
  logic [3:0]  write_group;
  logic        write_buffer;
  logic        write_final;

  logic        send_buffer;
  logic [5:0]  send_row;
  logic        issue;
  logic [2:0]  credits_used;
  logic        read_valid;
  logic        read_buffer;
  logic [5:0]  read_row;
  logic        fetch_valid;
  logic        fetch_buffer;
  logic        fetch_last;

  logic [64:0] fetch_beat;
  logic [64:0] skid [4];
  logic [1:0]  skid_write;
  logic [1:0]  skid_read;
  logic [2:0]  skid_count;
  logic        skid_empty;
  logic        skid_push;
  logic        skid_pop;
  logic        out_valid;
  logic        out_load;
  logic        pop;

  // Reserve output buffers in drain order
  assign buffer_free = !reserved[reserve_buffer];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reserve_buffer <= 1'b0;
    end else if (reserve) begin
      reserve_buffer <= !reserve_buffer;
    end
  end

  // Count drain beats 4R+n
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_count <= 6'd0;
    end else if (drain_valid) begin
      beat_count <= beat_count + 6'd1;
    end
  end

  // Turn tile signs into row slices, column 16n+4q+b of row 4R+a from bit 16q+4a+b
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int q = 0; q < 4; q++) begin
        row_slice[a][4*q +: 4] = drain_data[16*q + 4*a +: 4];
      end
      collect_final[a] = {row_slice[a], collect[a][63:16]};
    end
  end

  // Collect four beats, then hand the four rows to the write queue
  assign row_enable = drain_valid | writing;

  stc_clock_gate u_row_gate (
    .clk     (clk),
    .en      (row_enable),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (drain_valid) begin
      for (int a = 0; a < 4; a++) begin
        collect[a] <= collect_final[a];
      end
    end
    if (drain_valid && beat_count[1:0] == 2'd3) begin
      for (int a = 0; a < 4; a++) begin
        queue[a] <= collect_final[a];
      end
    end else begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
      queue[2] <= queue[3];
    end
  end

  // Write rows 4R to 4R+3 while the next four beats arrive
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      writing <= 1'b0;
      write_row <= 2'd0;
      write_group <= 4'd0;
      write_buffer <= 1'b0;
    end else begin
      if (drain_valid && beat_count[1:0] == 2'd3) begin
        writing <= 1'b1;
        write_row <= 2'd0;
        write_group <= beat_count[5:2];
      end else if (writing) begin
        write_row <= write_row + 2'd1;
        if (write_row == 2'd3) begin
          writing <= 1'b0;
        end
      end
      if (write_final) begin
        write_buffer <= !write_buffer;
      end
    end
  end

  assign write_final = writing && write_group == 4'd15 && write_row == 2'd3;

  // Mark buffers full when row 63 is written, and free them after the last read
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reserved <= 2'b00;
      full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (reserve && reserve_buffer == 1'(b)) begin
          reserved[b] <= 1'b1;
        end else if (issue && send_row == 6'd63 && send_buffer == 1'(b)) begin
          reserved[b] <= 1'b0;
        end
        if (write_final && write_buffer == 1'(b)) begin
          full[b] <= 1'b1;
        end else if (issue && send_row == 6'd63 && send_buffer == 1'(b)) begin
          full[b] <= 1'b0;
        end
      end
    end
  end

  // Issue reads while the output register and skid entries have room, four places cover the loop
  assign issue = full[send_buffer] && credits_used != 3'd4;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      send_buffer <= 1'b0;
      send_row <= 6'd0;
      read_valid <= 1'b0;
      credits_used <= 3'd0;
    end else begin
      read_valid <= issue;
      if (issue) begin
        send_row <= send_row + 6'd1;
        if (send_row == 6'd63) begin
          send_buffer <= !send_buffer;
        end
      end
      credits_used <= credits_used + {2'd0, issue} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    read_buffer <= send_buffer;
    read_row <= send_row;
  end

  // Drive the macros, writes from the row queue and reads for the output
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_enable[b] = (writing && write_buffer == 1'(b)) || (read_valid && read_buffer == 1'(b));
      ram_write_enable[b] = writing && write_buffer == 1'(b);
    end
  end

  assign ram_address_0 = (read_valid && !read_buffer) ? {1'b0, read_row} : {1'b0, write_group, write_row};
  assign ram_address_1 = (read_valid && read_buffer) ? {1'b0, read_row} : {1'b0, write_group, write_row};
  assign ram_write_data = queue[0];

  // Catch the read data
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_buffer <= read_buffer;
    fetch_last <= read_row == 6'd63;
  end

  assign fetch_beat = {fetch_last, fetch_buffer ? ram_read_data_1 : ram_read_data_0};

  // Pass beats to the output register, and through the skid entries while it is held
  assign pop = hd_valid & hd_ready;
  assign out_load = !out_valid | pop;
  assign skid_empty = skid_count == 3'd0;
  assign skid_push = fetch_valid & !(out_load & skid_empty);
  assign skid_pop = out_load & !skid_empty;

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid[skid_write] <= fetch_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      skid_write <= 2'd0;
      skid_read <= 2'd0;
      skid_count <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write <= skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= skid_read + 2'd1;
      end
      skid_count <= skid_count + {2'd0, skid_push} - {2'd0, skid_pop};
      if (out_load) begin
        out_valid <= !skid_empty | fetch_valid;
      end
    end
  end

  // Reset the frame flag, so that it is known from the end of reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hd_last <= 1'b0;
    end else if (out_load) begin
      hd_last <= skid_empty ? fetch_beat[64] : skid[skid_read][64];
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      hd_data <= skid_empty ? fetch_beat[63:0] : skid[skid_read][63:0];
    end
  end

  // Gate the port with the reset level
  assign hd_valid = out_valid & core_rst_n;

  // Register the block count, which keeps hd_ready off the counter carry
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      block_sent <= 1'b0;
    end else begin
      block_sent <= pop & hd_last;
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

  // Check drains against reservations and unsent buffers
  always_ff @(posedge clk) begin
    if (checks_armed && core_rst_n && drain_valid) begin
      drain_unreserved: assert (reserved[write_buffer] || beat_count != 6'd0)
        else $error("drain beat without a reserved output buffer");
    end
    if (checks_armed && core_rst_n && writing) begin
      buffer_overwrite: assert (reserved[write_buffer] && !full[write_buffer])
        else $error("output buffer %0d is written before it was sent", write_buffer);
    end
  end

endmodule
