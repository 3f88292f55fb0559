// Both resets at their minimum length from an unknown start, then no control output of the top may be unknown.
`timescale 1ns/1ps
module reset_x_top_tb;

  localparam int CORE_RESET_EDGES = 16;
  localparam int CFG_RESET_EDGES = 8;
  localparam int WATCH_CYCLES = 64;

  // CLOCKS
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

  // PORTS
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic scan_en = 0;
  logic [74:0] scan_in = '0;
  logic [74:0] scan_out;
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
  logic l2_awready = 0;
  logic [31:0] l2_awaddr;
  logic [7:0] l2_awlen;
  logic l2_wvalid;
  logic l2_wready = 0;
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
  logic csr_bready = 0;
  logic [1:0] csr_bresp;
  logic csr_arvalid = 0;
  logic csr_arready;
  logic [11:0] csr_araddr = '0;
  logic csr_rvalid;
  logic csr_rready = 0;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;

  menorca_pbe dut (.*);

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 13;
  localparam string NAME [OUTPUTS] = '{"disp_ready", "ord_valid[0]", "ord_valid[1]", "ret_ready[0]", "ret_ready[1]",
    "l2_awvalid", "l2_wvalid", "l2_bready", "csr_awready", "csr_wready", "csr_bvalid", "csr_arready", "csr_rvalid"};
  logic [0:OUTPUTS-1] control;
  assign control = {disp_ready, ord_valid[0], ord_valid[1], ret_ready[0], ret_ready[1], l2_awvalid, l2_wvalid,
                    l2_bready, csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid};

  // RUN
  // The design's assertions are judged only once reset has reached every register.
  int unknown_cycles [OUTPUTS];
  int failing = 0;

  initial begin
    $assertoff;
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        repeat (CFG_RESET_EDGES) @(posedge cfg_clk);
        @(negedge core_clk);
        cfg_rst_n = 1;
      end
    join
    $asserton;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(control[i])) begin
          unknown_cycles[i]++;
        end
      end
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%s %s unknown in %0d of %0d cycles after reset", unknown_cycles[i] ? "FAIL" : "PASS", NAME[i],
               unknown_cycles[i], WATCH_CYCLES);
      if (unknown_cycles[i]) begin
        failing++;
      end
    end
    $display("FIGURE unknown_control_outputs %0d", failing);
    if (failing == 0) begin
      $display("PASS reset_x: no control output unknown after reset");
    end else begin
      $display("FAIL reset_x: %0d control outputs unknown after reset", failing);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
