// One partition of the pixel backend, owning a quarter of the tile's quads.
module pbe_part
  import pbe_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    part_rst_n,

  input  logic                    note_valid,
  input  logic                    note_end,
  input  logic                    note_buf,
  input  logic [QUAD_BITS-1:0]    note_quad,
  input  logic [3:0]              note_cover,
  input  logic [TAG_BITS-1:0]     note_tag,
  output logic                    note_free,

  output logic                    ord_valid,
  output logic [TAG_BITS-1:0]     ord_tag,
  output logic                    ord_buf,
  output logic [ORD_BITS-1:0]     ord_ordinal,
  output logic                    ord_credit,
  input  logic                    ord_free,

  input  logic                    quad_valid,
  input  logic [QUAD_BITS-1:0]    quad_quad,
  input  logic                    quad_buf,
  input  logic [ORD_BITS-1:0]     quad_ordinal,
  input  logic                    quad_credit,
  input  logic [3:0]              quad_cover,
  input  logic [3:0]              quad_live,
  input  logic [4*DEPTH_BITS-1:0] quad_depth,
  input  logic [255:0]            quad_color,
  input  logic [CONTROL_BITS-1:0] quad_control,
  output logic                    quad_free,

  input  logic [127:0]            clear_value,
  input  logic [1:0]              stage_free,
  output logic                    drain_valid,
  output logic                    drain_buf,
  output logic [QUAD_BITS-1:0]    drain_quad,
  output logic [127:0]            drain_data,
  input  logic                    drain_free,
  output logic [1:0]              buf_drained,

  output logic                    park_full,

  input  logic                    scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  // RESET REGISTER
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= part_rst_n;
  end

  // BOUNDARY REGISTERS
  // The quad link's boundary register is the park's input register.
  logic                 note_valid_q;
  logic                 note_end_q;
  logic                 note_buf_q;
  logic [QUAD_BITS-1:0] note_quad_q;
  logic [3:0]           note_cover_q;
  logic [TAG_BITS-1:0]  note_tag_q;
  logic                 ord_free_q;
  logic [127:0]         clear_value_q;
  logic [1:0]           stage_free_q;
  logic                 drain_free_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      note_valid_q <= 1'b0;
      ord_free_q <= 1'b0;
      stage_free_q <= '0;
      drain_free_q <= 1'b0;
    end else begin
      note_valid_q <= note_valid;
      ord_free_q <= ord_free;
      stage_free_q <= stage_free;
      drain_free_q <= drain_free;
    end
  end

  always_ff @(posedge core_clk) begin
    note_end_q <= note_end;
    note_buf_q <= note_buf;
    note_quad_q <= note_quad;
    note_cover_q <= note_cover;
    note_tag_q <= note_tag;
    clear_value_q <= clear_value;
  end

  // NOTICE STAGE
  logic                 release_valid;
  logic                 release_buf;
  logic [QUAD_BITS-1:0] release_quad;
  logic [3:0]           release_cover;
  logic [ORD_BITS-1:0]  release_ordinal;
  logic                 release_credit;
  logic [QUAD_BITS:0]   arrival_index;
  logic [ORD_BITS-1:0]  arrival_retire;
  logic [1:0]           drain_pending;
  logic [1:0]           drain_done;

  part_notice u_notice (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .note_valid      (note_valid_q),
    .note_end        (note_end_q),
    .note_buf        (note_buf_q),
    .note_quad       (note_quad_q),
    .note_cover      (note_cover_q),
    .note_tag        (note_tag_q),
    .note_free       (note_free),
    .ord_valid       (ord_valid),
    .ord_tag         (ord_tag),
    .ord_buf         (ord_buf),
    .ord_ordinal     (ord_ordinal),
    .ord_credit      (ord_credit),
    .ord_free        (ord_free_q),
    .release_valid   (release_valid),
    .release_buf     (release_buf),
    .release_quad    (release_quad),
    .release_cover   (release_cover),
    .release_ordinal (release_ordinal),
    .release_credit  (release_credit),
    .arrival_index   (arrival_index),
    .arrival_retire  (arrival_retire),
    .drain_pending   (drain_pending),
    .drain_done      (drain_done)
  );

  // PARK
  logic                    ready_any;
  logic                    blend_grant;
  logic                    issue_valid;
  logic                    issue_buf;
  logic [QUAD_BITS-1:0]    issue_quad;
  logic [ORD_BITS-1:0]     issue_ordinal;
  logic                    issue_credit;
  logic [3:0]              issue_cover;
  logic [3:0]              issue_live;
  logic [4*DEPTH_BITS-1:0] issue_depth;
  logic [CONTROL_BITS-1:0] issue_control;
  logic [255:0]            park_color;

  part_park u_park (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .quad_valid      (quad_valid),
    .quad_quad       (quad_quad),
    .quad_buf        (quad_buf),
    .quad_ordinal    (quad_ordinal),
    .quad_credit     (quad_credit),
    .quad_cover      (quad_cover),
    .quad_live       (quad_live),
    .quad_depth      (quad_depth),
    .quad_color      (quad_color),
    .quad_control    (quad_control),
    .quad_free       (quad_free),
    .arrival_index   (arrival_index),
    .arrival_retire  (arrival_retire),
    .release_valid   (release_valid),
    .release_buf     (release_buf),
    .release_quad    (release_quad),
    .release_cover   (release_cover),
    .release_ordinal (release_ordinal),
    .ready_any       (ready_any),
    .blend_grant     (blend_grant),
    .issue_valid     (issue_valid),
    .issue_buf       (issue_buf),
    .issue_quad      (issue_quad),
    .issue_ordinal   (issue_ordinal),
    .issue_credit    (issue_credit),
    .issue_cover     (issue_cover),
    .issue_live      (issue_live),
    .issue_depth     (issue_depth),
    .issue_control   (issue_control),
    .park_color      (park_color),
    .park_full       (park_full)
  );

  // BANK ARBITER
  logic drain_request;
  logic drain_grant;

  bank_arbiter u_arbiter (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .ready_any     (ready_any),
    .drain_request (drain_request),
    .blend_grant   (blend_grant),
    .drain_grant   (drain_grant)
  );

  // DATAPATH
  part_blend u_blend (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_buf       (issue_buf),
    .issue_quad      (issue_quad),
    .issue_ordinal   (issue_ordinal),
    .issue_credit    (issue_credit),
    .issue_cover     (issue_cover),
    .issue_live      (issue_live),
    .issue_depth     (issue_depth),
    .issue_control   (issue_control),
    .park_color      (park_color),
    .release_valid   (release_valid),
    .release_buf     (release_buf),
    .release_quad    (release_quad),
    .release_cover   (release_cover),
    .release_ordinal (release_ordinal),
    .release_credit  (release_credit),
    .drain_request   (drain_request),
    .drain_grant     (drain_grant),
    .drain_pending   (drain_pending),
    .drain_done      (drain_done),
    .clear_value_q   (clear_value_q),
    .stage_free_q    (stage_free_q),
    .drain_free_q    (drain_free_q),
    .drain_valid     (drain_valid),
    .drain_buf       (drain_buf),
    .drain_quad      (drain_quad),
    .drain_data      (drain_data)
  );

  // DRAINED BUFFERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      buf_drained <= '0;
    end else begin
      buf_drained <= drain_done;
    end
  end

  // SCAN
  // Chains are stitched after synthesis, so the RTL holds the outputs low.
  assign scan_out = '0;

endmodule
