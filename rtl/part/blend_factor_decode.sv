// Decode of a blend factor code into an operand pick and an inversion.
module blend_factor_decode
  import pbe_pkg::*;
#(
  parameter bit ALPHA = 1'b0                // the code belongs to the alpha channel
) (
  input  logic [3:0] code,
  output logic [6:0] pick,                  // one-hot over the operands of blend_factor, or none
  output logic       invert                 // 255 minus the operand, or 255 with no pick
);

  localparam int SOURCE = 0;
  localparam int DESTINATION = 1;
  localparam int SOURCE_ALPHA = 2;
  localparam int DESTINATION_ALPHA = 3;
  localparam int CONSTANT = 4;
  localparam int CONSTANT_ALPHA = 5;
  localparam int SATURATE = 6;

  always_comb begin
    pick = '0;
    invert = 1'b0;
    case (code)
      BF_ONE: begin
        invert = 1'b1;
      end
      BF_SRC_COLOR, BF_ONE_MINUS_SRC_COLOR: begin
        pick[SOURCE] = 1'b1;
        invert = code[0];
      end
      BF_DST_COLOR, BF_ONE_MINUS_DST_COLOR: begin
        pick[DESTINATION] = 1'b1;
        invert = code[0];
      end
      BF_SRC_ALPHA, BF_ONE_MINUS_SRC_ALPHA: begin
        pick[SOURCE_ALPHA] = 1'b1;
        invert = code[0];
      end
      BF_DST_ALPHA, BF_ONE_MINUS_DST_ALPHA: begin
        pick[DESTINATION_ALPHA] = 1'b1;
        invert = code[0];
      end
      BF_CONSTANT_COLOR, BF_ONE_MINUS_CONSTANT_COLOR: begin
        pick[CONSTANT] = 1'b1;
        invert = code[0];
      end
      BF_CONSTANT_ALPHA, BF_ONE_MINUS_CONSTANT_ALPHA: begin
        pick[CONSTANT_ALPHA] = 1'b1;
        invert = code[0];
      end
      BF_SRC_ALPHA_SATURATE: begin
        // The alpha channel takes 255.
        pick[SATURATE] = !ALPHA;
        invert = ALPHA;
      end
      default: begin
      end
    endcase
  end

endmodule
