// Shared sizes, field layouts and encodings of the pixel backend.
package pbe_pkg;

  // SIZES
  localparam int PARK_DEPTH = 32;          // park entries per partition
  localparam int PARK_CREDITS = PARK_DEPTH - 2;
  localparam int LANES = 2;
  localparam int PARTS = 4;
  localparam int QUAD_BITS = 6;            // local quad index {qy, qx[3:2]}
  localparam int TAG_BITS = 16;
  localparam int DRAW_BITS = 6;
  localparam int DEPTH_BITS = 24;
  localparam int ORD_BITS = 8;             // four two-bit ordinals

  // SCAN CHAINS
  localparam int PART_SCAN_CHAINS = 16;
  localparam int TOP_CORE_SCAN_CHAINS = 10;
  localparam int TOP_CFG_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = PARTS * PART_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_CFG_SCAN_CHAINS;

  // LINK PLACES BETWEEN TOP AND PARTITION
  localparam int NOTE_PLACES = 4;          // notice places in the partition
  localparam int QUAD_PLACES = 3;          // return places in the partition
  localparam int ORD_PLACES = 4;           // ordinal buffer per partition in the top
  localparam int DRAIN_PLACES = 4;         // drain buffer per partition in the top

  // DEPTH AND STENCIL FUNCTIONS
  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS = 3'd7;

  // STENCIL OPERATIONS
  localparam logic [2:0] SOP_KEEP = 3'd0;
  localparam logic [2:0] SOP_ZERO = 3'd1;
  localparam logic [2:0] SOP_REPLACE = 3'd2;
  localparam logic [2:0] SOP_INCR_SAT = 3'd3;
  localparam logic [2:0] SOP_DECR_SAT = 3'd4;
  localparam logic [2:0] SOP_INVERT = 3'd5;
  localparam logic [2:0] SOP_INCR_WRAP = 3'd6;
  localparam logic [2:0] SOP_DECR_WRAP = 3'd7;

  // BLEND FACTORS
  localparam logic [3:0] BF_ZERO = 4'd0;
  localparam logic [3:0] BF_ONE = 4'd1;
  localparam logic [3:0] BF_SRC_COLOR = 4'd2;
  localparam logic [3:0] BF_ONE_MINUS_SRC_COLOR = 4'd3;
  localparam logic [3:0] BF_DST_COLOR = 4'd4;
  localparam logic [3:0] BF_ONE_MINUS_DST_COLOR = 4'd5;
  localparam logic [3:0] BF_SRC_ALPHA = 4'd6;
  localparam logic [3:0] BF_ONE_MINUS_SRC_ALPHA = 4'd7;
  localparam logic [3:0] BF_DST_ALPHA = 4'd8;
  localparam logic [3:0] BF_ONE_MINUS_DST_ALPHA = 4'd9;
  localparam logic [3:0] BF_CONSTANT_COLOR = 4'd10;
  localparam logic [3:0] BF_ONE_MINUS_CONSTANT_COLOR = 4'd11;
  localparam logic [3:0] BF_CONSTANT_ALPHA = 4'd12;
  localparam logic [3:0] BF_ONE_MINUS_CONSTANT_ALPHA = 4'd13;
  localparam logic [3:0] BF_SRC_ALPHA_SATURATE = 4'd14;

  // BLEND OPERATIONS
  localparam logic [2:0] BOP_ADD = 3'd0;
  localparam logic [2:0] BOP_SUBTRACT = 3'd1;
  localparam logic [2:0] BOP_REVERSE_SUBTRACT = 3'd2;
  localparam logic [2:0] BOP_MIN = 3'd3;
  localparam logic [2:0] BOP_MAX = 3'd4;

  // STENCIL FACE STATE
  typedef struct packed {
    logic [7:0] write_mask;
    logic [7:0] read_mask;
    logic [7:0] reference;
    logic [2:0] pass_op;                   // stencil and depth pass
    logic [2:0] depth_fail_op;             // stencil pass, depth fail
    logic [2:0] fail_op;                   // stencil fail
    logic [2:0] func;
  } stencil_face_t;                        // 36 bits

  // CONTROL WORD, DECODED BY THE TOP FOR ONE QUAD
  typedef struct packed {
    logic [31:0] blend_constant;           // RGBA8, red in the low byte
    logic [2:0] alpha_op;
    logic [3:0] alpha_dst_factor;
    logic [3:0] alpha_src_factor;
    logic [2:0] color_op;
    logic [3:0] color_dst_factor;
    logic [3:0] color_src_factor;
    logic [3:0] color_write_mask;          // bit 0 red to bit 3 alpha
    logic blend_enable;
    stencil_face_t stencil;                // the face that the quad shows
    logic stencil_enable;
    logic [2:0] depth_func;
    logic depth_write_enable;
    logic depth_test_enable;
  } control_t;

  localparam int CONTROL_BITS = $bits(control_t);

  // RENDER STATE WORD, AS WRITTEN THROUGH RS_DATA0 TO RS_DATA7
  localparam int RS_DEPTH_TEST_ENABLE = 0;
  localparam int RS_DEPTH_WRITE_ENABLE = 1;
  localparam int RS_DEPTH_FUNC = 2;        // 3 bits
  localparam int RS_STENCIL_ENABLE = 5;
  localparam int RS_BLEND_ENABLE = 6;
  localparam int RS_COLOR_WRITE_MASK = 8;  // 4 bits
  localparam int RS_COLOR_SRC_FACTOR = 16; // 4 bits
  localparam int RS_COLOR_DST_FACTOR = 20; // 4 bits
  localparam int RS_COLOR_OP = 24;         // 3 bits
  localparam int RS_ALPHA_SRC_FACTOR = 32; // 4 bits
  localparam int RS_ALPHA_DST_FACTOR = 36; // 4 bits
  localparam int RS_ALPHA_OP = 40;         // 3 bits
  localparam int RS_BLEND_CONSTANT = 64;   // 32 bits
  localparam int RS_FRONT_FUNC = 96;       // 3 bits
  localparam int RS_FRONT_FAIL_OP = 99;
  localparam int RS_FRONT_DEPTH_FAIL_OP = 102;
  localparam int RS_FRONT_PASS_OP = 105;
  localparam int RS_FRONT_REFERENCE = 112; // 8 bits
  localparam int RS_FRONT_READ_MASK = 128; // 8 bits
  localparam int RS_FRONT_WRITE_MASK = 136;
  localparam int RS_BACK_FUNC = 160;
  localparam int RS_BACK_FAIL_OP = 163;
  localparam int RS_BACK_DEPTH_FAIL_OP = 166;
  localparam int RS_BACK_PASS_OP = 169;
  localparam int RS_BACK_REFERENCE = 176;
  localparam int RS_BACK_READ_MASK = 192;
  localparam int RS_BACK_WRITE_MASK = 200;

  // PIXEL WORD IN A TILE BANK
  localparam int PIXEL_COLOR = 0;          // RGBA8, red in the low byte
  localparam int PIXEL_DEPTH = 32;         // 24 bits
  localparam int PIXEL_STENCIL = 56;       // 8 bits

  // CSR MAP, BYTE ADDRESSES
  localparam logic [11:0] CSR_ID = 12'h000;
  localparam logic [11:0] CSR_STATUS = 12'h004;
  localparam logic [11:0] CSR_TILES_DONE = 12'h008;
  localparam logic [11:0] CSR_FB_BASE = 12'h010;
  localparam logic [11:0] CSR_CLEAR_COLOR = 12'h014;
  localparam logic [11:0] CSR_CLEAR_DEPTH_STENCIL = 12'h018;
  localparam logic [11:0] CSR_RS_WRITE = 12'h020;
  localparam logic [11:0] CSR_RS_DATA0 = 12'h040; // RS_DATA0 to RS_DATA7 at 0x040 to 0x05C
  localparam logic [31:0] PBE_ID = 32'h5042_4501;

  // STATUS BITS
  localparam int STATUS_PARK_FULL = 0;     // 4 bits, live
  localparam int STATUS_L2_ERROR = 8;      // sticky, write one to clear
  localparam int STATUS_RS_BUSY = 16;      // live

endpackage
