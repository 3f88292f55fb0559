// Conversion of one FP16 color channel to UNORM8 with clamping and round half up.
module fp16_to_unorm8 (
  input  logic [15:0] half,
  output logic [7:0]  unorm
);

  logic        sign;
  logic [4:0]  exponent;
  logic [9:0]  mantissa;
  logic [10:0] significand;
  logic [18:0] scaled;              // significand * 255
  logic [8:0]  halves;              // result in units of half an LSB
  logic [7:0]  rounded;

  assign sign = half[15];
  assign exponent = half[14:10];
  assign mantissa = half[9:0];
  assign significand = {1'b1, mantissa};

  // SCALE BY 255
  assign scaled = {significand, 8'd0} - {8'd0, significand};

  // ALIGN
  // A value in [0, 1) is significand * 2^(exponent - 25). Below exponent 6
  // the result rounds to 0, and subnormals always do.
  always_comb begin
    halves = '0;
    if (exponent >= 5'd6 && exponent <= 5'd14) begin
      halves = 9'(scaled >> (5'd24 - exponent));
    end
  end

  // ROUND HALF UP
  assign rounded = 8'((10'(halves) + 10'd1) >> 1);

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
