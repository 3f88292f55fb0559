`timescale 1ns/1ps
module menorca_pbe_tb;

  import pbe_pkg::*;
  import pbe_ref::*;
  import pbe_tb_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 1.176;
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;

  // PORTS
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [1:0] disp_valid;
  logic disp_ready;
  logic [1:0] disp_end;
  logic [7:0] disp_qx;
  logic [7:0] disp_qy;
  logic [7:0] disp_cover;
  logic [31:0] disp_tag;
  logic [1:0] ord_valid;
  logic [31:0] ord_tag;
  logic [1:0] ord_buf;
  logic [15:0] ord_ordinal;
  logic [1:0] ord_credit;
  logic [1:0] ret_valid;
  logic [1:0] ret_ready;
  logic [7:0] ret_qx;
  logic [7:0] ret_qy;
  logic [1:0] ret_buf;
  logic [15:0] ret_ordinal;
  logic [1:0] ret_credit;
  logic [7:0] ret_cover;
  logic [7:0] ret_live;
  logic [1:0] ret_face;
  logic [11:0] ret_draw;
  logic [191:0] ret_depth;
  logic [511:0] ret_color;
  logic l2_awvalid;
  logic l2_awready;
  logic [31:0] l2_awaddr;
  logic [7:0] l2_awlen;
  logic l2_wvalid;
  logic l2_wready;
  logic [255:0] l2_wdata;
  logic l2_wlast;
  logic l2_bvalid;
  logic l2_bready;
  logic [1:0] l2_bresp;
  logic csr_awvalid;
  logic csr_awready;
  logic [11:0] csr_awaddr;
  logic csr_wvalid;
  logic csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic csr_bvalid;
  logic csr_bready;
  logic [1:0] csr_bresp;
  logic csr_arvalid;
  logic csr_arready;
  logic [11:0] csr_araddr;
  logic csr_rvalid;
  logic csr_rready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;

  // NEIGHBOUR OUTPUT REGISTERS
  logic [1:0] disp_valid_q = 0;
  logic [1:0] ret_valid_q = 0;
  logic l2_awready_q = 0;
  logic l2_wready_q = 0;
  logic l2_bvalid_q = 0;
  logic csr_awvalid_q = 0;
  logic csr_wvalid_q = 0;
  logic csr_bready_q = 0;
  logic csr_arvalid_q = 0;
  logic csr_rready_q = 0;

  // Valid and ready signals of the neighbours drop as soon as their reset pin asserts.
  assign disp_valid = disp_valid_q & {2{core_rst_n}};
  assign ret_valid = ret_valid_q & {2{core_rst_n}};
  assign l2_awready = l2_awready_q & core_rst_n;
  assign l2_wready = l2_wready_q & core_rst_n;
  assign l2_bvalid = l2_bvalid_q & core_rst_n;
  assign csr_awvalid = csr_awvalid_q & cfg_rst_n;
  assign csr_wvalid = csr_wvalid_q & cfg_rst_n;
  assign csr_bready = csr_bready_q & cfg_rst_n;
  assign csr_arvalid = csr_arvalid_q & cfg_rst_n;
  assign csr_rready = csr_rready_q & cfg_rst_n;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  menorca_pbe dut (.*);

  // BENCH MODELS
  scoreboard sb;
  raster_driver raster;
  shader_model shader;
  l2_slave l2;
  csr_master csr;
  longint watchdog = 20000;
  string test_name = "workload";

  // CLOCK GENERATION
  // cfg_clk toggles on every rising core_clk edge, so their rising edges are aligned.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cfg_clk = ~cfg_clk;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // RESET STATE SEEN BY THE BENCH
  longint core_low = 0;                    // edges with core_rst_n low
  longint core_high = 0;                   // edges since core_rst_n rose
  longint cfg_low = 0;
  longint cfg_high = 0;                    // cfg_clk edges since cfg_rst_n rose
  longint core_resets = 0;
  longint cfg_resets = 0;

  // PIN VALUES AT EACH RISING EDGE
  // Outputs of the design are sampled at the falling edge, where they hold the values that the next
  // rising edge sees, and the bench drives its pins at the falling edge too. No bench process then
  // races the design's registers at a rising edge, in RTL or in a netlist.
  logic at_core_rst_n = 0;
  logic at_cfg_rst_n = 0;
  logic at_disp_ready;
  logic [1:0] at_ret_ready;
  logic [1:0] at_ord_valid;
  logic [31:0] at_ord_tag;
  logic [1:0] at_ord_buf;
  logic [15:0] at_ord_ordinal;
  logic [1:0] at_ord_credit;
  logic at_l2_awvalid;
  logic [31:0] at_l2_awaddr;
  logic [7:0] at_l2_awlen;
  logic at_l2_wvalid;
  logic [255:0] at_l2_wdata;
  logic at_l2_wlast;
  logic at_l2_bready;
  logic at_csr_awready;
  logic at_csr_wready;
  logic at_csr_bvalid;
  logic [1:0] at_csr_bresp;
  logic at_csr_arready;
  logic at_csr_rvalid;
  logic [31:0] at_csr_rdata;
  logic [1:0] at_csr_rresp;
  bit sampled = 0;

  // ONE CORE_CLK CYCLE, HANDLED AT ITS FALLING EDGE
  always @(negedge core_clk) begin
    bit cfg_edge;
    if (sampled) begin
      cycle++;
      cfg_edge = cfg_clk;                  // cfg_clk rose with the last rising edge
      step(cfg_edge);

      // pins for the next rising edge
      // The delay keeps the simulator from reading the models' fields ahead of the step that sets them.
      #(period_ns * 0.05);
      disp_valid_q = raster.valid;
      for (int l = 0; l < 2; l++) begin
        disp_end[l] = raster.lanes[l].end_of_tile;
        disp_qx[4*l +: 4] = raster.lanes[l].qx;
        disp_qy[4*l +: 4] = raster.lanes[l].qy;
        disp_cover[4*l +: 4] = raster.lanes[l].coverage;
        disp_tag[16*l +: 16] = raster.lanes[l].tag;
        ret_qx[4*l +: 4] = shader.qx[l];
        ret_qy[4*l +: 4] = shader.qy[l];
        ret_buf[l] = shader.buffer[l];
        ret_ordinal[8*l +: 8] = shader.ordinal[l];
        ret_credit[l] = shader.credit[l];
        ret_cover[4*l +: 4] = shader.coverage[l];
        ret_live[4*l +: 4] = shader.live[l];
        ret_face[l] = shader.face[l];
        ret_draw[6*l +: 6] = shader.draw[l];
        ret_depth[96*l +: 96] = shader.depth[l];
        ret_color[256*l +: 256] = shader.color[l];
      end
      ret_valid_q = shader.valid;
      l2_awready_q = l2.awready;
      l2_wready_q = l2.wready;
      l2_bvalid_q = l2.bvalid;
      l2_bresp = l2.bresp;
      if (cfg_edge) begin
        csr_awvalid_q = csr.awvalid;
        csr_awaddr = csr.awaddr;
        csr_wvalid_q = csr.wvalid;
        csr_wdata = csr.wdata;
        csr_wstrb = csr.wstrb;
        csr_bready_q = csr.bready;
        csr_arvalid_q = csr.arvalid;
        csr_araddr = csr.araddr;
        csr_rready_q = csr.rready;
      end
    end
    sampled = 1;
    at_core_rst_n = core_rst_n;
    at_cfg_rst_n = cfg_rst_n;
    at_disp_ready = disp_ready;
    at_ret_ready = ret_ready;
    at_ord_valid = ord_valid;
    at_ord_tag = ord_tag;
    at_ord_buf = ord_buf;
    at_ord_ordinal = ord_ordinal;
    at_ord_credit = ord_credit;
    at_l2_awvalid = l2_awvalid;
    at_l2_awaddr = l2_awaddr;
    at_l2_awlen = l2_awlen;
    at_l2_wvalid = l2_wvalid;
    at_l2_wdata = l2_wdata;
    at_l2_wlast = l2_wlast;
    at_l2_bready = l2_bready;
    at_csr_awready = csr_awready;
    at_csr_wready = csr_wready;
    at_csr_bvalid = csr_bvalid;
    at_csr_bresp = csr_bresp;
    at_csr_arready = csr_arready;
    at_csr_rvalid = csr_rvalid;
    at_csr_rdata = csr_rdata;
    at_csr_rresp = csr_rresp;
  end

  function automatic void step(input bit cfg_edge);
    if (!at_core_rst_n) begin
      core_low++;
      core_high = 0;
      if (core_low == 1) begin
        sb.reset_core();
        core_resets++;
      end
    end else begin
      core_low = 0;
      core_high++;
    end
    if (cfg_edge) begin
      if (!at_cfg_rst_n) begin
        cfg_low++;
        cfg_high = 0;
        if (cfg_low == 1)
          cfg_resets++;
      end else begin
        cfg_low = 0;
        cfg_high++;
      end
    end

    // ports during and right after a reset
    if (cycle > 2) begin
      if (((!at_core_rst_n && core_low >= 7) || (at_core_rst_n && core_high <= 4))
          && (at_disp_ready !== 1'b0 || at_ret_ready !== 2'b00))
        fail($sformatf("disp_ready %b ret_ready %b while the core logic is in reset", at_disp_ready, at_ret_ready));
      if (!at_core_rst_n && core_low >= 8 && (at_ord_valid !== 2'b00 || at_l2_awvalid !== 1'b0 || at_l2_wvalid !== 1'b0))
        fail("ord_valid, l2_awvalid or l2_wvalid high while the core logic is in reset");
      if (at_core_rst_n && core_high >= 8 && at_l2_bready !== 1'b1)
        fail("l2_bready low while the core logic is out of reset");
      if ((at_core_rst_n || core_low >= 7)
          && $isunknown({at_disp_ready, at_ret_ready, at_ord_valid, at_l2_awvalid, at_l2_wvalid, at_l2_bready}))
        fail("a valid or ready output of core_clk is unknown");
      if (cfg_edge) begin
        if (((!at_cfg_rst_n && cfg_low >= 4) || (at_cfg_rst_n && cfg_high <= 2) || (!at_core_rst_n && core_low >= 7)
             || (at_core_rst_n && core_high <= 4))
            && (at_csr_awready !== 1'b0 || at_csr_wready !== 1'b0 || at_csr_arready !== 1'b0))
          fail("a csr_ ready is high while a reset is active");
        if ((at_cfg_rst_n || cfg_low >= 4)
            && $isunknown({at_csr_awready, at_csr_wready, at_csr_arready, at_csr_bvalid, at_csr_rvalid}))
          fail("a valid or ready output of cfg_clk is unknown");
      end
    end

    // neighbours, in a fixed order: registers, L2, ordinals, returns, notices
    if (cfg_edge)
      csr.step(at_csr_awready === 1'b1, at_csr_wready === 1'b1, at_csr_bvalid === 1'b1, at_csr_bresp,
               at_csr_arready === 1'b1, at_csr_rvalid === 1'b1, at_csr_rdata, at_csr_rresp, !at_cfg_rst_n);
    l2.step(at_l2_awvalid === 1'b1, at_l2_awaddr, at_l2_awlen, at_l2_wvalid === 1'b1, at_l2_wdata,
            at_l2_wlast === 1'b1, at_l2_bready === 1'b1, !at_core_rst_n);
    if (at_core_rst_n)
      for (int l = 0; l < 2; l++)
        if (at_ord_valid[l] === 1'b1) begin
          longint seq;
          seq = sb.ordinal(l, at_ord_tag[16*l +: 16], at_ord_buf[l], at_ord_ordinal[8*l +: 8], at_ord_credit[l]);
          if (seq >= 0)
            shader.take(seq, at_ord_buf[l], at_ord_ordinal[8*l +: 8], at_ord_credit[l]);
        end
    shader.step({at_ret_ready[1] === 1'b1, at_ret_ready[0] === 1'b1}, !at_core_rst_n);
    raster.step(at_disp_ready === 1'b1, !at_core_rst_n);

    if (cycle > watchdog) begin
      fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, watchdog));
      finish();
    end
    if (errors > 2000)
      finish();
  endfunction

  // RUN END
  function automatic void finish();
    $display("cycles %0d, notices %0d, ordinals %0d, returns %0d, tiles %0d ended and %0d written, %0d bytes checked, %0d CSR reads, %0d core and %0d cfg resets",
             cycle, sb.notices_sent, sb.ordinals_seen, sb.returns_seen, sb.tiles_ended, sb.tiles_done, sb.bytes_checked,
             csr.reads_done, core_resets, cfg_resets);
    if (errors > 0)
      $display("waiting: script %0d, pins %b, shader %0d held, L2 %0d addresses %0d bursts %0d responses, CSR %0d queued %0d busy",
               raster.script.size(), raster.valid, shader.held, sb.bursts_addressed, sb.bursts_checked, sb.responses,
               csr.requests.size(), csr.write_busy + csr.read_busy);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // TEST STEPS
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Both resets from time 0, at their minimum length.
  // The design's assertions are held off until the resets have acted, because gate-level runs
  // start from random register values, among them the reset synchronizers' own.
  task automatic power_up();
    $assertoff;
    core_rst_n = 0;
    cfg_rst_n = 0;
    cycles(16);
    $asserton;
    #(period_ns * 0.25);
    core_rst_n = 1;
    cfg_rst_n = 1;
  endtask

  // A reset asserted a quarter period after an edge, held for the given core_clk edges.
  task automatic pulse_reset(input bit core, input bit cfg, input int length);
    #(period_ns * 0.25);
    if (core)
      core_rst_n = 0;
    if (cfg)
      cfg_rst_n = 0;
    cycles(length);
    #(period_ns * 0.25);
    core_rst_n = 1;
    cfg_rst_n = 1;
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                           input logic [1:0] order = 2'd3, input bit early = 0, input bit wait_other = 1);
    csr_request_t request;
    request.write = 1;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = order;
    request.wait_other = wait_other;
    request.early = early;
    csr.requests.push_back(request);
  endtask

  task automatic csr_read(input logic [11:0] address, input bit early = 0, input bit wait_other = 1);
    csr_request_t request;
    request = '0;
    request.address = address;
    request.wait_other = wait_other;
    request.early = early;
    csr.requests.push_back(request);
  endtask

  task automatic csr_wait();
    while (!csr.idle())
      @(posedge core_clk);
  endtask

  task automatic rs_write(input int draw, input logic [255:0] state);
    for (int i = 0; i < 8; i++)
      csr_write(CSR_RS_DATA0 + 12'(4 * i), state[32*i +: 32]);
    csr_write(CSR_RS_WRITE, 32'(draw));
  endtask

  task automatic wait_quiet();
    while (!(sb.quiet() && csr.idle() && raster.script.size() == 0 && raster.valid == 0))
      @(posedge core_clk);
  endtask

  task automatic wait_returned(input int tile_slot, input int count);
    while (sb.tile_returned[tile_slot] < count)
      @(posedge core_clk);
  endtask

  // RENDER STATES
  // Unused bits are random, since they must be stored and ignored.
  function automatic logic [255:0] blank_state();
    logic [255:0] state;
    for (int i = 0; i < 8; i++)
      state[32*i +: 32] = random32();
    state[RS_DEPTH_TEST_ENABLE] = 0;
    state[RS_STENCIL_ENABLE] = 0;
    state[RS_BLEND_ENABLE] = 0;
    state[RS_COLOR_WRITE_MASK +: 4] = 4'hf;
    return state;
  endfunction

  function automatic logic [255:0] blend_state(input logic [3:0] source, input logic [3:0] destination,
                                               input logic [2:0] operation);
    logic [255:0] state;
    state = blank_state();
    state[RS_BLEND_ENABLE] = 1;
    state[RS_COLOR_SRC_FACTOR +: 4] = source;
    state[RS_COLOR_DST_FACTOR +: 4] = destination;
    state[RS_COLOR_OP +: 3] = operation;
    state[RS_ALPHA_SRC_FACTOR +: 4] = source;
    state[RS_ALPHA_DST_FACTOR +: 4] = destination;
    state[RS_ALPHA_OP +: 3] = operation;
    return state;
  endfunction

  // Every field from the draw and the round, so that rounds walk through every code.
  function automatic logic [255:0] mixed_state(input int draw, input int round);
    logic [255:0] state;
    for (int i = 0; i < 8; i++)
      state[32*i +: 32] = random32();
    state[RS_DEPTH_TEST_ENABLE] = (draw + 2 * round) % 4 != 1;
    state[RS_DEPTH_WRITE_ENABLE] = draw % 3 != 0;
    state[RS_DEPTH_FUNC +: 3] = 3'(draw + round);
    state[RS_STENCIL_ENABLE] = (draw + round) % 3 != 0;
    state[RS_BLEND_ENABLE] = (draw + 2 * round) % 8 != 0;
    state[RS_COLOR_WRITE_MASK +: 4] = (draw % 5 == 0) ? 4'(random32()) : 4'hf;
    state[RS_COLOR_SRC_FACTOR +: 4] = 4'(draw + 4 * round);
    state[RS_COLOR_DST_FACTOR +: 4] = 4'(draw + 4 * round + 7);
    state[RS_COLOR_OP +: 3] = 3'(draw + round);
    state[RS_ALPHA_SRC_FACTOR +: 4] = 4'(draw + 12 * round + 1);
    state[RS_ALPHA_DST_FACTOR +: 4] = 4'(draw + 12 * round + 9);
    state[RS_ALPHA_OP +: 3] = 3'(draw + round + 2);
    state[RS_FRONT_FUNC +: 3] = 3'(draw + 2 * round);
    state[RS_FRONT_FAIL_OP +: 3] = 3'(draw + round);
    state[RS_FRONT_DEPTH_FAIL_OP +: 3] = 3'(draw + round + 3);
    state[RS_FRONT_PASS_OP +: 3] = 3'(draw + round + 5);
    state[RS_BACK_FUNC +: 3] = 3'(draw + 3 * round + 1);
    state[RS_BACK_FAIL_OP +: 3] = 3'(draw + 2 * round + 6);
    state[RS_BACK_DEPTH_FAIL_OP +: 3] = 3'(draw + 2 * round + 1);
    state[RS_BACK_PASS_OP +: 3] = 3'(draw + 2 * round + 4);
    if (draw % 2 == 0) begin
      state[RS_FRONT_READ_MASK +: 8] = 8'hff;
      state[RS_BACK_WRITE_MASK +: 8] = 8'hff;
    end
    return state;
  endfunction

  // NOTICE SCRIPTS
  function automatic notice_t quad(input int qx, input int qy, input logic [3:0] coverage);
    notice_t notice;
    notice = '0;
    notice.qx = 4'(qx);
    notice.qy = 4'(qy);
    notice.coverage = coverage;
    return notice;
  endfunction

  function automatic notice_t tile_end(input int index);
    notice_t notice;
    notice = '0;
    notice.end_of_tile = 1;
    notice.tag = 16'(index);
    return notice;
  endfunction

  function automatic logic [3:0] random_cover(input int empty_percent);
    if (chance(empty_percent))
      return 4'b0000;
    return 4'(between(1, 15));
  endfunction

  task automatic add_layer(input bit full);
    for (int n = 0; n < 256; n++)
      raster.script.push_back(quad(n % 16, n / 16, full ? 4'hf : random_cover(2)));
  endtask

  task automatic add_quads(input int count, input int x0, input int y0, input int width, input int height,
                           input int empty_percent);
    for (int i = 0; i < count; i++)
      raster.script.push_back(quad(x0 + below(width), y0 + below(height), random_cover(empty_percent)));
  endtask

  // SUSTAINED WORKLOAD
  // Tile 0 is eight full layers with no drain pending, and gives the blend rate. Tiles 1 to 6 run back
  // to back at full rate, so each drain waits behind the next tile's blending.
  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint pixels_start;
    longint pixels_end;
    longint busy;
    longint refused;
    longint empty;
    real rate;
    watchdog = 12000;
    shader.latency_min = 110;
    shader.latency_max = 110;
    shader.in_order = 1;
    shader.wild_percent = 5;
    shader.back_percent = 30;
    shader.draws = {0, 1, 2, 3};
    l2.response_max = 6;
    power_up();

    csr_write(CSR_FB_BASE, 32'h8123_4000);
    csr_write(CSR_CLEAR_COLOR, 32'h4020_1008);
    csr_write(CSR_CLEAR_DEPTH_STENCIL, 32'h5580_0000);
    rs_write(0, blend_state(BF_SRC_ALPHA, BF_ONE_MINUS_SRC_ALPHA, BOP_ADD));
    rs_write(1, blend_state(BF_ONE, BF_ONE, BOP_ADD));
    rs_write(2, blank_state());
    rs_write(3, blend_state(BF_DST_COLOR, BF_SRC_COLOR, BOP_SUBTRACT));
    csr_wait();

    for (int layer = 0; layer < 8; layer++)
      add_layer(1);
    raster.script.push_back(tile_end(16'h0100));
    for (int tile = 1; tile < 7; tile++) begin
      add_layer(1);
      add_layer(1);
      raster.script.push_back(tile_end(16'h0100 + tile));
    end

    // steady window inside tile 0, with render state writes under load
    wait_returned(0, 400);
    window_start = cycle;
    pixels_start = sb.pixels_returned;
    busy = shader.lane_busy;
    refused = shader.lane_refused;
    empty = shader.lane_empty;
    rs_write(1, blend_state(BF_ONE_MINUS_DST_ALPHA, BF_ONE, BOP_REVERSE_SUBTRACT));
    wait_returned(0, 1100);
    rs_write(2, blend_state(BF_CONSTANT_COLOR, BF_ONE_MINUS_CONSTANT_ALPHA, BOP_MAX));
    wait_returned(0, 2048 - 300);
    window_end = cycle;
    pixels_end = sb.pixels_returned;
    rate = real'(pixels_end - pixels_start) / real'(window_end - window_start);
    $display("steady window: cycles %0d to %0d, %0d pixels; lane cycles %0d transferring, %0d refused, %0d empty",
             window_start, window_end, pixels_end - pixels_start, shader.lane_busy - busy,
             shader.lane_refused - refused, shader.lane_empty - empty);
    $display("FIGURE pixels_per_clock %0.2f", rate);

    wait_quiet();
    if (sb.done_cycles.size() == 7) begin
      $display("FIGURE cycles_per_tile %0.1f", real'(sb.done_cycles[6] - sb.done_cycles[1]) / 5.0);
      $display("FIGURE drain_wait_cycles %0d", sb.first_beat_cycle[0] - sb.tile_last_return[0]);
    end else
      fail($sformatf("%0d tiles done, expected 7", sb.done_cycles.size()));
    if (rate < 7.8)
      $display("note: the blend rate is below the goal of 7.8 pixels per clock");
  endtask

  // OUT-OF-ORDER RETURNS ON OVERLAPPING QUADS
  // A small hot region gets many notices, so pixels reach three quads in flight and most notices depend
  // on quads held in the shader for over 100 cycles.
  task automatic test_overlap();
    watchdog = 14000;
    shader.latency_min = 0;
    shader.latency_max = 40;
    shader.long_percent = 25;
    shader.long_min = 100;
    shader.long_max = 170;
    shader.valid_percent = 70;
    shader.kill_percent = 10;
    shader.back_percent = 50;
    shader.wild_percent = 20;
    shader.depth_values = 6;
    shader.draws = {0, 1, 2, 3, 4, 5, 6, 7};
    raster.gap_percent = 20;
    raster.single_percent = 20;
    l2.aw_percent = 70;
    l2.w_percent = 70;
    power_up();

    csr_write(CSR_FB_BASE, 32'h0004_0000);
    csr_write(CSR_CLEAR_COLOR, random32());
    csr_write(CSR_CLEAR_DEPTH_STENCIL, random32());
    for (int d = 0; d < 8; d++)
      rs_write(d, mixed_state(d, below(8)));
    csr_wait();

    add_quads(450, 0, 0, 4, 4, 3);
    raster.script.push_back(tile_end(7));
    add_quads(350, 6, 9, 2 + below(3), 2 + below(3), 3);
    add_quads(100, 0, 0, 16, 16, 3);
    raster.script.push_back(tile_end(8));
    add_quads(300, 12, 12, 4, 4, 3);
    raster.script.push_back(tile_end(9));
    add_quads(200, 0, 0, 2, 2, 0);
    raster.script.push_back(tile_end(10));
    wait_quiet();
  endtask

  // DEPTH, STENCIL AND BLEND
  // Each round uses eight draws while the other eight are rewritten for the next round.
  task automatic test_pixel_ops();
    watchdog = 16000;
    shader.latency_min = 2;
    shader.latency_max = 60;
    shader.kill_percent = 15;
    shader.back_percent = 50;
    shader.wild_percent = 30;
    shader.depth_values = 4;
    raster.gap_percent = 10;
    raster.single_percent = 10;
    power_up();

    csr_write(CSR_FB_BASE, 32'h7fff_f000);
    for (int d = 0; d < 8; d++)
      rs_write(d, mixed_state(d, 0));
    csr_wait();

    for (int round = 0; round < 5; round++) begin
      int first;
      first = 8 * (round % 2);
      csr_write(CSR_CLEAR_COLOR, random32());
      // Odd rounds start every stencil at 255, where increment and clamp must hold.
      csr_write(CSR_CLEAR_DEPTH_STENCIL, {round[0] ? 8'hff : 8'(random32()), 24'(below(4) * 24'h20_0001)});
      csr_wait();
      shader.draws.delete();
      for (int d = first; d < first + 8; d++)
        shader.draws.push_back(d);
      add_quads(420, 0, 0, 16, 16, 2);
      raster.script.push_back(tile_end(100 + round));
      for (int d = 8 - first; d < 16 - first; d++)
        rs_write(d, mixed_state(d, round + 1));
      while (raster.script.size() > 0 || !sb.shader_empty())
        @(posedge core_clk);
      csr_wait();
    end
    wait_quiet();
  endtask

  // REGISTERS
  task automatic test_csr();
    logic [11:0] mapped [10];
    logic [11:0] unmapped [8];
    logic [31:0] value;
    bit seen_new;
    watchdog = 9000;
    mapped = '{CSR_FB_BASE, CSR_CLEAR_COLOR, CSR_CLEAR_DEPTH_STENCIL, 12'h040, 12'h044, 12'h048, 12'h04c,
               12'h050, 12'h054, 12'h05c};
    unmapped = '{12'h00c, 12'h01c, 12'h024, 12'h03c, 12'h060, 12'h100, 12'h7f0, 12'hffc};
    power_up();

    // every register after reset
    csr_read(CSR_ID);
    csr_read(CSR_STATUS);
    csr_read(CSR_TILES_DONE);
    csr_read(CSR_RS_WRITE);
    foreach (mapped[i])
      csr_read(mapped[i]);
    foreach (unmapped[i])
      csr_read(unmapped[i]);
    csr_wait();

    // every strobe, both orders, address bits 1:0 ignored
    for (int i = 0; i < 48; i++) begin
      logic [11:0] address;
      address = mapped[i % 10] | 12'(below(4));
      csr_write(address, random32(), 4'(i % 16), 2'(i % 3));
      csr_read(mapped[(i + 3) % 10] | 12'(below(4)));
      csr_read(address);
    end
    csr_wait();

    // read-only, write-only and unmapped addresses
    csr_write(CSR_ID, 32'hffff_ffff);
    csr_write(CSR_TILES_DONE, 32'hffff_ffff);
    csr_write(CSR_STATUS, 32'hffff_ffff);
    foreach (unmapped[i])
      csr_write(unmapped[i], random32());
    csr_read(CSR_ID);
    csr_read(CSR_TILES_DONE);
    csr_read(CSR_STATUS);
    foreach (unmapped[i])
      csr_read(unmapped[i]);
    csr_read(CSR_RS_WRITE);
    csr_wait();

    // a write and a read in flight together; once a read returns the new value, later ones must too
    csr.delay_max = 0;
    for (int round = 0; round < 3; round++) begin
      seen_new = 0;
      for (int offset = 0; offset < 8; offset++) begin
        value = random32();
        @(posedge cfg_clk);
        csr_write(CSR_CLEAR_COLOR, value, 4'hf, 2'(round), 0, 0);
        cycles(2 * offset);
        csr_read(CSR_CLEAR_COLOR, 0, 0);
        csr_wait();
        if (csr.read_value === value)
          seen_new = 1;
        else if (seen_new)
          fail($sformatf("a read issued %0d cycles after a write returned the old value, an earlier one the new", offset));
      end
    end

    // the next request shown before the response: the slave takes nothing until the response is accepted
    csr.bready_percent = 25;
    csr.rready_percent = 25;
    for (int i = 0; i < 16; i++) begin
      csr_write(mapped[i % 10], random32(), 4'hf, 2'(i % 3), 1, 0);
      csr_read(mapped[(i + 5) % 10], 1, 0);
    end
    csr_wait();
    csr.bready_percent = 100;
    csr.rready_percent = 100;
    foreach (mapped[i])
      csr_read(mapped[i]);
    csr_wait();
  endtask

  // DRAIN, L2 BACK-PRESSURE AND ERROR RESPONSES
  task automatic test_drain();
    logic [31:0] old_base;
    longint first;
    watchdog = 20000;
    shader.latency_min = 2;
    shader.latency_max = 30;
    shader.draws = {0, 1};
    l2.aw_percent = 40;
    l2.w_percent = 50;
    l2.response_max = 20;
    power_up();
    csr_write(CSR_FB_BASE, 32'h1000_0000);
    csr_write(CSR_CLEAR_COLOR, 32'h0102_0304);
    rs_write(0, blank_state());
    rs_write(1, blend_state(BF_SRC_ALPHA, BF_ONE_MINUS_SRC_ALPHA, BOP_ADD));
    csr_wait();

    // back-pressure alone, with a tile that has no quad
    for (int tile = 0; tile < 3; tile++) begin
      add_quads(150, 0, 0, 16, 16, 5);
      raster.script.push_back(tile_end(tile));
      if (tile == 1)
        raster.script.push_back(tile_end(40));
    end
    while (sb.tiles_done < 3) begin
      csr_read(CSR_STATUS);
      csr_read(CSR_TILES_DONE);
      csr_wait();
    end
    wait_quiet();

    // error responses, first left standing, then with clearing writes meeting new ones
    l2.error_percent = 50;
    add_quads(80, 0, 0, 16, 16, 5);
    raster.script.push_back(tile_end(3));
    wait_quiet();
    l2.error_percent = 0;
    add_quads(40, 0, 0, 16, 16, 5);
    raster.script.push_back(tile_end(30));
    wait_quiet();
    csr_read(CSR_STATUS);
    csr_read(CSR_TILES_DONE);
    csr_wait();
    l2.error_percent = 30;
    for (int tile = 4; tile < 7; tile++) begin
      add_quads(120, 0, 0, 16, 16, 5);
      raster.script.push_back(tile_end(tile));
    end
    while (sb.tiles_done < 9) begin
      csr_write(CSR_STATUS, 32'h0000_0100, 4'b0010, 2'(below(3)));
      cycles(below(12));
      csr_read(CSR_STATUS);
      csr_read(CSR_TILES_DONE);
      csr_wait();
    end
    wait_quiet();
    l2.error_percent = 0;
    csr_read(CSR_STATUS);
    csr_write(CSR_STATUS, 32'h0000_0100, 4'b1101);
    csr_read(CSR_STATUS);
    csr_write(CSR_STATUS, 32'hffff_feff);
    csr_read(CSR_STATUS);
    csr_write(CSR_STATUS, 32'h0000_0100, 4'b0010);
    csr_read(CSR_STATUS);
    csr_wait();

    // new base and clear values while a tile waits on a stalled L2
    l2.stall = 1;
    add_quads(100, 0, 0, 16, 16, 5);
    raster.script.push_back(tile_end(20));
    while (raster.script.size() > 0)
      @(posedge core_clk);
    cycles(300);
    old_base = sb.regs.fb_base;
    csr_write(CSR_FB_BASE, 32'h2000_0000);
    csr_write(CSR_CLEAR_COLOR, 32'hdead_beef);
    csr_write(CSR_CLEAR_DEPTH_STENCIL, 32'h1234_5678);
    csr_wait();
    first = sb.tiles_ended;
    add_quads(60, 4, 4, 8, 8, 5);
    raster.script.push_back(tile_end(21));
    add_quads(20, 0, 0, 16, 16, 5);

    // tile 22 has started, so its values must hold, while tile 23 takes the new ones
    while (!(sb.tiles_ended == first + 1 && sb.tile_open && raster.script.size() == 0))
      @(posedge core_clk);
    csr_write(CSR_FB_BASE, 32'h3000_0000);
    csr_write(CSR_CLEAR_COLOR, 32'h5555_aaaa);
    csr_wait();
    add_quads(40, 0, 0, 16, 16, 5);
    raster.script.push_back(tile_end(22));
    add_quads(60, 0, 0, 16, 16, 5);
    raster.script.push_back(tile_end(23));
    cycles(500);
    csr_read(CSR_TILES_DONE);
    l2.stall = 0;
    wait_quiet();
    if (sb.regs.fb_base == old_base)
      fail("bench: the base did not change");

    // a tile whose first notice waits in partition 0's queue behind quads held at three in flight
    raster.single_percent = 0;
    raster.gap_percent = 0;
    shader.latency_min = 150;
    shader.latency_max = 150;
    for (int i = 0; i < 12; i++)
      raster.script.push_back(quad(0, 0, 4'hf));
    while (raster.script.size() > 0 || raster.valid != 0)
      @(posedge core_clk);
    first = sb.tiles_ended;
    raster.script.push_back(tile_end(24));
    raster.script.push_back(quad(4, 0, 4'hf));
    while (!(sb.tiles_ended == first + 1 && sb.tile_open))
      @(posedge core_clk);
    csr_write(CSR_FB_BASE, 32'h4000_0000);
    csr_write(CSR_CLEAR_COLOR, 32'h1357_9bdf);
    csr_wait();
    shader.latency_min = 2;
    shader.latency_max = 30;
    add_quads(30, 0, 0, 16, 16, 5);
    raster.script.push_back(tile_end(25));
    wait_quiet();
    csr_read(CSR_TILES_DONE);
    csr_read(CSR_STATUS);
    csr_wait();

    error_clear_sweep();
  endtask

  // ERROR RESPONSE AGAINST A CLEARING WRITE
  // An error response is sent at every core_clk edge from 9 before to 9 after the edge at which the
  // clearing write's csr_bvalid rises, on both phases of cfg_clk. The bit read afterwards must be set
  // exactly when the error came at that edge or later.
  task automatic error_clear_sweep();
    longint start;
    longint latency;
    longint errors_before;
    longint error_edge;
    longint offset;
    bit expected;
    bit [18:0] seen;
    l2.aw_percent = 100;
    l2.w_percent = 100;
    l2.hold_responses = 1;
    for (int tile = 0; tile < 4; tile++)
      raster.script.push_back(tile_end(50 + tile));

    // latency from a request shown on an aligned cfg_clk edge to its response
    @(posedge cfg_clk);
    start = cycle;
    csr_write(CSR_STATUS, 32'h0000_0100, 4'b0010, 2'd0);
    csr_wait();
    latency = csr.response_edge - start;

    seen = '0;
    for (int target = -9; target <= 9; target++) begin
      while (l2.response_due.size() == 0)
        @(posedge core_clk);
      csr_write(CSR_STATUS, 32'h0000_0100, 4'b0010, 2'd0);
      csr_wait();
      cycles(4);

      @(posedge cfg_clk);
      start = cycle;
      errors_before = sb.error_cycles.size();
      l2.release_cycle = start + 12 + latency + target - 1;
      l2.release_code = (target % 2 == 0) ? 2'd2 : 2'd3;
      cycles(12);
      csr_write(CSR_STATUS, 32'h0000_0100, 4'b0010, 2'd0);
      csr_wait();
      cycles(12);
      csr_read(CSR_STATUS);
      csr_wait();

      if (sb.error_cycles.size() != errors_before + 1) begin
        fail($sformatf("bench: %0d error responses in the clearing case at %0d, expected one",
                       sb.error_cycles.size() - errors_before, target));
        continue;
      end
      error_edge = sb.error_cycles[errors_before];
      offset = error_edge - csr.response_edge;
      expected = offset >= 0;
      if (offset >= -9 && offset <= 9)
        seen[offset + 9] = 1;
      if (csr.read_value[STATUS_L2_ERROR] !== expected)
        fail($sformatf("STATUS.L2_ERROR reads %b after an error response %0d core_clk edges %s the edge at which the clearing write's csr_bvalid rose, expected %b",
                       csr.read_value[STATUS_L2_ERROR], offset < 0 ? -offset : offset,
                       offset < 0 ? "before" : "after or at", expected));
    end
    if (seen != '1)
      fail($sformatf("bench: the clearing sweep missed error offsets (seen %b, from -9 up)", seen));
    l2.hold_responses = 0;
    wait_quiet();
  endtask

  // CLEARED PIXELS
  // Tiles 0 and 1 write every pixel of both buffers. Tiles 2 and 3 then touch some pixels only, in
  // ways that read the destination, and the rest must show the new clear values.
  task automatic test_clear();
    logic [255:0] state;
    watchdog = 8000;
    shader.latency_min = 1;
    shader.latency_max = 20;
    shader.wild_percent = 0;
    shader.draws = {0};
    power_up();
    csr_write(CSR_FB_BASE, 32'h0010_0000);
    csr_write(CSR_CLEAR_COLOR, 32'h1111_1111);
    csr_write(CSR_CLEAR_DEPTH_STENCIL, 32'h2200_0000);
    rs_write(0, blank_state());
    state = blend_state(BF_ONE, BF_ONE, BOP_ADD);
    state[RS_DEPTH_TEST_ENABLE] = 1;
    state[RS_DEPTH_WRITE_ENABLE] = 1;
    state[RS_DEPTH_FUNC +: 3] = FUNC_LESS;
    rs_write(1, state);
    state = blend_state(BF_DST_COLOR, BF_ONE, BOP_ADD);
    state[RS_STENCIL_ENABLE] = 1;
    state[RS_FRONT_FUNC +: 3] = FUNC_EQUAL;
    state[RS_BACK_FUNC +: 3] = FUNC_EQUAL;
    state[RS_FRONT_READ_MASK +: 8] = 8'hff;
    state[RS_BACK_READ_MASK +: 8] = 8'hff;
    state[RS_FRONT_WRITE_MASK +: 8] = 8'hff;
    state[RS_BACK_WRITE_MASK +: 8] = 8'hff;
    state[RS_FRONT_REFERENCE +: 8] = 8'h33;
    state[RS_BACK_REFERENCE +: 8] = 8'h33;
    state[RS_FRONT_PASS_OP +: 3] = SOP_INCR_WRAP;
    state[RS_BACK_PASS_OP +: 3] = SOP_INCR_WRAP;
    rs_write(2, state);
    csr_wait();

    add_layer(1);
    raster.script.push_back(tile_end(0));
    add_layer(1);
    raster.script.push_back(tile_end(1));
    wait_quiet();

    for (int tile = 2; tile < 6; tile++) begin
      csr_write(CSR_CLEAR_COLOR, random32());
      csr_write(CSR_CLEAR_DEPTH_STENCIL, {tile[0] ? 8'h33 : 8'h44, 24'h80_0000});
      csr_wait();
      shader.draws = {1, 2};
      shader.kill_percent = 30;
      raster.script.push_back(quad(0, 0, 4'b0001));
      raster.script.push_back(quad(1, 0, 4'b0011));
      raster.script.push_back(quad(1, 0, 4'b1100));
      raster.script.push_back(quad(2, 0, 4'b0110));
      raster.script.push_back(quad(2, 0, 4'b1001));
      raster.script.push_back(quad(3, 0, 4'b1111));
      raster.script.push_back(quad(3, 0, 4'b1000));
      for (int i = 0; i < 40; i++) begin
        int qx;
        int qy;
        qx = below(16);
        qy = 1 + below(15);
        raster.script.push_back(quad(qx, qy, 4'(1 << below(4))));
        raster.script.push_back(quad(qx, qy, 4'(between(1, 15))));
      end
      raster.script.push_back(tile_end(tile));
      wait_quiet();
    end
  endtask

  // ONE PARTITION BLOCKED UNDER SAME-PARTITION PAIRS
  // Every notice goes to partition 0. The first layer is held long in the shader, so the second
  // layer's dependent notices run the partition out of credits while pairs keep arriving.
  task automatic test_blocked();
    longint peak;
    watchdog = 12000;
    shader.latency_min = 300;
    shader.latency_max = 320;
    shader.draws = {0, 1};
    shader.kill_percent = 5;
    power_up();
    csr_write(CSR_FB_BASE, 32'h0030_0000);
    rs_write(0, blank_state());
    rs_write(1, blend_state(BF_ONE, BF_ONE_MINUS_SRC_COLOR, BOP_ADD));
    csr_wait();

    for (int layer = 0; layer < 2; layer++)
      for (int n = 0; n < 256; n++)
        if (partition(n % 16, n / 16) == 0)
          raster.script.push_back(quad(n % 16, n / 16, 4'hf));
    for (int i = 0; i < 48; i++)
      raster.script.push_back(quad(4 * (i % 4), 0, 4'hf));
    peak = 0;
    while (sb.ordinals_seen < 64)
      @(posedge core_clk);
    shader.latency_min = 0;
    shader.latency_max = 4;
    while (raster.script.size() > 0) begin
      if (sb.part_queue[0].size() > peak)
        peak = sb.part_queue[0].size();
      if (cycle % 64 == 0)
        csr_read(CSR_STATUS);
      @(posedge core_clk);
    end
    raster.script.push_back(tile_end(0));
    wait_quiet();
    $display("partition 0 held at most %0d notices taken from the pins without ordinals", peak);

    // dependents returned ahead of the quads they wait on fill the park
    shader.long_percent = 50;
    shader.long_min = 250;
    shader.long_max = 300;
    for (int layer = 0; layer < 4; layer++)
      for (int n = 0; n < 256; n++)
        if (partition(n % 16, n / 16) == 1)
          raster.script.push_back(quad(n % 16, n / 16, 4'(between(1, 15))));
    raster.script.push_back(tile_end(1));
    while (raster.script.size() > 0) begin
      if (cycle % 32 == 0)
        csr_read(CSR_STATUS);
      @(posedge core_clk);
    end
    wait_quiet();

    // park full: in each partition every credit is held by a parked dependent, then independent
    // quads return at full rate on one lane or both and back them up while draw 1 is rewritten
    shader.manual = 1;
    raster.single_percent = 0;
    for (int part = 0; part < 4; part++) begin
      longint base;
      logic [255:0] state;
      base = raster.next_seq;
      for (int q = 0; q < 5; q++)
        raster.script.push_back(part_quad(part, q, 4'hf));
      for (int i = 0; i < PARK_CREDITS; i++)
        raster.script.push_back(part_quad(part, i % 5, 4'(1 << ((i / 5) % 4))));
      for (int i = 0; i < 5 + PARK_CREDITS; i++)
        wait_ordinal(base + i, 200, "park_full, dependents");
      for (int i = 5; i < 5 + PARK_CREDITS; i++)
        shader.give_back(base + i);
      for (int i = 5; i < 5 + PARK_CREDITS; i++)
        wait_return(base + i, 200, "park_full, dependents");
      for (int q = 0; q < 24; q++)
        raster.script.push_back(part_quad(part, 8 + q, between(0, 9) == 0 ? 4'b0000 : 4'hf));
      for (int i = 0; i < 24; i++)
        wait_ordinal(base + 5 + PARK_CREDITS + i, 200, "park_full, independent quads");
      state = part[0] ? blend_state(BF_ONE, BF_ONE_MINUS_SRC_COLOR, BOP_ADD) : blend_state(BF_ZERO, BF_SRC_COLOR, BOP_ADD);
      for (int i = 0; i < 8; i++)
        csr_write(CSR_RS_DATA0 + 12'(4 * i), state[32*i +: 32]);
      csr_wait();
      while (cycle % 2 != part % 2)
        @(posedge core_clk);
      shader.draws = {1};
      shader.lanes_used = (part < 2) ? 2'(1 << part) : 2'b11;
      for (int i = 0; i < 24; i++)
        shader.give_back(base + 5 + PARK_CREDITS + i);
      cycles(8);
      csr_write(CSR_RS_WRITE, 32'd1);
      for (int i = 0; i < 12; i++) begin
        csr_read(CSR_STATUS, 1, 0);
        cycles(2);
      end
      for (int i = 0; i < 24; i++)
        wait_return(base + 5 + PARK_CREDITS + i, 200, "park_full, independent quads");
      shader.draws = {0, 1};
      shader.lanes_used = 2'b11;
      close_tile(2 + part);
    end
  endtask

  // RESETS IN MID-TRAFFIC
  // Each reset alone and both together, at their minimum lengths, with a dispatch, a return and a
  // register access waiting for the first cycle after each.
  task automatic test_resets();
    watchdog = 16000;
    shader.latency_min = 0;
    shader.latency_max = 50;
    shader.long_percent = 5;
    shader.draws = {0, 1, 2};
    raster.gap_percent = 10;
    l2.w_percent = 80;
    power_up();
    csr_write(CSR_FB_BASE, 32'h0500_0000);
    csr_write(CSR_CLEAR_COLOR, random32());
    rs_write(0, blank_state());
    rs_write(1, mixed_state(1, 2));
    rs_write(2, mixed_state(6, 3));
    csr_wait();

    for (int round = 0; round < 6; round++) begin
      bit core;
      bit cfg;
      core = round % 3 != 1;
      cfg = round % 3 != 0;
      add_quads(500, 0, 0, 16, 16, 3);
      raster.script.push_back(tile_end(round));
      add_quads(200, 0, 0, 16, 16, 3);
      raster.script.push_back(tile_end(round + 100));
      cycles(between(60, 500));

      // no tile may start while the registers that it latches are reset
      sb.latch_busy_until = cycle + 60;
      cycles(1);
      while (sb.tile_start_waiting)
        @(posedge core_clk);
      csr_read(CSR_TILES_DONE);
      csr_read(CSR_STATUS);
      csr_write(CSR_CLEAR_DEPTH_STENCIL, random32());
      pulse_reset(core, cfg, 16);
      shader.first_latency = 0;
      csr_read(CSR_TILES_DONE);
      csr_read(CSR_FB_BASE);
      csr_read(CSR_CLEAR_COLOR);
      if (cfg) begin
        csr_write(CSR_FB_BASE, 32'h0500_0000 + (round << 20));
        rs_write(0, blank_state());
      end
      wait_quiet();
      csr_read(CSR_TILES_DONE);
      csr_read(CSR_STATUS);
      csr_wait();
    end

    // a lone cfg_rst_n while a started tile is still filling, once with its first notice alone and once
    // with it in the pair that ends the previous tile
    raster.gap_percent = 0;
    raster.single_percent = 0;
    for (int round = 0; round < 2; round++) begin
      longint first;
      csr_write(CSR_FB_BASE, 32'h0580_0000 + (round << 20));
      csr_write(CSR_CLEAR_COLOR, 32'h0a0b_0c0d);
      csr_wait();
      add_quads(9, 0, 0, 16, 16, 3);
      while (raster.script.size() > 0 || raster.valid != 0)
        @(posedge core_clk);
      first = sb.tiles_ended;
      if (round == 1) begin
        raster.script.push_back(tile_end(200));
        raster.script.push_back(quad(5, 5, 4'hf));
        while (!(sb.tiles_ended == first + 1 && sb.tile_open))
          @(posedge core_clk);
      end
      pulse_reset(0, 1, 16);
      add_quads(30, 0, 0, 16, 16, 3);
      raster.script.push_back(tile_end(201 + round));
      wait_quiet();
    end
  endtask

  // RESETS IN EACH CYCLE OF A RENDER STATE WRITE
  // Draw 8 + k is written with state A, then rewritten with state B while a reset lands k core cycles
  // after the RS_WRITE request is shown. Afterwards the draw must act as A or as B, whole.
  task automatic test_rs_reset();
    logic [255:0] state_a;
    logic [255:0] state_b;
    int draw;
    watchdog = 12000;
    shader.latency_min = 0;
    shader.latency_max = 30;
    shader.kill_percent = 5;
    power_up();
    csr_write(CSR_FB_BASE, 32'h0600_0000);
    csr_write(CSR_CLEAR_COLOR, 32'h8080_8080);
    csr_wait();

    for (int round = 0; round < 36; round++) begin
      bit core;
      bit cfg;
      int offset;
      core = round % 3 != 1;
      cfg = round % 3 != 0;
      offset = round / 3;
      draw = 8 + round;
      state_a = blend_state(4'(round), BF_ONE_MINUS_DST_COLOR, BOP_ADD);
      state_b = blend_state(BF_ONE_MINUS_SRC_ALPHA, 4'(round + 3), BOP_REVERSE_SUBTRACT);
      state_b[RS_COLOR_WRITE_MASK +: 4] = 4'b1011;
      rs_write(draw, state_a);
      rs_write(draw, state_b);
      while (!(csr.write_busy && csr_master::is_rs_write(csr.write_request.address) && csr.requests.size() == 0))
        @(posedge core_clk);
      if (sb.draw_pending[draw] >= 0 || csr.data_taken)
        fail("bench: the render state write began before the reset could be placed");
      cycles(offset);
      pulse_reset(core, cfg, 16);
      csr_wait();
    end

    // a write to RS_WRITE without its low byte starts nothing
    state_a = blend_state(BF_ZERO, BF_ZERO, BOP_ADD);
    for (int i = 0; i < 8; i++)
      csr_write(CSR_RS_DATA0 + 12'(4 * i), state_a[32*i +: 32]);
    csr_write(CSR_RS_WRITE, 32'd8, 4'b1110);
    csr_wait();

    // every draw once more, with traffic
    shader.draws.delete();
    for (int round = 0; round < 36; round++)
      shader.draws.push_back(8 + round);
    add_layer(1);
    add_layer(0);
    raster.script.push_back(tile_end(1));
    wait_quiet();
  endtask

  // CORE RESET ACROSS AN L2 BURST
  // The reset lands after each beat count of the second burst, then with responses outstanding.
  task automatic test_l2_reset();
    watchdog = 14000;
    shader.latency_min = 0;
    shader.latency_max = 10;
    shader.draws = {0};
    power_up();
    csr_write(CSR_FB_BASE, 32'h0700_0000);
    csr_write(CSR_CLEAR_COLOR, 32'h0f0e_0d0c);
    rs_write(0, blank_state());
    csr_wait();

    for (int round = 0; round <= 17; round++) begin
      l2.w_percent = 70;
      l2.aw_percent = 70;
      l2.response_min = (round >= 16) ? 60 : 1;
      l2.response_max = (round >= 16) ? 80 : 5;
      add_quads(60, 0, 0, 16, 16, 5);
      raster.script.push_back(tile_end(round));
      if (round < 16) begin
        while (!(l2.burst_count == 1 && l2.beat == round))
          @(posedge core_clk);
      end else begin
        while (!(l2.burst_count >= 4 + 2 * (round - 16) && l2.response_due.size() > 0))
          @(posedge core_clk);
      end
      pulse_reset(1, 0, 16 + round % 3);
    end

    l2.response_min = 1;
    l2.response_max = 5;
    add_quads(200, 0, 0, 16, 16, 5);
    raster.script.push_back(tile_end(99));
    wait_quiet();
    csr_read(CSR_TILES_DONE);
    csr_read(CSR_STATUS);
    csr_wait();
  endtask

  // ORDERING MODEL COUNTEREXAMPLES
  // The five cases of the ordering model note, on quads of partition 0, one tile each. The shader
  // keeps every quad until the case releases it.
  // Quad number index of a partition, in raster order.
  function automatic notice_t part_quad(input int part, input int index, input logic [3:0] coverage);
    int qy;
    int qx;
    qy = index / 4;
    qx = 4 * (index % 4) + ((part + 2 * qy) % 4);
    return quad(qx, qy, coverage);
  endfunction

  function automatic notice_t part0_quad(input int index, input logic [3:0] coverage);
    return part_quad(0, index, coverage);
  endfunction

  task automatic raster_idle();
    while (raster.script.size() > 0 || raster.valid != 0)
      @(posedge core_clk);
  endtask

  task automatic wait_ordinal(input longint seq, input int limit, input string what);
    int waited;
    waited = 0;
    while (!sb.notes[sb.slot(seq)].has_ordinal && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!sb.notes[sb.slot(seq)].has_ordinal)
      fail($sformatf("%s: no ordinals %0d cycles after the notice", what, limit));
  endtask

  task automatic wait_return(input longint seq, input int limit, input string what);
    int waited;
    waited = 0;
    while (!sb.notes[sb.slot(seq)].returned && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!sb.notes[sb.slot(seq)].returned)
      fail($sformatf("%s: a released quad was not taken in %0d cycles", what, limit));
  endtask

  task automatic close_tile(input int index);
    shader.give_back_all();
    raster.script.push_back(tile_end(index));
    shader.manual = 0;
    wait_quiet();
    shader.manual = 1;
  endtask

  task automatic test_ordering();
    longint base;
    watchdog = 12000;
    shader.draws = {0, 1};
    shader.latency_min = 0;
    shader.latency_max = 2;
    shader.wild_percent = 10;
    raster.single_percent = 0;
    power_up();
    csr_write(CSR_FB_BASE, 32'h0900_0000);
    csr_write(CSR_CLEAR_COLOR, 32'h3030_3030);
    rs_write(0, blend_state(BF_SRC_ALPHA, BF_ONE_MINUS_SRC_ALPHA, BOP_ADD));
    rs_write(1, blend_state(BF_ONE, BF_ONE, BOP_REVERSE_SUBTRACT));
    csr_wait();
    shader.manual = 1;

    // credit_ticket_mix: B depends on A, and A is written before B returns
    for (int i = 0; i < PARK_DEPTH - 1; i++) begin
      raster_idle();
      base = raster.next_seq;
      raster.script.push_back(part0_quad(i, 4'b0010));
      raster.script.push_back(part0_quad(i, 4'b0010));
      wait_ordinal(base + 1, 200, "credit_ticket_mix");
      shader.give_back(base);
      wait_return(base, 50, "credit_ticket_mix");
      cycles(24);
      shader.give_back(base + 1);
      wait_return(base + 1, 50, "credit_ticket_mix");
    end
    raster_idle();
    base = raster.next_seq;
    for (int i = 0; i < PARK_DEPTH - 2; i++) begin
      raster.script.push_back(part0_quad(PARK_DEPTH - 1 + i % (64 - PARK_DEPTH + 1), 4'b0100));
      raster.script.push_back(part0_quad(PARK_DEPTH - 1 + i % (64 - PARK_DEPTH + 1), 4'b0100));
    end
    for (int i = 0; i < 2 * (PARK_DEPTH - 2); i++)
      wait_ordinal(base + i, 300, "credit_ticket_mix, dependent notices after the mixed pairs");
    close_tile(60);

    // count_limit_wrap: the fourth notice on a pixel waits for the first quad's write
    raster_idle();
    base = raster.next_seq;
    for (int i = 0; i < 4; i++)
      raster.script.push_back(part0_quad(0, 4'b0001));
    wait_ordinal(base + 2, 100, "count_limit_wrap");
    cycles(80);
    if (sb.notes[sb.slot(base + 3)].has_ordinal)
      fail("count_limit_wrap: the fourth notice on a pixel got ordinals with three quads held");
    shader.give_back(base);
    wait_ordinal(base + 3, 100, "count_limit_wrap");
    close_tile(61);

    // park_read_write_collision: 30 dependents wait in the park behind held roots, an independent
    // quad issues and another arrives in the same cycle, at six offsets
    raster_idle();
    base = raster.next_seq;
    for (int q = 0; q < 5; q++)
      raster.script.push_back(part0_quad(q, 4'hf));
    for (int i = 0; i < PARK_DEPTH - 2; i++)
      raster.script.push_back(part0_quad(i % 5, 4'(1 << ((i / 5) % 4))));
    for (int i = 0; i < PARK_DEPTH - 2; i++) begin
      wait_ordinal(base + 5 + i, 200, "park_fill_held_predecessor");
      shader.give_back(base + 5 + i);
    end
    for (int i = 0; i < PARK_DEPTH - 2; i++)
      wait_return(base + 5 + i, 100, "park_fill_held_predecessor");
    for (int offset = 0; offset < 6; offset++) begin
      longint first;
      raster_idle();
      first = raster.next_seq;
      raster.script.push_back(part0_quad(10 + 2 * offset, 4'hf));
      raster.script.push_back(part0_quad(11 + 2 * offset, 4'hf));
      wait_ordinal(first + 1, 100, "park_read_write_collision");
      shader.give_back(first);
      cycles(offset);
      shader.give_back(first + 1);
      wait_return(first + 1, 100, "park_read_write_collision");
      cycles(20);
    end

    // park_fill_held_predecessor: with every credit taken, further dependents wait at the queue head
    raster_idle();
    for (int i = 0; i < 4; i++)
      raster.script.push_back(part0_quad(i, 4'b1000));
    cycles(150);
    close_tile(62);

    // release_arrival_same_cycle: B returns 0 to 20 cycles after A, on one pixel, the lane otherwise idle
    for (int offset = 0; offset <= 20; offset++) begin
      raster_idle();
      base = raster.next_seq;
      raster.script.push_back(part0_quad(offset, 4'b0001));
      raster.script.push_back(part0_quad(offset, 4'b0001));
      wait_ordinal(base + 1, 100, "release_arrival_same_cycle");
      shader.give_back(base);
      cycles(offset);
      shader.give_back(base + 1);
      wait_return(base + 1, 100, "release_arrival_same_cycle");
      cycles(30);
    end
    close_tile(63);
  endtask

  // AGE ORDER OF THE PARK
  // Every ordered pair of park entries 0 to 29 becomes the two oldest ready entries at one grant,
  // in all four partitions at once. Entries are taken lowest free first, as the partition note
  // gives. A quad that waits in the park holds a credit, so at most 30 wait, and entries 30 and 31
  // are taken only while every lower entry is in use, by a quad that is ready on arrival and
  // issues at the next slot boundary. A pair with entry 30 or 31 therefore forms only at a slot
  // phase that the pins do not show, and the case leaves those two entries out.
  //
  // Entries 0 to 29 always hold a quad that waits on a held quad of its group. A group is up to
  // four quads on one quad position, one pixel each, so that one release wakes them together. Each
  // round returns the held quads of a chain of entries taken in age order and cut into groups.
  // Only the chain's entries can become ready, so whatever the timing, each pair of neighbours
  // inside a group is the two oldest ready entries when the older of them is selected. The freed
  // entries are then refilled in index order, which makes them the youngest. The refills get their
  // ordinals only once every quad of the round has been written, because waiting quads hold all
  // 30 credits, so the refills find exactly the freed entries.
  //
  // The interface leaves the order free between quads that share no pixel, so the pins cannot show
  // which of the two went first. Two quads issued at once would write one merged quad, lose a
  // credit and strand the quads behind them, and the run then fails on ordinals that never come or
  // on the tile's contents.
  localparam int AGE_GROUPS = 2048;
  int group_entry [AGE_GROUPS][4];
  int group_size [AGE_GROUPS];
  int group_quad [AGE_GROUPS];             // local quad index, -1 until the group opens
  longint group_root [AGE_GROUPS][4];      // held quad in each partition
  int group_count = 0;                     // planned groups
  int group_total = 0;                     // with the groups that only keep an entry filled
  int round_first [$];                     // first group of each round, then the end
  longint entry_quad [4][PARK_CREDITS];    // waiting quad of each partition and entry
  int free_quads [$];

  function automatic void add_group(input int entries [$], input int first, input int size);
    for (int i = 0; i < size; i++)
      group_entry[group_count][i] = entries[first + i];
    group_size[group_count] = size;
    group_quad[group_count] = -1;
    group_count++;
  endfunction

  // Greedy plan: each round takes the longest chain of pairs still open in the present age order.
  function automatic int plan_age_pairs();
    longint stamp [PARK_CREDITS];
    bit done [PARK_CREDITS][PARK_CREDITS];
    int order [PARK_CREDITS];
    int length [PARK_CREDITS];
    int parent [PARK_CREDITS];
    bit released [PARK_CREDITS];
    longint next_stamp;
    int left;
    next_stamp = PARK_CREDITS;
    left = PARK_CREDITS * (PARK_CREDITS - 1);
    for (int e = 0; e < PARK_CREDITS; e++) begin
      stamp[e] = e;
      for (int f = 0; f < PARK_CREDITS; f++)
        done[e][f] = e == f;
    end
    group_count = 0;
    round_first.delete();

    while (left > 0 && group_count < AGE_GROUPS / 2) begin
      int chain [$];
      int last;
      round_first.push_back(group_count);
      released = '{default: 0};

      // oldest first
      for (int e = 0; e < PARK_CREDITS; e++)
        order[e] = e;
      for (int i = 1; i < PARK_CREDITS; i++)
        for (int j = i; j > 0 && stamp[order[j]] < stamp[order[j - 1]]; j--) begin
          int swap;
          swap = order[j];
          order[j] = order[j - 1];
          order[j - 1] = swap;
        end

      // longest chain of open pairs
      last = order[0];
      for (int j = 0; j < PARK_CREDITS; j++) begin
        length[order[j]] = 0;
        parent[order[j]] = -1;
        for (int i = 0; i < j; i++)
          if (!done[order[i]][order[j]] && length[order[i]] + 1 > length[order[j]]) begin
            length[order[j]] = length[order[i]] + 1;
            parent[order[j]] = order[i];
          end
        if (length[order[j]] > length[last])
          last = order[j];
      end

      if (length[last] == 0) begin
        // Every open pair has its younger entry older than the other now, so that entry is
        // released alone to become the youngest.
        for (int f = 0; f < PARK_CREDITS; f++) begin
          bit open;
          open = 0;
          for (int e = 0; e < PARK_CREDITS; e++)
            if (!done[e][f])
              open = 1;
          if (open) begin
            chain = {f};
            add_group(chain, 0, 1);
            released[f] = 1;
          end
        end
      end else begin
        for (int e = last; e >= 0; e = parent[e])
          chain.push_front(e);
        for (int i = 0; i < chain.size(); i += 4) begin
          int size;
          size = (chain.size() - i < 4) ? chain.size() - i : 4;
          if (size == 1)
            break;
          add_group(chain, i, size);
          for (int k = 0; k < size; k++) begin
            released[chain[i + k]] = 1;
            if (k > 0) begin
              done[chain[i + k - 1]][chain[i + k]] = 1;
              left--;
            end
          end
        end
      end

      // refilled in index order
      for (int e = 0; e < PARK_CREDITS; e++)
        if (released[e]) begin
          stamp[e] = next_stamp;
          next_stamp++;
        end
    end
    round_first.push_back(group_count);
    group_total = group_count;
    return left;
  endfunction

  // The group that an entry refilled after the given round waits in, and its pixel.
  function automatic void next_group(input int round, input int entry, output int group, output int pixel);
    for (int g = round_first[round + 1]; g < group_count; g++)
      for (int i = 0; i < group_size[g]; i++)
        if (group_entry[g][i] == entry) begin
          group = g;
          pixel = i;
          return;
        end
    // no planned group left: a group of its own, returned at the end
    group = group_total;
    pixel = 0;
    group_entry[group][0] = entry;
    group_size[group] = 1;
    group_quad[group] = -1;
    group_total++;
  endfunction

  // Refill the freed entries in index order, the same in every partition.
  task automatic refill_entries(input int round, input bit freed [PARK_CREDITS]);
    longint sent [$];
    raster_idle();
    for (int e = 0; e < PARK_CREDITS; e++) begin
      int group;
      int pixel;
      if (!freed[e])
        continue;
      next_group(round, e, group, pixel);
      if (group_total >= AGE_GROUPS) begin
        fail("bench: age order plan table overflow");
        return;
      end
      if (group_quad[group] < 0) begin
        if (free_quads.size() == 0) begin
          fail("bench: no free quad position for a new group");
          return;
        end
        group_quad[group] = free_quads.pop_front();
        for (int part = 0; part < 4; part++) begin
          group_root[group][part] = raster.next_seq + raster.script.size();
          raster.script.push_back(part_quad(part, group_quad[group], 4'((1 << group_size[group]) - 1)));
          sent.push_back(group_root[group][part]);
        end
      end
      for (int part = 0; part < 4; part++) begin
        entry_quad[part][e] = raster.next_seq + raster.script.size();
        raster.script.push_back(part_quad(part, group_quad[group], 4'(1 << pixel)));
        sent.push_back(entry_quad[part][e]);
      end
    end
    if (round >= 0)
      for (int g = round_first[round]; g < round_first[round + 1]; g++)
        for (int part = 0; part < 4; part++)
          shader.give_back(group_root[g][part]);
    // A lost credit strands the round, so the run ends at the first refill that finds none.
    foreach (sent[i]) begin
      wait_ordinal(sent[i], 400, "age order, refill");
      if (errors > 0)
        finish();
    end
    if (round >= 0)
      for (int g = round_first[round]; g < round_first[round + 1]; g++)
        free_quads.push_back(group_quad[g]);
    for (int e = 0; e < PARK_CREDITS; e++)
      if (freed[e])
        for (int part = 0; part < 4; part++)
          shader.give_back(entry_quad[part][e]);
  endtask

  task automatic test_age_pairs();
    int left;
    int rounds;
    bit freed [PARK_CREDITS];
    watchdog = 40000;
    shader.manual = 1;
    shader.in_order = 1;
    shader.lane_by_part = 1;
    shader.draws = {0};
    raster.single_percent = 0;
    power_up();
    csr_write(CSR_FB_BASE, 32'h0b00_0000);
    csr_write(CSR_CLEAR_COLOR, 32'h2040_6080);
    rs_write(0, blend_state(BF_SRC_ALPHA, BF_ONE_MINUS_SRC_ALPHA, BOP_ADD));
    csr_wait();

    left = plan_age_pairs();
    rounds = round_first.size() - 1;
    if (left != 0)
      fail($sformatf("bench: the age order plan leaves %0d pairs open", left));
    $display("age order: %0d ordered pairs of park entries 0 to %0d in %0d rounds of %0d groups",
             PARK_CREDITS * (PARK_CREDITS - 1) - left, PARK_CREDITS - 1, rounds, group_count);
    for (int q = 0; q < 64; q++)
      free_quads.push_back(q);

    freed = '{default: 1};
    refill_entries(-1, freed);
    for (int round = 0; round < rounds; round++) begin
      freed = '{default: 0};
      for (int g = round_first[round]; g < round_first[round + 1]; g++)
        for (int i = 0; i < group_size[g]; i++)
          freed[group_entry[g][i]] = 1;
      if (round < rounds - 1)
        refill_entries(round, freed);
      else
        for (int g = round_first[round]; g < round_first[round + 1]; g++)
          for (int part = 0; part < 4; part++)
            shader.give_back(group_root[g][part]);
    end
    close_tile(0);
  endtask

  initial begin
    int seed_value;
    seed_value = 1;
    sb = new();
    raster = new(sb);
    shader = new(sb);
    l2 = new(sb);
    csr = new(sb);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    seed(seed_value);
    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed_value, period_ns);
    case (test_name)
      "workload": test_workload();
      "overlap": test_overlap();
      "pixel_ops": test_pixel_ops();
      "csr": test_csr();
      "drain": test_drain();
      "resets": test_resets();
      "rs_reset": test_rs_reset();
      "clear": test_clear();
      "blocked": test_blocked();
      "l2_reset": test_l2_reset();
      "ordering": test_ordering();
      "age_pairs": test_age_pairs();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish();
  end

endmodule
