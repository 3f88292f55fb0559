// Datapath half of a partition: tile banks, cleared flags, blend pipeline and drain.
module part_blend
  import pbe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ISSUE BUNDLE
  input  logic         issue_valid,
  input  logic         issue_buf,
  input  logic [5:0]   issue_quad,
  input  logic [7:0]   issue_ordinal,
  input  logic         issue_credit,
  input  logic [3:0]   issue_cover,
  input  logic [3:0]   issue_live,
  input  logic [95:0]  issue_depth,
  input  control_t     issue_control,
  input  logic [255:0] park_color,

  // RELEASE
  output logic         release_valid,
  output logic         release_buf,
  output logic [5:0]   release_quad,
  output logic [3:0]   release_cover,
  output logic [7:0]   release_ordinal,
  output logic         release_credit,

  // DRAIN
  input  logic [1:0]   drain_pending,
  output logic [1:0]   drain_done,
  output logic         drain_request,
  input  logic         drain_grant,
  input  logic [127:0] clear_value_q,
  input  logic [1:0]   stage_free_q,
  input  logic         drain_free_q,
  output logic         drain_valid,
  output logic         drain_buf,
  output logic [5:0]   drain_quad,
  output logic [127:0] drain_data
);

  logic [1:0][63:0] clear_word;
  logic [1:0][31:0] clear_color;

  logic [1:0]       blend_read;
  logic [6:0]       blend_read_address;
  logic             drain_read;
  logic [6:0]       drain_read_address;
  logic [3:0]       read_enable;
  logic [3:0][6:0]  read_address;
  logic [3:0][63:0] read_data;
  logic [3:0]       read_cleared;

  logic [3:0]       write_enable;
  logic [6:0]       write_address;
  logic [3:0][63:0] write_data;

  assign clear_word = clear_value_q;

  for (genvar b = 0; b < 2; b++) begin : g_clear
    assign clear_color[b] = clear_word[b][PIXEL_COLOR +: 32];
  end

  // READ PORTS
  // The arbiter gives each two-cycle slot to blending or to the drain, so the
  // two never read in one cycle.
  for (genvar b = 0; b < 4; b++) begin : g_read
    assign read_enable[b] = blend_read[b / 2] || drain_read;
    assign read_address[b] = drain_read ? drain_read_address : blend_read_address;
  end

  // TILE BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    tile_bank u_bank (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address),
      .write_data    (write_data[b])
    );
  end

  // CLEARED FLAGS
  // They are read with bank 0, which both blending and the drain read first.
  // The drain sets flags through its own address, which keeps the issue
  // path out of the flags' next state.
  cleared_flags u_cleared (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_flags    (read_cleared),
    .set_enable    (drain_read),
    .set_address   (drain_read_address),
    .clear_enable  (|write_enable),
    .clear_address (write_address),
    .clear_pixels  (write_enable)
  );

  // BLEND PIPELINE
  part_blend_pipe u_pipe (
    .clk             (clk),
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
    .read_enable     (blend_read),
    .read_address    (blend_read_address),
    .read_data       (read_data),
    .read_cleared    (read_cleared),
    .clear_value     (clear_word),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .release_valid   (release_valid),
    .release_buf     (release_buf),
    .release_quad    (release_quad),
    .release_cover   (release_cover),
    .release_ordinal (release_ordinal),
    .release_credit  (release_credit),
    .drain_read      (drain_read),
    .drain_buffer    (drain_read_address[6])
  );

  // DRAIN
  part_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .drain_pending (drain_pending),
    .stage_free    (stage_free_q),
    .drain_free    (drain_free_q),
    .drain_grant   (drain_grant),
    .drain_request (drain_request),
    .drain_done    (drain_done),
    .read_enable   (drain_read),
    .read_address  (drain_read_address),
    .read_data     (read_data),
    .read_cleared  (read_cleared),
    .clear_color   (clear_color),
    .drain_valid   (drain_valid),
    .drain_buf     (drain_buf),
    .drain_quad    (drain_quad),
    .drain_data    (drain_data)
  );

  // ASSERTIONS
  logic checks_off;

  check_hold u_check_hold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .checks_off (checks_off)
  );

  read_port_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0)
    !(drain_read && blend_read != 2'b00));
  write_drain_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0)
    !(drain_read && write_enable != 4'b0000 && write_address == drain_read_address));

endmodule
