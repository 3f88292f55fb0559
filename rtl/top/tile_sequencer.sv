// Tile buffer states, per-buffer clear values and the hand-over of finished tiles to staging.
module tile_sequencer
  import pbe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // DISPATCH
  input  logic [1:0]                  tile_start,
  input  logic [1:0]                  tile_end,
  input  logic [1:0][TAG_BITS-1:0]    end_index,
  input  logic [83:0]                 start_values,   // {clear depth and stencil, clear color, base} taken at the pins
  output logic [1:0]                  buffer_busy,

  // PARTITIONS
  input  logic [PARTS-1:0][1:0]       buf_drained,
  output logic [127:0]                clear_value,
  output logic [1:0]                  stage_free,

  // STAGING SLOTS
  input  logic [1:0]                  slot_idle,
  output logic [1:0]                  slot_give,
  output logic [1:0][19:0]            tile_address    // bits 31:12 of the tile in the L2
);

  logic [1:0][19:0] base_latched;
  logic [1:0][TAG_BITS-1:0] index_latched;
  logic [1:0][PARTS-1:0] drained;
  logic [1:0] ended;                                   // tile ended, slot not yet given
  logic [1:0] address_ready;                           // tile_address holds the ended tile's sum
  logic [1:0] drained_all;

  // TILE START LATCHES
  // The tile's L2 address is summed into a register, so a slot is given a cycle after the end.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      tile_address[b] <= base_latched[b] + 20'(index_latched[b]);
    end
  end

  // The values were taken with the tile's first notice at the pins. They are latched only at the
  // gate, because the buffer's previous tile keeps its own until every partition has drained it.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (tile_start[b]) begin
        base_latched[b] <= start_values[19:0];
        clear_value[64*b +: 64] <= start_values[83:20];
      end
      if (tile_end[b]) begin
        index_latched[b] <= end_index[b];
      end
    end
  end

  // BUFFER AND SLOT STATES
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drained_all[b] = 1'b1;
      for (int p = 0; p < PARTS; p++) begin
        drained_all[b] = drained_all[b] & (drained[b][p] | buf_drained[p][b]);
      end
      slot_give[b] = ended[b] & address_ready[b] & slot_idle[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= '0;
      drained <= '0;
      ended <= '0;
      address_ready <= '0;
      stage_free <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (drained_all[b]) begin
          buffer_busy[b] <= 1'b0;
          drained[b] <= '0;
          stage_free[b] <= 1'b0;
        end else begin
          buffer_busy[b] <= buffer_busy[b] | tile_start[b];
          for (int p = 0; p < PARTS; p++) begin
            drained[b][p] <= drained[b][p] | buf_drained[p][b];
          end
          stage_free[b] <= stage_free[b] | slot_give[b];
        end
        ended[b] <= (ended[b] | tile_end[b]) & ~slot_give[b];
        address_ready[b] <= ended[b] & ~slot_give[b];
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

  for (genvar b = 0; b < 2; b++) begin : g_check
    drained_unused: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) (|{buf_drained[3][b], buf_drained[2][b], buf_drained[1][b], buf_drained[0][b]}) |-> stage_free[b]);
    start_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) tile_start[b] |-> !buffer_busy[b]);
  end

endmodule
