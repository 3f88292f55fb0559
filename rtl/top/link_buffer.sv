// Receive buffer of a credit link from a partition, returning a place on every pop.
module link_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop,

  output logic             free                 // registered, one pulse a place
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;

  // ENTRIES
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && write_pointer == POINTER_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign entry[e] = stored;
  end

  assign out_valid = count != 0;
  assign out_data = entry[read_pointer];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      free <= 1'b0;
    end else begin
      write_pointer <= write_pointer + in_valid;
      read_pointer <= read_pointer + pop;
      count <= count + in_valid - pop;
      free <= pop;
    end
  end

  // CHECKS
  logic checks_off;

  check_hold u_check_hold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .checks_off (checks_off)
  );

  buffer_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) in_valid |-> count < (POINTER_BITS + 1)'(DEPTH));
  pop_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) pop |-> out_valid);

endmodule
