// Top level of the tile pixel backend: pins, dispatch, ordinals, return steering, render state, staging and registers.
module menorca_pbe
  import pbe_pkg::*;
(
  // CLOCKS, RESETS AND SCAN
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [74:0]  scan_in,
  output logic [74:0]  scan_out,

  // DISPATCH NOTICES
  input  logic [1:0]   disp_valid,
  output logic         disp_ready,
  input  logic [1:0]   disp_end,
  input  logic [7:0]   disp_qx,
  input  logic [7:0]   disp_qy,
  input  logic [7:0]   disp_cover,
  input  logic [31:0]  disp_tag,

  // ORDINALS
  output logic [1:0]   ord_valid,
  output logic [31:0]  ord_tag,
  output logic [1:0]   ord_buf,
  output logic [15:0]  ord_ordinal,
  output logic [1:0]   ord_credit,

  // SHADED RETURNS
  input  logic [1:0]   ret_valid,
  output logic [1:0]   ret_ready,
  input  logic [7:0]   ret_qx,
  input  logic [7:0]   ret_qy,
  input  logic [1:0]   ret_buf,
  input  logic [15:0]  ret_ordinal,
  input  logic [1:0]   ret_credit,
  input  logic [7:0]   ret_cover,
  input  logic [7:0]   ret_live,
  input  logic [1:0]   ret_face,
  input  logic [11:0]  ret_draw,
  input  logic [191:0] ret_depth,
  input  logic [511:0] ret_color,

  // AXI4 WRITE MASTER
  output logic         l2_awvalid,
  input  logic         l2_awready,
  output logic [31:0]  l2_awaddr,
  output logic [7:0]   l2_awlen,
  output logic         l2_wvalid,
  input  logic         l2_wready,
  output logic [255:0] l2_wdata,
  output logic         l2_wlast,
  input  logic         l2_bvalid,
  output logic         l2_bready,
  input  logic [1:0]   l2_bresp,

  // AXI4-LITE REGISTER SLAVE
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp
);

  localparam int NOTICE_BITS = 2 + QUAD_BITS + 4 + TAG_BITS;
  localparam int QUAD_FIELDS = QUAD_BITS + 1 + ORD_BITS + 1 + 4 + 4 + 4 * DEPTH_BITS + 256;

  // RESETS
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  // The core logic enters reset three edges after the synchronizer, so that the register
  // slave, which samples the synchronizer in cfg_clk, has closed its readies by then.
  logic core_rst_delay1_n;
  logic core_rst_delay2_n;
  logic core_logic_rst_n;

  always_ff @(posedge core_clk) begin
    core_rst_delay1_n <= core_rst_sync_n;
    core_rst_delay2_n <= core_rst_delay1_n;
    core_logic_rst_n <= core_rst_delay2_n;
  end

  reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .sync_rst_n  (cfg_rst_sync_n)
  );

  // PARTITION LINKS
  logic [PARTS-1:0] note_valid;
  logic [PARTS-1:0] note_end;
  logic [PARTS-1:0] note_buf;
  logic [PARTS-1:0][QUAD_BITS-1:0] note_quad;
  logic [PARTS-1:0][3:0] note_cover;
  logic [PARTS-1:0][TAG_BITS-1:0] note_tag;
  logic [PARTS-1:0] note_free;

  logic [PARTS-1:0] part_ord_valid;
  logic [PARTS-1:0][TAG_BITS-1:0] part_ord_tag;
  logic [PARTS-1:0] part_ord_buf;
  logic [PARTS-1:0][ORD_BITS-1:0] part_ord_ordinal;
  logic [PARTS-1:0] part_ord_credit;
  logic [PARTS-1:0] part_ord_free;

  logic [PARTS-1:0] quad_valid;
  logic [PARTS-1:0][QUAD_FIELDS-1:0] quad_fields;
  logic [PARTS-1:0][QUAD_BITS-1:0] quad_quad;
  logic [PARTS-1:0] quad_buf;
  logic [PARTS-1:0][ORD_BITS-1:0] quad_ordinal;
  logic [PARTS-1:0] quad_credit;
  logic [PARTS-1:0][3:0] quad_cover;
  logic [PARTS-1:0][3:0] quad_live;
  logic [PARTS-1:0][4*DEPTH_BITS-1:0] quad_depth;
  logic [PARTS-1:0][255:0] quad_color;
  control_t [PARTS-1:0] quad_control;
  logic [PARTS-1:0] quad_free;

  logic [127:0] clear_value;
  logic [1:0] stage_free;
  logic [PARTS-1:0] drain_valid;
  logic [PARTS-1:0] drain_buf;
  logic [PARTS-1:0][QUAD_BITS-1:0] drain_quad;
  logic [PARTS-1:0][127:0] drain_data;
  logic [PARTS-1:0] drain_free;
  logic [PARTS-1:0][1:0] buf_drained;
  logic [PARTS-1:0] park_full;

  // DISPATCH
  logic [1:0] buffer_busy;
  logic [1:0] tile_start;
  logic [1:0] tile_end;
  logic [1:0][TAG_BITS-1:0] end_index;
  logic [83:0] start_values;
  logic [19:0] fb_base;
  logic [31:0] clear_color;
  logic [31:0] clear_depth_stencil;
  logic [PARTS-1:0] space_one;
  logic [PARTS-1:0] space_two;
  logic [PARTS-1:0][LANES-1:0] want;
  logic [PARTS-1:0][LANES-1:0] push;
  logic [LANES-1:0][NOTICE_BITS-1:0] push_notice;

  dispatch_steer u_dispatch (
    .clk                 (core_clk),
    .rst_n               (core_logic_rst_n),
    .scan_en             (scan_en),
    .disp_valid          (disp_valid),
    .disp_ready          (disp_ready),
    .disp_end            (disp_end),
    .disp_qx             (disp_qx),
    .disp_qy             (disp_qy),
    .disp_cover          (disp_cover),
    .disp_tag            (disp_tag),
    .fb_base             (fb_base),
    .clear_color         (clear_color),
    .clear_depth_stencil (clear_depth_stencil),
    .buffer_busy         (buffer_busy),
    .tile_start          (tile_start),
    .tile_end            (tile_end),
    .end_index           (end_index),
    .start_values        (start_values),
    .space_one           (space_one),
    .space_two           (space_two),
    .want                (want),
    .push                (push),
    .push_notice         (push_notice)
  );

  for (genvar p = 0; p < PARTS; p++) begin : g_queue
    dispatch_queue u_queue (
      .clk         (core_clk),
      .rst_n       (core_logic_rst_n),
      .scan_en     (scan_en),
      .want        (want[p]),
      .push        (push[p]),
      .push_notice (push_notice),
      .space_one   (space_one[p]),
      .space_two   (space_two[p]),
      .note_valid  (note_valid[p]),
      .note_end    (note_end[p]),
      .note_buf    (note_buf[p]),
      .note_quad   (note_quad[p]),
      .note_cover  (note_cover[p]),
      .note_tag    (note_tag[p]),
      .note_free   (note_free[p])
    );
  end

  // ORDINALS
  ordinal_merge u_ordinal (
    .clk          (core_clk),
    .rst_n        (core_logic_rst_n),
    .scan_en      (scan_en),
    .part_valid   (part_ord_valid),
    .part_tag     (part_ord_tag),
    .part_buf     (part_ord_buf),
    .part_ordinal (part_ord_ordinal),
    .part_credit  (part_ord_credit),
    .part_free    (part_ord_free),
    .ord_valid    (ord_valid),
    .ord_tag      (ord_tag),
    .ord_buf      (ord_buf),
    .ord_ordinal  (ord_ordinal),
    .ord_credit   (ord_credit)
  );

  // RETURN LANES
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][1:0] head_part;
  logic [LANES-1:0] head_face;
  logic [LANES-1:0][DRAW_BITS-1:0] head_draw;
  logic [LANES-1:0][QUAD_FIELDS-1:0] head_quad;
  logic [LANES-1:0][1:0] lane_count_next;
  logic [LANES-1:0] head_pop;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    return_lane u_lane (
      .clk         (core_clk),
      .rst_n       (core_logic_rst_n),
      .scan_en     (scan_en),
      .ret_valid   (ret_valid[l]),
      .ret_ready   (ret_ready[l]),
      .ret_qx      (ret_qx[4*l +: 4]),
      .ret_qy      (ret_qy[4*l +: 4]),
      .ret_buf     (ret_buf[l]),
      .ret_ordinal (ret_ordinal[ORD_BITS*l +: ORD_BITS]),
      .ret_credit  (ret_credit[l]),
      .ret_cover   (ret_cover[4*l +: 4]),
      .ret_live    (ret_live[4*l +: 4]),
      .ret_face    (ret_face[l]),
      .ret_draw    (ret_draw[DRAW_BITS*l +: DRAW_BITS]),
      .ret_depth   (ret_depth[4*DEPTH_BITS*l +: 4*DEPTH_BITS]),
      .ret_color   (ret_color[256*l +: 256]),
      .head_valid  (head_valid[l]),
      .head_part   (head_part[l]),
      .head_face   (head_face[l]),
      .head_draw   (head_draw[l]),
      .head_quad   (head_quad[l]),
      .pop         (head_pop[l]),
      .count_next  (lane_count_next[l])
    );
  end

  // RETURN STEERING AND RENDER STATE
  logic [PARTS-1:0] quad_lane;
  logic [PARTS-1:0] quad_face;
  logic rs_request;
  logic rs_done;
  logic [DRAW_BITS-1:0] rs_draw;
  logic [255:0] rs_data;
  logic [LANES-1:0] state_ce;
  logic state_we;
  logic [LANES-1:0][DRAW_BITS-1:0] state_addr;
  logic [LANES-1:0][255:0] state_word;

  return_steer u_steer (
    .clk         (core_clk),
    .rst_n       (core_logic_rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_part   (head_part),
    .head_face   (head_face),
    .head_draw   (head_draw),
    .head_quad   (head_quad),
    .count_next  (lane_count_next),
    .pop         (head_pop),
    .quad_valid  (quad_valid),
    .quad_fields (quad_fields),
    .quad_lane   (quad_lane),
    .quad_face   (quad_face),
    .quad_free   (quad_free),
    .rs_request  (rs_request),
    .rs_draw     (rs_draw),
    .rs_done     (rs_done),
    .state_ce    (state_ce),
    .state_we    (state_we),
    .state_addr  (state_addr)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_state
    state_ram u_copy (
      .clk     (core_clk),
      .ce_in   (state_ce[l]),
      .we_in   (state_we),
      .addr_in (state_addr[l]),
      .wd_in   (rs_data),
      .rd_out  (state_word[l])
    );
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_decode
    assign {quad_quad[p], quad_buf[p], quad_ordinal[p], quad_credit[p], quad_cover[p], quad_live[p], quad_depth[p], quad_color[p]} = quad_fields[p];

    state_decode u_decode (
      .state_word (state_word),
      .lane       (quad_lane[p]),
      .face       (quad_face[p]),
      .control    (quad_control[p])
    );
  end

  // TILES AND STAGING
  logic [1:0] slot_idle;
  logic [1:0] slot_give;
  logic [1:0][19:0] tile_address;
  logic [1:0] slot_full;
  logic [1:0] slot_release;
  logic read_request;
  logic [7:0] read_address;
  logic read_go;
  logic [255:0] read_data;

  tile_sequencer u_tiles (
    .clk                 (core_clk),
    .rst_n               (core_logic_rst_n),
    .scan_en             (scan_en),
    .tile_start          (tile_start),
    .tile_end            (tile_end),
    .end_index           (end_index),
    .buffer_busy         (buffer_busy),
    .start_values        (start_values),
    .buf_drained         (buf_drained),
    .clear_value         (clear_value),
    .stage_free          (stage_free),
    .slot_idle           (slot_idle),
    .slot_give           (slot_give),
    .tile_address        (tile_address)
  );

  stage_buffer u_stage (
    .clk          (core_clk),
    .rst_n        (core_logic_rst_n),
    .scan_en      (scan_en),
    .drain_valid  (drain_valid),
    .drain_buf    (drain_buf),
    .drain_quad   (drain_quad),
    .drain_data   (drain_data),
    .drain_free   (drain_free),
    .slot_full    (slot_full),
    .slot_release (slot_release),
    .read_request (read_request),
    .read_address (read_address),
    .read_go      (read_go),
    .read_data    (read_data)
  );

  // STATUS NETS
  // Both nets are kept by name for the later sticky park-full bit: park_full_any sets it and
  // status_clear_strobe, the core_clk pulse of a write of one to STATUS bit 8, clears it.
  (* keep *) logic park_full_any;
  (* keep *) logic status_clear_strobe;
  logic status_clear_request;
  logic status_clear_seen;
  logic l2_error;
  logic [15:0] tiles_done;

  assign park_full_any = |park_full;
  assign status_clear_strobe = status_clear_request & ~status_clear_seen;

  // The request is a cfg_clk register, high for two core_clk cycles, so only its first cycle counts.
  always_ff @(posedge core_clk) begin
    if (!core_logic_rst_n) begin
      status_clear_seen <= 1'b0;
    end else begin
      status_clear_seen <= status_clear_request;
    end
  end

  l2_writer u_l2 (
    .clk          (core_clk),
    .rst_n        (core_logic_rst_n),
    .scan_en      (scan_en),
    .slot_give    (slot_give),
    .tile_address (tile_address),
    .slot_full    (slot_full),
    .slot_idle    (slot_idle),
    .slot_release (slot_release),
    .read_request (read_request),
    .read_address (read_address),
    .read_go      (read_go),
    .read_data    (read_data),
    .l2_awvalid   (l2_awvalid),
    .l2_awready   (l2_awready),
    .l2_awaddr    (l2_awaddr),
    .l2_awlen     (l2_awlen),
    .l2_wvalid    (l2_wvalid),
    .l2_wready    (l2_wready),
    .l2_wdata     (l2_wdata),
    .l2_wlast     (l2_wlast),
    .l2_bvalid    (l2_bvalid),
    .l2_bready    (l2_bready),
    .l2_bresp     (l2_bresp),
    .error_clear  (status_clear_strobe),
    .l2_error     (l2_error),
    .tiles_done   (tiles_done)
  );

  // REGISTERS
  csr_block u_csr (
    .clk                  (cfg_clk),
    .rst_n                (cfg_rst_sync_n),
    .scan_en              (scan_en),
    .core_in_reset        (~core_rst_sync_n | ~core_logic_rst_n),
    .csr_awvalid          (csr_awvalid),
    .csr_awready          (csr_awready),
    .csr_awaddr           (csr_awaddr),
    .csr_wvalid           (csr_wvalid),
    .csr_wready           (csr_wready),
    .csr_wdata            (csr_wdata),
    .csr_wstrb            (csr_wstrb),
    .csr_bvalid           (csr_bvalid),
    .csr_bready           (csr_bready),
    .csr_bresp            (csr_bresp),
    .csr_arvalid          (csr_arvalid),
    .csr_arready          (csr_arready),
    .csr_araddr           (csr_araddr),
    .csr_rvalid           (csr_rvalid),
    .csr_rready           (csr_rready),
    .csr_rdata            (csr_rdata),
    .csr_rresp            (csr_rresp),
    .fb_base              (fb_base),
    .clear_color          (clear_color),
    .clear_depth_stencil  (clear_depth_stencil),
    .rs_data              (rs_data),
    .rs_draw              (rs_draw),
    .rs_request           (rs_request),
    .rs_done              (rs_done),
    .status_clear_request (status_clear_request),
    .park_full            (park_full),
    .l2_error             (l2_error),
    .tiles_done           (tiles_done)
  );

  // PARTITIONS
  pbe_part u_part0 (
    .core_clk      (core_clk),
    .part_rst_n    (core_logic_rst_n),
    .note_valid    (note_valid[0]),
    .note_end      (note_end[0]),
    .note_buf      (note_buf[0]),
    .note_quad     (note_quad[0]),
    .note_cover    (note_cover[0]),
    .note_tag      (note_tag[0]),
    .note_free     (note_free[0]),
    .ord_valid     (part_ord_valid[0]),
    .ord_tag       (part_ord_tag[0]),
    .ord_buf       (part_ord_buf[0]),
    .ord_ordinal   (part_ord_ordinal[0]),
    .ord_credit    (part_ord_credit[0]),
    .ord_free      (part_ord_free[0]),
    .quad_valid    (quad_valid[0]),
    .quad_quad     (quad_quad[0]),
    .quad_buf      (quad_buf[0]),
    .quad_ordinal  (quad_ordinal[0]),
    .quad_credit   (quad_credit[0]),
    .quad_cover    (quad_cover[0]),
    .quad_live     (quad_live[0]),
    .quad_depth    (quad_depth[0]),
    .quad_color    (quad_color[0]),
    .quad_control  (quad_control[0]),
    .quad_free     (quad_free[0]),
    .clear_value   (clear_value),
    .stage_free    (stage_free),
    .drain_valid   (drain_valid[0]),
    .drain_buf     (drain_buf[0]),
    .drain_quad    (drain_quad[0]),
    .drain_data    (drain_data[0]),
    .drain_free    (drain_free[0]),
    .buf_drained   (buf_drained[0]),
    .park_full     (park_full[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:0]),
    .scan_out      (scan_out[15:0])
  );

  pbe_part u_part1 (
    .core_clk      (core_clk),
    .part_rst_n    (core_logic_rst_n),
    .note_valid    (note_valid[1]),
    .note_end      (note_end[1]),
    .note_buf      (note_buf[1]),
    .note_quad     (note_quad[1]),
    .note_cover    (note_cover[1]),
    .note_tag      (note_tag[1]),
    .note_free     (note_free[1]),
    .ord_valid     (part_ord_valid[1]),
    .ord_tag       (part_ord_tag[1]),
    .ord_buf       (part_ord_buf[1]),
    .ord_ordinal   (part_ord_ordinal[1]),
    .ord_credit    (part_ord_credit[1]),
    .ord_free      (part_ord_free[1]),
    .quad_valid    (quad_valid[1]),
    .quad_quad     (quad_quad[1]),
    .quad_buf      (quad_buf[1]),
    .quad_ordinal  (quad_ordinal[1]),
    .quad_credit   (quad_credit[1]),
    .quad_cover    (quad_cover[1]),
    .quad_live     (quad_live[1]),
    .quad_depth    (quad_depth[1]),
    .quad_color    (quad_color[1]),
    .quad_control  (quad_control[1]),
    .quad_free     (quad_free[1]),
    .clear_value   (clear_value),
    .stage_free    (stage_free),
    .drain_valid   (drain_valid[1]),
    .drain_buf     (drain_buf[1]),
    .drain_quad    (drain_quad[1]),
    .drain_data    (drain_data[1]),
    .drain_free    (drain_free[1]),
    .buf_drained   (buf_drained[1]),
    .park_full     (park_full[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:16]),
    .scan_out      (scan_out[31:16])
  );

  pbe_part u_part2 (
    .core_clk      (core_clk),
    .part_rst_n    (core_logic_rst_n),
    .note_valid    (note_valid[2]),
    .note_end      (note_end[2]),
    .note_buf      (note_buf[2]),
    .note_quad     (note_quad[2]),
    .note_cover    (note_cover[2]),
    .note_tag      (note_tag[2]),
    .note_free     (note_free[2]),
    .ord_valid     (part_ord_valid[2]),
    .ord_tag       (part_ord_tag[2]),
    .ord_buf       (part_ord_buf[2]),
    .ord_ordinal   (part_ord_ordinal[2]),
    .ord_credit    (part_ord_credit[2]),
    .ord_free      (part_ord_free[2]),
    .quad_valid    (quad_valid[2]),
    .quad_quad     (quad_quad[2]),
    .quad_buf      (quad_buf[2]),
    .quad_ordinal  (quad_ordinal[2]),
    .quad_credit   (quad_credit[2]),
    .quad_cover    (quad_cover[2]),
    .quad_live     (quad_live[2]),
    .quad_depth    (quad_depth[2]),
    .quad_color    (quad_color[2]),
    .quad_control  (quad_control[2]),
    .quad_free     (quad_free[2]),
    .clear_value   (clear_value),
    .stage_free    (stage_free),
    .drain_valid   (drain_valid[2]),
    .drain_buf     (drain_buf[2]),
    .drain_quad    (drain_quad[2]),
    .drain_data    (drain_data[2]),
    .drain_free    (drain_free[2]),
    .buf_drained   (buf_drained[2]),
    .park_full     (park_full[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:32]),
    .scan_out      (scan_out[47:32])
  );

  pbe_part u_part3 (
    .core_clk      (core_clk),
    .part_rst_n    (core_logic_rst_n),
    .note_valid    (note_valid[3]),
    .note_end      (note_end[3]),
    .note_buf      (note_buf[3]),
    .note_quad     (note_quad[3]),
    .note_cover    (note_cover[3]),
    .note_tag      (note_tag[3]),
    .note_free     (note_free[3]),
    .ord_valid     (part_ord_valid[3]),
    .ord_tag       (part_ord_tag[3]),
    .ord_buf       (part_ord_buf[3]),
    .ord_ordinal   (part_ord_ordinal[3]),
    .ord_credit    (part_ord_credit[3]),
    .ord_free      (part_ord_free[3]),
    .quad_valid    (quad_valid[3]),
    .quad_quad     (quad_quad[3]),
    .quad_buf      (quad_buf[3]),
    .quad_ordinal  (quad_ordinal[3]),
    .quad_credit   (quad_credit[3]),
    .quad_cover    (quad_cover[3]),
    .quad_live     (quad_live[3]),
    .quad_depth    (quad_depth[3]),
    .quad_color    (quad_color[3]),
    .quad_control  (quad_control[3]),
    .quad_free     (quad_free[3]),
    .clear_value   (clear_value),
    .stage_free    (stage_free),
    .drain_valid   (drain_valid[3]),
    .drain_buf     (drain_buf[3]),
    .drain_quad    (drain_quad[3]),
    .drain_data    (drain_data[3]),
    .drain_free    (drain_free[3]),
    .buf_drained   (buf_drained[3]),
    .park_full     (park_full[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:48]),
    .scan_out      (scan_out[63:48])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[74:64] = '0;

endmodule
