package pbe_tb_pkg;

  import pbe_pkg::*;
  import pbe_ref::*;

  // SIZES OF THE BENCH TABLES
  localparam int NOTICE_SLOTS = 16384;
  localparam int TILE_SLOTS = 8;
  localparam int STATES = 16;              // possible states of one quad
  localparam int WHEEL = 1024;             // shader latency wheel
  localparam int SLACK = 8;                // core cycles from an L2 response to its register bit

  // RUN STATE
  longint cycle = 0;                       // core_clk edges since time 0
  int errors = 0;
  longint unsigned seed_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 40)
      $display("ERROR cycle %0d: later errors are counted but not printed", cycle);
  endfunction

  // RANDOM NUMBERS
  function automatic void seed(input int unsigned value);
    seed_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(value) * 64'd6364136223846793005);
    if (seed_state == 0)
      seed_state = 1;
  endfunction

  function automatic int unsigned random32();
    seed_state ^= seed_state << 13;
    seed_state ^= seed_state >> 7;
    seed_state ^= seed_state << 17;
    return seed_state[47:16];
  endfunction

  // 0 to limit - 1
  function automatic int below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int between(input int low, input int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // FP16 colors: mostly within 0 to 1, with NaN, infinities, negatives, large values and denormals.
  function automatic logic [15:0] random_half(input int wild_percent);
    if (!chance(wild_percent))
      return (below(8) == 0) ? 16'h3c00 : {1'b0, 5'(between(1, 14)), 10'(below(1024))};
    case (below(9))
      0: return {1'b0, 5'd31, 10'(between(1, 1023))};   // NaN
      1: return 16'h7c00;                               // positive infinity
      2: return 16'hfc00;                               // negative infinity
      3: return {1'b1, 5'(below(31)), 10'(below(1024))}; // negative
      4: return 16'h8000;                               // negative zero
      5: return {1'b0, 5'(between(15, 30)), 10'(below(1024))}; // 1 and above
      6: return {1'b0, 5'd0, 10'(between(1, 1023))};     // denormal
      7: return 16'h0000;
      default: return {1'b0, 5'd14, 10'(between(1000, 1023))}; // just below 1
    endcase
  endfunction

  // NOTICES
  typedef struct packed {
    logic end_of_tile;
    logic [3:0] qx;
    logic [3:0] qy;
    logic [3:0] coverage;
    logic [15:0] tag;                      // tile index for a tile end
  } notice_t;

  typedef struct packed {
    longint seq;
    int epoch;
    longint tile;
    notice_t notice;
    logic buffer;
    logic [7:0] ordinal;
    logic [3:0][63:0] prev1;               // latest earlier notice of the tile on each pixel, or -1
    logic [3:0][63:0] prev3;               // the notice three before on each pixel, or -1
    logic has_ordinal;
    longint ordinal_cycle;
    logic credit;
    logic returned;
    longint return_cycle;
    logic [3:0] live;
    logic face;
    logic [5:0] draw;
    logic [95:0] depth;
    logic [255:0] color;
    logic [2:0][31:0] options;             // render state candidates
    int option_count;
  } record_t;

  // COLOR, DEPTH AND STENCIL OF ONE QUAD
  typedef pixel_t [3:0] quad_image_t;

  function automatic logic [127:0] colors(input quad_image_t image);
    logic [127:0] result;
    for (int p = 0; p < 4; p++)
      result[32*p +: 32] = image[p].color;
    return result;
  endfunction

  // SCOREBOARD
  class scoreboard;

    // notice table
    record_t notes [NOTICE_SLOTS];
    int epoch = 0;
    longint notices_sent = 0;
    longint ordinals_seen = 0;
    longint returns_seen = 0;
    longint part_queue [4][$];
    longint credit_tickets [4][$];         // credit tickets whose quads may not have been written
    longint pixels_returned = 0;
    longint epoch_notices = 0;             // counts since the core reset
    longint epoch_ordinals = 0;
    longint epoch_returns = 0;

    // per pixel and buffer, since the core reset
    logic [1:0] dispatch_count [2][1024];
    longint history [2][1024][3];          // latest notices on the pixel, newest first

    // tiles
    longint tiles_ended = 0;               // tiles numbered from the core reset
    bit tile_open = 0;                     // the filling tile has taken its first notice
    longint tile_number [TILE_SLOTS];
    bit tile_ended [TILE_SLOTS];
    longint tile_list [TILE_SLOTS][$];
    logic [31:0] tile_base [TILE_SLOTS];
    logic [15:0] tile_index [TILE_SLOTS];
    pixel_t tile_clear [TILE_SLOTS];
    longint tile_end_cycle [TILE_SLOTS];
    longint tile_last_return [TILE_SLOTS];
    bit tile_built [TILE_SLOTS];
    int tile_returned [TILE_SLOTS];
    quad_image_t image [TILE_SLOTS][256][STATES];
    int image_count [TILE_SLOTS][256];

    // L2 side, counted from the core reset
    longint bursts_addressed = 0;
    longint bursts_checked = 0;
    longint responses = 0;
    longint tiles_done = 0;
    longint done_cycles [$];
    longint error_cycles [$];
    longint first_beat_cycle [$];          // per tile, in order
    longint core_reset_cycle = -1000;
    int bytes_checked = 0;

    // render state
    logic [255:0] states [$];
    int draw_state [64][2];                // candidates, -1 for none
    int draw_pending [64];                 // state being written, or -1
    int draw_previous [64][2];
    longint draw_closed [64];
    longint rs_open_cycle = -1;            // an RS_WRITE between data and response
    longint rs_close_cycle = -1000;

    // registers
    registers regs;
    registers regs_before;
    longint last_write_cycle = -1000;
    longint latch_busy_until = -1;         // no tile may start before this cycle
    bit latch_write_active = 0;
    bit tile_start_waiting = 0;            // a tile's first notice waits at the pins
    int parked_bound [4];                  // returned quads whose tile has not reached the L2
    int tile_returned_part [TILE_SLOTS][4];
    longint w1c_start [$];
    longint w1c_end [$];

    function new();
      regs = new();
      regs_before = new();
      foreach (draw_state[d]) begin
        draw_state[d][0] = -1;
        draw_state[d][1] = -1;
        draw_pending[d] = -1;
        draw_previous[d][0] = -1;
        draw_previous[d][1] = -1;
        draw_closed[d] = -1;
      end
      foreach (notes[i]) begin
        notes[i] = '0;
        notes[i].seq = -1;
      end
      reset_core();
    endfunction

    // CORE RESET: every neighbour on core_clk restarts
    function void reset_core();
      epoch++;
      epoch_notices = 0;
      epoch_ordinals = 0;
      epoch_returns = 0;
      foreach (part_queue[p]) begin
        part_queue[p].delete();
        credit_tickets[p].delete();
        parked_bound[p] = 0;
      end
      foreach (dispatch_count[b, i]) begin
        dispatch_count[b][i] = 0;
        for (int k = 0; k < 3; k++)
          history[b][i][k] = -1;
      end
      tiles_ended = 0;
      tile_open = 0;
      foreach (tile_number[t]) begin
        tile_number[t] = -1;
        tile_list[t].delete();
        tile_ended[t] = 0;
        tile_built[t] = 0;
      end
      bursts_addressed = 0;
      bursts_checked = 0;
      responses = 0;
      tiles_done = 0;
      done_cycles.delete();
      error_cycles.delete();
      first_beat_cycle.delete();
      core_reset_cycle = cycle;
      // a write of the copies cut by the reset may or may not have taken place
      foreach (draw_pending[d])
        if (draw_pending[d] >= 0) begin
          draw_state[d][1] = draw_pending[d];
          if (draw_state[d][0] < 0)
            draw_state[d][0] = draw_pending[d];
        end
    endfunction

    function int slot(input longint seq);
      return int'(seq % NOTICE_SLOTS);
    endfunction

    function int tile_slot(input longint tile);
      return int'(tile % TILE_SLOTS);
    endfunction

    // DISPATCH: a notice transferred at the pins
    function void dispatch(input longint seq, input notice_t notice);
      record_t record;
      int s;
      int t;
      s = slot(seq);
      if (notes[s].seq >= 0 && notes[s].epoch == epoch && !notes[s].notice.end_of_tile
          && tile_number[tile_slot(notes[s].tile)] == notes[s].tile)
        fail("bench: notice table overflow");

      // tile start
      t = tile_slot(tiles_ended);
      if (!tile_open) begin
        if (tile_number[t] >= 0)
          fail($sformatf("bench: tile table overflow at tile %0d", tiles_ended));
        tile_open = 1;
        tile_number[t] = tiles_ended;
        tile_ended[t] = 0;
        tile_built[t] = 0;
        tile_returned[t] = 0;
        for (int p = 0; p < 4; p++)
          tile_returned_part[t][p] = 0;
        tile_list[t].delete();
        tile_base[t] = regs.fb_base;
        tile_clear[t].color = regs.clear_color;
        tile_clear[t].depth = regs.clear_depth_stencil[23:0];
        tile_clear[t].stencil = regs.clear_depth_stencil[31:24];
        tile_last_return[t] = cycle;
      end

      record = '0;
      record.seq = seq;
      record.epoch = epoch;
      record.tile = tiles_ended;
      record.notice = notice;
      record.buffer = tiles_ended[0];
      notices_sent++;
      epoch_notices++;

      if (notice.end_of_tile) begin
        tile_ended[t] = 1;
        tile_index[t] = notice.tag;
        tile_end_cycle[t] = cycle;
        tiles_ended++;
        tile_open = 0;
        notes[s] = record;
        return;
      end

      for (int p = 0; p < 4; p++) begin
        int pixel;
        pixel = 4 * (16 * notice.qy + notice.qx) + p;
        record.prev1[p] = -1;
        record.prev3[p] = -1;
        if (notice.coverage[p]) begin
          record.ordinal[2*p +: 2] = dispatch_count[record.buffer][pixel];
          dispatch_count[record.buffer][pixel]++;
          if (history[record.buffer][pixel][0] >= 0
              && notes[slot(history[record.buffer][pixel][0])].tile == record.tile)
            record.prev1[p] = history[record.buffer][pixel][0];
          if (history[record.buffer][pixel][2] >= 0
              && notes[slot(history[record.buffer][pixel][2])].tile == record.tile)
            record.prev3[p] = history[record.buffer][pixel][2];
          history[record.buffer][pixel][2] = history[record.buffer][pixel][1];
          history[record.buffer][pixel][1] = history[record.buffer][pixel][0];
          history[record.buffer][pixel][0] = seq;
        end
      end
      notes[s] = record;
      part_queue[partition(notice.qx, notice.qy)].push_back(seq);
      tile_list[t].push_back(seq);
    endfunction

    // ORDINALS: returns the notice's sequence number, or -1
    function longint ordinal(input int lane, input logic [15:0] tag, input logic buffer,
                             input logic [7:0] ordinal_field, input logic credit);
      int s;
      int p;
      bit must_depend;
      bit may_depend;
      record_t record;
      s = int'(tag) % NOTICE_SLOTS;
      record = notes[s];
      if (record.seq < 0 || record.epoch != epoch || record.notice.end_of_tile
          || record.seq[15:0] != tag || record.has_ordinal) begin
        fail($sformatf("ordinals on lane %0d for tag %h, which has no notice waiting for them", lane, tag));
        return -1;
      end
      ordinals_seen++;
      epoch_ordinals++;
      p = partition(record.notice.qx, record.notice.qy);
      if (part_queue[p].size() == 0 || part_queue[p][0] != record.seq)
        fail($sformatf("ordinals of tag %h leave partition %0d out of dispatch order (expected tag %h)",
                       tag, p, part_queue[p].size() ? part_queue[p][0][15:0] : 16'hxxxx));
      for (int i = 0; i < part_queue[p].size(); i++)
        if (part_queue[p][i] == record.seq) begin
          part_queue[p].delete(i);
          break;
        end

      if (buffer !== record.buffer)
        fail($sformatf("tag %h: ord_buf %b, expected %b", tag, buffer, record.buffer));
      if (ordinal_field !== record.ordinal)
        fail($sformatf("tag %h quad (%0d,%0d) coverage %b: ordinals %b, expected %b", tag,
                       record.notice.qx, record.notice.qy, record.notice.coverage, ordinal_field, record.ordinal));

      // dependence and the three-in-flight limit, as far as the pins show them
      must_depend = 0;
      may_depend = 0;
      for (int k = 0; k < 4; k++) begin
        if (record.prev1[k] != -1) begin
          may_depend = 1;
          if (!notes[slot(record.prev1[k])].returned)
            must_depend = 1;
        end
        if (record.prev3[k] != -1 && !notes[slot(record.prev3[k])].returned)
          fail($sformatf("tag %h passed its queue with three earlier quads on pixel %0d not yet returned",
                         tag, k));
      end
      if (credit !== 1'b1 && must_depend)
        fail($sformatf("tag %h quad (%0d,%0d): credit clear, but an earlier quad on its pixels is still in the shader",
                       tag, record.notice.qx, record.notice.qy));
      if (credit !== 1'b0 && !may_depend)
        fail($sformatf("tag %h quad (%0d,%0d): credit set, but no earlier quad of the tile covers its pixels",
                       tag, record.notice.qx, record.notice.qy));
      if (credit === 1'b1) begin
        credit_tickets[p].push_back(record.seq);
        for (int i = credit_tickets[p].size() - 1; i >= 0; i--)
          if (maybe_written(credit_tickets[p][i]))
            credit_tickets[p].delete(i);
        if (credit_tickets[p].size() > PARK_CREDITS)
          fail($sformatf("partition %0d has given %0d credit tickets to quads that cannot have been written",
                         p, credit_tickets[p].size()));
      end

      notes[s].has_ordinal = 1;
      notes[s].ordinal_cycle = cycle;
      notes[s].credit = credit;
      return record.seq;
    endfunction

    // A quad cannot have been written while it, or an earlier quad on one of its pixels, is in the shader.
    function bit maybe_written(input longint seq);
      record_t record;
      record = notes[slot(seq)];
      if (!record.returned)
        return 0;
      for (int k = 0; k < 4; k++) begin
        longint earlier;
        earlier = record.prev1[k];
        for (int step = 0; step < 2 && earlier != -1; step++) begin
          if (!notes[slot(earlier)].returned)
            return 0;
          earlier = notes[slot(earlier)].prev1[k];
        end
      end
      return 1;
    endfunction

    // RENDER STATE CANDIDATES FOR A RETURN TRANSFERRED NOW
    function void state_options(input int draw, output logic [2:0][31:0] options, output int count);
      count = 0;
      options = '0;
      for (int k = 0; k < 2; k++)
        if (draw_state[draw][k] >= 0) begin
          options[count] = draw_state[draw][k];
          count++;
        end
      if (draw_pending[draw] >= 0) begin
        options[count] = draw_pending[draw];
        count++;
      end else if (draw_closed[draw] == cycle && draw_previous[draw][0] >= 0
                   && count < 3) begin
        options[count] = draw_previous[draw][0];
        count++;
      end
      if (count == 0)
        fail($sformatf("bench: draw %0d used before its render state was written", draw));
    endfunction

    // RETURN: a shaded quad transferred at the pins
    function void returned(input longint seq, input int lane, input logic [3:0] live, input logic face,
                           input logic [5:0] draw, input logic [95:0] depth, input logic [255:0] color);
      int s;
      int t;
      logic [2:0][31:0] options;
      int count;
      s = slot(seq);
      if (notes[s].seq != seq || notes[s].epoch != epoch || notes[s].returned) begin
        fail("bench: return of a quad that is not in the shader");
        return;
      end
      state_options(draw, options, count);
      notes[s].returned = 1;
      notes[s].return_cycle = cycle;
      notes[s].live = live;
      notes[s].face = face;
      notes[s].draw = draw;
      notes[s].depth = depth;
      notes[s].color = color;
      notes[s].options = options;
      notes[s].option_count = count;
      returns_seen++;
      epoch_returns++;
      pixels_returned += $countones(notes[s].notice.coverage);
      t = tile_slot(notes[s].tile);
      tile_returned[t]++;
      tile_returned_part[t][partition(notes[s].notice.qx, notes[s].notice.qy)]++;
      parked_bound[partition(notes[s].notice.qx, notes[s].notice.qy)]++;
      tile_last_return[t] = cycle;
    endfunction

    // RENDER STATE WRITES SEEN AT THE CSR PORT
    function void rs_data_taken(input int draw);
      states.push_back(regs.render_state());
      draw_pending[draw] = states.size() - 1;
      rs_open_cycle = cycle;
    endfunction

    function void rs_response(input int draw);
      if (draw_pending[draw] < 0)
        return;
      draw_previous[draw] = draw_state[draw];
      draw_closed[draw] = cycle;
      if (core_reset_cycle < rs_open_cycle) begin
        draw_state[draw][0] = draw_pending[draw];
        draw_state[draw][1] = -1;
      end else begin
        // a core reset met the write, which may or may not have reached the copies
        draw_state[draw][1] = draw_pending[draw];
        if (draw_state[draw][0] < 0)
          draw_state[draw][0] = draw_pending[draw];
      end
      draw_pending[draw] = -1;
      rs_open_cycle = -1;
      rs_close_cycle = cycle;
    endfunction

    // A cfg_rst_n cut the write: it either took place or did not.
    function void rs_abandoned(input int draw);
      if (draw_pending[draw] < 0)
        return;
      draw_state[draw][1] = draw_pending[draw];
      if (draw_state[draw][0] < 0)
        draw_state[draw][0] = draw_pending[draw];
      draw_pending[draw] = -1;
      rs_open_cycle = -1;
      rs_close_cycle = cycle;
    endfunction

    // TILE IMAGE, built once every quad of the tile has been returned
    // Candidates are kept per quad, since a quad takes one render state for all its pixels.
    function void build(input int t);
      for (int q = 0; q < 256; q++) begin
        image[t][q][0] = {4{tile_clear[t]}};
        image_count[t][q] = 1;
      end
      for (int k = 0; k < tile_list[t].size(); k++) begin
        record_t record;
        int q;
        quad_image_t next [STATES];
        int next_count;
        record = notes[slot(tile_list[t][k])];
        if (!record.returned) begin
          fail($sformatf("tile %0d reaches the L2 before quad tag %h (%0d,%0d) was returned",
                         tile_number[t], record.seq[15:0], record.notice.qx, record.notice.qy));
          continue;
        end
        if ((record.notice.coverage & record.live) == 4'b0000)
          continue;
        q = 16 * record.notice.qy + record.notice.qx;
        next_count = 0;
        for (int i = 0; i < image_count[t][q]; i++)
          for (int o = 0; o < record.option_count; o++) begin
            quad_image_t result;
            bit seen;
            result = image[t][q][i];
            for (int p = 0; p < 4; p++) begin
              fragment_t fragment;
              if (!(record.notice.coverage[p] && record.live[p]))
                continue;
              fragment.color = record.color[64*p +: 64];
              fragment.depth = record.depth[24*p +: 24];
              fragment.back = record.face;
              result[p] = apply(states[record.options[o]], fragment, image[t][q][i][p]);
            end
            seen = 0;
            for (int j = 0; j < next_count; j++)
              if (next[j] == result)
                seen = 1;
            if (!seen) begin
              if (next_count == STATES)
                fail("bench: too many render state candidates on one quad");
              else begin
                next[next_count] = result;
                next_count++;
              end
            end
          end
        for (int j = 0; j < next_count; j++)
          image[t][q][j] = next[j];
        image_count[t][q] = next_count;
      end
      tile_built[t] = 1;
    endfunction

    // L2: the address of the next burst
    function void l2_address(input logic [31:0] address);
      longint tile;
      int t;
      int burst;
      tile = bursts_addressed / 8;
      burst = int'(bursts_addressed % 8);
      bursts_addressed++;
      t = tile_slot(tile);
      if (tile_number[t] != tile || !tile_ended[t]) begin
        fail($sformatf("L2 burst address %h for tile %0d, which has not ended", address, tile));
        return;
      end
      if (address !== tile_address(tile_base[t], tile_index[t]) + 512 * burst)
        fail($sformatf("L2 burst %0d of tile %0d (index %0d) at %h, expected %h", burst, tile,
                       tile_index[t], address, tile_address(tile_base[t], tile_index[t]) + 512 * burst));
    endfunction

    // L2: a whole burst whose address is known
    function void l2_burst(input logic [31:0] address, input logic [15:0][255:0] data);
      longint tile;
      int t;
      int burst;
      tile = bursts_checked / 8;
      burst = int'(bursts_checked % 8);
      bursts_checked++;
      t = tile_slot(tile);
      if (tile_number[t] != tile || !tile_ended[t])
        return;
      if (burst == 0) begin
        first_beat_cycle.push_back(cycle);
        for (int p = 0; p < 4; p++)
          parked_bound[p] -= tile_returned_part[t][p];
      end
      if (!tile_built[t])
        build(t);
      for (int beat = 0; beat < 16; beat++)
        for (int half = 0; half < 2; half++) begin
          int quad;
          logic [127:0] value;
          bit match;
          quad = 32 * burst + 2 * beat + half;
          value = data[beat][128*half +: 128];
          match = 0;
          for (int i = 0; i < image_count[t][quad]; i++)
            if (value === colors(image[t][quad][i]))
              match = 1;
          bytes_checked += 16;
          if (!match)
            for (int p = 0; p < 4; p++)
              if (value[32*p +: 32] !== image[t][quad][0][p].color) begin
                fail($sformatf("tile %0d index %0d quad (%0d,%0d) pixel %0d: L2 has %h, expected %h%s",
                               tile, tile_index[t], quad % 16, quad / 16, p, value[32*p +: 32],
                               image[t][quad][0][p].color,
                               image_count[t][quad] > 1 ? " or the same pixel of another whole-quad candidate" : ""));
                break;
              end
        end
    endfunction

    // L2: a write response
    function void l2_response(input logic [1:0] response);
      longint tile;
      int t;
      tile = responses / 8;
      responses++;
      if (response != 2'b00)
        error_cycles.push_back(cycle);
      if (responses % 8 == 0) begin
        t = tile_slot(tile);
        tiles_done++;
        done_cycles.push_back(cycle);
        if (tile_number[t] == tile)
          tile_number[t] = -1;
      end
    endfunction

    // QUIET: everything sent has come back and every ended tile is done
    function bit quiet();
      return epoch_ordinals + tiles_ended == epoch_notices && epoch_returns == epoch_ordinals
             && tiles_done == tiles_ended && !tile_open;
    endfunction

    function bit shader_empty();
      return epoch_returns == epoch_ordinals;
    endfunction

    // REGISTER CHECKS FOR VALUES THAT LIVE IN CORE_CLK
    function longint count_before(ref longint list [$], input longint limit);
      longint count;
      count = 0;
      foreach (list[i])
        if (list[i] <= limit)
          count++;
      return count;
    endfunction

    function void check_status(input logic [31:0] value, input longint read_start, input longint read_end,
                               input int park_bound [4]);
      longint last_error;
      bit must_set;
      bit must_clear;
      if ((value & ~32'h0001_010f) != 0)
        fail($sformatf("STATUS reads %h, with bits set outside its fields", value));
      for (int p = 0; p < 4; p++)
        if (value[STATUS_PARK_FULL + p] && park_bound[p] < PARK_DEPTH)
          fail($sformatf("STATUS.PARK_FULL[%0d] set while at most %0d quads of that partition are parked",
                         p, park_bound[p]));
      if (value[STATUS_RS_BUSY] && rs_open_cycle < 0 && rs_close_cycle < read_start - SLACK)
        fail("STATUS.RS_BUSY set with no render state write in progress");
      if (core_reset_cycle >= read_start - SLACK)
        return;

      // L2_ERROR from the error responses and the write-one-to-clear writes
      last_error = -1;
      foreach (error_cycles[i])
        if (error_cycles[i] <= read_end)
          last_error = error_cycles[i];
      must_set = 0;
      must_clear = 0;
      if (last_error < 0)
        must_clear = 1;
      else begin
        bit cleared_after;
        bit clear_possible;
        cleared_after = 0;
        clear_possible = 0;
        foreach (w1c_start[i]) begin
          if (w1c_start[i] > last_error + SLACK && w1c_end[i] < read_start)
            cleared_after = 1;
          if (w1c_end[i] > last_error && w1c_start[i] <= read_end)
            clear_possible = 1;
        end
        if (cleared_after)
          must_clear = 1;
        if (last_error < read_start - SLACK && !clear_possible)
          must_set = 1;
      end
      if (must_set && !value[STATUS_L2_ERROR])
        fail("STATUS.L2_ERROR clear after an error response that no write has cleared");
      if (must_clear && value[STATUS_L2_ERROR])
        fail("STATUS.L2_ERROR set with no error response since the core reset or the last clearing write");
    endfunction

    function void check_tiles_done(input logic [31:0] value, input longint read_start, input longint read_end);
      longint low;
      longint high;
      if (core_reset_cycle >= read_start - SLACK)
        return;
      low = count_before(done_cycles, read_start - SLACK);
      high = count_before(done_cycles, read_end);
      if (value[31:16] != 0)
        fail($sformatf("TILES_DONE reads %h, with bits above 15 set", value));
      for (longint n = low; n <= high; n++)
        if (value[15:0] == n[15:0])
          return;
      fail($sformatf("TILES_DONE reads %0d, expected %0d to %0d", value[15:0], low, high));
    endfunction

  endclass

  // RASTERIZER
  class raster_driver;
    scoreboard sb;
    notice_t script [$];
    int gap_percent = 0;
    int single_percent = 0;
    int lane1_percent = 50;                // a single notice on lane 1
    bit hold = 0;
    longint next_seq = 0;
    bit [1:0] valid = 0;
    notice_t lanes [2];
    longint lane_seq [2];
    bit in_tile = 0;
    bit starting = 0;                      // a tile's first notice waits at the pins
    longint sent = 0;

    function new(scoreboard board);
      sb = board;
    endfunction

    function void reset();
      valid = 0;
      in_tile = 0;
      starting = 0;
    endfunction

    function bit latch_busy();
      return cycle < sb.latch_busy_until || sb.latch_write_active;
    endfunction

    function void step(input bit ready, input bit in_reset);
      int count;
      if (in_reset) begin
        reset();
        return;
      end

      // transfers, lane 0 first
      if (ready && valid != 0) begin
        for (int l = 0; l < 2; l++)
          if (valid[l]) begin
            sb.dispatch(lane_seq[l], lanes[l]);
            sent++;
          end
        valid = 0;
        starting = 0;
      end
      sb.tile_start_waiting = starting;
      if (valid != 0 || hold || script.size() == 0 || chance(gap_percent))
        return;

      // next pair
      count = (script.size() >= 2 && !chance(single_percent)) ? 2 : 1;
      for (int k = 0; k < count; k++) begin
        notice_t notice;
        int lane;
        notice = script[0];
        if (!in_tile && latch_busy())
          break;
        if (!in_tile)
          starting = 1;
        in_tile = !notice.end_of_tile;
        void'(script.pop_front());
        lane = k;
        if (count == 1 && chance(lane1_percent))
          lane = 1;
        if (!notice.end_of_tile)
          notice.tag = next_seq[15:0];
        lanes[lane] = notice;
        lane_seq[lane] = next_seq;
        next_seq++;
        valid[lane] = 1;
      end
      sb.tile_start_waiting = starting;
    endfunction
  endclass

  // SHADER
  class shader_model;
    scoreboard sb;
    int latency_min = 4;
    int latency_max = 40;
    int long_percent = 0;
    int long_min = 100;
    int long_max = 160;
    int valid_percent = 100;
    int kill_percent = 0;
    int back_percent = 30;
    int wild_percent = 20;
    int depth_values = 0;                  // 0: any depth, else one of this many
    bit in_order = 0;                      // return the oldest ready quad first
    bit manual = 0;                        // keep every quad until the test releases it
    bit lane_by_part = 0;                  // lane l returns only quads of partitions 2l and 2l+1
    bit [1:0] lanes_used = 2'b11;
    longint kept [$];
    int draws [$];
    int first_latency = -1;                // latency of the next quad, once
    longint wheel [WHEEL][$];
    longint pool [$];
    logic ticket_buffer [NOTICE_SLOTS];
    logic [7:0] ticket_ordinal [NOTICE_SLOTS];
    logic ticket_credit [NOTICE_SLOTS];
    bit [1:0] valid = 0;
    longint lane_seq [2];
    logic [3:0] qx [2];
    logic [3:0] qy [2];
    logic buffer [2];
    logic [7:0] ordinal [2];
    logic credit [2];
    logic [3:0] coverage [2];
    logic [3:0] live [2];
    logic face [2];
    logic [5:0] draw [2];
    logic [95:0] depth [2];
    logic [255:0] color [2];
    int held = 0;
    longint lane_busy = 0;                 // lane cycles with a quad transferred
    longint lane_refused = 0;              // lane cycles with a quad held by ret_ready
    longint lane_empty = 0;                // lane cycles with nothing to return

    function new(scoreboard board);
      sb = board;
      draws.push_back(0);
      foreach (ticket_buffer[i]) begin
        ticket_buffer[i] = 0;
        ticket_ordinal[i] = 0;
        ticket_credit[i] = 0;
      end
    endfunction

    function void reset();
      foreach (wheel[i])
        wheel[i].delete();
      pool.delete();
      kept.delete();
      valid = 0;
      held = 0;
    endfunction

    function int latency();
      int value;
      if (first_latency >= 0) begin
        value = first_latency;
        first_latency = -1;
        return value;
      end
      if (chance(long_percent))
        return between(long_min, long_max);
      return between(latency_min, latency_max);
    endfunction

    function void take(input longint seq, input logic buffer_bit, input logic [7:0] ordinal_field,
                       input logic credit_bit);
      int s;
      int wait_cycles;
      s = int'(seq % NOTICE_SLOTS);
      ticket_buffer[s] = buffer_bit;
      ticket_ordinal[s] = ordinal_field;
      ticket_credit[s] = credit_bit;
      if (manual) begin
        kept.push_back(seq);
        held++;
        return;
      end
      wait_cycles = latency();
      if (wait_cycles >= WHEEL)
        wait_cycles = WHEEL - 1;
      wheel[int'((cycle + wait_cycles) % WHEEL)].push_back(seq);
      held++;
    endfunction

    function void give_back(input longint seq);
      for (int i = 0; i < kept.size(); i++)
        if (kept[i] == seq) begin
          kept.delete(i);
          pool.push_back(seq);
          return;
        end
      fail($sformatf("bench: quad %0d is not kept in the shader", seq));
    endfunction

    function void give_back_all();
      foreach (kept[i])
        pool.push_back(kept[i]);
      kept.delete();
    endfunction

    function logic [23:0] random_depth();
      if (depth_values == 0)
        return 24'(random32());
      return 24'(below(depth_values) * 24'h20_0001);
    endfunction

    function void step(input logic [1:0] ready, input bit in_reset);
      int slot_index;
      if (in_reset) begin
        reset();
        return;
      end

      // transfers
      for (int l = 0; l < 2; l++) begin
        if (!valid[l])
          lane_empty++;
        else if (!ready[l])
          lane_refused++;
        else
          lane_busy++;
      end
      for (int l = 0; l < 2; l++)
        if (valid[l] && ready[l]) begin
          sb.returned(lane_seq[l], l, live[l], face[l], draw[l], depth[l], color[l]);
          valid[l] = 0;
          held--;
        end

      // quads whose latency has passed
      slot_index = int'(cycle % WHEEL);
      for (int i = 0; i < wheel[slot_index].size(); i++)
        pool.push_back(wheel[slot_index][i]);
      wheel[slot_index].delete();

      // next quad on each free lane, in any order
      for (int l = 0; l < 2; l++) begin
        int pick;
        longint seq;
        record_t record;
        if (!lanes_used[l] || valid[l] || pool.size() == 0 || !chance(valid_percent))
          continue;
        pick = below(pool.size() < 6 ? pool.size() : 6);
        if (chance(10))
          pick = below(pool.size());
        if (in_order)
          pick = 0;
        if (lane_by_part) begin
          pick = -1;
          foreach (pool[i]) begin
            record = sb.notes[int'(pool[i] % NOTICE_SLOTS)];
            if (partition(record.notice.qx, record.notice.qy) / 2 == l) begin
              pick = i;
              break;
            end
          end
          if (pick < 0)
            continue;
        end
        seq = pool[pick];
        pool.delete(pick);
        record = sb.notes[int'(seq % NOTICE_SLOTS)];
        lane_seq[l] = seq;
        qx[l] = record.notice.qx;
        qy[l] = record.notice.qy;
        coverage[l] = record.notice.coverage;
        buffer[l] = ticket_buffer[int'(seq % NOTICE_SLOTS)];
        ordinal[l] = ticket_ordinal[int'(seq % NOTICE_SLOTS)];
        credit[l] = ticket_credit[int'(seq % NOTICE_SLOTS)];
        for (int p = 0; p < 4; p++) begin
          live[l][p] = !chance(kill_percent);
          depth[l][24*p +: 24] = random_depth();
          for (int c = 0; c < 4; c++)
            color[l][64*p + 16*c +: 16] = random_half(wild_percent);
        end
        face[l] = chance(back_percent);
        draw[l] = 6'(draws[below(draws.size())]);
        valid[l] = 1;
      end
    endfunction
  endclass

  // L2 SLAVE
  class l2_slave;
    scoreboard sb;
    int aw_percent = 100;
    int w_percent = 100;
    int response_min = 1;
    int response_max = 4;
    int error_percent = 0;
    bit stall = 0;
    bit hold_responses = 0;                // a response goes out only at release_cycle
    longint release_cycle = -1;
    logic [1:0] release_code = 0;
    bit awready = 0;
    bit wready = 0;
    bit bvalid = 0;
    logic [1:0] bresp = 0;
    bit last_awvalid = 0;
    bit last_awready = 0;
    logic [31:0] last_awaddr;
    logic [7:0] last_awlen;
    bit last_wvalid = 0;
    bit last_wready = 0;
    logic [255:0] last_wdata;
    bit last_wlast;
    logic [31:0] addresses [$];
    longint address_count = 0;
    longint burst_count = 0;
    longint matched = 0;
    int beat = 0;
    logic [15:0][255:0] data;
    logic [15:0][255:0] bursts [$];
    longint response_due [$];
    logic [1:0] response_code [$];
    longint beats = 0;
    longint beat_cycles [$];               // cycle of each first beat, for the records
    longint stalled_cycles = 0;

    function new(scoreboard board);
      sb = board;
    endfunction

    function void reset();
      awready = 0;
      wready = 0;
      bvalid = 0;
      bresp = 0;
      last_awvalid = 0;
      last_wvalid = 0;
      addresses.delete();
      bursts.delete();
      response_due.delete();
      response_code.delete();
      address_count = 0;
      burst_count = 0;
      matched = 0;
      beat = 0;
    endfunction

    function void step(input bit awvalid, input logic [31:0] awaddr, input logic [7:0] awlen,
                       input bit wvalid, input logic [255:0] wdata, input bit wlast, input bit bready,
                       input bit in_reset);
      if (in_reset) begin
        reset();
        return;
      end

      // protocol of the master
      if (last_awvalid && !last_awready) begin
        if (!awvalid)
          fail("l2_awvalid fell before l2_awready");
        else if (awaddr !== last_awaddr || awlen !== last_awlen)
          fail("l2_awaddr or l2_awlen changed while waiting for l2_awready");
      end
      if (last_wvalid && !last_wready) begin
        if (!wvalid)
          fail("l2_wvalid fell before l2_wready");
        else if (wdata !== last_wdata || wlast !== last_wlast)
          fail("l2_wdata or l2_wlast changed while waiting for l2_wready");
      end
      if (awvalid && awlen !== 8'd15)
        fail($sformatf("l2_awlen is %0d, expected 15", awlen));
      if (awvalid === 1'bx || wvalid === 1'bx || bready === 1'bx)
        fail("l2_ valid or ready unknown out of reset");
      last_awvalid = awvalid;
      last_awready = awready;
      last_awaddr = awaddr;
      last_awlen = awlen;
      last_wvalid = wvalid;
      last_wready = wready;
      last_wdata = wdata;
      last_wlast = wlast;

      // address
      if (awvalid && awready) begin
        addresses.push_back(awaddr);
        address_count++;
        sb.l2_address(awaddr);
      end

      // data
      if (wvalid && wready) begin
        if (beat == 0) begin
          if (address_count <= burst_count && !awvalid)
            fail($sformatf("first beat of burst %0d transferred before its address was issued", burst_count));
          beat_cycles.push_back(cycle);
        end
        data[beat] = wdata;
        beats++;
        if (wlast !== (beat == 15))
          fail($sformatf("l2_wlast is %b on beat %0d of a burst", wlast, beat + 1));
        beat++;
        if (beat == 16) begin
          bursts.push_back(data);
          burst_count++;
          beat = 0;
        end
      end

      // whole bursts with their addresses
      while (bursts.size() > 0 && matched < address_count) begin
        sb.l2_burst(addresses[0], bursts[0]);
        void'(addresses.pop_front());
        void'(bursts.pop_front());
        matched++;
        response_due.push_back(cycle + between(response_min, response_max));
        response_code.push_back(chance(error_percent) ? 2'(between(2, 3)) : 2'b00);
      end

      // responses
      if (bvalid && bready) begin
        sb.l2_response(bresp);
        bvalid = 0;
      end
      if (!bvalid && response_due.size() > 0 && response_due[0] <= cycle && !stall
          && (!hold_responses || cycle == release_cycle)) begin
        bvalid = 1;
        bresp = hold_responses ? release_code : response_code[0];
        void'(response_due.pop_front());
        void'(response_code.pop_front());
      end

      awready = !stall && chance(aw_percent);
      wready = !stall && chance(w_percent);
      if (stall)
        stalled_cycles++;
    endfunction
  endclass

  // AXI4-LITE MASTER
  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] order;                     // 0 together, 1 address first, 2 data first, 3 random
    logic wait_other;                      // start only once the other channel is idle
    logic early;                           // show the next request before this response
  } csr_request_t;

  class csr_master;
    scoreboard sb;
    csr_request_t requests [$];            // in issue order, reads and writes together
    int bready_percent = 100;
    int rready_percent = 100;
    int delay_max = 2;
    bit awvalid = 0;
    bit wvalid = 0;
    bit bready = 0;
    bit arvalid = 0;
    bit rready = 0;
    logic [11:0] awaddr = 0;
    logic [31:0] wdata = 0;
    logic [3:0] wstrb = 0;
    logic [11:0] araddr = 0;
    bit write_busy = 0;
    bit write_waiting = 0;                 // both taken, response awaited
    bit address_taken = 0;
    bit data_taken = 0;
    int data_delay = 0;
    csr_request_t write_request;
    longint write_start = 0;
    longint response_edge = -1;            // core_clk edge at which csr_bvalid last rose
    bit read_busy = 0;
    bit read_waiting = 0;
    csr_request_t read_request;
    longint read_start = 0;
    bit last_bvalid = 0;
    bit last_bready = 0;
    bit last_rvalid = 0;
    bit last_rready = 0;
    logic [31:0] last_rdata;
    logic [31:0] read_value;
    longint reads_done = 0;
    longint writes_done = 0;
    int park_bound [4];

    function new(scoreboard board);
      sb = board;
    endfunction

    function bit idle();
      return requests.size() == 0 && !write_busy && !read_busy;
    endfunction

    function bit next_write(input bit early_only);
      if (requests.size() == 0 || !requests[0].write)
        return 0;
      if (early_only)
        return requests[0].early && !(is_latched(requests[0].address) && sb.tile_start_waiting);
      return !(requests[0].wait_other && read_busy) && !(is_latched(requests[0].address) && sb.tile_start_waiting);
    endfunction

    function bit next_read(input bit early_only);
      if (requests.size() == 0 || requests[0].write)
        return 0;
      if (early_only)
        return requests[0].early;
      return !(requests[0].wait_other && write_busy);
    endfunction

    static function bit is_latched(input logic [11:0] address);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      return word == CSR_FB_BASE || word == CSR_CLEAR_COLOR || word == CSR_CLEAR_DEPTH_STENCIL;
    endfunction

    static function bit is_rs_write(input logic [11:0] address);
      return {address[11:2], 2'b00} == CSR_RS_WRITE;
    endfunction

    // A cfg_rst_n: the master restarts, and a write it cut may or may not have taken place.
    function void reset();
      if (write_busy && (address_taken || data_taken || awvalid || wvalid)) begin
        if (is_rs_write(write_request.address) && write_request.strobe[0] && data_taken)
          sb.rs_abandoned(int'(write_request.data[5:0]));
        if ({write_request.address[11:2], 2'b00} == CSR_STATUS && write_request.strobe[1]
            && write_request.data[STATUS_L2_ERROR]) begin
          sb.w1c_start.push_back(write_start);
          sb.w1c_end.push_back(cycle + 4);
        end
      end
      write_busy = 0;
      write_waiting = 0;
      read_busy = 0;
      read_waiting = 0;
      awvalid = 0;
      wvalid = 0;
      bready = 0;
      arvalid = 0;
      rready = 0;
      last_bvalid = 0;
      last_rvalid = 0;
      address_taken = 0;
      data_taken = 0;
      sb.regs.reset();
      sb.regs_before.reset();
      sb.last_write_cycle = cycle;
      sb.latch_write_active = 1;
    endfunction

    function void start_write();
      write_request = requests.pop_front();
      write_busy = 1;
      write_waiting = 0;
      address_taken = 0;
      data_taken = 0;
      awaddr = write_request.address;
      wdata = write_request.data;
      wstrb = write_request.strobe;
      case (write_request.order == 3 ? 2'(below(3)) : write_request.order)
        2'd1: begin
          awvalid = 1;
          data_delay = below(delay_max + 1);
        end
        2'd2: begin
          wvalid = 1;
          data_delay = below(delay_max + 1);
        end
        default: begin
          awvalid = 1;
          wvalid = 1;
        end
      endcase
      if (is_latched(write_request.address))
        sb.latch_write_active = 1;
    endfunction

    function void finish_write();
      logic [11:0] word;
      word = {write_request.address[11:2], 2'b00};
      sb.regs_before.fb_base = sb.regs.fb_base;
      sb.regs_before.clear_color = sb.regs.clear_color;
      sb.regs_before.clear_depth_stencil = sb.regs.clear_depth_stencil;
      sb.regs_before.rs_data = sb.regs.rs_data;
      sb.regs.write(write_request.address, write_request.data, write_request.strobe);
      sb.last_write_cycle = cycle;
      if (is_rs_write(write_request.address) && write_request.strobe[0])
        sb.rs_response(int'(write_request.data[5:0]));
      if (word == CSR_STATUS && write_request.strobe[1] && write_request.data[STATUS_L2_ERROR]) begin
        sb.w1c_start.push_back(write_start);
        sb.w1c_end.push_back(cycle);
      end
      if (is_latched(write_request.address)) begin
        sb.latch_write_active = 0;
        sb.latch_busy_until = cycle + 8;
      end
      writes_done++;
    endfunction

    function void check_read(input logic [31:0] value);
      logic [11:0] word;
      logic [31:0] expected;
      
      bit known;
      bit match;
      word = {read_request.address[11:2], 2'b00};
      if (word == CSR_STATUS) begin
        sb.check_status(value, read_start, cycle, park_bound);
        return;
      end
      if (word == CSR_TILES_DONE) begin
        sb.check_tiles_done(value, read_start, cycle);
        return;
      end
      expected = sb.regs.read(read_request.address, known);
      match = value === expected;
      if (sb.last_write_cycle >= read_start && value === sb.regs_before.read(read_request.address, known))
        match = 1;
      if (write_busy && (address_taken || data_taken)) begin
        registers after;
        after = new();
        after.fb_base = sb.regs.fb_base;
        after.clear_color = sb.regs.clear_color;
        after.clear_depth_stencil = sb.regs.clear_depth_stencil;
        after.rs_data = sb.regs.rs_data;
        after.write(write_request.address, write_request.data, write_request.strobe);
        if (value === after.read(read_request.address, known))
          match = 1;
      end
      if (!match)
        fail($sformatf("CSR read of %h returned %h, expected %h", read_request.address, value, expected));
    endfunction

    function void step(input bit awready, input bit wready, input bit bvalid, input logic [1:0] bresp,
                       input bit arready, input bit rvalid, input logic [31:0] rdata, input logic [1:0] rresp,
                       input bit in_reset);
      if (in_reset) begin
        if (write_busy || read_busy || awvalid || wvalid || arvalid)
          reset();
        else begin
          sb.regs.reset();
          sb.latch_write_active = 1;
        end
        return;
      end
      if (sb.latch_write_active && !write_busy) begin
        sb.latch_write_active = 0;
        sb.latch_busy_until = cycle + 8;
      end

      // protocol of the slave
      if (last_bvalid && !last_bready && !bvalid)
        fail("csr_bvalid fell before csr_bready");
      if (last_rvalid && !last_rready && (!rvalid || rdata !== last_rdata))
        fail("csr_rvalid fell or csr_rdata changed before csr_rready");
      if (bvalid && !write_waiting)
        fail("csr_bvalid with no write holding both address and data");
      if (rvalid && !read_waiting)
        fail("csr_rvalid with no read outstanding");
      // The pins seen at this cfg_clk edge were set at the one before, two core_clk edges back.
      if (bvalid && !last_bvalid)
        response_edge = cycle - 2;
      last_bvalid = bvalid;
      last_bready = bready;
      last_rvalid = rvalid;
      last_rready = rready;
      last_rdata = rdata;

      // write channel
      if (awvalid && awready) begin
        if (write_waiting)
          fail("csr_ took a write address before the previous write response was accepted");
        else begin
          address_taken = 1;
          awvalid = 0;
          write_start = cycle;
        end
      end
      if (wvalid && wready) begin
        if (write_waiting)
          fail("csr_ took write data before the previous write response was accepted");
        else begin
          data_taken = 1;
          wvalid = 0;
          write_start = cycle;
          if (is_rs_write(write_request.address) && write_request.strobe[0])
            sb.rs_data_taken(int'(write_request.data[5:0]));
        end
      end
      if (bvalid && bready) begin
        if (bresp !== 2'b00)
          fail($sformatf("csr_bresp is %b", bresp));
        if (write_waiting) begin
          finish_write();
          write_busy = 0;
          write_waiting = 0;
          if (awvalid || wvalid) begin
            // the next request was shown early and now goes on
            write_busy = 1;
            write_request = requests.pop_front();
            address_taken = 0;
            data_taken = 0;
          end
        end
      end
      if (write_busy && !write_waiting) begin
        if (address_taken && data_taken)
          write_waiting = 1;
        else if (address_taken && !data_taken && !wvalid) begin
          if (data_delay > 0)
            data_delay--;
          else
            wvalid = 1;
        end else if (data_taken && !address_taken && !awvalid) begin
          if (data_delay > 0)
            data_delay--;
          else
            awvalid = 1;
        end
      end
      if (write_waiting && !awvalid && !wvalid && next_write(1)) begin
        if (is_latched(requests[0].address))
          sb.latch_write_active = 1;
        awaddr = requests[0].address;
        wdata = requests[0].data;
        wstrb = requests[0].strobe;
        awvalid = 1;
        wvalid = 1;
      end
      bready = chance(bready_percent);

      // read channel
      if (arvalid && arready) begin
        if (read_waiting)
          fail("csr_ took a read address before the previous read data was accepted");
        else begin
          arvalid = 0;
          read_waiting = 1;
          read_start = cycle;
          park_bound = sb.parked_bound;
        end
      end
      if (read_waiting)
        for (int p = 0; p < 4; p++)
          if (sb.parked_bound[p] > park_bound[p])
            park_bound[p] = sb.parked_bound[p];
      if (rvalid && rready) begin
        if (rresp !== 2'b00)
          fail($sformatf("csr_rresp is %b", rresp));
        if (read_waiting) begin
          read_value = rdata;
          check_read(rdata);
          reads_done++;
          read_busy = 0;
          read_waiting = 0;
          if (arvalid) begin
            read_busy = 1;
            read_request = requests.pop_front();
          end
        end
      end
      if (read_waiting && !arvalid && next_read(1)) begin
        araddr = requests[0].address;
        arvalid = 1;
      end
      rready = chance(rready_percent);

      // new requests, in order, each on its own channel
      for (int k = 0; k < 2; k++) begin
        if (!write_busy && next_write(0))
          start_write();
        else if (!read_busy && next_read(0)) begin
          read_request = requests.pop_front();
          read_busy = 1;
          araddr = read_request.address;
          arvalid = 1;
        end
      end
    endfunction
  endclass

endpackage
