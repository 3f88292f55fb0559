// Edges from a shaded return at the pins to its write into the tile banks, on an idle block.
`timescale 1ns/1ps
module return_latency_tb;

  import pbe_pkg::*;

  localparam int LIMIT = 14;
  localparam int WATCHDOG = 60;                 // cycles from the transfer to the bank write
  localparam logic [255:0] COLOR_LATE = {8{32'h3c00_3800}};
  localparam logic [255:0] COLOR_EARLY = {8{32'h3400_3000}};

  // CLOCKS
  // cfg_clk toggles on every rising edge of core_clk, so their rising edges are aligned.
  logic core_clk = 0;
  logic cfg_clk = 0;
  initial begin
    forever begin
      #0.588;
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #0.588;
      core_clk = 0;
    end
  end

  int cycle = 0;
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // PORTS
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [1:0] disp_valid = '0;
  logic disp_ready;
  logic [1:0] disp_end = '0;
  logic [7:0] disp_qx = '0;
  logic [7:0] disp_qy = '0;
  logic [7:0] disp_cover = '0;
  logic [31:0] disp_tag = '0;
  logic [1:0] ord_valid;
  logic [31:0] ord_tag;
  logic [1:0] ord_buf;
  logic [15:0] ord_ordinal;
  logic [1:0] ord_credit;
  logic [1:0] ret_valid = '0;
  logic [1:0] ret_ready;
  logic [7:0] ret_qx = '0;
  logic [7:0] ret_qy = '0;
  logic [1:0] ret_buf = '0;
  logic [15:0] ret_ordinal = '0;
  logic [1:0] ret_credit = '0;
  logic [7:0] ret_cover = '0;
  logic [7:0] ret_live = '0;
  logic [1:0] ret_face = '0;
  logic [11:0] ret_draw = '0;
  logic [191:0] ret_depth = '0;
  logic [511:0] ret_color = '0;
  logic l2_awvalid;
  logic l2_awready = 1;
  logic [31:0] l2_awaddr;
  logic [7:0] l2_awlen;
  logic l2_wvalid;
  logic l2_wready = 1;
  logic [255:0] l2_wdata;
  logic l2_wlast;
  logic l2_bvalid = 0;
  logic l2_bready;
  logic [1:0] l2_bresp = '0;
  logic csr_awvalid = 0;
  logic csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic csr_wvalid = 0;
  logic csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_bvalid;
  logic csr_bready = 1;
  logic [1:0] csr_bresp;
  logic csr_arvalid = 0;
  logic csr_arready;
  logic [11:0] csr_araddr = '0;
  logic csr_rvalid;
  logic csr_rready = 1;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;

  menorca_pbe dut (.*);

  // PROBES
  // Bank writes are taken at the macro pins of each partition. Park accesses are taken at the
  // park store's wrapper, whose read and write-only strobes drive the SRAM's port or the register
  // files' read and write ports, so that one probe serves both park stores.
  logic [PARTS-1:0][3:0] bank_write;
  logic [PARTS-1:0][3:0][6:0] bank_address;
  logic [PARTS-1:0] park_read;
  logic [PARTS-1:0] park_write;
  logic [PARTS-1:0][255:0] park_data;
  logic [PARTS-1:0] slot_end;

`define PART_PROBES(p) \
  assign bank_write[p] = {dut.u_part``p.u_blend.g_bank[3].u_bank.u_macro.wen_in, \
                          dut.u_part``p.u_blend.g_bank[2].u_bank.u_macro.wen_in, \
                          dut.u_part``p.u_blend.g_bank[1].u_bank.u_macro.wen_in, \
                          dut.u_part``p.u_blend.g_bank[0].u_bank.u_macro.wen_in}; \
  assign bank_address[p] = {dut.u_part``p.u_blend.g_bank[3].u_bank.u_macro.waddr_in, \
                            dut.u_part``p.u_blend.g_bank[2].u_bank.u_macro.waddr_in, \
                            dut.u_part``p.u_blend.g_bank[1].u_bank.u_macro.waddr_in, \
                            dut.u_part``p.u_blend.g_bank[0].u_bank.u_macro.waddr_in}; \
  assign park_read[p] = dut.u_part``p.u_park.u_ram.read; \
  assign park_write[p] = dut.u_part``p.u_park.u_ram.write_only; \
  assign park_data[p] = dut.u_part``p.u_park.u_ram.write_data; \
  assign slot_end[p] = dut.u_part``p.u_arbiter.slot_end;

  `PART_PROBES(0)
  `PART_PROBES(1)
  `PART_PROBES(2)
  `PART_PROBES(3)

  // MEASUREMENT
  // The transfer edge at the pins is edge 1. The quad under test is the last one sent, and is
  // found by its color at the park and by its word at the banks.
  int watch_lane = -1;
  int watch_part = 0;
  logic [6:0] watch_address;
  int transfer_cycle = -1;
  int park_edge = 0;
  int bank_edge = 0;
  logic port_busy = 0;
  logic slot_phase = 0;

  always @(posedge core_clk) begin
    if (watch_lane >= 0) begin
      if (transfer_cycle < 0 && ret_valid[watch_lane] && ret_ready[watch_lane] &&
          ret_color[256*watch_lane +: 256] == COLOR_LATE) begin
        transfer_cycle = cycle;
        slot_phase = slot_end[watch_part];
      end else if (transfer_cycle >= 0) begin
        if (cycle - transfer_cycle + 1 == 4) begin
          port_busy = park_read[watch_part];
        end
        if (park_edge == 0 && park_write[watch_part] && park_data[watch_part] == COLOR_LATE) begin
          park_edge = cycle - transfer_cycle + 1;
        end
        for (int b = 0; b < 4; b++) begin
          if (bank_edge == 0 && bank_write[watch_part][b] && bank_address[watch_part][b] == watch_address) begin
            bank_edge = cycle - transfer_cycle + 1;
          end
        end
      end
    end
  end

  // ORDINALS
  logic [ORD_BITS-1:0] ordinal_of [int];
  logic buffer_of [int];
  logic credit_of [int];

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (ord_valid[lane] === 1'b1) begin
        ordinal_of[ord_tag[16*lane +: 16]] = ord_ordinal[8*lane +: 8];
        buffer_of[ord_tag[16*lane +: 16]] = ord_buf[lane];
        credit_of[ord_tag[16*lane +: 16]] = ord_credit[lane];
      end
    end
  end

  // STIMULUS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reset_core(logic with_cfg);
    @(negedge core_clk);
    core_rst_n = 0;
    if (with_cfg) begin
      cfg_rst_n = 0;
    end
    wait_cycles(16);
    core_rst_n = 1;
    cfg_rst_n = 1;
    wait_cycles(12);
  endtask

  task automatic csr_write(logic [11:0] address, logic [31:0] data);
    logic address_done = 0;
    logic data_done = 0;
    @(negedge core_clk);
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = 4'hf;
    csr_awvalid = 1;
    csr_wvalid = 1;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (csr_awvalid && csr_awready) address_done = 1;
      if (csr_wvalid && csr_wready) data_done = 1;
      @(negedge core_clk);
      csr_awvalid = !address_done;
      csr_wvalid = !data_done;
    end
    do @(posedge cfg_clk); while (!csr_bvalid);
  endtask

  task automatic send_notice(int qx, int qy, int tag);
    @(negedge core_clk);
    disp_valid = 2'b01;
    disp_end = '0;
    disp_qx = 8'(qx);
    disp_qy = 8'(qy);
    disp_cover = 8'h0f;
    disp_tag = 32'(tag);
    do @(posedge core_clk); while (disp_ready !== 1'b1);
    @(negedge core_clk);
    disp_valid = '0;
  endtask

  // Drives one return at the next rising edge. The lane is idle, so it is taken at once.
  task automatic drive_return(int lane, int qx, int qy, int tag, logic [255:0] color);
    ret_valid = '0;
    ret_valid[lane] = 1;
    ret_qx[4*lane +: 4] = 4'(qx);
    ret_qy[4*lane +: 4] = 4'(qy);
    ret_buf[lane] = buffer_of[tag];
    ret_ordinal[8*lane +: 8] = ordinal_of[tag];
    ret_credit[lane] = credit_of[tag];
    ret_cover[4*lane +: 4] = 4'hf;
    ret_live[4*lane +: 4] = 4'hf;
    ret_face[lane] = 0;
    ret_draw[6*lane +: 6] = '0;
    ret_depth[96*lane +: 96] = '0;
    ret_color[256*lane +: 256] = color;
  endtask

  // CASES
  // A case sends the quad under test to its partition at one of two cycles, so that it meets
  // both slot phases. With a head start, an earlier quad of the same partition is returned that many
  // cycles before it, which puts that quad's park read in the way of the park write.
  int cases = 0;
  int failures = 0;
  int worst = 0;
  int worst_of [string];

  task automatic run_case(int lane, int part, int ahead, int delay);
    int quad_x = part;                         // (qx + 2*qy) mod 4 = part, local quad 0
    int early_x = part + 4;                    // local quad 1
    string kind;
    string key;

    reset_core(0);
    send_notice(quad_x, 0, 1);
    if (ahead > 0) begin
      send_notice(early_x, 0, 2);
    end
    wait_cycles(20);
    if (!ordinal_of.exists(1) || (ahead > 0 && !ordinal_of.exists(2))) begin
      $display("FAIL case lane %0d part %0d: no ordinals returned", lane, part);
      failures++;
      return;
    end

    watch_lane = lane;
    watch_part = part;
    watch_address = {buffer_of[1], 6'd0};
    transfer_cycle = -1;
    park_edge = 0;
    bank_edge = 0;
    wait_cycles(delay);
    if (ret_ready[lane] !== 1'b1) begin
      $display("FAIL case lane %0d part %0d: ret_ready is low on an idle block", lane, part);
      failures++;
      return;
    end
    if (ahead > 0) begin
      drive_return(lane, early_x, 0, 2, COLOR_EARLY);
      @(negedge core_clk);
      ret_valid = '0;
      wait_cycles(ahead - 1);
    end
    drive_return(lane, quad_x, 0, 1, COLOR_LATE);
    @(negedge core_clk);
    ret_valid = '0;
    wait_cycles(WATCHDOG);
    watch_lane = -1;
    ordinal_of.delete();

    cases++;
    kind = port_busy ? "busy" : "free";
    if (transfer_cycle < 0 || park_edge == 0 || bank_edge == 0) begin
      $display("FAIL case lane %0d part %0d ahead %0d: the quad was not written within %0d cycles",
               lane, part, ahead, WATCHDOG);
      failures++;
      return;
    end
    $display("case lane %0d part %0d slot phase %0d ahead %0d  park port %s  park write edge %0d  bank write edge %0d",
             lane, part, slot_phase, ahead, kind, park_edge, bank_edge);
    if (bank_edge > LIMIT) begin
      failures++;
    end
    if (bank_edge > worst) begin
      worst = bank_edge;
    end
    key = $sformatf("lane %0d part %0d port %s slot phase %0d", lane, part, kind, slot_phase);
    if (!worst_of.exists(key) || bank_edge > worst_of[key]) begin
      worst_of[key] = bank_edge;
    end
  endtask

  // RUN
  // The design's assertions are judged only once reset has reached every register, because
  // registers start unknown here.
  initial begin
    $assertoff;
    reset_core(1);
    $asserton;

    // Draw 0 passes every pixel and writes all four channels of the source color.
    csr_write(CSR_RS_DATA0, 32'h0000_0f00);
    csr_write(CSR_RS_WRITE, 32'h0000_0000);

    for (int lane = 0; lane < 2; lane++) begin
      for (int part = 0; part < PARTS; part++) begin
        for (int ahead = 0; ahead <= 4; ahead++) begin
          for (int delay = 0; delay < 2; delay++) begin
            run_case(lane, part, ahead, delay);
          end
        end
      end
    end

    $display("worst bank write edge per lane, partition, park port and slot phase:");
    foreach (worst_of[key]) begin
      $display("  %s: %0d", key, worst_of[key]);
    end
    // Every lane must have met the park port free in both slot phases, and busy.
    for (int lane = 0; lane < 2; lane++) begin
      for (int part = 0; part < PARTS; part++) begin
        string prefix;
        prefix = $sformatf("lane %0d part %0d port", lane, part);
        if (!worst_of.exists({prefix, " free slot phase 0"}) || !worst_of.exists({prefix, " free slot phase 1"}) ||
            !(worst_of.exists({prefix, " busy slot phase 0"}) || worst_of.exists({prefix, " busy slot phase 1"}))) begin
          $display("FAIL lane %0d part %0d: a phase or the busy park port was never met", lane, part);
          failures++;
        end
      end
    end

    $display("FIGURE return_to_write_edges %0d", worst);
    if (failures == 0) begin
      $display("PASS return_to_write: worst bank write at edge %0d of %0d over %0d cases", worst, LIMIT, cases);
    end else begin
      $display("FAIL return_to_write: worst bank write at edge %0d against %0d, %0d failures over %0d cases",
               worst, LIMIT, failures, cases);
      $error("return-to-write bound missed");
    end
    $finish;
  end

endmodule
