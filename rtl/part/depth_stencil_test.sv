// Depth and stencil test of one pixel against its destination.
module depth_stencil_test
  import pbe_pkg::*;
(
  input  logic        depth_test_enable,
  input  logic [2:0]  depth_func,
  input  logic [23:0] depth_incoming,
  input  logic [23:0] depth_stored,
  input  logic        stencil_enable,
  input  logic [2:0]  stencil_func,
  input  logic [7:0]  stencil_reference,
  input  logic [7:0]  stencil_read_mask,
  input  logic [7:0]  stencil_stored,
  output logic        depth_pass,
  output logic        stencil_pass
);

  function automatic logic compare(input logic [2:0] func, input logic less, input logic equal);
    case (func)
      FUNC_NEVER:    compare = 1'b0;
      FUNC_LESS:     compare = less;
      FUNC_EQUAL:    compare = equal;
      FUNC_LEQUAL:   compare = less | equal;
      FUNC_GREATER:  compare = ~less & ~equal;
      FUNC_NOTEQUAL: compare = ~equal;
      FUNC_GEQUAL:   compare = ~less;
      default:       compare = 1'b1;
    endcase
  endfunction

  logic [7:0] stencil_left;
  logic [7:0] stencil_right;

  // DEPTH
  assign depth_pass = ~depth_test_enable | compare(depth_func, depth_incoming < depth_stored, depth_incoming == depth_stored);

  // STENCIL
  assign stencil_left = stencil_reference & stencil_read_mask;
  assign stencil_right = stencil_stored & stencil_read_mask;
  assign stencil_pass = ~stencil_enable | compare(stencil_func, stencil_left < stencil_right, stencil_left == stencil_right);

endmodule
