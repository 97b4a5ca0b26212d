// Load bus stream from the intake
module stc_load_engine (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         buffer,

  output logic         read_enable,
  output logic         read_buffer,
  output logic [6:0]   read_address,
  input  logic [127:0] read_data_0,
  input  logic [127:0] read_data_1,
  output logic         block_release,

  output logic         load_valid,
  output logic [127:0] load_data,
  output logic         busy
);

  logic         reading;
  logic [6:0]   read_index;
  logic         fetch_valid;
  logic         fetch_last_row;
  logic         fetch_buffer;
  logic [127:0] fetch_word;
  logic [2:0]   emit_count;
  logic         gather_enable;
  logic         gather_clk;
  logic         group_enable;
  logic         group_clk;

  logic [127:0] gather [3];
  logic [127:0] group [4];
  logic [127:0] beat;

  // Step through words 2(4R+a)+h, four rows of one half at a time
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reading <= 1'b0;
      read_index <= 7'd0;
      read_buffer <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      read_index <= 7'd0;
      read_buffer <= buffer;
    end else if (reading) begin
      read_index <= read_index + 7'd1;
      if (read_index == 7'd127) begin
        reading <= 1'b0;
      end
    end
  end

  assign read_enable = reading;
  assign read_address = {read_index[6:3], read_index[1:0], read_index[2]};

  // Free the intake buffer with the last read
  assign block_release = read_enable && read_index == 7'd127;

  // Follow the read to the macro output
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fetch_valid <= 1'b0;
      fetch_last_row <= 1'b0;
    end else begin
      fetch_valid <= reading;
      fetch_last_row <= reading && read_index[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    fetch_buffer <= read_buffer;
  end

  assign fetch_word = fetch_buffer ? read_data_1 : read_data_0;

  // Shift rows 0 to 2 into the gather registers
  assign gather_enable = fetch_valid & !fetch_last_row;

  stc_clock_gate u_gather_gate (
    .clk     (clk),
    .en      (gather_enable),
    .scan_en (scan_en),
    .gclk    (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather[0] <= gather[1];
    gather[1] <= gather[2];
    gather[2] <= fetch_word;
  end

  // Move all four rows to the emit group with row 3, then shift one beat a cycle
  assign group_enable = fetch_last_row | (emit_count != 3'd0);

  stc_clock_gate u_group_gate (
    .clk     (clk),
    .en      (group_enable),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (fetch_last_row) begin
      group[0] <= gather[0];
      group[1] <= gather[1];
      group[2] <= gather[2];
      group[3] <= fetch_word;
    end else begin
      for (int a = 0; a < 4; a++) begin
        group[a] <= {32'd0, group[a][127:32]};
      end
    end
  end

  // Form tiles (R,2c) and (R,2c+1) from the low 32 bits of each row
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      beat[16*a +: 16] = group[a][15:0];
      beat[64 + 16*a +: 16] = group[a][31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      emit_count <= 3'd0;
      load_valid <= 1'b0;
    end else begin
      load_valid <= emit_count != 3'd0;
      if (fetch_last_row) begin
        emit_count <= 3'd4;
      end else if (emit_count != 3'd0) begin
        emit_count <= emit_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_count != 3'd0) begin
      load_data <= beat;
    end
  end

  assign busy = reading | fetch_valid | (emit_count != 3'd0) | load_valid;

endmodule
