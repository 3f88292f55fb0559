// Drain buffers and the two staging memories, whose ports alternate between drain writes and L2 reads.
module stage_buffer
  import pbe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // PARTITION DRAIN LINKS
  input  logic [PARTS-1:0]            drain_valid,
  input  logic [PARTS-1:0]            drain_buf,
  input  logic [PARTS-1:0][QUAD_BITS-1:0] drain_quad,
  input  logic [PARTS-1:0][127:0]     drain_data,
  output logic [PARTS-1:0]            drain_free,

  // SLOTS
  output logic [1:0]                  slot_full,      // all 256 quads staged
  input  logic [1:0]                  slot_release,

  // L2 READS
  input  logic                        read_request,
  input  logic [7:0]                  read_address,   // {slot, beat}
  output logic                        read_go,        // the read takes this edge
  output logic [255:0]                read_data       // {odd quad, even quad}, held until the next read
);

  localparam int WIDTH = 1 + QUAD_BITS + 128;

  logic [PARTS-1:0] head_valid;
  logic [PARTS-1:0][WIDTH-1:0] head;
  logic [PARTS-1:0] take;

  for (genvar p = 0; p < PARTS; p++) begin : g_buffer
    link_buffer #(
      .WIDTH (WIDTH),
      .DEPTH (DRAIN_PLACES)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (drain_valid[p]),
      .in_data   ({drain_buf[p], drain_quad[p], drain_data[p]}),
      .out_valid (head_valid[p]),
      .out_data  (head[p]),
      .pop       (take[p]),
      .free      (drain_free[p])
    );
  end

  // PORT PHASE
  // Writes take the edges that end a write_phase cycle and reads the others.
  logic write_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= ~write_phase;
    end
  end

  assign read_go = ~write_phase & read_request;

  // WRITES
  // Staging memory s takes the even quads (s = 0) or odd quads (s = 1), from partitions s and s + 2.
  logic [1:0] upper_first;
  logic [1:0] write_go;
  logic [1:0] write_upper;
  logic [1:0][7:0] write_address;
  logic [1:0][127:0] write_data;
  logic [1:0] write_slot;

  always_comb begin
    take = '0;
    for (int s = 0; s < 2; s++) begin
      logic [WIDTH-1:0] word;
      logic [QUAD_BITS-1:0] quad;

      write_upper[s] = head_valid[s + 2] & (~head_valid[s] | upper_first[s]);
      write_go[s] = write_phase & (head_valid[s] | head_valid[s + 2]);
      take[s] = write_go[s] & ~write_upper[s];
      take[s + 2] = write_go[s] & write_upper[s];
      word = write_upper[s] ? head[s + 2] : head[s];
      quad = word[128 +: QUAD_BITS];
      write_slot[s] = word[WIDTH-1];
      // Quad n = 16 qy + qx sits at word n >> 1, and qx[1] = p[1] ^ qy[0] for partition p.
      write_address[s] = {write_slot[s], quad, write_upper[s] ^ quad[2]};
      write_data[s] = word[127:0];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_ram
    stage_ram u_ram (
      .clk     (clk),
      .ce_in   (write_go[s] | read_go),
      .we_in   (write_go[s]),
      .addr_in (write_go[s] ? write_address[s] : read_address),
      .wd_in   (write_data[s]),
      .rd_out  (read_data[128*s +: 128])
    );
  end

  // STAGED COUNTS
  // Counted from registered writes, a cycle late, to keep the adders off the write choice.
  logic [1:0][8:0] staged;
  logic [1:0] written;
  logic [1:0] written_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_first <= '0;
      staged <= '0;
      written <= '0;
      written_slot <= '0;
    end else begin
      written <= write_go;
      written_slot <= write_slot;
      for (int s = 0; s < 2; s++) begin
        if (write_go[s] && head_valid[s] && head_valid[s + 2]) begin
          upper_first[s] <= ~write_upper[s];
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (slot_release[b]) begin
          staged[b] <= '0;
        end else begin
          staged[b] <= staged[b] + 9'(written[0] && written_slot[0] == 1'(b)) + 9'(written[1] && written_slot[1] == 1'(b));
        end
      end
    end
  end

  assign slot_full[0] = staged[0][8];
  assign slot_full[1] = staged[1][8];

  // CHECKS
  logic checks_off;

  check_hold u_check_hold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .checks_off (checks_off)
  );

  for (genvar b = 0; b < 2; b++) begin : g_check
    slot_overfill: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) staged[b] <= 9'd256);
    release_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) slot_release[b] |-> slot_full[b]);
  end

endmodule
