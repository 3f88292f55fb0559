// Notice stage: ordinals, dependence, park credits and tile buffer states.
module part_notice
  import pbe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  note_valid,
  input  logic                  note_end,
  input  logic                  note_buf,
  input  logic [QUAD_BITS-1:0]  note_quad,
  input  logic [3:0]            note_cover,
  input  logic [TAG_BITS-1:0]   note_tag,
  output logic                  note_free,

  output logic                  ord_valid,
  output logic [TAG_BITS-1:0]   ord_tag,
  output logic                  ord_buf,
  output logic [ORD_BITS-1:0]   ord_ordinal,
  output logic                  ord_credit,
  input  logic                  ord_free,

  input  logic                  release_valid,
  input  logic                  release_buf,
  input  logic [QUAD_BITS-1:0]  release_quad,
  input  logic [3:0]            release_cover,
  input  logic [ORD_BITS-1:0]   release_ordinal,
  input  logic                  release_credit,

  input  logic [QUAD_BITS:0]    arrival_index,    // {buffer, quad} of the quad being parked
  output logic [ORD_BITS-1:0]   arrival_retire,

  output logic [1:0]            drain_pending,
  input  logic [1:0]            drain_done
);

  localparam int WORDS = 2 << QUAD_BITS;
  localparam int PLACE_BITS = $clog2(NOTE_PLACES);
  localparam int CREDIT_BITS = $clog2(PARK_CREDITS + 1);
  localparam int ORD_PLACE_BITS = $clog2(ORD_PLACES + 1);
  // Covered quads in flight per buffer: 256 pixels with at most three each.
  localparam int FLIGHT_BITS = 10;

  typedef struct packed {
    logic                 tile_end;
    logic                 buffer;
    logic [QUAD_BITS-1:0] quad;
    logic [3:0]           coverage;
    logic [TAG_BITS-1:0]  tag;
  } notice_t;

  typedef enum logic [1:0] {
    BUF_FREE,
    BUF_FILLING,
    BUF_CLOSING,
    BUF_DRAINING
  } buffer_state_t;

  // RELEASE
  logic [QUAD_BITS:0]  release_index;
  logic [ORD_BITS-1:0] release_next;

  assign release_index = {release_buf, release_quad};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      release_next[2*p +: 2] = release_ordinal[2*p +: 2] + 2'd1;
    end
  end

  // NOTICE PLACES
  // Places shift toward place 0, which always holds the oldest notice, so the
  // table read for the head register is indexed straight from flip-flops.
  notice_t             place [NOTE_PLACES];
  notice_t             arriving;
  logic [PLACE_BITS:0] place_count;
  logic [PLACE_BITS:0] place_left;
  logic                place_push;
  logic                place_pop;
  notice_t             place_head;

  assign place_push = note_valid;
  assign place_head = place[0];
  assign place_left = place_count - place_pop;

  assign arriving.tile_end = note_end;
  assign arriving.buffer = note_buf;
  assign arriving.quad = note_quad;
  assign arriving.coverage = note_cover;
  assign arriving.tag = note_tag;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NOTE_PLACES; k++) begin
      if (place_push && place_left == (PLACE_BITS+1)'(k)) begin
        place[k] <= arriving;
      end else if (place_pop && k < NOTE_PLACES - 1) begin
        place[k] <= place[k + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_count <= '0;
    end else begin
      place_count <= place_left + place_push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_free <= 1'b0;
    end else begin
      note_free <= place_pop;
    end
  end

  // COUNT TABLES
  logic [ORD_BITS-1:0] dispatch_count [WORDS];
  logic [ORD_BITS-1:0] retire_count [WORDS];

  // HEAD NOTICE
  logic                head_valid;
  notice_t             head;
  logic [ORD_BITS-1:0] head_dispatch;
  logic [ORD_BITS-1:0] head_retire;
  logic [QUAD_BITS:0]  head_index;
  logic                head_go;
  logic                head_load;
  logic [ORD_BITS-1:0] dispatch_written;
  logic [QUAD_BITS:0]  load_index;
  logic [ORD_BITS-1:0] load_dispatch;
  logic [ORD_BITS-1:0] load_retire;
  logic [ORD_BITS-1:0] held_retire;

  assign head_index = {head.buffer, head.quad};
  assign load_index = {place_head.buffer, place_head.quad};
  assign head_load = (place_count != '0) & (~head_valid | head_go);
  assign place_pop = head_load;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      dispatch_written[2*p +: 2] = head_dispatch[2*p +: 2] + {1'b0, head.coverage[p]};
    end
  end

  // The table is written at the edge that loads the next head, so a head of the
  // same quad takes the written counts instead of the table's old ones.
  always_comb begin
    load_dispatch = dispatch_count[load_index];
    if (head_valid && !head.tile_end && head_index == load_index) begin
      load_dispatch = dispatch_written;
    end
  end

  always_comb begin
    load_retire = retire_count[load_index];
    arrival_retire = retire_count[arrival_index];
    held_retire = head_retire;
    for (int p = 0; p < 4; p++) begin
      if (release_valid && release_cover[p]) begin
        if (release_index == load_index) begin
          load_retire[2*p +: 2] = release_next[2*p +: 2];
        end
        if (release_index == arrival_index) begin
          arrival_retire[2*p +: 2] = release_next[2*p +: 2];
        end
        if (release_index == head_index) begin
          held_retire[2*p +: 2] = release_next[2*p +: 2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_go) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= place_head;
      head_dispatch <= load_dispatch;
      head_retire <= load_retire;
    end else begin
      head_retire <= held_retire;
    end
  end

  // DEPENDENCE AND LIMITS
  logic [1:0]                in_flight [4];
  logic [3:0]                pixel_busy;
  logic [3:0]                pixel_full;
  logic                      dependent;
  logic                      saturated;
  logic                      buffer_open;
  logic [CREDIT_BITS-1:0]    credit_count;
  logic [ORD_PLACE_BITS-1:0] ord_places;
  logic                      quad_go;
  logic                      end_go;
  logic                      credit_take;
  logic                      credit_give;
  buffer_state_t             buffer_state [2];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      in_flight[p] = head_dispatch[2*p +: 2] - head_retire[2*p +: 2];
      pixel_busy[p] = head.coverage[p] & (in_flight[p] != 2'd0);
      pixel_full[p] = head.coverage[p] & (in_flight[p] == 2'd3);
    end
  end

  assign dependent = |pixel_busy;
  assign saturated = |pixel_full;
  assign buffer_open = (buffer_state[head.buffer] == BUF_FREE) | (buffer_state[head.buffer] == BUF_FILLING);
  assign quad_go = head_valid & ~head.tile_end & buffer_open & ~saturated & (~dependent | (credit_count != '0)) & (ord_places != '0);
  assign end_go = head_valid & head.tile_end & buffer_open;
  assign head_go = quad_go | end_go;

  // COUNT TABLE UPDATES
  // Reset writes zeros through the same enables as normal updates, so no table
  // bit carries a reset gate of its own. A dispatch word is always written
  // whole, through a clock gate, and a retire count only for released pixels.
  logic [ORD_BITS-1:0] dispatch_data;
  logic [ORD_BITS-1:0] retire_data;
  logic [WORDS-1:0]    dispatch_clk;

  assign dispatch_data = dispatch_written & {ORD_BITS{rst_n}};
  assign retire_data = release_next & {ORD_BITS{rst_n}};

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic [ORD_BITS-1:0] dispatch_word;
    logic [ORD_BITS-1:0] retire_word;
    logic                dispatch_write;
    logic [3:0]          retire_write;

    assign dispatch_write = ~rst_n | (quad_go & (head_index == w[QUAD_BITS:0]));

    for (genvar p = 0; p < 4; p++) begin : g_pixel
      assign retire_write[p] = ~rst_n | (release_valid & release_cover[p] & (release_index == w[QUAD_BITS:0]));
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (dispatch_write),
      .scan_en   (scan_en),
      .gated_clk (dispatch_clk[w])
    );

    always_ff @(posedge dispatch_clk[w]) begin
      dispatch_word <= dispatch_data;
    end

    always_ff @(posedge clk) begin
      for (int p = 0; p < 4; p++) begin
        if (retire_write[p]) begin
          retire_word[2*p +: 2] <= retire_data[2*p +: 2];
        end
      end
    end

    assign dispatch_count[w] = dispatch_word;
    assign retire_count[w] = retire_word;
  end

  // CREDITS AND ORDINAL PLACES
  assign credit_take = quad_go & dependent;
  assign credit_give = release_valid & release_credit;

  // Counters step by one at most, so both neighbours are formed from the
  // register alone and the late decision only picks one of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDIT_BITS'(PARK_CREDITS);
    end else if (credit_take && !credit_give) begin
      credit_count <= credit_count - 1'b1;
    end else if (credit_give && !credit_take) begin
      credit_count <= credit_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_places <= ORD_PLACE_BITS'(ORD_PLACES);
    end else if (quad_go && !ord_free) begin
      ord_places <= ord_places - 1'b1;
    end else if (ord_free && !quad_go) begin
      ord_places <= ord_places + 1'b1;
    end
  end

  // ORDINAL LINK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_valid <= 1'b0;
    end else begin
      ord_valid <= quad_go;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_go) begin
      ord_tag <= head.tag;
      ord_buf <= head.buffer;
      ord_credit <= dependent;
      for (int p = 0; p < 4; p++) begin
        ord_ordinal[2*p +: 2] <= head_dispatch[2*p +: 2] & {2{head.coverage[p]}};
      end
    end
  end

  // TILE BUFFERS
  // Quads without covered pixels write nothing and are not counted, which keeps
  // the count bounded by the three-in-flight rule.
  logic [FLIGHT_BITS-1:0] flight_count [2];
  logic [1:0]             flight_add;
  logic [1:0]             flight_remove;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      flight_add[b] = quad_go & (head.buffer == b[0]) & (head.coverage != 4'd0);
      flight_remove[b] = release_valid & (release_buf == b[0]) & (release_cover != 4'd0);
      drain_pending[b] = (buffer_state[b] == BUF_DRAINING) & ~drain_done[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        flight_count[b] <= '0;
        buffer_state[b] <= BUF_FREE;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (flight_add[b] && !flight_remove[b]) begin
          flight_count[b] <= flight_count[b] + 1'b1;
        end else if (flight_remove[b] && !flight_add[b]) begin
          flight_count[b] <= flight_count[b] - 1'b1;
        end
        case (buffer_state[b])
          BUF_FREE: begin
            if (end_go && head.buffer == b[0]) begin
              buffer_state[b] <= BUF_CLOSING;
            end else if (quad_go && head.buffer == b[0]) begin
              buffer_state[b] <= BUF_FILLING;
            end
          end
          BUF_FILLING: begin
            if (end_go && head.buffer == b[0]) begin
              buffer_state[b] <= BUF_CLOSING;
            end
          end
          BUF_CLOSING: begin
            if (flight_count[b] == '0) begin
              buffer_state[b] <= BUF_DRAINING;
            end
          end
          default: begin
            if (drain_done[b]) begin
              buffer_state[b] <= BUF_FREE;
            end
          end
        endcase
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

  place_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) !(place_push && place_count == (PLACE_BITS+1)'(NOTE_PLACES) && !place_pop));
  credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) credit_count <= CREDIT_BITS'(PARK_CREDITS));
  credit_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) !(credit_give && !credit_take && credit_count == CREDIT_BITS'(PARK_CREDITS)));
  credit_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) !(credit_take && credit_count == '0));
  ord_place_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) ord_places <= ORD_PLACE_BITS'(ORD_PLACES));
  flight_underflow_0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) !(flight_remove[0] && !flight_add[0] && flight_count[0] == '0));
  flight_underflow_1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) !(flight_remove[1] && !flight_add[1] && flight_count[1] == '0));
  drain_done_state_0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) !(drain_done[0] && buffer_state[0] != BUF_DRAINING));
  drain_done_state_1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) !(drain_done[1] && buffer_state[1] != BUF_DRAINING));

endmodule
