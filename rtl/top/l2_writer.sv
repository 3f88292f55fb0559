// AXI4 write master that sends each staged tile to the L2 as eight 16-beat bursts.
module l2_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SLOTS
  input  logic [1:0]   slot_give,
  input  logic [1:0][19:0] tile_address,
  input  logic [1:0]   slot_full,
  output logic [1:0]   slot_idle,
  output logic [1:0]   slot_release,

  // STAGING READS
  output logic         read_request,
  output logic [7:0]   read_address,
  input  logic         read_go,
  input  logic [255:0] read_data,

  // AXI4 WRITE PINS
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

  // STATUS
  input  logic         error_clear,
  output logic         l2_error,
  output logic [15:0]  tiles_done
);

  assign l2_awlen = 8'd15;

  // DESCRIPTORS
  logic [1:0][19:0] descriptor;
  logic [1:0] written;                                 // every beat read, responses pending

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (slot_give[b]) begin
        descriptor[b] <= tile_address[b];
      end
    end
  end

  // TILE IN PROGRESS
  logic write_slot;
  logic [3:0] bursts_issued;
  logic [7:0] beat;
  logic tile_active;
  logic tile_finished;
  logic aw_load;
  logic read_pending;
  logic pending_last;
  logic w_load;

  assign tile_active = slot_full[write_slot] & ~written[write_slot];
  assign tile_finished = tile_active & beat[7] & bursts_issued[3];

  // A beat is read only once the address of its burst sits in the AW register or has gone.
  assign read_request = tile_active & ~beat[7] & ~read_pending & (bursts_issued > {1'b0, beat[6:4]});
  assign read_address = {write_slot, beat[6:0]};

  // AW and W registers load only when empty, so the ready pins reach no more than their valid
  // registers. One beat in two cycles is all that the staging port gives anyway.
  assign aw_load = tile_active & ~bursts_issued[3] & ~l2_awvalid;
  assign w_load = read_pending & ~l2_wvalid;

  // AW AND W REGISTERS
  always_ff @(posedge clk) begin
    if (aw_load) begin
      l2_awaddr <= {descriptor[write_slot], bursts_issued[2:0], 9'd0};
    end
    if (w_load) begin
      l2_wdata <= read_data;
    end
    if (read_go) begin
      pending_last <= beat[3:0] == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      bursts_issued <= '0;
      beat <= '0;
      read_pending <= 1'b0;
      written <= '0;
      l2_awvalid <= 1'b0;
      l2_wvalid <= 1'b0;
      l2_wlast <= 1'b0;
    end else begin
      if (tile_finished) begin
        write_slot <= ~write_slot;
        bursts_issued <= '0;
        beat <= '0;
        written[write_slot] <= 1'b1;
      end else begin
        bursts_issued <= bursts_issued + aw_load;
        beat <= beat + read_go;
      end
      read_pending <= read_go | (read_pending & ~w_load);
      l2_awvalid <= aw_load | (l2_awvalid & ~l2_awready);
      l2_wvalid <= w_load | (l2_wvalid & ~l2_wready);
      if (w_load) begin
        l2_wlast <= pending_last;
      end
      for (int b = 0; b < 2; b++) begin
        if (slot_release[b]) begin
          written[b] <= 1'b0;
        end
      end
    end
  end

  // RESPONSES
  logic response;
  logic [1:0] response_code;
  logic response_slot;
  logic [2:0] responses;

  always_ff @(posedge clk) begin
    response_code <= l2_bresp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_bready <= 1'b0;
      response <= 1'b0;
      response_slot <= 1'b0;
      responses <= '0;
      slot_idle <= 2'b11;
      tiles_done <= '0;
      l2_error <= 1'b0;
    end else begin
      l2_bready <= 1'b1;
      response <= l2_bvalid & l2_bready;
      if (response) begin
        responses <= responses + 3'd1;
        if (responses == 3'd7) begin
          response_slot <= ~response_slot;
          tiles_done <= tiles_done + 16'd1;
        end
      end
      for (int b = 0; b < 2; b++) begin
        slot_idle[b] <= (slot_idle[b] & ~slot_give[b]) | slot_release[b];
      end
      // A new error wins over a clear in the same cycle.
      l2_error <= (l2_error & ~error_clear) | (response & response_code != 2'd0);
    end
  end

  always_comb begin
    slot_release = '0;
    slot_release[response_slot] = response & (responses == 3'd7);
  end

  // CHECKS
  logic checks_off;

  check_hold u_check_hold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .checks_off (checks_off)
  );

  aw_stable: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) l2_awvalid && !l2_awready |=> l2_awvalid && $stable(l2_awaddr));
  w_stable: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) l2_wvalid && !l2_wready |=> l2_wvalid && $stable(l2_wdata) && $stable(l2_wlast));
  read_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) read_go |-> !read_pending);
  give_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) (slot_give != 0) |-> (slot_give & ~slot_idle) == 0);
  response_written: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) (slot_release & ~written) == 0);

  // Only the checks below read these two registers.
  logic [3:0] address_lead;
  logic pending_first;

  always_ff @(posedge clk) begin
    if (read_go) begin
      pending_first <= beat[3:0] == 4'd0;
    end
    if (!rst_n) begin
      address_lead <= '0;
    end else begin
      address_lead <= address_lead + 4'(aw_load) - 4'(w_load & pending_first);
    end
  end

  aw_before_w: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) w_load && pending_first |-> address_lead != 0);

endmodule
