// Control word of one steered quad, decoded from its lane's render state copy.
module state_decode
  import pbe_pkg::*;
(
  input  logic [LANES-1:0][255:0] state_word,   // copy outputs, read at the steering edge
  input  logic                    lane,
  input  logic                    face,         // 1 selects the back stencil state
  output control_t                control
);

  logic [255:0] word;
  logic [RS_FRONT_WRITE_MASK-RS_FRONT_FUNC+7:0] stencil;

  assign word = lane ? state_word[1] : state_word[0];
  assign stencil = face ? word[RS_BACK_WRITE_MASK+7:RS_BACK_FUNC] : word[RS_FRONT_WRITE_MASK+7:RS_FRONT_FUNC];

  // STENCIL FACE
  assign control.stencil.func = stencil[RS_FRONT_FUNC-RS_FRONT_FUNC +: 3];
  assign control.stencil.fail_op = stencil[RS_FRONT_FAIL_OP-RS_FRONT_FUNC +: 3];
  assign control.stencil.depth_fail_op = stencil[RS_FRONT_DEPTH_FAIL_OP-RS_FRONT_FUNC +: 3];
  assign control.stencil.pass_op = stencil[RS_FRONT_PASS_OP-RS_FRONT_FUNC +: 3];
  assign control.stencil.reference = stencil[RS_FRONT_REFERENCE-RS_FRONT_FUNC +: 8];
  assign control.stencil.read_mask = stencil[RS_FRONT_READ_MASK-RS_FRONT_FUNC +: 8];
  assign control.stencil.write_mask = stencil[RS_FRONT_WRITE_MASK-RS_FRONT_FUNC +: 8];

  // DEPTH AND BLEND
  assign control.depth_test_enable = word[RS_DEPTH_TEST_ENABLE];
  assign control.depth_write_enable = word[RS_DEPTH_WRITE_ENABLE];
  assign control.depth_func = word[RS_DEPTH_FUNC +: 3];
  assign control.stencil_enable = word[RS_STENCIL_ENABLE];
  assign control.blend_enable = word[RS_BLEND_ENABLE];
  assign control.color_write_mask = word[RS_COLOR_WRITE_MASK +: 4];
  assign control.color_src_factor = word[RS_COLOR_SRC_FACTOR +: 4];
  assign control.color_dst_factor = word[RS_COLOR_DST_FACTOR +: 4];
  assign control.color_op = word[RS_COLOR_OP +: 3];
  assign control.alpha_src_factor = word[RS_ALPHA_SRC_FACTOR +: 4];
  assign control.alpha_dst_factor = word[RS_ALPHA_DST_FACTOR +: 4];
  assign control.alpha_op = word[RS_ALPHA_OP +: 3];
  assign control.blend_constant = word[RS_BLEND_CONSTANT +: 32];

endmodule
