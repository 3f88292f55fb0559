// Tile bank whose writes reach the macro two edges late.
module tile_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic [1:0]       late_enable;
  logic [1:0][6:0]  late_address;
  logic [1:0][63:0] late_data;

  always_ff @(posedge clk) begin
    late_enable <= {late_enable[0], write_enable};
    late_address <= {late_address[0], write_address};
    late_data <= {late_data[0], write_data};
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (late_enable[1]),
    .waddr_in  (late_address[1]),
    .wdata_in  (late_data[1]),
    .wmask_in  ({64{1'b1}})
  );

endmodule
