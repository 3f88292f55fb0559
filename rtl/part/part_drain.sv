// Drain of a closed tile buffer from the banks to the top, one quad per read cycle.
module part_drain
  import pbe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       drain_pending,
  input  logic [1:0]       stage_free,
  input  logic             drain_free,
  input  logic             drain_grant,
  output logic             drain_request,
  output logic [1:0]       drain_done,
  output logic             read_enable,      // read one quad from all four banks
  output logic [6:0]       read_address,
  input  logic [3:0][63:0] read_data,
  input  logic [3:0]       read_cleared,
  input  logic [1:0][31:0] clear_color,     // per buffer
  output logic             drain_valid,
  output logic             drain_buf,
  output logic [5:0]       drain_quad,
  output logic [127:0]     drain_data
);

  localparam int PLACE_BITS = $clog2(DRAIN_PLACES + 1);

  logic                  active;
  logic                  buffer;
  logic                  last_buffer;      // buffer of the previous drain
  logic                  choice;
  logic                  start;
  logic [5:0]            next_quad;
  logic                  requested_all;
  logic [PLACE_BITS-1:0] places;           // free places in the top, less those reserved
  logic                  read_first;
  logic                  read_second;
  logic [4:0]            slot_pair;        // quads 2n and 2n+1 of the current slot
  logic                  data_valid;
  logic [5:0]            data_quad;

  // BUFFER CHOICE
  // Tile ends alternate between the buffers, so of two pending buffers the one
  // not drained last is the older. Its staging slot must be free to start.
  assign choice = (drain_pending == 2'b11) ? ~last_buffer : drain_pending[1];
  assign start = !active && drain_pending[choice] && stage_free[choice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      last_buffer <= 1'b1;
    end else if (start) begin
      active <= 1'b1;
    end else if (read_second && slot_pair == 5'd31) begin
      active <= 1'b0;
      last_buffer <= buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      buffer <= choice;
    end
  end

  // SLOT REQUESTS
  // Each slot reads two quads, so a slot is asked for only while two places
  // are free, and both are reserved when the grant is taken.
  assign drain_request = active && !requested_all && places >= PLACE_BITS'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_quad <= '0;
      requested_all <= 1'b0;
    end else if (start) begin
      next_quad <= '0;
      requested_all <= 1'b0;
    end else if (drain_grant) begin
      next_quad <= next_quad + 6'd2;
      requested_all <= next_quad == 6'd62;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places <= PLACE_BITS'(DRAIN_PLACES);
    end else begin
      places <= places - (drain_grant ? PLACE_BITS'(2) : '0) + (drain_free ? PLACE_BITS'(1) : '0);
    end
  end

  // BANK READS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_first <= drain_grant;
      read_second <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_grant) begin
      slot_pair <= next_quad[5:1];
    end
  end

  assign read_enable = read_first || read_second;
  assign read_address = {buffer, slot_pair, read_second};

  // DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_done <= 2'b00;
    end else begin
      drain_done[0] <= read_second && slot_pair == 5'd31 && !buffer;
      drain_done[1] <= read_second && slot_pair == 5'd31 && buffer;
    end
  end

  // OUTPUT REGISTER
  // Pixels whose cleared flag was set at the read go out as the clear color.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    data_quad <= read_address[5:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      drain_buf <= buffer;
      drain_quad <= data_quad;
      for (int pixel = 0; pixel < 4; pixel++) begin
        drain_data[32*pixel +: 32] <= read_cleared[pixel] ? clear_color[buffer] : read_data[pixel][31:0];
      end
    end
  end

  // ASSERTIONS
  logic checks_off;

  check_hold u_check_hold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .checks_off (checks_off)
  );

  grant_without_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0)
    drain_grant |-> drain_request);
  places_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0)
    places <= PLACE_BITS'(DRAIN_PLACES));

endmodule
