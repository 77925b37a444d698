// One BF16 element to E4M3 with a shared scale, two stages
module age_bf16_to_fp8 (
  input  logic        clk,
  input  logic        enable,
  input  logic [15:0] value,
  input  logic [7:0]  scale,
  output logic [7:0]  code
);

  logic       sign;
  logic [7:0] exponent;
  logic [6:0] mantissa;
  logic [7:0] significand;
  logic [8:0] power;
  logic       normal;
  logic       visible;
  logic [3:0] field;
  logic [2:0] small_part [4];
  logic       small_guard [4];
  logic       small_sticky [4];
  logic [6:0] rounded_part;
  logic       guard;
  logic       sticky;

  logic       sign_q;
  logic       nan_q;
  logic [6:0] part_q;
  logic       guard_q;
  logic       sticky_q;

  logic       increment;
  logic [6:0] sum;
  logic       saturate;

  assign sign = value[15];
  assign exponent = value[14:7];
  assign mantissa = value[6:0];
  assign significand = {1'b1, mantissa};

  // Exponent over the scale
  // The scale keeps the power at or below 8 for every normal element, so the
  // E4M3 exponent field never overflows.
  assign power = {1'b0, exponent} - {1'b0, scale};
  assign normal = $signed(power) >= -9'sd6;
  assign visible = $signed(power) >= -9'sd10;
  assign field = power[3:0] + 4'd7;

  // Subnormal results for powers -10 to -7, ready before the power is known
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [10:0] aligned;
      aligned = {3'b000, significand} << t;
      small_part[t] = aligned[10:8];
      small_guard[t] = aligned[7];
      small_sticky[t] = |aligned[6:0];
    end
  end

  always_comb begin
    logic [1:0] shift;
    shift = power[1:0] + 2'd2;
    if (exponent == 8'd0 || !visible) begin
      rounded_part = 7'd0;
      guard = 1'b0;
      sticky = 1'b0;
    end else if (normal) begin
      rounded_part = {field, mantissa[6:4]};
      guard = mantissa[3];
      sticky = |mantissa[2:0];
    end else begin
      rounded_part = {4'd0, small_part[shift]};
      guard = small_guard[shift];
      sticky = small_sticky[shift];
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      sign_q <= sign;
      nan_q <= exponent == 8'hFF;
      part_q <= rounded_part;
      guard_q <= guard;
      sticky_q <= sticky;
    end
  end

  // Round to nearest even and clip at 448
  assign increment = guard_q & (sticky_q | part_q[0]);
  assign sum = part_q + {6'd0, increment};
  assign saturate = &part_q[6:1] & (part_q[0] | increment);

  always_comb begin
    if (nan_q)
      code = {sign_q, 7'h7F};
    else if (saturate)
      code = {sign_q, 7'h7E};
    else
      code = {sign_q, sum};
  end

endmodule
