// New stencil value of one tested pixel.
module stencil_update
  import pbe_pkg::*;
(
  input  logic       stencil_enable,
  input  logic       stencil_pass,
  input  logic       depth_pass,
  input  logic [2:0] fail_op,
  input  logic [2:0] depth_fail_op,
  input  logic [2:0] pass_op,
  input  logic [7:0] reference,
  input  logic [7:0] write_mask,
  input  logic [7:0] stored,
  output logic [7:0] updated
);

  logic [2:0] operation;
  logic [7:0] result;

  always_comb begin
    if (!stencil_pass) begin
      operation = fail_op;
    end else if (!depth_pass) begin
      operation = depth_fail_op;
    end else begin
      operation = pass_op;
    end
  end

  always_comb begin
    case (operation)
      SOP_KEEP:      result = stored;
      SOP_ZERO:      result = 8'd0;
      SOP_REPLACE:   result = reference;
      SOP_INCR_SAT:  result = (stored == 8'd255) ? stored : stored + 8'd1;
      SOP_DECR_SAT:  result = (stored == 8'd0) ? stored : stored - 8'd1;
      SOP_INVERT:    result = ~stored;
      SOP_INCR_WRAP: result = stored + 8'd1;
      default:       result = stored - 8'd1;
    endcase
  end

  assign updated = stencil_enable ? ((stored & ~write_mask) | (result & write_mask)) : stored;

endmodule
