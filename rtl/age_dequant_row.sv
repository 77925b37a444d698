// Eight E4M3 elements of one row to BF16 with the row constants of the scale
module age_dequant_row (
  input  logic [63:0]  elements,
  input  logic [18:0]  setup,
  output logic [127:0] values
);

  for (genvar i = 0; i < 8; i++) begin : g_element
    age_fp8_to_bf16 u_element (
      .element(elements[8*i +: 8]),
      .setup  (setup),
      .value  (values[16*i +: 16])
    );
  end

endmodule
