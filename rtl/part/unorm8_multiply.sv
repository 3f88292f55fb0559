// UNORM8 product a * b / 255, rounded to nearest, as a high byte and a rounding increment.
module unorm8_multiply (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] high,              // the product is high + round_up, at most 255
  output logic       round_up
);

  logic [15:0] biased;

  assign biased = 16'(a * b) + 16'd128;

  // (t + (t >> 8)) >> 8 is the high byte of t plus the carry out of its low
  // byte added to its high byte. The increment is left to the next stage,
  // where it costs less time than here behind the multiplier.
  assign high = biased[15:8];
  assign round_up = (9'(biased[7:0]) + 9'(biased[15:8])) > 9'd255;

endmodule
