// One E4M3 element to BF16 with the row constants of its block scale
module age_fp8_to_bf16 (
  input  logic [7:0]  element,
  input  logic [18:0] setup,
  output logic [15:0] value
);

  logic              sign;
  logic [3:0]        exponent;
  logic [2:0]        mantissa;
  logic [7:0]        bias;
  logic [2:0]        zero_normal;
  logic [4:0]        infinite_normal;
  logic [2:0]        zero_subnormal;
  logic              is_nan;
  logic              is_zero;
  logic              is_subnormal;
  logic [1:0]        leading;
  logic signed [4:0] shift;
  logic [6:0]        subnormal_fraction;
  logic [6:0]        fraction;
  logic [7:0]        field;
  logic              underflow;
  logic              overflow;

  assign sign = element[7];
  assign exponent = element[6:3];
  assign mantissa = element[2:0];
  assign {bias, zero_normal, infinite_normal, zero_subnormal} = setup;
  assign is_nan = exponent == 4'd15 && mantissa == 3'd7;
  assign is_zero = exponent == 4'd0 && mantissa == 3'd0;
  assign is_subnormal = exponent == 4'd0 && mantissa != 3'd0;

  // Exponent field
  // A subnormal m * 2^-9 is renormalized on its leading one, so its field
  // lies one to three below that of exponent 1.
  always_comb begin
    if (mantissa[2]) begin
      leading = 2'd2;
      subnormal_fraction = {mantissa[1:0], 5'b00000};
    end else if (mantissa[1]) begin
      leading = 2'd1;
      subnormal_fraction = {mantissa[0], 6'b000000};
    end else begin
      leading = 2'd0;
      subnormal_fraction = 7'b0000000;
    end
  end

  assign fraction = is_subnormal ? subnormal_fraction : {mantissa, 4'b0000};
  assign shift = is_subnormal ? $signed({3'b000, leading}) - 5'sd2 : $signed({1'b0, exponent});
  assign field = bias + {{3{shift[4]}}, shift};

  // Range checks against the row constants
  assign underflow = is_subnormal ? zero_subnormal[leading] : exponent <= {1'b0, zero_normal};
  assign overflow = !is_subnormal && {1'b0, exponent} >= infinite_normal;

  always_comb begin
    if (is_nan) begin
      value = {sign, 15'h7FC0};
    end else if (is_zero || underflow) begin
      value = {sign, 15'h0000};
    end else if (overflow) begin
      value = {sign, 8'hFF, 7'b0000000};
    end else begin
      value = {sign, field, fraction};
    end
  end

endmodule
