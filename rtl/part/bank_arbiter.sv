// Slot phase and grants of the bank read ports.
module bank_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic ready_any,
  input  logic drain_request,
  output logic blend_grant,
  output logic drain_grant
);

  // SLOT PHASE
  logic slot_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_end <= 1'b0;
    end else begin
      slot_end <= ~slot_end;
    end
  end

  // GRANTS
  assign blend_grant = slot_end & ready_any;
  assign drain_grant = slot_end & drain_request & ~ready_any;

endmodule
