// The partition's reset at its minimum length from an unknown start, then no control output may be unknown.
`timescale 1ns/1ps
module reset_x_part_tb;

  localparam int RESET_EDGES = 16;
  localparam int WATCH_CYCLES = 64;

  logic core_clk = 0;
  always #0.588 core_clk = ~core_clk;

  // PORTS
  logic part_rst_n = 0;
  logic note_valid = 0;
  logic note_end = 0;
  logic note_buf = 0;
  logic [5:0] note_quad = '0;
  logic [3:0] note_cover = '0;
  logic [15:0] note_tag = '0;
  logic note_free;
  logic ord_valid;
  logic [15:0] ord_tag;
  logic ord_buf;
  logic [7:0] ord_ordinal;
  logic ord_credit;
  logic ord_free = 0;
  logic quad_valid = 0;
  logic [5:0] quad_quad = '0;
  logic quad_buf = 0;
  logic [7:0] quad_ordinal = '0;
  logic quad_credit = 0;
  logic [3:0] quad_cover = '0;
  logic [3:0] quad_live = '0;
  logic [95:0] quad_depth = '0;
  logic [255:0] quad_color = '0;
  logic [100:0] quad_control = '0;
  logic quad_free;
  logic [127:0] clear_value = '0;
  logic [1:0] stage_free = '0;
  logic drain_valid;
  logic drain_buf;
  logic [5:0] drain_quad;
  logic [127:0] drain_data;
  logic drain_free = 0;
  logic [1:0] buf_drained;
  logic park_full;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pbe_part dut (.*);

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 7;
  localparam string NAME [OUTPUTS] = '{"note_free", "ord_valid", "quad_free", "drain_valid", "buf_drained[0]",
    "buf_drained[1]", "park_full"};
  logic [0:OUTPUTS-1] control;
  assign control = {note_free, ord_valid, quad_free, drain_valid, buf_drained[0], buf_drained[1], park_full};

  // RUN
  // The design's assertions are judged only once reset has reached every register.
  int unknown_cycles [OUTPUTS];
  int failing = 0;

  initial begin
    $assertoff;
    repeat (RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    part_rst_n = 1;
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
