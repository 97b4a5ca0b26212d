// Channel value intake
module stc_llr_intake (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic [127:0] llr_data,
  input  logic         llr_last,

  input  logic         flush_request,
  input  logic         flush_busy,

  input  logic         block_take,
  output logic         head_buffer,
  output logic         block_ready,
  output logic         block_open,
  input  logic         block_release,
  input  logic         release_buffer,

  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [6:0]   read_address,

  output logic [1:0]   ram_enable,
  output logic [1:0]   ram_write_enable,
  output logic [6:0]   ram_address_0,
  output logic [6:0]   ram_address_1,
  output logic [127:0] ram_write_data,

  output logic         block_received,
  output logic         frame_error
);

  logic         ready;
  logic         take;
  logic [6:0]   take_count;
  logic         take_final;
  logic [6:0]   take_count_next;
  logic         write_buffer;
  logic         write_buffer_next;
  logic         hold_next;
  logic [1:0]   full;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [6:0]   beat_index;
  logic         beat_buffer;
  logic         beat_final;

  // Gate the port with the reset level
  assign llr_ready = ready & core_rst_n;
  assign take = llr_valid & llr_ready;

  // Count beats and pick the next buffer
  assign take_final = take_count == 7'd127;
  assign take_count_next = take ? take_count + 7'd1 : take_count;
  assign write_buffer_next = write_buffer ^ (take & take_final);

  // Accept the rest of an open block, and a new block only into a free buffer outside a flush
  assign hold_next = flush_busy | flush_request;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      take_count <= 7'd0;
      write_buffer <= 1'b0;
    end else begin
      take_count <= take_count_next;
      write_buffer <= write_buffer_next;
      if (take_count_next != 7'd0) begin
        ready <= 1'b1;
      end else begin
        ready <= !full[write_buffer_next] && !hold_next;
      end
    end
  end

  // Register the beat
  always_ff @(posedge clk) begin
    beat_data <= llr_data;
    beat_index <= take_count;
    beat_buffer <= write_buffer;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      beat_final <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      beat_valid <= take;
      beat_final <= take & take_final;
      frame_error <= take & (llr_last != take_final);
    end
  end

  assign block_received = beat_final;

  // Track complete blocks per buffer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      full <= 2'b00;
      head_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (beat_final && beat_buffer == 1'(b)) begin
          full[b] <= 1'b1;
        end else if (block_release && release_buffer == 1'(b)) begin
          full[b] <= 1'b0;
        end
      end
      if (block_take) begin
        head_buffer <= !head_buffer;
      end
    end
  end

  // Report the head block, and a block that is still arriving
  assign block_ready = full[head_buffer];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      block_open <= 1'b0;
    end else begin
      block_open <= take_count_next != 7'd0 || take;
    end
  end

  // Drive the macros, reads from the load engine and writes from the beat register
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_enable[b] = (beat_valid && beat_buffer == 1'(b)) || (read_enable && read_buffer == 1'(b));
      ram_write_enable[b] = beat_valid && beat_buffer == 1'(b);
    end
  end

  assign ram_address_0 = (read_enable && !read_buffer) ? read_address : beat_index;
  assign ram_address_1 = (read_enable && read_buffer) ? read_address : beat_index;
  assign ram_write_data = beat_data;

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

  // Check that a buffer is never read and written at once
  always_ff @(posedge clk) begin
    if (checks_armed && core_rst_n && beat_valid && read_enable) begin
      buffer_conflict: assert (beat_buffer != read_buffer)
        else $error("intake buffer %0d is read and written in one cycle", read_buffer);
    end
  end

endmodule
