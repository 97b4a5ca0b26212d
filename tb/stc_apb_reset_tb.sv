// APB reset sweep bench
module stc_apb_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ADDR_ID    = 12'h000;
  localparam logic [31:0] ID_VALUE   = 32'h5354_4331;
  localparam logic [31:0] WRITE_DATA = 32'hFFFF_FFFF;

  // Timing
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real DRIVE_NS       = 2.5;
  localparam int  WAIT_STATES    = 4;
  localparam int  PRESETN_CYCLES = 4;
  localparam int  SETTLE_CYCLES  = 4;
  localparam real WATCHDOG_US    = 400.0;

  // Offsets of the presetn fall from edge R, the first edge of the access
  // phase. They sit 125 ps off the 250 ps grid so that no fall meets a pclk
  // edge, where either synchronizer outcome would be legal.
  localparam int FALL_FIRST_PS = -19875;
  localparam int FALL_LAST_PS  = 44875;
  localparam int FALL_STEP_PS  = 250;

  // A fall from here on comes after the acknowledge has crossed, so the
  // access must complete
  localparam int ACKNOWLEDGED_PS = 20500;

  real clk_period_ns = 0.8889;

  // Ports
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b0;
  logic         llr_valid   = 1'b0;
  logic         llr_ready;
  logic [127:0] llr_data    = '0;
  logic         llr_last    = 1'b0;
  logic         hd_valid;
  logic         hd_ready    = 1'b1;
  logic [63:0]  hd_data;
  logic         hd_last;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic [8:0]   scan_in     = '0;
  logic [8:0]   scan_out;

  stc_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .llr_last    (llr_last),
    .hd_valid    (hd_valid),
    .hd_ready    (hd_ready),
    .hd_data     (hd_data),
    .hd_last     (hd_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Reporting

  int failures = 0;

  task automatic fail(input string message);
    failures = failures + 1;
    $display("BENCH FAIL %s (%0.3f ns)", message, $realtime);
  endtask

  task automatic note(input string message);
    $display("[%9.3f us] %s", $realtime / 1000.0, message);
  endtask

  function automatic string kind_name(input logic write);
    return write ? "write to ID" : "read of ID";
  endfunction

  function automatic string offset_name(input int offset_ps);
    return offset_ps < 0 ? $sformatf("R-%0d ps", -offset_ps) : $sformatf("R+%0d ps", offset_ps);
  endfunction

  // Clocks

  initial begin : core_clock
    real high_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ns = real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin : apb_clock
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin : watchdog
    #(WATCHDOG_US * 1000.0);
    $display("BENCH FAIL watchdog: no verdict after %0.0f us", WATCHDOG_US);
    $fatal(1, "watchdog expired");
  end

  // Bus master

  // The master's own reset passes two synchronizer stages, so it still
  // samples apb_pready at the second pclk edge after presetn falls and
  // abandons the access only after that edge.
  logic [1:0] master_reset_sync = 2'b00;

  always @(posedge pclk)
    master_reset_sync <= {master_reset_sync[0], presetn};

  wire master_in_reset = !master_reset_sync[1];

  // Run one access from its setup phase, starting at a rising pclk edge.
  // apb_pready, apb_prdata and apb_pslverr are taken at the edge itself,
  // before the slice's registers update there.
  task automatic apb_access(input logic write, output logic done, output logic [31:0] read_data,
                            output logic error, output int waits);
    done      = 1'b0;
    read_data = 'x;
    error     = 1'bx;
    waits     = 0;

    // Drive the setup phase
    #(DRIVE_NS);
    if (master_in_reset)
      fail($sformatf("%s started while the bus master is in reset", kind_name(write)));
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = ADDR_ID;
    apb_pwdata  = WRITE_DATA;

    // Enter the access phase
    @(posedge pclk);
    #(DRIVE_NS);
    if (!master_in_reset) begin
      apb_penable = 1'b1;

      // Hold until completion or the master's reset
      forever begin
        @(posedge pclk);
        if (apb_pready) begin
          done      = 1'b1;
          read_data = apb_prdata;
          error     = apb_pslverr;
          #(DRIVE_NS);
          break;
        end
        #(DRIVE_NS);
        if (master_in_reset)
          break;
        waits = waits + 1;
      end
    end

    // Return to idle
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // APB reset pulse

  // Run the pulse in a process of its own, beside the access, because a
  // fork inside a task fails to compile once coverage splits the
  // generated functions.
  real  fall_after_ns = 0.0;
  bit   fall_busy     = 1'b0;
  event fall_start;

  initial begin : reset_pulse
    forever begin
      @(fall_start);
      #(fall_after_ns);
      presetn = 1'b0;
      #(real'(PRESETN_CYCLES) * PCLK_PERIOD_NS);
      presetn = 1'b1;
      fall_busy = 1'b0;
    end
  end

  // Trials

  typedef struct {
    int trials;
    int completed;
    int abandoned;
    int failed;
    int first_completed_ps;
    int last_abandoned_ps;
  } tally_t;

  // Run one access with presetn falling fall_ps after edge R, or with no
  // fall, and check its ending against the access table
  task automatic trial(input logic write, input bit with_fall, input int fall_ps, inout tally_t tally);
    logic        done;
    logic [31:0] read_data;
    logic        error;
    int          waits;
    logic [31:0] expected_data;
    logic        expected_error;
    string       label;
    int          failures_before;

    failures_before = failures;
    expected_data   = write ? 32'h0 : ID_VALUE;
    expected_error  = write;
    label = with_fall ? $sformatf("%s with presetn falling at %s", kind_name(write), offset_name(fall_ps))
                      : $sformatf("%s without presetn", kind_name(write));

    // Start at edge R - 20 ns and drop presetn against it
    @(posedge pclk);
    if (with_fall) begin
      fall_after_ns = 20.0 + real'(fall_ps) / 1000.0;
      fall_busy = 1'b1;
      -> fall_start;
    end
    apb_access(write, done, read_data, error, waits);
    wait (!fall_busy);

    // Check the ending
    tally.trials = tally.trials + 1;
    if (done) begin
      tally.completed = tally.completed + 1;
      if (with_fall && fall_ps < tally.first_completed_ps)
        tally.first_completed_ps = fall_ps;
      if (read_data !== expected_data || error !== expected_error)
        fail($sformatf("%s: completed with prdata 0x%08h pslverr %b, expected prdata 0x%08h pslverr %b", label,
                       read_data, error, expected_data, expected_error));
      if (waits < WAIT_STATES || (!with_fall && waits != WAIT_STATES))
        fail($sformatf("%s: completed after %0d wait states, expected %0d", label, waits, WAIT_STATES));
    end else begin
      tally.abandoned = tally.abandoned + 1;
      if (with_fall && fall_ps > tally.last_abandoned_ps)
        tally.last_abandoned_ps = fall_ps;
      if (!with_fall)
        fail($sformatf("%s: abandoned after %0d wait states", label, waits));
      else if (fall_ps >= ACKNOWLEDGED_PS)
        fail($sformatf("%s: abandoned after %0d wait states although the acknowledge had crossed", label,
                       waits));
    end
    if (failures != failures_before)
      tally.failed = tally.failed + 1;

    // Let both sides leave reset
    repeat (SETTLE_CYCLES) @(posedge pclk);
  endtask

  // Sweep the presetn fall across one kind of access
  task automatic sweep(input logic write);
    tally_t reference;
    tally_t tally;

    reference = '{0, 0, 0, 0, 0, 0};
    tally     = '{0, 0, 0, 0, FALL_LAST_PS + 1, FALL_FIRST_PS - 1};

    // Check the reference access
    trial(write, 1'b0, 0, reference);
    note($sformatf("%s without presetn: %s", kind_name(write), reference.failed == 0 ? "correct" : "WRONG"));

    // Sweep the fall
    note($sformatf("%s: presetn falls from %s to %s in steps of %0d ps", kind_name(write),
                   offset_name(FALL_FIRST_PS), offset_name(FALL_LAST_PS), FALL_STEP_PS));
    for (int fall_ps = FALL_FIRST_PS; fall_ps <= FALL_LAST_PS; fall_ps += FALL_STEP_PS)
      trial(write, 1'b1, fall_ps, tally);

    // Report the kind
    note($sformatf("%s: %0d trials, %0d completed, %0d abandoned, %0d failed", kind_name(write), tally.trials,
                   tally.completed, tally.abandoned, tally.failed));
    note($sformatf("%s: abandoned up to %s, completed from %s", kind_name(write),
                   offset_name(tally.last_abandoned_ps), offset_name(tally.first_completed_ps)));
    if (tally.completed == 0)
      fail($sformatf("%s: no access completed in the sweep", kind_name(write)));
    if (tally.abandoned == 0)
      fail($sformatf("%s: no access was abandoned in the sweep", kind_name(write)));
  endtask

  // Main

  initial begin : main
    tally_t final_read;

    // Hold both resets past their minimum lengths
    #(100.3);
    rst_n = 1'b1;
    #(2.2);
    presetn = 1'b1;
    note($sformatf("clk %0.4f ns, pclk %0.1f ns, both resets released", clk_period_ns, PCLK_PERIOD_NS));
    repeat (SETTLE_CYCLES) @(posedge pclk);

    // Sweep both kinds
    sweep(1'b0);
    sweep(1'b1);

    // Check that ID survived the writes
    final_read = '{0, 0, 0, 0, 0, 0};
    trial(1'b0, 1'b0, 0, final_read);
    note($sformatf("read of ID after the sweeps: %s", final_read.failed == 0 ? "correct" : "WRONG"));

    // Report the verdict
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
