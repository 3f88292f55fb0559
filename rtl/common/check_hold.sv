// Hold of a clock domain's checks from a scan shift until the domain's next reset.
module check_hold (
  input  logic clk,
  input  logic rst_n,       // the domain's reset as its logic sees it
  input  logic scan_en,
  output logic checks_off
);

  // SHIFT SEEN
  // In shift the registers behind the open clock gates load at every edge while the ungated valid
  // bits run on, and in the netlist every scan flop takes scan data, so no invariant holds until
  // the reset reaches the logic. Only assertions read checks_off, and synthesis removes this module.
  logic shifted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  assign checks_off = scan_en | shifted;

endmodule
