// APB target, pclk side
module stc_apb_target (
  input  logic        pclk,
  input  logic        apb_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [1:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic acknowledge_synced;
  logic pending;
  logic ready;
  logic start;

  stc_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // Launch a request at the first cycle of the access phase
  assign start = apb_psel && apb_penable && !pending && !ready;

  always_ff @(posedge pclk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr[11:2];
      request_data <= apb_pwdata[1:0];
    end
  end

  // Complete when the acknowledge toggle matches the request toggle
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
      ready <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      ready <= 1'b0;
      if (start) begin
        request <= !request;
        pending <= 1'b1;
      end else if (pending && acknowledge_synced == request) begin
        pending <= 1'b0;
        ready <= 1'b1;
        apb_prdata <= response_data;
        apb_pslverr <= response_error;
      end
    end
  end

  // Gate the port with the reset level
  assign apb_pready = ready & apb_rst_n;

endmodule
