// UNORM8 product of a and b before its division by 255, biased for rounding.
module unorm8_multiply (
  input  logic [7:0]  a,
  input  logic [7:0]  b,
  output logic [15:0] biased            // a * b + 128
);

  assign biased = 16'(a * b) + 16'd128;

endmodule
