// Conversion of one FP16 color channel to UNORM8 with clamping and round half up.
module fp16_to_unorm8 (
  input  logic [15:0] half,
  output logic [7:0]  unorm
);

  logic        sign;
  logic [4:0]  exponent;
  logic [9:0]  mantissa;
  logic [10:0] significand;
  logic [4:0]  shift;
  logic [19:0] half_unit;           // one half of the result's LSB, before the shift
  logic [19:0] scaled;              // significand * 255 + half_unit
  logic [7:0]  rounded;

  assign sign = half[15];
  assign exponent = half[14:10];
  assign mantissa = half[9:0];
  assign significand = {1'b1, mantissa};

  // SCALE AND ROUND
  // A value in [0, 1) is significand * 2^(exponent - 25), so the result is
  // (significand * 255 + 2^(24 - exponent)) >> (25 - exponent). The half unit
  // is added before the shift, which keeps an incrementer off the end of the path.
  assign shift = 5'd25 - exponent;
  assign half_unit = 20'd1 << (shift - 5'd1);
  assign scaled = {1'b0, significand, 8'd0} - {9'd0, significand} + half_unit;

  // ALIGN
  // Below exponent 6 the result rounds to 0, and subnormals always do.
  always_comb begin
    rounded = '0;
    if (exponent >= 5'd6 && exponent <= 5'd14) begin
      rounded = 8'(scaled >> shift);
    end
  end

  // CLAMP
  always_comb begin
    if (sign) begin
      unorm = 8'd0;
    end else if (exponent == 5'd31) begin
      unorm = (mantissa == 10'd0) ? 8'd255 : 8'd0;
    end else if (exponent >= 5'd15) begin
      unorm = 8'd255;
    end else begin
      unorm = rounded;
    end
  end

endmodule
