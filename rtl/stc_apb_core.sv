// APB registers, clk side
module stc_apb_core
  import stc_pkg::*;
(
  input  logic        clk,
  input  logic        apb_core_rst_n,
  input  logic        core_rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [1:0]  request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  input  logic        flush_busy,
  input  logic        frame_error_seen,
  input  logic        stall_in,
  input  logic        stall_out,
  input  logic [31:0] blocks_in,
  input  logic [31:0] blocks_out,
  input  logic [31:0] corrected_0,
  input  logic [31:0] corrected_1,
  input  logic [31:0] corrected_2,
  input  logic [31:0] corrected_3,
  input  logic [31:0] corrected_total,

  output logic        flush_request,
  output logic        clear_error
);

  localparam logic [31:0] ID_VALUE = 32'h5354_4331;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(PHASE_CYCLES / 4), 3'd0, 5'(LIST_SIZE)};

  // Word addresses
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CONFIG     = 10'h001;
  localparam logic [9:0] ADDR_CONTROL    = 10'h002;
  localparam logic [9:0] ADDR_STATUS     = 10'h003;
  localparam logic [9:0] ADDR_BLOCKS_IN  = 10'h004;
  localparam logic [9:0] ADDR_BLOCKS_OUT = 10'h005;
  localparam logic [9:0] ADDR_CORR_P0    = 10'h008;
  localparam logic [9:0] ADDR_CORR_P1    = 10'h009;
  localparam logic [9:0] ADDR_CORR_P2    = 10'h00A;
  localparam logic [9:0] ADDR_CORR_P3    = 10'h00B;
  localparam logic [9:0] ADDR_CORR_TOTAL = 10'h00C;

  logic        request_synced;
  logic        request_seen;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [1:0]  access_data;
  logic [31:0] read_value;
  logic        read_error;

  stc_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Take a new request into clk registers, its fields are stable while it is pending
  always_ff @(posedge clk) begin
    if (!apb_core_rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      request_seen <= request_synced;
      access_valid <= request_synced != request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (request_synced != request_seen) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // Select the register, which is the snapshot of the counters
  always_comb begin
    read_error = 1'b0;
    case (access_address)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONFIG:     read_value = CONFIG_VALUE;
      ADDR_CONTROL:    read_value = 32'd0;
      ADDR_STATUS:     read_value = {28'd0, stall_out, stall_in, frame_error_seen, flush_busy};
      ADDR_BLOCKS_IN:  read_value = blocks_in;
      ADDR_BLOCKS_OUT: read_value = blocks_out;
      ADDR_CORR_P0:    read_value = corrected_0;
      ADDR_CORR_P1:    read_value = corrected_1;
      ADDR_CORR_P2:    read_value = corrected_2;
      ADDR_CORR_P3:    read_value = corrected_3;
      ADDR_CORR_TOTAL: read_value = corrected_total;
      default: begin
        read_value = 32'd0;
        read_error = 1'b1;
      end
    endcase
  end

  // Answer, and refuse every access while the core is in reset
  always_ff @(posedge clk) begin
    if (!apb_core_rst_n) begin
      acknowledge <= 1'b0;
      flush_request <= 1'b0;
      clear_error <= 1'b0;
    end else begin
      flush_request <= 1'b0;
      clear_error <= 1'b0;
      if (access_valid) begin
        acknowledge <= !acknowledge;
        if (core_rst_n && access_write) begin
          flush_request <= access_address == ADDR_CONTROL && access_data[0];
          clear_error <= access_address == ADDR_CONTROL && access_data[1];
        end
      end
    end
  end

  // Change the response only with the acknowledge toggle. The pclk side
  // takes it two pclk edges after the toggle, whatever the reset on clk
  // has done since, so presetn leaves it alone.
  always_ff @(posedge clk) begin
    if (apb_core_rst_n && access_valid) begin
      if (!core_rst_n) begin
        response_data <= 32'd0;
        response_error <= 1'b1;
      end else if (access_write) begin
        response_data <= 32'd0;
        response_error <= access_address != ADDR_CONTROL;
      end else begin
        response_data <= read_value;
        response_error <= read_error;
      end
    end
  end

endmodule
