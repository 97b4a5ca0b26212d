// Load and drain of a slot
module stc_load_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // load command from the sequencer
  input  logic             command_start,
  input  logic             command_bus_load,
  input  logic             command_here,
  input  logic             command_slot_b,
  input  logic [1:0]       command_mode,
  input  logic             command_drain,
  input  logic             phase_running,
  input  logic [7:0]       phase_count,

  // load bus
  input  logic             load_valid,
  input  logic [127:0]     load_data,

  // drain bus
  output logic             drain_valid,
  output logic [63:0]      drain_data,

  // banks
  input  logic [3:0][15:0] signs_a,
  input  logic [3:0][15:0] signs_b,
  output logic             drain_read_a,
  output logic             drain_read_b,
  output logic [5:0]       drain_address,
  output logic [3:0]       fill_write_a,
  output logic [3:0]       fill_write_b,
  output logic [5:0]       fill_address,
  output logic [3:0][63:0] fill_data
);

  import stc_pkg::*;

  localparam int BLOCK_WORDS = 64;
  localparam int LOAD_BEATS = 128;
  localparam logic [63:0] CONSTANT_TILE = {16{4'b0111}};

  logic             slot_b;
  logic             drain_enabled;
  logic             constant_enabled;
  logic             bus_enabled;
  logic             bus_load;
  logic [7:0]       bus_beats;
  logic             drain_read;
  logic             drain_stage;
  logic [1:0]       drain_rotation;
  logic [3:0][15:0] drain_signs;
  logic [63:0]      drain_word;
  logic             constant_write;
  logic [5:0]       constant_address;
  logic             load_valid_1;
  logic             load_valid_2;
  logic             load_valid_3;
  logic [127:0]     load_data_1;
  logic [127:0]     load_data_2;
  logic [127:0]     load_data_3;
  logic [6:0]       load_beat_3;
  logic [1:0]       low_bank;
  logic [1:0]       high_bank;
  logic [3:0]       fill_write;
  logic [6:0]       drained_words;
  logic             load_enable_1;
  logic             load_enable_2;
  logic             load_enable_3;
  logic             load_clock_1;
  logic             load_clock_2;
  logic             load_clock_3;

  // Take over the load command at the phase start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_enabled <= 1'b0;
      constant_enabled <= 1'b0;
      bus_enabled <= 1'b0;
      bus_load <= 1'b0;
    end else if (command_start) begin
      drain_enabled <= command_here & command_drain;
      constant_enabled <= command_here & (command_mode == LOAD_CONST);
      bus_enabled <= command_here & (command_mode == LOAD_BUS);
      bus_load <= command_bus_load;
    end
  end

  always_ff @(posedge clk) begin
    if (command_start) begin
      slot_b <= command_slot_b;
    end
  end

  // Read the drain words in the first cycles of the phase
  assign drain_read = drain_enabled & phase_running & (phase_count < 8'(BLOCK_WORDS));
  assign drain_read_a = drain_read & ~slot_b;
  assign drain_read_b = drain_read & slot_b;
  assign drain_address = phase_count[5:0];

  always_ff @(posedge clk) begin
    drain_rotation <= phase_count[3:2];
  end

  // Rotate the four tiles of a drain beat into column order
  assign drain_signs = slot_b ? signs_b : signs_a;

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      drain_word[16*tile +: 16] = drain_signs[2'(tile + drain_rotation)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_stage <= 1'b0;
      drain_valid <= 1'b0;
      drain_data <= '0;
    end else begin
      drain_stage <= drain_read;
      drain_valid <= drain_stage;
      drain_data <= drain_stage ? drain_word : '0;
    end
  end

  // Fill B(0) one word behind the drain
  assign constant_write = constant_enabled & phase_running & (phase_count >= 8'd1) & (phase_count <= 8'(BLOCK_WORDS));
  assign constant_address = 6'(phase_count - 8'd1);

  // Delay the load beats by three registers, so that a beat that arrives
  // with the start pulse is still written after the drain has read its word.
  // The gates are open during reset like every other gate of the domain.
  assign load_enable_1 = load_valid | ~rst_n;
  assign load_enable_2 = load_valid_1 | ~rst_n;
  assign load_enable_3 = (load_valid_2 & bus_enabled) | ~rst_n;

  stc_clock_gate u_load_gate_1 (
    .clk    (clk),
    .en     (load_enable_1),
    .scan_en(scan_en),
    .gclk   (load_clock_1)
  );

  stc_clock_gate u_load_gate_2 (
    .clk    (clk),
    .en     (load_enable_2),
    .scan_en(scan_en),
    .gclk   (load_clock_2)
  );

  stc_clock_gate u_load_gate_3 (
    .clk    (clk),
    .en     (load_enable_3),
    .scan_en(scan_en),
    .gclk   (load_clock_3)
  );

  always_ff @(posedge load_clock_1) begin
    load_data_1 <= load_data;
  end

  always_ff @(posedge load_clock_2) begin
    load_data_2 <= load_data_1;
  end

  always_ff @(posedge load_clock_3) begin
    load_data_3 <= load_data_2;
    load_beat_3 <= bus_beats[6:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_1 <= 1'b0;
      load_valid_2 <= 1'b0;
      load_valid_3 <= 1'b0;
    end else begin
      load_valid_1 <= load_valid;
      load_valid_2 <= load_valid_1;
      load_valid_3 <= load_valid_2 & bus_enabled;
    end
  end

  // Count the beats of every bus load, not only those for this partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_beats <= '0;
    end else if (command_start) begin
      bus_beats <= '0;
    end else if (load_valid_2) begin
      bus_beats <= bus_beats + 8'd1;
    end
  end

  // Route the two tiles of a beat to their banks
  assign low_bank = load_beat_3[4:3] + {load_beat_3[0], 1'b0};
  assign high_bank = low_bank + 2'd1;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      fill_write[bank] = constant_write | (load_valid_3 & (2'(bank) == low_bank || 2'(bank) == high_bank));
      if (constant_write) begin
        fill_data[bank] = CONSTANT_TILE;
      end else if (2'(bank) == low_bank) begin
        fill_data[bank] = load_data_3[63:0];
      end else begin
        fill_data[bank] = load_data_3[127:64];
      end
    end
  end

  assign fill_address = constant_write ? constant_address : {load_beat_3[6:3], load_beat_3[2:1]};
  assign fill_write_a = slot_b ? 4'd0 : fill_write;
  assign fill_write_b = slot_b ? fill_write : 4'd0;

  // Check the load bus and the order of drain and load
  assign drained_words = phase_count < 8'(BLOCK_WORDS) ? phase_count[6:0] : 7'(BLOCK_WORDS);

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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      if (load_valid_2) begin
        assert (bus_load && bus_beats < 8'(LOAD_BEATS))
          else $error("%m: load beat %0d arrived while no slot is being loaded", bus_beats);
      end
      if (drain_enabled && (|fill_write)) begin
        assert (7'(fill_address) < drained_words)
          else $error("%m: load write of word %0d overtakes the drain", fill_address);
      end
      if (command_start) begin
        assert (!load_valid_2 && !(bus_load && bus_beats < 8'(LOAD_BEATS)))
          else $error("%m: phase started before the load of the previous phase ended (%0d beats)", bus_beats);
      end
    end
  end

endmodule
