// Blend operation and write mask of one channel, from its two biased products.
module blend_combine
  import pbe_pkg::*;
(
  input  logic        blend_enable,
  input  logic [2:0]  operation,
  input  logic        write_enable,         // the channel is in the color write mask
  input  logic [7:0]  source,
  input  logic [7:0]  destination,
  input  logic [15:0] source_biased,        // source times its factor, plus 128
  input  logic [15:0] destination_biased,   // destination times its factor, plus 128
  output logic [7:0]  result
);

  // (t + (t >> 8)) >> 8 is the high byte of t plus the carry out of its low
  // byte added to its high byte. The high byte is at most 254, so the sum fits.
  function automatic logic [7:0] divide_255(input logic [15:0] biased);
    logic round_up;
    round_up = (9'(biased[7:0]) + 9'(biased[15:8])) > 9'd255;
    return biased[15:8] + {7'd0, round_up};
  endfunction

  logic [7:0] source_product;
  logic [7:0] destination_product;
  logic [8:0] sum;
  logic [8:0] difference;
  logic [8:0] reverse_difference;
  logic       source_less;
  logic [7:0] blended;

  // ROUNDED PRODUCTS
  assign source_product = divide_255(source_biased);
  assign destination_product = divide_255(destination_biased);

  // OPERANDS
  assign sum = {1'b0, source_product} + {1'b0, destination_product};
  assign difference = {1'b0, source_product} - {1'b0, destination_product};
  assign reverse_difference = {1'b0, destination_product} - {1'b0, source_product};
  assign source_less = source < destination;

  // OPERATION WITH SATURATION
  always_comb begin
    case (operation)
      BOP_SUBTRACT:         blended = difference[8] ? 8'd0 : difference[7:0];
      BOP_REVERSE_SUBTRACT: blended = reverse_difference[8] ? 8'd0 : reverse_difference[7:0];
      BOP_MIN:              blended = source_less ? source : destination;
      BOP_MAX:              blended = source_less ? destination : source;
      default:              blended = sum[8] ? 8'd255 : sum[7:0];
    endcase
  end

  // WRITE MASK
  always_comb begin
    if (!write_enable) begin
      result = destination;
    end else if (blend_enable) begin
      result = blended;
    end else begin
      result = source;
    end
  end

endmodule
