// Two-stage reset synchronizer; the reset enters and leaves its domain on clock edges.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,  // raw reset pin
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
