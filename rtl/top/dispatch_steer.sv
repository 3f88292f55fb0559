// Dispatch pin register, pair skid and push of each notice into its partition queue.
module dispatch_steer
  import pbe_pkg::*;
#(
  parameter int NOTICE_BITS = 2 + QUAD_BITS + 4 + TAG_BITS,
  parameter int START_BITS = 20 + 32 + 32
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // PINS
  input  logic [LANES-1:0]                  disp_valid,
  output logic                              disp_ready,
  input  logic [LANES-1:0]                  disp_end,
  input  logic [LANES*4-1:0]                disp_qx,
  input  logic [LANES*4-1:0]                disp_qy,
  input  logic [LANES*4-1:0]                disp_cover,
  input  logic [LANES*TAG_BITS-1:0]         disp_tag,

  // CSR VALUES, CFG_CLK
  input  logic [19:0]                       fb_base,       // bits 31:12
  input  logic [31:0]                       clear_color,
  input  logic [31:0]                       clear_depth_stencil,

  // TILE BUFFERS
  input  logic [1:0]                        buffer_busy,
  output logic [1:0]                        tile_start,    // first notice of a tile taken, by buffer
  output logic [1:0]                        tile_end,      // end notice taken, by buffer
  output logic [1:0][TAG_BITS-1:0]          end_index,
  output logic [START_BITS-1:0]             start_values,  // {clear depth and stencil, clear color, base} of tile_start

  // QUEUES
  input  logic [PARTS-1:0]                  space_one,     // at least one free place
  input  logic [PARTS-1:0]                  space_two,     // at least two free places
  output logic [PARTS-1:0][LANES-1:0]       want,
  output logic [PARTS-1:0][LANES-1:0]       push,
  output logic [LANES-1:0][NOTICE_BITS-1:0] push_notice    // {end, buf, quad, cover, tag}
);

  // A pair place holds both lanes' notices; the partition mask has all bits set for a tile end.
  // Each place also holds the base and clear values that stood when its pair was taken from the
  // pins, which the tile gate latches for a tile that starts in the pair. Both notices of a pair
  // are taken at one edge, so one copy serves both when each starts a tile.
  localparam int LANE_BITS = 1 + PARTS + QUAD_BITS + 4 + TAG_BITS;
  localparam int PAIR_BITS = LANES * LANE_BITS + START_BITS;

  function automatic logic [LANE_BITS-1:0] pin_notice(logic last, logic [3:0] qx, logic [3:0] qy, logic [3:0] covered, logic [TAG_BITS-1:0] tag);
    logic [1:0] part;
    logic [PARTS-1:0] mask;

    part = {qx[1] ^ qy[0], qx[0]};
    for (int p = 0; p < PARTS; p++) begin
      mask[p] = last | (part == 2'(p));
    end
    return {last, mask, qy, qx[3:2], covered, tag};
  endfunction

  // PIN REGISTER, SECOND AND HEAD PLACES
  // Pairs move pin -> second -> head, or straight on to a free head. Each place loads through
  // its own clock gate, so the late push decision reaches only the gate enables.
  logic [LANES-1:0] pin_valid;
  logic [LANES-1:0] second_valid;
  logic [LANES-1:0] head_valid;
  logic [PAIR_BITS-1:0] pin_pair;
  logic [PAIR_BITS-1:0] second_pair;
  logic [PAIR_BITS-1:0] head_pair;
  logic [PAIR_BITS-1:0] pin_word;

  logic ready_q;
  logic [LANES-1:0] accept;

  // The ready falls with the synchronized reset, at the edge at which the logic enters reset.
  assign disp_ready = ready_q & rst_n;
  assign accept = disp_valid & {LANES{disp_ready}};

  always_comb begin
    pin_word[PAIR_BITS-1 -: START_BITS] = {clear_depth_stencil, clear_color, fb_base};
    for (int l = 0; l < LANES; l++) begin
      pin_word[LANE_BITS*l +: LANE_BITS] = pin_notice(disp_end[l], disp_qx[4*l +: 4], disp_qy[4*l +: 4], disp_cover[4*l +: 4], disp_tag[TAG_BITS*l +: TAG_BITS]);
    end
  end

  logic pin_full;
  logic second_full;
  logic head_full;
  logic head_leaves;
  logic head_load;
  logic second_load;
  logic pin_load;
  logic pin_moves;

  assign pin_full = |pin_valid;
  assign second_full = |second_valid;
  assign head_full = |head_valid;

  // An empty head counts as leaving.
  assign head_load = head_leaves & (second_full | pin_full);
  assign second_load = pin_full & (second_full ? head_leaves : ~head_leaves);
  assign pin_moves = pin_full & (~second_full | head_leaves);
  assign pin_load = ~pin_full | pin_moves;

  logic pin_clk;
  logic second_clk;
  logic head_clk;

  clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (pin_load),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_pair <= pin_word;
  end

  always_ff @(posedge second_clk) begin
    second_pair <= pin_pair;
  end

  always_ff @(posedge head_clk) begin
    head_pair <= second_full ? second_pair : pin_pair;
  end

  // HEAD
  logic [LANES-1:0] head_end;
  logic [LANES-1:0][PARTS-1:0] need;
  logic [LANES-1:0][QUAD_BITS+4+TAG_BITS-1:0] head_fields;
  logic tile_buf;
  logic tile_open;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      {head_end[l], need[l], head_fields[l]} = head_pair[LANE_BITS*l +: LANE_BITS];
      need[l] = need[l] & {PARTS{head_valid[l]}};
    end
  end

  // Lane 0 must go before lane 1 of its pair, so lane 1 sees the tile state after lane 0.
  logic gate0;
  logic gate1;
  logic fit0;
  logic fit1;
  logic go0;
  logic go1;
  logic buf1;
  logic start1;

  always_comb begin
    gate0 = tile_open | ~buffer_busy[tile_buf];
    fit0 = &(~need[0] | space_one);
    go0 = head_valid[0] & gate0 & fit0;

    if (head_valid[0]) begin
      buf1 = tile_buf ^ head_end[0];
      start1 = head_end[0];
    end else begin
      buf1 = tile_buf;
      start1 = ~tile_open;
    end
    gate1 = ~start1 | ~buffer_busy[buf1];
    fit1 = &(~(need[0] & need[1]) | space_two) & &(~need[1] | space_one);
    go1 = head_valid[1] & gate1 & fit1 & (go0 | ~head_valid[0]);
  end

  assign head_leaves = (go0 | ~head_valid[0]) & (go1 | ~head_valid[1]);

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      want[p][0] = need[0][p];
      want[p][1] = need[1][p];
      push[p][0] = go0 & need[0][p];
      push[p][1] = go1 & need[1][p];
    end

    push_notice[0] = {head_end[0], tile_buf, head_fields[0]};
    push_notice[1] = {head_end[1], buf1, head_fields[1]};
    start_values = head_pair[PAIR_BITS-1 -: START_BITS];

    tile_start = '0;
    tile_end = '0;
    end_index = '0;
    if (go0 && !tile_open) begin
      tile_start[tile_buf] = 1'b1;
    end
    if (go1 && start1) begin
      tile_start[buf1] = 1'b1;
    end
    if (go0 && head_end[0]) begin
      tile_end[tile_buf] = 1'b1;
      end_index[tile_buf] = head_fields[0][TAG_BITS-1:0];
    end
    if (go1 && head_end[1]) begin
      tile_end[buf1] = 1'b1;
      end_index[buf1] = head_fields[1][TAG_BITS-1:0];
    end
  end

  // VALID BITS AND READY
  // Three pair places; the registered ready stays high only while one is left for the next edge.
  logic [1:0] count;
  logic [1:0] count_next;

  assign count_next = count + 2'(|accept) - 2'(head_full & head_leaves);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= '0;
      second_valid <= '0;
      head_valid <= '0;
      count <= '0;
      ready_q <= 1'b0;
      tile_buf <= 1'b0;
      tile_open <= 1'b0;
    end else begin
      if (pin_load) begin
        pin_valid <= accept;
      end
      if (second_load) begin
        second_valid <= pin_valid;
      end else if (head_load && second_full) begin
        second_valid <= '0;
      end
      if (head_load) begin
        head_valid <= second_full ? second_valid : pin_valid;
      end else begin
        head_valid <= head_valid & ~{go1, go0};
      end
      count <= count_next;
      ready_q <= count_next < 2'd3;
      tile_buf <= tile_buf ^ (go0 & head_end[0]) ^ (go1 & head_end[1]);
      if (go1) begin
        tile_open <= ~head_end[1];
      end else if (go0) begin
        tile_open <= ~head_end[0];
      end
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

  pin_overwrite: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) (|accept) |-> pin_load);
  pair_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) count == 2'(pin_full) + 2'(second_full) + 2'(head_full));

endmodule
