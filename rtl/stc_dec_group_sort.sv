// Least reliable entries of a group of eight
module stc_dec_group_sort #(
  parameter int P = 3
) (
  input  logic [7:0][2:0]   magnitude,
  output logic [P-1:0][2:0] sorted_magnitude,
  output logic [P-1:0][2:0] sorted_index
);

  logic [7:0][2:0] rank;

  // Rank each entry by (magnitude, index)
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rank[i] = '0;
      for (int j = 0; j < 8; j++) begin
        if (j < i)
          rank[i] = rank[i] + 3'(magnitude[j] <= magnitude[i]);
        if (j > i)
          rank[i] = rank[i] + 3'(magnitude[j] < magnitude[i]);
      end
    end
  end

  // Pick the entry of each rank
  always_comb begin
    for (int b = 0; b < P; b++) begin
      sorted_magnitude[b] = '0;
      sorted_index[b] = '0;
      for (int i = 0; i < 8; i++) begin
        if (rank[i] == 3'(b)) begin
          sorted_magnitude[b] = sorted_magnitude[b] | magnitude[i];
          sorted_index[b] = sorted_index[b] | 3'(i);
        end
      end
    end
  end

endmodule
