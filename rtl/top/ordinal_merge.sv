// Ordinal buffers of the four partitions merged onto the two ordinal lanes.
module ordinal_merge
  import pbe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // PARTITION LINKS
  input  logic [PARTS-1:0]            part_valid,
  input  logic [PARTS-1:0][TAG_BITS-1:0] part_tag,
  input  logic [PARTS-1:0]            part_buf,
  input  logic [PARTS-1:0][ORD_BITS-1:0] part_ordinal,
  input  logic [PARTS-1:0]            part_credit,
  output logic [PARTS-1:0]            part_free,

  // PINS
  output logic [LANES-1:0]            ord_valid,
  output logic [LANES*TAG_BITS-1:0]   ord_tag,
  output logic [LANES-1:0]            ord_buf,
  output logic [LANES*ORD_BITS-1:0]   ord_ordinal,
  output logic [LANES-1:0]            ord_credit
);

  localparam int WIDTH = TAG_BITS + 1 + ORD_BITS + 1;

  logic [PARTS-1:0] head_valid;
  logic [PARTS-1:0][WIDTH-1:0] head;
  logic [PARTS-1:0] take;

  for (genvar p = 0; p < PARTS; p++) begin : g_buffer
    link_buffer #(
      .WIDTH (WIDTH),
      .DEPTH (ORD_PLACES)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (part_valid[p]),
      .in_data   ({part_tag[p], part_buf[p], part_ordinal[p], part_credit[p]}),
      .out_valid (head_valid[p]),
      .out_data  (head[p]),
      .pop       (take[p]),
      .free      (part_free[p])
    );
  end

  // PICK
  // Lane 0 takes the first waiting head counted from first_part and lane 1 the first counted
  // the other way round. first_part moves on every cycle, so no head waits more than three.
  logic [1:0] first_part;
  logic [LANES-1:0] lane_taken;
  logic [LANES-1:0][1:0] lane_part;

  always_comb begin
    lane_taken = '0;
    lane_part = '0;
    for (int step = PARTS - 1; step >= 0; step--) begin
      if (head_valid[first_part + 2'(step)]) begin
        lane_taken[0] = 1'b1;
        lane_part[0] = first_part + 2'(step);
      end
      if (head_valid[first_part - 2'(step) - 2'd1]) begin
        lane_taken[1] = 1'b1;
        lane_part[1] = first_part - 2'(step) - 2'd1;
      end
    end
    lane_taken[1] = lane_taken[1] & (lane_part[1] != lane_part[0]);
    take = '0;
    for (int l = 0; l < LANES; l++) begin
      take[lane_part[l]] = take[lane_part[l]] | lane_taken[l];
    end
  end

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      {ord_tag[TAG_BITS*l +: TAG_BITS], ord_buf[l], ord_ordinal[ORD_BITS*l +: ORD_BITS], ord_credit[l]} <= head[lane_part[l]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_valid <= '0;
      first_part <= '0;
    end else begin
      ord_valid <= lane_taken;
      first_part <= first_part + 2'd1;
    end
  end

endmodule
