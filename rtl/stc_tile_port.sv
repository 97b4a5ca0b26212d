// Tile port of one bank
module stc_tile_port #(
  parameter int BANK = 0
) (
  // column mode, one copy for the addresses and masks, one for the data
  input  logic         mask_mode,
  input  logic         data_mode,

  // reader
  input  logic         decode_read,
  input  logic [6:0]   read_position,
  input  logic         drain_read,
  input  logic [5:0]   drain_address,
  output logic         read_enable,
  output logic [5:0]   read_address,
  input  logic [63:0]  read_data,
  input  logic         select_odd,
  output logic [31:0]  pair_values,
  output logic [15:0]  signs,

  // writeback
  input  logic         writeback_valid,
  input  logic         writeback_enable_a,
  input  logic         writeback_enable_b,
  input  logic [6:0]   writeback_position,
  input  logic [127:0] writeback_quarter,

  // load and constant fill
  input  logic         fill_write,
  input  logic [5:0]   fill_address,
  input  logic [63:0]  fill_data,

  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [63:0]  write_data,
  output logic [63:0]  write_mask
);

  localparam logic [1:0] BANK_INDEX = 2'(BANK);

  logic [5:0]  decode_address;
  logic [15:0] row_values_a;
  logic [15:0] row_values_b;
  logic [15:0] column_values_a;
  logic [15:0] column_values_b;
  logic [1:0]  segment;
  logic [15:0] segment_a;
  logic [15:0] segment_b;
  logic [63:0] row_word;
  logic [63:0] column_word;
  logic [5:0]  writeback_address;
  logic        writeback_odd;

  // Row tiles of a pair share one address in all banks, column tiles are
  // skewed across the banks. The pair parity (position bit 2) selects the
  // rows or columns within the tile and plays no part in the address.
  function automatic logic [5:0] tile_address(input logic columns, input logic [6:0] position);
    logic [1:0] tile_row;
    tile_row = BANK_INDEX - position[4:3];
    if (columns) begin
      return {position[1:0], tile_row, position[6:5]};
    end
    return {position[6:3], position[1:0]};
  endfunction

  // read address
  assign decode_address = tile_address(mask_mode, read_position);
  assign read_enable = decode_read | drain_read;
  assign read_address = drain_read ? drain_address : decode_address;

  // read select
  assign row_values_a = select_odd ? read_data[47:32] : read_data[15:0];
  assign row_values_b = select_odd ? read_data[63:48] : read_data[31:16];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      column_values_a[4*row +: 4] = select_odd ? read_data[16*row + 8 +: 4] : read_data[16*row +: 4];
      column_values_b[4*row +: 4] = select_odd ? read_data[16*row + 12 +: 4] : read_data[16*row + 4 +: 4];
    end
  end

  assign pair_values = data_mode ? {column_values_b, column_values_a} : {row_values_b, row_values_a};

  // signs for the drain
  always_comb begin
    for (int value = 0; value < 16; value++) begin
      signs[value] = read_data[4*value + 3];
    end
  end

  // writeback word
  assign writeback_address = tile_address(mask_mode, writeback_position);
  assign writeback_odd = writeback_position[2];
  assign segment = BANK_INDEX - writeback_position[4:3];
  assign segment_a = writeback_quarter[16*segment +: 16];
  assign segment_b = writeback_quarter[64 + 16*segment +: 16];
  assign row_word = {segment_b, segment_a, segment_b, segment_a};

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      column_word[16*row +: 16] = {segment_b[4*row +: 4], segment_a[4*row +: 4], segment_b[4*row +: 4], segment_a[4*row +: 4]};
    end
  end

  // Build each value position's mask from the enable of the codeword that
  // owns it. Every position has its own driver, which the ECO relies on.
  for (genvar row = 0; row < 4; row++) begin : g_mask_row
    for (genvar column = 0; column < 4; column++) begin : g_mask_column
      localparam logic ROW_PAIR = 1'(row / 2);
      localparam logic ROW_ODD = 1'(row % 2);
      localparam logic COLUMN_PAIR = 1'(column / 2);
      localparam logic COLUMN_ODD = 1'(column % 2);

      logic row_owner;
      logic column_owner;
      logic position_write;

      assign row_owner = (writeback_odd == ROW_PAIR) & (ROW_ODD ? writeback_enable_b : writeback_enable_a);
      assign column_owner = (writeback_odd == COLUMN_PAIR) & (COLUMN_ODD ? writeback_enable_b : writeback_enable_a);
      assign position_write = fill_write | (writeback_valid & (mask_mode ? column_owner : row_owner));
      assign write_mask[16*row + 4*column +: 4] = {4{position_write}};
    end
  end

  // write port
  assign write_enable = fill_write | (writeback_valid & (writeback_enable_a | writeback_enable_b));
  assign write_address = fill_write ? fill_address : writeback_address;
  assign write_data = fill_write ? fill_data : (data_mode ? column_word : row_word);

endmodule
