// Reset synchronizer whose input was tied off, so that its domain never enters reset.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= 1'b1;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
