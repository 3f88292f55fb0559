// Steering of the lane heads to the partitions, quad credits and the render state write slot.
module return_steer
  import pbe_pkg::*;
#(
  parameter int QUAD_FIELDS = QUAD_BITS + 1 + ORD_BITS + 1 + 4 + 4 + 4 * DEPTH_BITS + 256
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // LANE HEADS
  input  logic [LANES-1:0]                    head_valid,
  input  logic [LANES-1:0][1:0]               head_part,
  input  logic [LANES-1:0]                    head_face,
  input  logic [LANES-1:0][DRAW_BITS-1:0]     head_draw,
  input  logic [LANES-1:0][QUAD_FIELDS-1:0]   head_quad,
  input  logic [LANES-1:0][1:0]               count_next,
  output logic [LANES-1:0]                    pop,

  // STEERING REGISTERS
  output logic [PARTS-1:0]                    quad_valid,
  output logic [PARTS-1:0][QUAD_FIELDS-1:0]   quad_fields,
  output logic [PARTS-1:0]                    quad_lane,     // lane whose state copy holds the control word
  output logic [PARTS-1:0]                    quad_face,
  input  logic [PARTS-1:0]                    quad_free,

  // RENDER STATE WRITE
  input  logic                                rs_request,    // cfg_clk level
  input  logic [DRAW_BITS-1:0]                rs_draw,
  output logic                                rs_done,       // level, held until the request falls

  // STATE COPIES
  output logic [LANES-1:0]                    state_ce,
  output logic                                state_we,
  output logic [LANES-1:0][DRAW_BITS-1:0]     state_addr
);

  // RENDER STATE WRITE SLOT
  // Quads already in a lane when the request is seen must read the old state, so the write
  // waits until each lane has moved on past them. The write cycle is chosen a cycle ahead
  // to keep the request off the grant logic; the copies are written only if the request is
  // still up then, since a lone cfg_clk reset may drop it.
  logic rs_active;
  logic [LANES-1:0][1:0] rs_mark;
  logic rs_slot;
  logic rs_write;

  assign rs_write = rs_slot & rs_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_active <= 1'b0;
      rs_done <= 1'b0;
      rs_slot <= 1'b0;
      rs_mark <= '0;
    end else if (!rs_request) begin
      rs_active <= 1'b0;
      rs_done <= 1'b0;
      rs_slot <= 1'b0;
      rs_mark <= '0;
    end else if (!rs_active) begin
      rs_active <= ~rs_done;
      rs_mark <= count_next;
    end else begin
      rs_done <= rs_done | rs_write;
      rs_slot <= ~rs_slot & ~rs_done & (rs_mark == '0);
      for (int l = 0; l < LANES; l++) begin
        if (pop[l] && rs_mark[l] != 0) begin
          rs_mark[l] <= rs_mark[l] - 2'd1;
        end
      end
    end
  end

  // GRANTS
  // A freed place is counted at the next edge before it is used, which keeps the partition's
  // late quad_free off the grant and the wide steering selects.
  localparam int CREDIT_BITS = $clog2(QUAD_PLACES + 1);

  logic [CREDIT_BITS-1:0] credit [PARTS];
  logic [PARTS-1:0] priority_lane;
  logic [PARTS-1:0][LANES-1:0] want;
  logic [PARTS-1:0][LANES-1:0] grant;
  logic [PARTS-1:0] room;
  logic [PARTS-1:0][LANES-1:0] aimed;
  logic [PARTS-1:0] pick_lane1;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      room[p] = credit[p] != 0;
      for (int l = 0; l < LANES; l++) begin
        aimed[p][l] = head_valid[l] & (head_part[l] == 2'(p));
        want[p][l] = aimed[p][l] & room[p] & ~rs_slot;
      end
      // The payload choice leaves out credits and the write slot, which only gate the valid.
      pick_lane1[p] = aimed[p][1] & (~aimed[p][0] | priority_lane[p]);
      grant[p][0] = want[p][0] & (~want[p][1] | ~priority_lane[p]);
      grant[p][1] = want[p][1] & (~want[p][0] | priority_lane[p]);
    end

    for (int l = 0; l < LANES; l++) begin
      pop[l] = 1'b0;
      for (int p = 0; p < PARTS; p++) begin
        pop[l] = pop[l] | grant[p][l];
      end
    end
  end

  // STEERING REGISTERS
  // They never hold: a quad is sent only with a credit, so the payload loads in every cycle.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      quad_fields[p] <= pick_lane1[p] ? head_quad[1] : head_quad[0];
      quad_lane[p] <= pick_lane1[p];
      quad_face[p] <= pick_lane1[p] ? head_face[1] : head_face[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= '0;
      priority_lane <= '0;
      for (int p = 0; p < PARTS; p++) begin
        credit[p] <= CREDIT_BITS'(QUAD_PLACES);
      end
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        quad_valid[p] <= |grant[p];
        credit[p] <= credit[p] - (|grant[p]) + quad_free[p];
        if (&want[p]) begin
          priority_lane[p] <= ~priority_lane[p];
        end
      end
    end
  end

  // STATE COPIES
  // Each lane reads its own copy with the head's draw index in every cycle that it has a head,
  // so the copy's output holds the state of the quad that moved at the last edge.
  always_comb begin
    state_we = rs_write;
    for (int l = 0; l < LANES; l++) begin
      state_ce[l] = head_valid[l] | rs_write;
      state_addr[l] = rs_write ? rs_draw : head_draw[l];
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

  for (genvar p = 0; p < PARTS; p++) begin : g_check
    credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) credit[p] <= CREDIT_BITS'(QUAD_PLACES) && !(credit[p] == CREDIT_BITS'(QUAD_PLACES) && quad_free[p]));
  end
  no_read_in_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) rs_slot |-> pop == '0);
  one_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) rs_write |=> !rs_write);

endmodule
