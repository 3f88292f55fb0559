// Notice queue of one partition and its credit link to the partition.
module dispatch_queue
  import pbe_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int NOTICE_BITS = 2 + QUAD_BITS + 4 + TAG_BITS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // PUSH, LANE 0 FIRST
  input  logic [LANES-1:0]                  want,          // the head's notice is for this queue
  input  logic [LANES-1:0]                  push,
  input  logic [LANES-1:0][NOTICE_BITS-1:0] push_notice,
  output logic                              space_one,
  output logic                              space_two,

  // PARTITION LINK
  output logic                              note_valid,
  output logic                              note_end,
  output logic                              note_buf,
  output logic [QUAD_BITS-1:0]              note_quad,
  output logic [3:0]                        note_cover,
  output logic [TAG_BITS-1:0]               note_tag,
  input  logic                              note_free
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS:0] space;
  localparam int CREDIT_BITS = $clog2(NOTE_PLACES + 1);

  logic [CREDIT_BITS-1:0] credit;

  // ENTRIES
  logic [DEPTH-1:0][NOTICE_BITS-1:0] entry;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0][NOTICE_BITS-1:0] entry_data;
  logic [POINTER_BITS-1:0] second_pointer;

  // Lane 1 never goes without lane 0, so the data choice can follow the early want alone and
  // the late push reaches only the clock gates.
  assign second_pointer = write_pointer + 1'b1;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_write[e] = (write_pointer == POINTER_BITS'(e) && push != 0) || (second_pointer == POINTER_BITS'(e) && push == 2'b11);
      entry_data[e] = (write_pointer == POINTER_BITS'(e) && want[0]) ? push_notice[0] : push_notice[1];
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [NOTICE_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= entry_data[e];
    end

    assign entry[e] = stored;
  end

  // SEND
  logic send;
  logic [1:0] pushes;

  assign send = (count != 0) && (credit != 0);
  assign pushes = push[0] + push[1];

  // The payload loads in every cycle; the partition reads it only with note_valid.
  always_ff @(posedge clk) begin
    {note_end, note_buf, note_quad, note_cover, note_tag} <= entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      space <= (POINTER_BITS + 1)'(DEPTH);
      credit <= CREDIT_BITS'(NOTE_PLACES);
      note_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + pushes;
      read_pointer <= read_pointer + send;
      count <= count + pushes - send;
      space <= space - pushes + send;
      credit <= credit - send + note_free;
      note_valid <= send;
    end
  end

  assign space_one = space != 0;
  assign space_two = space > 1;

  // CHECKS
  logic checks_off;

  check_hold u_check_hold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .checks_off (checks_off)
  );

  lane_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) push[1] && want[0] |-> push[0]);
  push_wanted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) (push & ~want) == '0);
  queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) count + (POINTER_BITS + 1)'(pushes) - (POINTER_BITS + 1)'(send) <= (POINTER_BITS + 1)'(DEPTH));
  credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) credit <= CREDIT_BITS'(NOTE_PLACES) && !(credit == CREDIT_BITS'(NOTE_PLACES) && note_free));

endmodule
