// Blend pipeline of one partition, from the issued quad to its merged bank write and release.
module part_blend_pipe
  import pbe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             issue_valid,
  input  logic             issue_buf,
  input  logic [5:0]       issue_quad,
  input  logic [7:0]       issue_ordinal,
  input  logic             issue_credit,
  input  logic [3:0]       issue_cover,
  input  logic [3:0]       issue_live,
  input  logic [95:0]      issue_depth,
  input  control_t         issue_control,
  input  logic [255:0]     park_color,
  output logic [1:0]       read_enable,      // bit 0 for banks 0 and 1, bit 1 for banks 2 and 3
  output logic [6:0]       read_address,
  input  logic [3:0][63:0] read_data,
  input  logic [3:0]       read_cleared,     // flags latched with the bank 0 read
  input  logic [1:0][63:0] clear_value,      // per buffer, as a pixel word
  output logic [3:0]       write_enable,
  output logic [6:0]       write_address,
  output logic [3:0][63:0] write_data,
  output logic             release_valid,
  output logic             release_buf,
  output logic [5:0]       release_quad,
  output logic [3:0]       release_cover,
  output logic [7:0]       release_ordinal,
  output logic             release_credit,
  input  logic             drain_read,       // for assertions only
  input  logic             drain_buffer
);

  // Quad fields that follow the first pixel pair down the pipeline.
  typedef struct packed {
    logic       buffer;
    logic [5:0] quad;
    logic [7:0] ordinal;
    logic       credit;
    logic [3:0] coverage;
  } quad_info_t;

  // A decoded blend factor code.
  typedef struct packed {
    logic [6:0] pick;
    logic       invert;
  } factor_select_t;

  // A factor is one of the operands of blend_factor, or none, optionally
  // inverted. The picks follow the operand order of blend_factor.
  function automatic factor_select_t decode_factor(input logic [3:0] code, input logic alpha);
    factor_select_t select;
    select.pick = '0;
    select.invert = 1'b0;
    case (code)
      BF_ONE: begin
        select.invert = 1'b1;
      end
      BF_SRC_COLOR, BF_ONE_MINUS_SRC_COLOR: begin
        select.pick[0] = 1'b1;
        select.invert = code[0];
      end
      BF_DST_COLOR, BF_ONE_MINUS_DST_COLOR: begin
        select.pick[1] = 1'b1;
        select.invert = code[0];
      end
      BF_SRC_ALPHA, BF_ONE_MINUS_SRC_ALPHA: begin
        select.pick[2] = 1'b1;
        select.invert = code[0];
      end
      BF_DST_ALPHA, BF_ONE_MINUS_DST_ALPHA: begin
        select.pick[3] = 1'b1;
        select.invert = code[0];
      end
      BF_CONSTANT_COLOR, BF_ONE_MINUS_CONSTANT_COLOR: begin
        select.pick[4] = 1'b1;
        select.invert = code[0];
      end
      BF_CONSTANT_ALPHA, BF_ONE_MINUS_CONSTANT_ALPHA: begin
        select.pick[5] = 1'b1;
        select.invert = code[0];
      end
      BF_SRC_ALPHA_SATURATE: begin
        // The alpha channel takes 255.
        select.pick[6] = !alpha;
        select.invert = alpha;
      end
      default: begin
      end
    endcase
    return select;
  endfunction

  // Control fields used after the test.
  typedef struct packed {
    logic [31:0]    blend_constant;
    logic [2:0]     alpha_op;
    factor_select_t alpha_dst_factor;
    factor_select_t alpha_src_factor;
    logic [2:0]     color_op;
    factor_select_t color_dst_factor;
    factor_select_t color_src_factor;
    logic [3:0]     color_write_mask;
    logic           blend_enable;
    logic [7:0]     stencil_write_mask;
    logic [7:0]     stencil_reference;
    logic [2:0]     stencil_pass_op;
    logic [2:0]     stencil_depth_fail_op;
    logic [2:0]     stencil_fail_op;
    logic           stencil_enable;
    logic           depth_write_enable;
    logic           depth_test_enable;
  } blend_control_t;

  // Edge s+k loads stage k. Pixels 0 and 1 are tested in the cycle after
  // s+1, multiplied after s+2 and combined after s+3; pixels 2 and 3 follow
  // one cycle later, and the merged write is presented after s+5.
  logic [6:1]  stage;

  // TEST STAGE INPUTS, LOADED AT s+1
  logic        test_buffer;
  logic [3:0]  test_write;
  logic [95:0] test_depth;
  logic        test_depth_enable;
  logic [2:0]  test_depth_func;
  logic        test_stencil_enable;
  logic [2:0]  test_stencil_func;
  logic [7:0]  test_reference;
  logic [7:0]  test_read_mask;
  logic        second;                        // pixels 2 and 3 in the test stage

  // FACTOR SELECTS, DECODED FROM THE ISSUE BUNDLE
  factor_select_t       color_src_select;
  factor_select_t       color_dst_select;
  factor_select_t       alpha_src_select;
  factor_select_t       alpha_dst_select;

  // TEST STAGE RESULTS, ONE PAIR
  logic [1:0][3:0][7:0] tested_source;
  logic [1:0][63:0]     tested_destination;
  logic [1:0][23:0]     tested_depth;
  logic [1:0]           tested_depth_pass;
  logic [1:0]           tested_stencil_pass;
  logic [1:0]           tested_write;
  blend_control_t       tested_control;       // loaded at s+2
  quad_info_t           tested_info;

  // PRODUCT STAGE RESULTS, ONE PAIR
  logic [1:0][3:0][7:0] product_source;
  logic [1:0][31:0]     product_destination;
  logic [1:0][3:0][15:0] source_biased;
  logic [1:0][3:0][15:0] destination_biased;
  logic [1:0][23:0]     product_depth;
  logic [1:0][7:0]      product_stencil;
  logic [1:0]           product_pass;
  logic [1:0]           product_write;
  logic                 product_blend_enable; // loaded at s+3
  logic [2:0]           product_color_op;
  logic [2:0]           product_alpha_op;
  logic [3:0]           product_write_mask;
  quad_info_t           product_info;

  // MERGED QUAD
  logic [3:0][63:0]     merged_word;
  logic [3:0]           merged_write;
  quad_info_t           merged_info;          // loaded at s+5

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[5:1], issue_valid};
    end
  end

  // BANK READS
  // The issue fields hold until s+2, so they address banks 2 and 3 as well.
  assign read_enable = {stage[1], issue_valid};
  assign read_address = {issue_buf, issue_quad};

  // TEST STAGE REGISTER
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      test_buffer <= issue_buf;
      test_write <= issue_cover & issue_live;
      test_depth <= issue_depth;
      test_depth_enable <= issue_control.depth_test_enable;
      test_depth_func <= issue_control.depth_func;
      test_stencil_enable <= issue_control.stencil_enable;
      test_stencil_func <= issue_control.stencil.func;
      test_reference <= issue_control.stencil.reference;
      test_read_mask <= issue_control.stencil.read_mask;
    end
  end

  assign second = stage[2];

  // TEST AND CONVERT
  for (genvar j = 0; j < 2; j++) begin : g_test
    logic [63:0] bank_word;
    logic        cleared;
    logic [63:0] destination;
    logic [63:0] color;
    logic [23:0] depth;
    logic        depth_pass;
    logic        stencil_pass;
    logic [3:0][7:0] converted;

    assign bank_word = second ? read_data[j + 2] : read_data[j];
    assign cleared = second ? read_cleared[j + 2] : read_cleared[j];
    assign destination = cleared ? clear_value[test_buffer] : bank_word;
    assign color = second ? park_color[64 * (j + 2) +: 64] : park_color[64 * j +: 64];
    assign depth = second ? test_depth[24 * (j + 2) +: 24] : test_depth[24 * j +: 24];

    depth_stencil_test u_test (
      .depth_test_enable (test_depth_enable),
      .depth_func        (test_depth_func),
      .depth_incoming    (depth),
      .depth_stored      (destination[PIXEL_DEPTH +: 24]),
      .stencil_enable    (test_stencil_enable),
      .stencil_func      (test_stencil_func),
      .stencil_reference (test_reference),
      .stencil_read_mask (test_read_mask),
      .stencil_stored    (destination[PIXEL_STENCIL +: 8]),
      .depth_pass        (depth_pass),
      .stencil_pass      (stencil_pass)
    );

    for (genvar c = 0; c < 4; c++) begin : g_channel
      fp16_to_unorm8 u_convert (
        .half  (color[16 * c +: 16]),
        .unorm (converted[c])
      );
    end

    always_ff @(posedge clk) begin
      tested_source[j] <= converted;
      tested_destination[j] <= destination;
      tested_depth[j] <= depth;
      tested_depth_pass[j] <= depth_pass;
      tested_stencil_pass[j] <= stencil_pass;
      tested_write[j] <= second ? test_write[j + 2] : test_write[j];
    end
  end

  // FACTOR DECODE
  // Factor codes are decoded ahead of the product stage, whose path runs
  // through the factor mux into the multiplier.
  assign color_src_select = decode_factor(issue_control.color_src_factor, 1'b0);
  assign color_dst_select = decode_factor(issue_control.color_dst_factor, 1'b0);
  assign alpha_src_select = decode_factor(issue_control.alpha_src_factor, 1'b1);
  assign alpha_dst_select = decode_factor(issue_control.alpha_dst_factor, 1'b1);

  // The issue fields are still those of this quad at s+2.
  always_ff @(posedge clk) begin
    if (stage[1]) begin
      tested_control <= '{
        blend_constant: issue_control.blend_constant,
        alpha_op: issue_control.alpha_op,
        alpha_dst_factor: alpha_dst_select,
        alpha_src_factor: alpha_src_select,
        color_op: issue_control.color_op,
        color_dst_factor: color_dst_select,
        color_src_factor: color_src_select,
        color_write_mask: issue_control.color_write_mask,
        blend_enable: issue_control.blend_enable,
        stencil_write_mask: issue_control.stencil.write_mask,
        stencil_reference: issue_control.stencil.reference,
        stencil_pass_op: issue_control.stencil.pass_op,
        stencil_depth_fail_op: issue_control.stencil.depth_fail_op,
        stencil_fail_op: issue_control.stencil.fail_op,
        stencil_enable: issue_control.stencil_enable,
        depth_write_enable: issue_control.depth_write_enable,
        depth_test_enable: issue_control.depth_test_enable
      };
      tested_info <= '{buffer: issue_buf, quad: issue_quad, ordinal: issue_ordinal, credit: issue_credit, coverage: issue_cover};
    end
  end

  // FACTORS, PRODUCTS, STENCIL AND DEPTH
  for (genvar j = 0; j < 2; j++) begin : g_product
    logic [3:0][7:0] destination_color;
    logic [3:0][7:0] constant;
    logic [3:0][15:0] multiplied_source;
    logic [3:0][15:0] multiplied_destination;
    logic            pass;
    logic [7:0]      stencil;

    assign destination_color = tested_destination[j][PIXEL_COLOR +: 32];
    assign constant = tested_control.blend_constant;
    assign pass = tested_depth_pass[j] && tested_stencil_pass[j];

    for (genvar c = 0; c < 4; c++) begin : g_channel
      logic [7:0] source_factor;
      logic [7:0] destination_factor;

      factor_select_t source_select;
      factor_select_t destination_select;

      assign source_select = (c == 3) ? tested_control.alpha_src_factor : tested_control.color_src_factor;
      assign destination_select = (c == 3) ? tested_control.alpha_dst_factor : tested_control.color_dst_factor;

      blend_factor u_source_factor (
        .pick              (source_select.pick),
        .invert            (source_select.invert),
        .source            (tested_source[j][c]),
        .source_alpha      (tested_source[j][3]),
        .destination       (destination_color[c]),
        .destination_alpha (destination_color[3]),
        .constant          (constant[c]),
        .constant_alpha    (constant[3]),
        .factor            (source_factor)
      );

      blend_factor u_destination_factor (
        .pick              (destination_select.pick),
        .invert            (destination_select.invert),
        .source            (tested_source[j][c]),
        .source_alpha      (tested_source[j][3]),
        .destination       (destination_color[c]),
        .destination_alpha (destination_color[3]),
        .constant          (constant[c]),
        .constant_alpha    (constant[3]),
        .factor            (destination_factor)
      );

      unorm8_multiply u_source_product (
        .a      (tested_source[j][c]),
        .b      (source_factor),
        .biased (multiplied_source[c])
      );

      unorm8_multiply u_destination_product (
        .a      (destination_color[c]),
        .b      (destination_factor),
        .biased (multiplied_destination[c])
      );
    end

    stencil_update u_stencil (
      .stencil_enable (tested_control.stencil_enable),
      .stencil_pass   (tested_stencil_pass[j]),
      .depth_pass     (tested_depth_pass[j]),
      .fail_op        (tested_control.stencil_fail_op),
      .depth_fail_op  (tested_control.stencil_depth_fail_op),
      .pass_op        (tested_control.stencil_pass_op),
      .reference      (tested_control.stencil_reference),
      .write_mask     (tested_control.stencil_write_mask),
      .stored         (tested_destination[j][PIXEL_STENCIL +: 8]),
      .updated        (stencil)
    );

    always_ff @(posedge clk) begin
      product_source[j] <= tested_source[j];
      product_destination[j] <= destination_color;
      source_biased[j] <= multiplied_source;
      destination_biased[j] <= multiplied_destination;
      product_stencil[j] <= stencil;
      product_pass[j] <= pass;
      product_write[j] <= tested_write[j];
      if (pass && tested_control.depth_test_enable && tested_control.depth_write_enable) begin
        product_depth[j] <= tested_depth[j];
      end else begin
        product_depth[j] <= tested_destination[j][PIXEL_DEPTH +: 24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      product_blend_enable <= tested_control.blend_enable;
      product_color_op <= tested_control.color_op;
      product_alpha_op <= tested_control.alpha_op;
      product_write_mask <= tested_control.color_write_mask;
      product_info <= tested_info;
    end
  end

  // COMBINE AND MERGE
  for (genvar j = 0; j < 2; j++) begin : g_combine
    logic [3:0][7:0] blended;
    logic [3:0][7:0] color;

    for (genvar c = 0; c < 4; c++) begin : g_channel
      blend_combine u_combine (
        .blend_enable         (product_blend_enable),
        .operation            (c == 3 ? product_alpha_op : product_color_op),
        .write_enable         (product_write_mask[c]),
        .source               (product_source[j][c]),
        .destination          (product_destination[j][8 * c +: 8]),
        .source_biased        (source_biased[j][c]),
        .destination_biased   (destination_biased[j][c]),
        .result               (blended[c])
      );
    end

    assign color = product_pass[j] ? blended : product_destination[j];

    always_ff @(posedge clk) begin
      if (stage[3]) begin
        merged_word[j] <= {product_stencil[j], product_depth[j], color};
        merged_write[j] <= product_write[j];
      end
      if (stage[4]) begin
        merged_word[j + 2] <= {product_stencil[j], product_depth[j], color};
        merged_write[j + 2] <= product_write[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      merged_info <= product_info;
    end
  end

  // BANK WRITE AT s+6
  assign write_enable = stage[5] ? merged_write : 4'b0000;
  assign write_address = {merged_info.buffer, merged_info.quad};
  assign write_data = merged_word;

  // RELEASE, REGISTERED AT THE WRITE EDGE
  // The merged fields hold until s+7, so they serve as the release register.
  assign release_valid = stage[6];
  assign release_buf = merged_info.buffer;
  assign release_quad = merged_info.quad;
  assign release_cover = merged_info.coverage;
  assign release_ordinal = merged_info.ordinal;
  assign release_credit = merged_info.credit;

  // ASSERTIONS
  // A quad without covered pixels writes nothing and may still be in the
  // pipeline while its buffer drains, so only covered quads count.
  logic [1:0] busy;

  for (genvar b = 0; b < 2; b++) begin : g_busy
    assign busy[b] = ((issue_valid || stage[1]) && issue_buf == b && issue_cover != 4'b0000)
                  || ((stage[2] || stage[3]) && tested_info.buffer == b && tested_info.coverage != 4'b0000)
                  || (stage[4] && product_info.buffer == b && product_info.coverage != 4'b0000)
                  || ((stage[5] || stage[6]) && merged_info.buffer == b && merged_info.coverage != 4'b0000);
  end

  // CHECKS
  logic checks_off;

  check_hold u_check_hold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .checks_off (checks_off)
  );

  issue_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0)
    issue_valid |-> !stage[1]);
  drain_of_busy_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0)
    drain_read |-> !busy[drain_buffer]);

endmodule
