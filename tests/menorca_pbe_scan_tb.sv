`timescale 1ns/1ps
module menorca_pbe_scan_tb;

  import pbe_pkg::*;
  import pbe_ref::*;
  import pbe_tb_pkg::*;

  // RUN SETTINGS
  int shifts = 40;
  int shift_length = 64;
  int last_shift_length = 900;             // loads every chain of the netlist
  int watchdog;
  real period_ns = 1.176;

  // CLOCK, RESET AND SCAN PINS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // DISPATCH AND ORDINAL PINS
  logic disp_ready;
  logic [1:0] disp_valid, disp_end;
  logic [7:0] disp_qx, disp_qy, disp_cover;
  logic [31:0] disp_tag, ord_tag;
  logic [1:0] ord_valid, ord_buf, ord_credit;
  logic [15:0] ord_ordinal;

  // RETURN PINS
  logic [1:0] ret_valid, ret_ready, ret_buf, ret_credit, ret_face;
  logic [7:0] ret_qx, ret_qy, ret_cover, ret_live;
  logic [15:0] ret_ordinal;
  logic [11:0] ret_draw;
  logic [191:0] ret_depth;
  logic [511:0] ret_color;

  // L2 PINS
  logic l2_awvalid, l2_awready, l2_wvalid, l2_wready, l2_wlast, l2_bvalid, l2_bready;
  logic [31:0] l2_awaddr;
  logic [7:0] l2_awlen;
  logic [255:0] l2_wdata;
  logic [1:0] l2_bresp;

  // REGISTER PINS
  logic csr_awvalid, csr_awready, csr_wvalid, csr_wready, csr_bvalid, csr_bready;
  logic csr_arvalid, csr_arready, csr_rvalid, csr_rready;
  logic [11:0] csr_awaddr, csr_araddr;
  logic [31:0] csr_wdata, csr_rdata;
  logic [3:0] csr_wstrb;
  logic [1:0] csr_bresp, csr_rresp;

  // NEIGHBOUR HANDSHAKES
  // They drop with the neighbour's own reset pin, without waiting for an edge.
  logic [1:0] raster_valid = '0;
  logic [1:0] shader_valid = '0;
  logic [2:0] l2_handshake = '0;           // awready, wready, bvalid
  logic [4:0] csr_handshake = '0;          // awvalid, wvalid, bready, arvalid, rready

  assign disp_valid = raster_valid & {2{core_rst_n}};
  assign ret_valid = shader_valid & {2{core_rst_n}};
  assign {l2_awready, l2_wready, l2_bvalid} = l2_handshake & {3{core_rst_n}};
  assign {csr_awvalid, csr_wvalid, csr_bready, csr_arvalid, csr_rready} = csr_handshake & {5{cfg_rst_n}};

  menorca_pbe dut (.*);

  // MODELS
  scoreboard sb;
  csr_master csr;
  l2_slave l2;
  raster_driver raster;
  shader_model shader;

  // CLOCKS
  // Both clocks come from this one process with blocking assignments, because a divided clock
  // made with nonblocking assignments races the registers of the other domain. In shift
  // cfg_clk follows core_clk.
  bit one_clock = 0;
  bit cfg_rose = 0;                        // at the last rising edge of core_clk

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core_clk period %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      cfg_rose = !cfg_clk;
      cfg_clk = one_clock | !cfg_clk;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      if (one_clock)
        cfg_clk = 1'b0;
    end
  end

  // OUTPUTS AND RESET PINS AT A RISING EDGE
  typedef struct packed {
    logic core_rst_n;
    logic cfg_rst_n;
    logic disp_ready;
    logic [1:0] ret_ready;
    logic [1:0] ord_valid;
    logic [1:0] ord_buf;
    logic [1:0] ord_credit;
    logic [31:0] ord_tag;
    logic [15:0] ord_ordinal;
    logic l2_awvalid;
    logic [31:0] l2_awaddr;
    logic [7:0] l2_awlen;
    logic l2_wvalid;
    logic [255:0] l2_wdata;
    logic l2_wlast;
    logic l2_bready;
    logic csr_awready;
    logic csr_wready;
    logic csr_bvalid;
    logic [1:0] csr_bresp;
    logic csr_arready;
    logic csr_rvalid;
    logic [31:0] csr_rdata;
    logic [1:0] csr_rresp;
  } pins_t;

  pins_t at;

  function automatic pins_t sample();
    return {core_rst_n, cfg_rst_n, disp_ready, ret_ready, ord_valid, ord_buf, ord_credit, ord_tag, ord_ordinal,
            l2_awvalid, l2_awaddr, l2_awlen, l2_wvalid, l2_wdata, l2_wlast, l2_bready,
            csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid, csr_rdata, csr_rresp};
  endfunction

  // CYCLE
  // Each falling edge of core_clk steps the models on the outputs sampled at the one before, which
  // the rising edge in between saw. The pins are then driven and the outputs sampled again.
  bit holding = 0;                         // from the rise of scan_en until both reset pins are low
  bit started = 0;

  always @(negedge core_clk) begin
    bit cfg_edge;
    cfg_edge = cfg_rose;
    if (started) begin
      cycle++;
      if (holding && !at.core_rst_n && !at.cfg_rst_n)
        holding = 0;
      if (!holding)
        step(cfg_edge);
      if (cycle > longint'(watchdog)) begin
        fail($sformatf("watchdog: no end after %0d cycles", watchdog));
        finish();
      end
      if (errors > 100)
        finish();
    end

    // The pins wait, because Verilator read the models' fields ahead of the step that sets them.
    #(period_ns * 0.05);
    if (started && !holding)
      drive(cfg_edge);
    started = 1;
    at = sample();
  end

  // RESET EDGES
  // An edge with the pin low counts up the low edges, one with it high the edges since it rose.
  int core_low = 0;
  int core_high = 0;
  int cfg_low = 0;
  int cfg_high = 0;
  int core_resets = 0;

  function automatic void count_reset_edges(input bit cfg_edge);
    core_low = at.core_rst_n ? 0 : core_low + 1;
    core_high = at.core_rst_n ? core_high + 1 : 0;
    if (core_low == 1) begin
      sb.reset_core();
      core_resets++;
    end
    if (cfg_edge) begin
      cfg_low = at.cfg_rst_n ? 0 : cfg_low + 1;
      cfg_high = at.cfg_rst_n ? cfg_high + 1 : 0;
    end
  endfunction

  // The pin may change close to an edge, so every count allows one edge more than the note.
  function automatic void check_reset_rules(input bit cfg_edge);
    bit core_closed;
    bit cfg_closed;
    core_closed = at.core_rst_n ? core_high <= 4 : core_low >= 7;
    if (core_closed && {at.disp_ready, at.ret_ready} !== 3'b000)
      fail($sformatf("disp_ready %b and ret_ready %b, %0d edges %s core_rst_n fell", at.disp_ready, at.ret_ready,
                     at.core_rst_n ? core_high : core_low, at.core_rst_n ? "after" : "since"));
    if (!at.core_rst_n && core_low >= 8 && {at.ord_valid, at.l2_awvalid, at.l2_wvalid} !== 4'b0000)
      fail($sformatf("ord_valid %b, l2_awvalid %b or l2_wvalid %b high at edge %0d of core_rst_n low",
                     at.ord_valid, at.l2_awvalid, at.l2_wvalid, core_low));
    if (at.core_rst_n && core_high >= 8 && at.l2_bready !== 1'b1)
      fail($sformatf("l2_bready is %b %0d edges after core_rst_n rose", at.l2_bready, core_high));
    if ((at.core_rst_n || core_low >= 7)
        && $isunknown({at.disp_ready, at.ret_ready, at.ord_valid, at.l2_awvalid, at.l2_wvalid, at.l2_bready}))
      fail("a core_clk valid or ready output is unknown");
    if (!cfg_edge)
      return;
    cfg_closed = core_closed || (at.cfg_rst_n ? cfg_high <= 2 : cfg_low >= 4);
    if (cfg_closed && {at.csr_awready, at.csr_wready, at.csr_arready} !== 3'b000)
      fail($sformatf("csr_awready %b, csr_wready %b or csr_arready %b high while a reset holds the register slave",
                     at.csr_awready, at.csr_wready, at.csr_arready));
    if ((at.cfg_rst_n || cfg_low >= 4)
        && $isunknown({at.csr_awready, at.csr_wready, at.csr_arready, at.csr_bvalid, at.csr_rvalid}))
      fail("a cfg_clk valid or ready output is unknown");
  endfunction

  // MODEL STEP
  // Registers first, then the L2, ordinals, returns and notices, as the acceptance bench orders them.
  function automatic void step(input bit cfg_edge);
    count_reset_edges(cfg_edge);
    check_reset_rules(cfg_edge);
    if (cfg_edge)
      csr.step(at.csr_awready === 1'b1, at.csr_wready === 1'b1, at.csr_bvalid === 1'b1, at.csr_bresp,
               at.csr_arready === 1'b1, at.csr_rvalid === 1'b1, at.csr_rdata, at.csr_rresp, !at.cfg_rst_n);
    l2.step(at.l2_awvalid === 1'b1, at.l2_awaddr, at.l2_awlen, at.l2_wvalid === 1'b1, at.l2_wdata,
            at.l2_wlast === 1'b1, at.l2_bready === 1'b1, !at.core_rst_n);
    for (int lane = 0; lane < 2; lane++)
      if (at.core_rst_n && at.ord_valid[lane] === 1'b1) begin
        longint seq;
        seq = sb.ordinal(lane, at.ord_tag[16*lane +: 16], at.ord_buf[lane], at.ord_ordinal[8*lane +: 8],
                         at.ord_credit[lane]);
        if (seq >= 0)
          shader.take(seq, at.ord_buf[lane], at.ord_ordinal[8*lane +: 8], at.ord_credit[lane]);
      end
    shader.step({at.ret_ready[1] === 1'b1, at.ret_ready[0] === 1'b1}, !at.core_rst_n);
    raster.step(at.disp_ready === 1'b1, !at.core_rst_n);
  endfunction

  // PIN DRIVE
  function automatic void drive(input bit cfg_edge);
    raster_valid = raster.valid;
    shader_valid = shader.valid;
    l2_handshake = {l2.awready, l2.wready, l2.bvalid};
    l2_bresp = l2.bresp;
    for (int lane = 0; lane < 2; lane++) begin
      {disp_end[lane], disp_qx[4*lane +: 4], disp_qy[4*lane +: 4], disp_cover[4*lane +: 4],
       disp_tag[16*lane +: 16]} = raster.lanes[lane];
      {ret_qx[4*lane +: 4], ret_qy[4*lane +: 4], ret_cover[4*lane +: 4], ret_live[4*lane +: 4]}
        = {shader.qx[lane], shader.qy[lane], shader.coverage[lane], shader.live[lane]};
      {ret_buf[lane], ret_credit[lane], ret_face[lane], ret_ordinal[8*lane +: 8], ret_draw[6*lane +: 6]}
        = {shader.buffer[lane], shader.credit[lane], shader.face[lane], shader.ordinal[lane], shader.draw[lane]};
      ret_depth[96*lane +: 96] = shader.depth[lane];
      ret_color[256*lane +: 256] = shader.color[lane];
    end
    if (cfg_edge) begin
      csr_handshake = {csr.awvalid, csr.wvalid, csr.bready, csr.arvalid, csr.rready};
      {csr_awaddr, csr_wdata, csr_wstrb, csr_araddr} = {csr.awaddr, csr.wdata, csr.wstrb, csr.araddr};
    end
  endfunction

  // RUN END
  longint tiles_checked = 0;

  function automatic void finish();
    $display("%0d cycles, %0d shifts, %0d core resets, %0d notices, %0d returns, %0d tiles and %0d bytes checked, %0d register reads",
             cycle, shifts, core_resets, sb.notices_sent, sb.returns_seen, tiles_checked + sb.tiles_done,
             sb.bytes_checked, csr.reads_done);
    if (errors > 0)
      $display("BENCH FAIL, %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // WAITS
  task automatic edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic registers_idle();
    while (!csr.idle())
      edges(1);
  endtask

  task automatic traffic_done();
    while (raster.script.size() > 0 || raster.valid != 0 || !csr.idle() || !sb.quiet())
      edges(1);
  endtask

  // RESETS
  // Gate-level starts put random values into the reset synchronizers too, so the RTL checks are
  // held off until both resets have reached the logic.
  task automatic power_up();
    $assertoff;
    edges(16);
    $asserton;
    #(period_ns * 0.25);
    {core_rst_n, cfg_rst_n} = 2'b11;
  endtask

  // Both pins fall a quarter period after an edge for 16 core_clk edges, which holds eight
  // cfg_clk edges, so each reset has its minimum length.
  task automatic reset_both();
    @(posedge core_clk);
    #(period_ns * 0.25);
    {core_rst_n, cfg_rst_n} = 2'b00;
    edges(16);
    #(period_ns * 0.25);
    {core_rst_n, cfg_rst_n} = 2'b11;
  endtask

  // REGISTER ACCESS
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    csr.requests.push_back(csr_request_t'{write: 1'b1, address: address, data: data, strobe: 4'hf, order: 2'd3,
                             wait_other: 1'b1, early: chance(30)});
  endtask

  task automatic read_register(input logic [11:0] address);
    csr.requests.push_back(csr_request_t'{write: 1'b0, address: address, data: '0, strobe: '0, order: '0,
                             wait_other: 1'b1, early: chance(30)});
  endtask

  task automatic write_state(input int draw, input logic [255:0] state);
    for (int word = 0; word < 8; word++)
      write_register(CSR_RS_DATA0 + 12'(4 * word), state[32*word +: 32]);
    write_register(CSR_RS_WRITE, 32'(draw));
  endtask

  // Random words, with the depth and stencil tests mostly off so that most pixels are written.
  function automatic logic [255:0] random_state();
    logic [255:0] state;
    for (int word = 0; word < 8; word++)
      state[32*word +: 32] = random32();
    state[RS_DEPTH_TEST_ENABLE] = chance(30);
    state[RS_STENCIL_ENABLE] = chance(30);
    if (chance(70))
      state[RS_COLOR_WRITE_MASK +: 4] = 4'hf;
    return state;
  endfunction

  // Every value that the traffic uses, written after power-up and after each shift. STATUS is
  // read in the base only, since the B stepping's PARK_FULL_SEEN check needs a park bound that
  // its own bench updates once a cycle.
  task automatic write_settings();
    int count;
    logic [31:0] base;
    shader.draws.delete();
    base = 32'(below(15)) << 28;
    base[27:12] = 16'(random32());
    write_register(CSR_FB_BASE, base);
    write_register(CSR_CLEAR_COLOR, random32());
    write_register(CSR_CLEAR_DEPTH_STENCIL, random32());
    count = between(2, 3);
    while (shader.draws.size() < count) begin
      int draw;
      draw = below(64);
      if (draw inside {shader.draws})
        continue;
      shader.draws.push_back(draw);
      write_state(draw, random_state());
    end
    read_register(CSR_ID);
    read_register(CSR_FB_BASE);
    read_register(CSR_CLEAR_DEPTH_STENCIL);
    read_register(CSR_RS_DATA0 + 12'(4 * below(8)));
    read_register(CSR_TILES_DONE);
    if (revision() == REVISION_BASE)
      read_register(CSR_STATUS);
    registers_idle();
  endtask

  // TRAFFIC
  function automatic notice_t quad_notice(input int qx, input int qy, input logic [3:0] coverage);
    notice_t notice;
    notice = '0;
    {notice.qx, notice.qy, notice.coverage} = {4'(qx), 4'(qy), coverage};
    return notice;
  endfunction

  function automatic notice_t end_notice(input int index);
    notice_t notice;
    notice = '0;
    {notice.end_of_tile, notice.tag} = {1'b1, 16'(index)};
    return notice;
  endfunction

  // Quads in a window of random size, so that small windows give many dependent notices. Every
  // random draw has a statement of its own, because simulators order the calls within one
  // expression differently.
  task automatic add_quads(input int count);
    int width;
    int height;
    int left;
    int top;
    width = between(2, 16);
    height = between(2, 16);
    left = below(17 - width);
    top = below(17 - height);
    for (int i = 0; i < count; i++) begin
      int qx;
      int qy;
      logic [3:0] coverage;
      qx = left + below(width);
      qy = top + below(height);
      coverage = chance(4) ? 4'b0000 : 4'(between(1, 15));
      raster.script.push_back(quad_notice(qx, qy, coverage));
    end
  endtask

  task automatic add_tile(input int count, input int index);
    add_quads(count);
    raster.script.push_back(end_notice(index));
  endtask

  // SHIFT START
  // Notices wait for their ordinals, quads wait in the shader, and a quad returned in the last
  // four cycles has not reached the L2, so it is parked or in the blend pipeline.
  longint returns_before = 0;
  longint last_return = 0;

  function automatic int parked();
    int count;
    count = 0;
    foreach (sb.parked_bound[p])
      count += sb.parked_bound[p];
    return count;
  endfunction

  task automatic wait_mid_traffic(input int number);
    forever begin
      edges(1);
      if (sb.returns_seen != returns_before)
        last_return = cycle;
      returns_before = sb.returns_seen;
      if (sb.epoch_notices - sb.tiles_ended > sb.epoch_ordinals && shader.held > 0 && parked() > 0
          && cycle - last_return < 4)
        return;
      if (raster.script.size() == 0)
        add_tile(between(20, 80), 4 * number + 3);
    end
  endtask

  // SHIFT
  // scan_en rises at a random point of a cycle and the functional inputs keep their values. The
  // models neither step nor judge the pins until both reset pins are low, and their resets then
  // start them afresh.
  task automatic shift(input int number, input int length);
    $display("shift %0d of %0d cycles at cycle %0d: %0d notices without ordinals, %0d quads in the shader, %0d returned and not in the L2",
             number, length, cycle, sb.epoch_notices - sb.tiles_ended - sb.epoch_ordinals, shader.held, parked());
    tiles_checked += sb.tiles_done;
    #(period_ns * real'(between(2, 98)) / 100.0);
    holding = 1;
    one_clock = 1;
    scan_en = 1'b1;
    raster.script.delete();
    csr.requests.delete();

    repeat (length) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain += 32)
        scan_in = (scan_in << 32) | SCAN_CHAINS'(random32());
      @(posedge core_clk);
      #(period_ns * 0.25);
    end
    #(period_ns * real'(between(0, 70)) / 100.0);
    scan_en = 1'b0;
    one_clock = 0;
    scan_in = '0;

    edges(below(4));
    reset_both();
  endtask

  // RUN
  initial begin
    int seed_value;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("shifts=%d", shifts));
    void'($value$plusargs("shift_length=%d", shift_length));
    void'($value$plusargs("last_shift_length=%d", last_shift_length));
    seed(seed_value);
    sb = new();
    csr = new(sb);
    l2 = new(sb);
    raster = new(sb);
    shader = new(sb);
    watchdog = 2000 * shifts + last_shift_length + 5000;
    $display("scan shifts in traffic, seed %0d, revision %s, %0d shifts of %0d cycles and the last of %0d",
             seed_value, revision() == REVISION_B ? "B" : "base", shifts, shift_length, last_shift_length);

    raster.gap_percent = 10;
    raster.single_percent = 15;
    shader.latency_min = 0;
    shader.latency_max = 50;
    shader.long_percent = 8;
    shader.valid_percent = 85;
    shader.kill_percent = 10;
    shader.back_percent = 50;
    shader.depth_values = 4;
    l2.aw_percent = 90;
    l2.w_percent = 90;
    l2.response_max = 8;
    l2.error_percent = 5;

    power_up();
    write_settings();
    for (int number = 1; number <= shifts; number++) begin
      add_tile(between(20, 80), 4 * number);
      add_tile(between(150, 400), 4 * number + 1);
      add_tile(between(50, 300), 4 * number + 2);
      if (chance(30)) begin
        int draw;
        edges(between(0, 60));
        draw = shader.draws[below(shader.draws.size())];
        write_state(draw, random_state());
      end
      while (sb.tiles_done == 0)
        edges(1);
      edges(below(120));
      wait_mid_traffic(number);
      shift(number, number == shifts ? last_shift_length : shift_length);
      write_settings();
    end

    add_tile(300, 4000);
    add_tile(100, 4001);
    traffic_done();
    read_register(CSR_TILES_DONE);
    if (revision() == REVISION_BASE)
      read_register(CSR_STATUS);
    registers_idle();
    if (sb.tiles_done != 2)
      fail($sformatf("%0d tiles written after the last shift, expected 2", sb.tiles_done));
    finish();
  end

endmodule
