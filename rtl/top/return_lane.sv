// Pin register and skid of one shaded return lane.
module return_lane
  import pbe_pkg::*;
#(
  parameter int QUAD_FIELDS = QUAD_BITS + 1 + ORD_BITS + 1 + 4 + 4 + 4 * DEPTH_BITS + 256
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // PINS
  input  logic                   ret_valid,
  output logic                   ret_ready,
  input  logic [3:0]             ret_qx,
  input  logic [3:0]             ret_qy,
  input  logic                   ret_buf,
  input  logic [ORD_BITS-1:0]    ret_ordinal,
  input  logic                   ret_credit,
  input  logic [3:0]             ret_cover,
  input  logic [3:0]             ret_live,
  input  logic                   ret_face,
  input  logic [DRAW_BITS-1:0]   ret_draw,
  input  logic [4*DEPTH_BITS-1:0] ret_depth,
  input  logic [255:0]           ret_color,

  // HEAD
  output logic                   head_valid,
  output logic [1:0]             head_part,
  output logic                   head_face,
  output logic [DRAW_BITS-1:0]   head_draw,
  output logic [QUAD_FIELDS-1:0] head_quad,     // {quad, buf, ordinal, credit, cover, live, depth, color}
  input  logic                   pop,
  output logic [1:0]             count_next
);

  localparam int DEPTH = 3;                            // pin register and two skid places
  localparam int WIDTH = 2 + 1 + DRAW_BITS + QUAD_FIELDS;

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] count;
  logic ready_q;
  logic accept;

  assign ret_ready = ready_q & rst_n;
  assign accept = ret_valid & ret_ready;

  // ENTRIES
  // The free entry at the write pointer loads the pins in every cycle, so its clock gate needs
  // no input and only the transfer marks it occupied.
  logic [WIDTH-1:0] pin_word;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0] occupied;
  logic [WIDTH-1:0] head_word;

  assign pin_word = {ret_qx[1] ^ ret_qy[0], ret_qx[0], ret_face, ret_draw, ret_qy, ret_qx[3:2], ret_buf, ret_ordinal, ret_credit, ret_cover, ret_live, ret_depth, ret_color};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_pointer == 2'(e) && !occupied[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= pin_word;
    end

    assign entry[e] = stored;
  end

  always_comb begin
    case (read_pointer)
      2'd1: head_word = entry[1];
      2'd2: head_word = entry[2];
      default: head_word = entry[0];
    endcase
  end

  assign head_valid = count != 0;
  assign {head_part, head_face, head_draw, head_quad} = head_word;

  // POINTERS AND READY
  // Ready is registered, so it stays high only while a place is left for the transfer at the next edge.
  function automatic logic [1:0] next_place(logic [1:0] pointer);
    return (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign count_next = count + accept - pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready_q <= 1'b0;
      occupied <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (accept && write_pointer == 2'(e)) begin
          occupied[e] <= 1'b1;
        end else if (pop && read_pointer == 2'(e)) begin
          occupied[e] <= 1'b0;
        end
      end
      if (accept) begin
        write_pointer <= next_place(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_place(read_pointer);
      end
      count <= count_next;
      ready_q <= count_next < 2'(DEPTH);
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

  skid_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) accept |-> !occupied[write_pointer]);
  pop_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) pop |-> head_valid);

endmodule
