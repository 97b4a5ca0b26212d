// Component decoder code tables
package stc_dec_pkg;

  // Return the number of least reliable positions of a list size
  function automatic int log2(int value);
    int bits = 0;
    while ((1 << (bits + 1)) <= value)
      bits++;
    return bits;
  endfunction

  // Return the parity-check column of a codeword position
  function automatic logic [6:0] column(int position);
    int count;
    if (position == 127)
      return 7'd0;
    if (position >= 120)
      return 7'(1 << (position - 120));
    count = 0;
    for (int value = 3; value < 128; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (count == position)
          return 7'(value);
        count++;
      end
    end
    return 7'd0;
  endfunction

  // Return the position that a syndrome points at, 127 for syndrome 0
  function automatic logic [6:0] position(int syndrome);
    int msb;
    if (syndrome == 0)
      return 7'd127;
    msb = 0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (syndrome[bit_index])
        msb = bit_index;
    end
    if ((syndrome & (syndrome - 1)) == 0)
      return 7'(120 + msb);
    return 7'(syndrome - 2 - msb);
  endfunction

  typedef logic [127:0][6:0] table_t;

  // Return the column of every position
  function automatic table_t column_table();
    table_t entries;
    for (int i = 0; i < 128; i++)
      entries[i] = column(i);
    return entries;
  endfunction

  // Return the position of every syndrome
  function automatic table_t position_table();
    table_t entries;
    for (int i = 0; i < 128; i++)
      entries[i] = position(i);
    return entries;
  endfunction

endpackage
