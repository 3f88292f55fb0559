package pbe_ref;

  import pbe_pkg::*;

  // REVISION
  // Chosen with +REVISION=base or +REVISION=B; the base is the default.
  typedef enum {REVISION_BASE, REVISION_B} revision_t;

  function automatic revision_t revision();
    string name;
    if (!$value$plusargs("REVISION=%s", name) || name == "base")
      return REVISION_BASE;
    if (name == "B")
      return REVISION_B;
    $fatal(1, "REVISION=%s is neither base nor B", name);
    return REVISION_BASE;
  endfunction

  // PIXEL STATE
  typedef struct packed {
    logic [7:0] stencil;
    logic [23:0] depth;
    logic [31:0] color;                    // RGBA8, red in the low byte
  } pixel_t;

  // ONE SHADED PIXEL
  typedef struct packed {
    logic [63:0] color;                    // RGBA FP16, red in the low half word
    logic [23:0] depth;
    logic back;                            // back-facing primitive
  } fragment_t;

  // CONVERSION

  // floor(min(max(f, 0), 1) * 255 + 0.5), computed exactly on the FP16 fields.
  function automatic logic [7:0] unorm8(input logic [15:0] half);
    logic sign;
    logic [4:0] exponent;
    logic [9:0] fraction;
    longint unsigned mantissa;
    int shift;
    sign = half[15];
    exponent = half[14:10];
    fraction = half[9:0];
    if (exponent == 5'd31)
      return (fraction != 0 || sign) ? 8'd0 : 8'd255;
    if (sign)
      return 8'd0;
    if (exponent >= 5'd15)
      return 8'd255;
    if (exponent == 5'd0) begin
      mantissa = fraction;
      shift = 24;
    end else begin
      mantissa = 1024 + fraction;
      shift = 25 - exponent;
    end
    return 8'((mantissa * 510 + (64'd1 << shift)) >> (shift + 1));
  endfunction

  function automatic logic [31:0] rgba8(input logic [63:0] color);
    logic [31:0] result;
    for (int channel = 0; channel < 4; channel++)
      result[8*channel +: 8] = unorm8(color[16*channel +: 16]);
    return result;
  endfunction

  // BLENDING

  function automatic logic [7:0] mul(input logic [7:0] a, input logic [7:0] b);
    logic [16:0] t;
    t = a * b + 17'd128;
    return 8'((t + (t >> 8)) >> 8);
  endfunction

  function automatic logic [7:0] factor(input logic [3:0] select, input logic [31:0] source,
                                        input logic [31:0] destination, input logic [31:0] constant,
                                        input int channel);
    case (select)
      BF_ZERO: return 8'd0;
      BF_ONE: return 8'd255;
      BF_SRC_COLOR: return source[8*channel +: 8];
      BF_ONE_MINUS_SRC_COLOR: return 8'd255 - source[8*channel +: 8];
      BF_DST_COLOR: return destination[8*channel +: 8];
      BF_ONE_MINUS_DST_COLOR: return 8'd255 - destination[8*channel +: 8];
      BF_SRC_ALPHA: return source[31:24];
      BF_ONE_MINUS_SRC_ALPHA: return 8'd255 - source[31:24];
      BF_DST_ALPHA: return destination[31:24];
      BF_ONE_MINUS_DST_ALPHA: return 8'd255 - destination[31:24];
      BF_CONSTANT_COLOR: return constant[8*channel +: 8];
      BF_ONE_MINUS_CONSTANT_COLOR: return 8'd255 - constant[8*channel +: 8];
      BF_CONSTANT_ALPHA: return constant[31:24];
      BF_ONE_MINUS_CONSTANT_ALPHA: return 8'd255 - constant[31:24];
      BF_SRC_ALPHA_SATURATE: begin
        if (channel == 3)
          return 8'd255;
        return (source[31:24] < 8'd255 - destination[31:24]) ? source[31:24] : 8'd255 - destination[31:24];
      end
      default: return 8'd0;
    endcase
  endfunction

  function automatic logic [7:0] combine(input logic [2:0] operation, input logic [7:0] source,
                                         input logic [7:0] destination, input logic [7:0] source_factor,
                                         input logic [7:0] destination_factor);
    int s;
    int d;
    s = mul(source, source_factor);
    d = mul(destination, destination_factor);
    case (operation)
      BOP_SUBTRACT: return 8'((s > d) ? s - d : 0);
      BOP_REVERSE_SUBTRACT: return 8'((d > s) ? d - s : 0);
      BOP_MIN: return (source < destination) ? source : destination;
      BOP_MAX: return (source > destination) ? source : destination;
      default: return 8'((s + d > 255) ? 255 : s + d);
    endcase
  endfunction

  function automatic logic [31:0] blend(input logic [255:0] state, input logic [31:0] source,
                                        input logic [31:0] destination);
    logic [31:0] result;
    logic [31:0] constant;
    logic [3:0] source_select;
    logic [3:0] destination_select;
    logic [2:0] operation;
    constant = state[RS_BLEND_CONSTANT +: 32];
    for (int channel = 0; channel < 4; channel++) begin
      if (channel == 3) begin
        source_select = state[RS_ALPHA_SRC_FACTOR +: 4];
        destination_select = state[RS_ALPHA_DST_FACTOR +: 4];
        operation = state[RS_ALPHA_OP +: 3];
      end else begin
        source_select = state[RS_COLOR_SRC_FACTOR +: 4];
        destination_select = state[RS_COLOR_DST_FACTOR +: 4];
        operation = state[RS_COLOR_OP +: 3];
      end
      result[8*channel +: 8] = combine(operation, source[8*channel +: 8], destination[8*channel +: 8],
                                       factor(source_select, source, destination, constant, channel),
                                       factor(destination_select, source, destination, constant, channel));
    end
    return result;
  endfunction

  // DEPTH AND STENCIL

  function automatic logic compare(input logic [2:0] func, input logic [23:0] a, input logic [23:0] b);
    case (func)
      FUNC_NEVER: return 1'b0;
      FUNC_LESS: return a < b;
      FUNC_EQUAL: return a == b;
      FUNC_LEQUAL: return a <= b;
      FUNC_GREATER: return a > b;
      FUNC_NOTEQUAL: return a != b;
      FUNC_GEQUAL: return a >= b;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [7:0] stencil_op(input logic [2:0] operation, input logic [7:0] value,
                                            input logic [7:0] reference);
    case (operation)
      SOP_ZERO: return 8'd0;
      SOP_REPLACE: return reference;
      SOP_INCR_SAT: return (value == 8'd255) ? value : value + 8'd1;
      SOP_DECR_SAT: return (value == 8'd0) ? value : value - 8'd1;
      SOP_INVERT: return ~value;
      SOP_INCR_WRAP: return value + 8'd1;
      SOP_DECR_WRAP: return value - 8'd1;
      default: return value;
    endcase
  endfunction

  // ONE PIXEL OF A QUAD
  function automatic pixel_t apply(input logic [255:0] state, input fragment_t fragment,
                                   input pixel_t destination);
    pixel_t result;
    int face;
    logic [2:0] stencil_func;
    logic [2:0] fail_op;
    logic [2:0] depth_fail_op;
    logic [2:0] pass_op;
    logic [7:0] reference;
    logic [7:0] read_mask;
    logic [7:0] write_mask;
    logic stencil_pass;
    logic depth_pass;
    logic [7:0] new_stencil;
    logic [31:0] source;
    logic [31:0] blended;
    logic [3:0] color_mask;

    face = fragment.back ? RS_BACK_FUNC - RS_FRONT_FUNC : 0;
    stencil_func = state[RS_FRONT_FUNC + face +: 3];
    fail_op = state[RS_FRONT_FAIL_OP + face +: 3];
    depth_fail_op = state[RS_FRONT_DEPTH_FAIL_OP + face +: 3];
    pass_op = state[RS_FRONT_PASS_OP + face +: 3];
    reference = state[RS_FRONT_REFERENCE + (fragment.back ? RS_BACK_REFERENCE - RS_FRONT_REFERENCE : 0) +: 8];
    read_mask = state[RS_FRONT_READ_MASK + (fragment.back ? RS_BACK_READ_MASK - RS_FRONT_READ_MASK : 0) +: 8];
    write_mask = state[RS_FRONT_WRITE_MASK + (fragment.back ? RS_BACK_WRITE_MASK - RS_FRONT_WRITE_MASK : 0) +: 8];

    result = destination;

    // tests
    if (state[RS_STENCIL_ENABLE])
      stencil_pass = compare(stencil_func, {16'd0, reference & read_mask}, {16'd0, destination.stencil & read_mask});
    else
      stencil_pass = 1'b1;
    if (state[RS_DEPTH_TEST_ENABLE])
      depth_pass = compare(state[RS_DEPTH_FUNC +: 3], fragment.depth, destination.depth);
    else
      depth_pass = 1'b1;

    // stencil update
    if (state[RS_STENCIL_ENABLE]) begin
      if (!stencil_pass)
        new_stencil = stencil_op(fail_op, destination.stencil, reference);
      else if (!depth_pass)
        new_stencil = stencil_op(depth_fail_op, destination.stencil, reference);
      else
        new_stencil = stencil_op(pass_op, destination.stencil, reference);
      result.stencil = (destination.stencil & ~write_mask) | (new_stencil & write_mask);
    end

    if (!(stencil_pass && depth_pass))
      return result;

    // color and depth of a passing pixel
    source = rgba8(fragment.color);
    blended = state[RS_BLEND_ENABLE] ? blend(state, source, destination.color) : source;
    color_mask = state[RS_COLOR_WRITE_MASK +: 4];
    for (int channel = 0; channel < 4; channel++)
      if (color_mask[channel])
        result.color[8*channel +: 8] = blended[8*channel +: 8];
    if (state[RS_DEPTH_TEST_ENABLE] && state[RS_DEPTH_WRITE_ENABLE])
      result.depth = fragment.depth;
    return result;
  endfunction

  // TILE ADDRESSES
  function automatic logic [31:0] tile_address(input logic [31:0] fb_base, input logic [15:0] index);
    return {fb_base[31:12], 12'd0} + {index, 12'd0};
  endfunction

  // Byte offset of a pixel in its tile, from the quad number and the pixel in the quad.
  function automatic int pixel_offset(input int quad, input int pixel);
    return 16 * quad + 4 * pixel;
  endfunction

  function automatic int partition(input int qx, input int qy);
    return (qx + 2 * qy) % 4;
  endfunction

  // REGISTERS IN CFG_CLK
  class registers;
    logic [31:0] fb_base;
    logic [31:0] clear_color;
    logic [31:0] clear_depth_stencil;
    logic [31:0] rs_data [8];

    function new();
      reset();
    endfunction

    function void reset();
      fb_base = 0;
      clear_color = 0;
      clear_depth_stencil = 0;
      foreach (rs_data[i])
        rs_data[i] = 0;
    endfunction

    static function logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data,
                                       input logic [3:0] strobe);
      logic [31:0] result;
      result = old_value;
      for (int i = 0; i < 4; i++)
        if (strobe[i])
          result[8*i +: 8] = data[8*i +: 8];
      return result;
    endfunction

    // Registers that the write changes here; STATUS and RS_WRITE act elsewhere.
    function void write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (word == CSR_FB_BASE)
        fb_base = merge(fb_base, data, strobe) & 32'hffff_f000;
      else if (word == CSR_CLEAR_COLOR)
        clear_color = merge(clear_color, data, strobe);
      else if (word == CSR_CLEAR_DEPTH_STENCIL)
        clear_depth_stencil = merge(clear_depth_stencil, data, strobe);
      else if (word >= CSR_RS_DATA0 && word < CSR_RS_DATA0 + 12'h20)
        rs_data[word[4:2]] = merge(rs_data[word[4:2]], data, strobe);
    endfunction

    // Read value of a register held in cfg_clk; the flag tells whether the address is one.
    function logic [31:0] read(input logic [11:0] address, output logic known);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      known = 1'b1;
      if (word == CSR_ID)
        return PBE_ID;
      if (word == CSR_FB_BASE)
        return fb_base;
      if (word == CSR_CLEAR_COLOR)
        return clear_color;
      if (word == CSR_CLEAR_DEPTH_STENCIL)
        return clear_depth_stencil;
      if (word == CSR_RS_WRITE)
        return 0;
      if (word >= CSR_RS_DATA0 && word < CSR_RS_DATA0 + 12'h20)
        return rs_data[word[4:2]];
      if (word == CSR_STATUS || word == CSR_TILES_DONE)
        known = 1'b0;
      return 0;
    endfunction

    function logic [255:0] render_state();
      logic [255:0] state;
      foreach (rs_data[i])
        state[32*i +: 32] = rs_data[i];
      return state;
    endfunction
  endclass

  // BANK SLOTS OF ONE PARTITION
  // One call per slot boundary. Refusals are counted in both revisions, and only the B
  // stepping gives the drain the slot after four running.
  typedef enum {SLOT_IDLE, SLOT_BLEND, SLOT_DRAIN} slot_owner_t;

  class bank_slots;
    revision_t stepping;
    int refusals;

    function new(input revision_t stepping);
      this.stepping = stepping;
      reset();
    endfunction

    function void reset();
      refusals = 0;
    endfunction

    function slot_owner_t grant(input bit blend_ready, input bit drain_request);
      slot_owner_t owner;
      if (drain_request && (!blend_ready || (stepping == REVISION_B && refusals == 4)))
        owner = SLOT_DRAIN;
      else if (blend_ready)
        owner = SLOT_BLEND;
      else
        owner = SLOT_IDLE;
      if (owner == SLOT_BLEND && drain_request)
        refusals++;
      else
        refusals = 0;
      return owner;
    endfunction
  endclass

  // STATUS BITS OF THE B STEPPING
  // PARK_FULL_SEEN in core_clk. A set wins over a clear in the same cycle.
  class status_b;
    localparam int PARK_FULL_SEEN = 9;

    revision_t stepping;
    bit park_full_seen;

    function new(input revision_t stepping);
      this.stepping = stepping;
      reset();
    endfunction

    // core_rst_n only
    function void reset();
      park_full_seen = 0;
    endfunction

    // Whether a performed write clears the bit.
    function bit clears(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
      return stepping == REVISION_B && {address[11:2], 2'b00} == CSR_STATUS && strobe[1]
             && data[PARK_FULL_SEEN];
    endfunction

    // One core_clk cycle, with the live PARK_FULL field and the cycle's clear.
    function void cycle(input logic [PARTS-1:0] park_full, input bit clear);
      if (stepping != REVISION_B)
        return;
      if (park_full != 0)
        park_full_seen = 1;
      else if (clear)
        park_full_seen = 0;
    endfunction

    // STATUS bits that can read 1 in this revision
    function logic [31:0] defined_bits();
      logic [31:0] bits;
      bits = 0;
      bits[STATUS_PARK_FULL +: PARTS] = '1;
      bits[STATUS_L2_ERROR] = 1;
      bits[STATUS_RS_BUSY] = 1;
      if (stepping == REVISION_B)
        bits[PARK_FULL_SEEN] = 1;
      return bits;
    endfunction

    // Sticky bits of the B stepping, in place
    function logic [31:0] value();
      logic [31:0] bits;
      bits = 0;
      bits[PARK_FULL_SEEN] = park_full_seen;
      return bits;
    endfunction
  endclass

endpackage
