// Division by 255 with rounding to nearest of a biased UNORM8 product.
module unorm8_round (
  input  logic [15:0] biased,           // a * b + 128
  output logic [7:0]  product           // a * b / 255, rounded
);

  logic round_up;

  // (t + (t >> 8)) >> 8 is the high byte of t plus the carry out of its low
  // byte added to its high byte. The high byte is at most 254, so the sum fits.
  assign round_up = (9'(biased[7:0]) + 9'(biased[15:8])) > 9'd255;
  assign product = biased[15:8] + {7'd0, round_up};

endmodule
