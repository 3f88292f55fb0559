// One blend factor of one channel, from a decoded factor code.
module blend_factor (
  input  logic [6:0] pick,                  // one-hot over the operands below, or none
  input  logic       invert,
  input  logic [7:0] source,                // channel of the source color
  input  logic [7:0] source_alpha,
  input  logic [7:0] destination,
  input  logic [7:0] destination_alpha,
  input  logic [7:0] constant,
  input  logic [7:0] constant_alpha,
  output logic [7:0] factor
);

  logic [7:0] picked;
  logic [7:0] plain;
  logic [7:0] saturate;

  // PLAIN OPERANDS
  // The picks are one-hot or all low, so an AND-OR serves as the mux.
  assign picked = ({8{pick[0]}} & source)
                | ({8{pick[1]}} & destination)
                | ({8{pick[2]}} & source_alpha)
                | ({8{pick[3]}} & destination_alpha)
                | ({8{pick[4]}} & constant)
                | ({8{pick[5]}} & constant_alpha);
  assign plain = picked ^ {8{invert}};

  // SOURCE ALPHA SATURATE
  // It joins last, so its compare runs beside the AND-OR instead of ahead of it.
  assign saturate = (source_alpha < ~destination_alpha) ? source_alpha : ~destination_alpha;
  assign factor = pick[6] ? saturate : plain;

endmodule
