// Eight bitmap bits and the packed values of one sparse row to BF16
module age_sparse_expand (
  input  logic [7:0]   present,
  input  logic [20:0]  ranks,
  input  logic [127:0] packed_values,
  output logic [127:0] values
);

  // Element 0 always takes the first value, element i the value at rank i.
  assign values[15:0] = present[0] ? packed_values[15:0] : 16'h0000;

  for (genvar i = 1; i < 8; i++) begin : g_element
    assign values[16*i +: 16] = present[i] ? packed_values[{ranks[3*(i-1) +: 3], 4'b0000} +: 16] : 16'h0000;
  end

endmodule
