// AXI4-Lite register slave in cfg_clk.
module csr_block
  import pbe_pkg::*;
(
  input  logic                 clk,               // cfg_clk
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 core_in_reset,     // core_clk reset state

  // AXI4-LITE PINS
  input  logic                 csr_awvalid,
  output logic                 csr_awready,
  input  logic [11:0]          csr_awaddr,
  input  logic                 csr_wvalid,
  output logic                 csr_wready,
  input  logic [31:0]          csr_wdata,
  input  logic [3:0]           csr_wstrb,
  output logic                 csr_bvalid,
  input  logic                 csr_bready,
  output logic [1:0]           csr_bresp,
  input  logic                 csr_arvalid,
  output logic                 csr_arready,
  input  logic [11:0]          csr_araddr,
  output logic                 csr_rvalid,
  input  logic                 csr_rready,
  output logic [31:0]          csr_rdata,
  output logic [1:0]           csr_rresp,

  // REGISTERS
  output logic [19:0]          fb_base,
  output logic [31:0]          clear_color,
  output logic [31:0]          clear_depth_stencil,
  output logic [255:0]         rs_data,
  output logic [DRAW_BITS-1:0] rs_draw,
  output logic                 rs_request,        // level until the core acknowledges
  input  logic                 rs_done,           // core_clk level
  output logic                 status_clear_request,

  // STATUS, CORE_CLK
  input  logic [PARTS-1:0]     park_full,
  input  logic                 l2_error,
  input  logic [15:0]          tiles_done
);

  assign csr_bresp = 2'b00;
  assign csr_rresp = 2'b00;

  // HANDSHAKES
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic aw_fire;
  logic w_fire;
  logic ar_fire;

  assign csr_awready = awready_q & rst_n;
  assign csr_wready = wready_q & rst_n;
  assign csr_arready = arready_q & rst_n;
  assign aw_fire = csr_awvalid & csr_awready;
  assign w_fire = csr_wvalid & csr_wready;
  assign ar_fire = csr_arvalid & csr_arready;

  logic aw_held;
  logic w_held;
  logic ar_held;
  logic [9:0] write_word;
  logic [9:0] read_word;
  logic [31:0] write_data;
  logic [3:0] write_strobe;

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      write_word <= csr_awaddr[11:2];
    end
    if (w_fire) begin
      write_data <= csr_wdata;
      write_strobe <= csr_wstrb;
    end
    if (ar_fire) begin
      read_word <= csr_araddr[11:2];
    end
  end

  // WRITE
  logic write_go;
  logic write_rs;
  logic [31:0] strobe_mask;
  logic [31:0] base_merged;

  assign write_go = aw_held & w_held & ~csr_bvalid & ~rs_request & ~rs_done;
  assign write_rs = write_word == CSR_RS_WRITE[11:2] && write_strobe[0];

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] new_value, logic [31:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      strobe_mask[8*i +: 8] = {8{write_strobe[i]}};
    end
    base_merged = merge({fb_base, 12'd0}, write_data, strobe_mask);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_base <= '0;
      clear_color <= '0;
      clear_depth_stencil <= '0;
      rs_data <= '0;
      rs_draw <= '0;
    end else if (write_go) begin
      if (write_word == CSR_FB_BASE[11:2]) begin
        fb_base <= base_merged[31:12];
      end
      if (write_word == CSR_CLEAR_COLOR[11:2]) begin
        clear_color <= merge(clear_color, write_data, strobe_mask);
      end
      if (write_word == CSR_CLEAR_DEPTH_STENCIL[11:2]) begin
        clear_depth_stencil <= merge(clear_depth_stencil, write_data, strobe_mask);
      end
      for (int i = 0; i < 8; i++) begin
        if (write_word == CSR_RS_DATA0[11:2] + 10'(i)) begin
          rs_data[32*i +: 32] <= merge(rs_data[32*i +: 32], write_data, strobe_mask);
        end
      end
      if (write_rs) begin
        rs_draw <= write_data[DRAW_BITS-1:0];
      end
    end
  end

  // The response of a render state write waits for the core to write both copies.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      csr_bvalid <= 1'b0;
      rs_request <= 1'b0;
      status_clear_request <= 1'b0;
    end else begin
      logic aw_next;
      logic w_next;
      logic b_next;
      logic rs_next;

      aw_next = (aw_held | aw_fire) & ~write_go;
      w_next = (w_held | w_fire) & ~write_go;
      rs_next = (rs_request & ~rs_done) | (write_go & write_rs);
      b_next = (csr_bvalid & ~csr_bready) | (write_go & ~write_rs) | (rs_request & rs_done);

      aw_held <= aw_next;
      w_held <= w_next;
      rs_request <= rs_next;
      csr_bvalid <= b_next;
      awready_q <= ~aw_next & ~b_next & ~rs_next & ~core_in_reset;
      wready_q <= ~w_next & ~b_next & ~rs_next & ~core_in_reset;
      status_clear_request <= write_go & write_word == CSR_STATUS[11:2] & write_strobe[1] & write_data[STATUS_L2_ERROR];
    end
  end

  // READ
  // A read waits out a write in the same cycle, so it returns the written value.
  logic read_go;
  logic [31:0] read_value;

  assign read_go = ar_held & ~csr_rvalid & ~write_go;

  always_comb begin
    read_value = '0;
    case (read_word)
      CSR_ID[11:2]: read_value = PBE_ID;
      CSR_STATUS[11:2]: begin
        read_value[STATUS_PARK_FULL +: PARTS] = park_full;
        read_value[STATUS_L2_ERROR] = l2_error;
        read_value[STATUS_RS_BUSY] = rs_request;
      end
      CSR_TILES_DONE[11:2]: read_value[15:0] = tiles_done;
      CSR_FB_BASE[11:2]: read_value = {fb_base, 12'd0};
      CSR_CLEAR_COLOR[11:2]: read_value = clear_color;
      CSR_CLEAR_DEPTH_STENCIL[11:2]: read_value = clear_depth_stencil;
      default: begin
        for (int i = 0; i < 8; i++) begin
          if (read_word == CSR_RS_DATA0[11:2] + 10'(i)) begin
            read_value = rs_data[32*i +: 32];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      csr_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      arready_q <= 1'b0;
      csr_rvalid <= 1'b0;
    end else begin
      logic ar_next;
      logic r_next;

      ar_next = (ar_held | ar_fire) & ~read_go;
      r_next = (csr_rvalid & ~csr_rready) | read_go;
      ar_held <= ar_next;
      csr_rvalid <= r_next;
      arready_q <= ~ar_next & ~r_next & ~core_in_reset;
    end
  end

  // CHECKS
  logic checks_off;

  check_hold u_check_hold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .checks_off (checks_off)
  );

  b_stable: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) csr_bvalid && !csr_bready |=> csr_bvalid);
  r_stable: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) csr_rvalid && !csr_rready |=> csr_rvalid && $stable(csr_rdata));

endmodule
