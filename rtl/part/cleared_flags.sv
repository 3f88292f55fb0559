// Cleared flags of every pixel of both tile buffers, one per pixel and buffer.
module cleared_flags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       read_enable,
  input  logic [6:0] read_address,      // {buffer, local quad}
  output logic [3:0] read_flags,        // flags of the word at the last read
  input  logic       set_enable,        // a drain read, which sets the word's flags
  input  logic [6:0] set_address,
  input  logic       clear_enable,
  input  logic [6:0] clear_address,
  input  logic [3:0] clear_pixels       // pixels written at this edge
);

  logic [127:0][3:0] flags;

  // FLAG ARRAY
  // Reset sets every flag, so every pixel of both buffers reads as the clear values.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 128; word++) begin
      if (!rst_n) begin
        flags[word] <= 4'hf;
      end else if (set_enable && set_address == 7'(word)) begin
        flags[word] <= 4'hf;
      end else if (clear_enable && clear_address == 7'(word)) begin
        flags[word] <= flags[word] & ~clear_pixels;
      end
    end
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_flags <= flags[read_address];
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

  set_clear_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0)
    !(set_enable && clear_enable && set_address == clear_address));

endmodule
