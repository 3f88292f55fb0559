// Park color store in one single-port 64x256 macro.
module park_ram (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // A read wins if both are asked, so the caller's read-first rule holds here too.
  logic write_only;

  assign write_only = write & ~read;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write_only),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
