// Row constants that an E4M3 block scale sets for the BF16 conversion
module age_fp8_scale (
  input  logic [7:0]  scale,
  output logic [18:0] setup
);

  logic [7:0] bias;
  logic [2:0] zero_normal;
  logic [4:0] infinite_normal;
  logic [2:0] zero_subnormal;

  // The BF16 field of a normal element is scale - 7 + e. It is zero or less
  // for e up to 7 - scale, and 255 or more from e = 262 - scale on.
  assign bias = scale - 8'd7;
  assign zero_normal = (scale < 8'd7) ? 3'(8'd7 - scale) : 3'd0;
  assign infinite_normal = (scale >= 8'd247) ? 5'(9'd262 - {1'b0, scale}) : 5'd16;

  // A subnormal's field is scale - 9 + msb for a leading one at bit msb.
  for (genvar k = 0; k < 3; k++) begin : g_subnormal
    assign zero_subnormal[k] = scale <= 8'(9 - k);
  end

  assign setup = {bias, zero_normal, infinite_normal, zero_subnormal};

endmodule
