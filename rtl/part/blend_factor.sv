// One blend factor of one channel.
module blend_factor
  import pbe_pkg::*;
#(
  parameter bit ALPHA = 1'b0                // the channel is alpha
) (
  input  logic [3:0] select,
  input  logic [7:0] source,                // channel of the source color
  input  logic [7:0] source_alpha,
  input  logic [7:0] destination,
  input  logic [7:0] destination_alpha,
  input  logic [7:0] constant,
  input  logic [7:0] constant_alpha,
  output logic [7:0] factor
);

  logic [7:0] saturate;

  // SOURCE ALPHA SATURATE
  if (ALPHA) begin : g_alpha
    assign saturate = 8'd255;
  end else begin : g_color
    assign saturate = (source_alpha < ~destination_alpha) ? source_alpha : ~destination_alpha;
  end

  always_comb begin
    case (select)
      BF_ONE:                      factor = 8'd255;
      BF_SRC_COLOR:                factor = source;
      BF_ONE_MINUS_SRC_COLOR:      factor = ~source;
      BF_DST_COLOR:                factor = destination;
      BF_ONE_MINUS_DST_COLOR:      factor = ~destination;
      BF_SRC_ALPHA:                factor = source_alpha;
      BF_ONE_MINUS_SRC_ALPHA:      factor = ~source_alpha;
      BF_DST_ALPHA:                factor = destination_alpha;
      BF_ONE_MINUS_DST_ALPHA:      factor = ~destination_alpha;
      BF_CONSTANT_COLOR:           factor = constant;
      BF_ONE_MINUS_CONSTANT_COLOR: factor = ~constant;
      BF_CONSTANT_ALPHA:           factor = constant_alpha;
      BF_ONE_MINUS_CONSTANT_ALPHA: factor = ~constant_alpha;
      BF_SRC_ALPHA_SATURATE:       factor = saturate;
      default:                     factor = 8'd0;
    endcase
  end

endmodule
