// Blend operation and write mask of one channel, from its rounded products.
module blend_combine
  import pbe_pkg::*;
(
  input  logic       blend_enable,
  input  logic [2:0] operation,
  input  logic       write_enable,          // the channel is in the color write mask
  input  logic [7:0] source,
  input  logic [7:0] destination,
  input  logic [7:0] source_product,        // source times its factor
  input  logic [7:0] destination_product,   // destination times its factor
  output logic [7:0] result
);

  logic [8:0] sum;
  logic [8:0] difference;
  logic [8:0] reverse_difference;
  logic       source_less;
  logic [7:0] blended;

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
