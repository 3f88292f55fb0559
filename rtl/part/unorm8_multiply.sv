// UNORM8 product a * b / 255, rounded to nearest.
module unorm8_multiply (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  logic [15:0] biased;
  logic        carry;

  assign biased = 16'(a * b) + 16'd128;

  // (t + (t >> 8)) >> 8 is the high byte of t plus the carry out of its
  // low byte added to its high byte, which avoids a 16-bit adder.
  assign carry = (9'(biased[7:0]) + 9'(biased[15:8])) > 9'd255;
  assign product = biased[15:8] + {7'd0, carry};

endmodule
