// Age order of the park entries and oldest-ready select.
module age_matrix #(
  parameter int ENTRIES = 40
) (
  input  logic               clk,
  input  logic [ENTRIES-1:0] allocate,     // at most one entry per cycle
  input  logic [ENTRIES-1:0] ready,
  output logic [ENTRIES-1:0] select
);

  // ORDER BITS
  // Only pairs i < j are stored: older[i][j] is set when j is older than i. Every
  // pair that involves an entry is rewritten when that entry is allocated, so the
  // bits need no reset and invalid entries never reach the select.
  logic [ENTRIES-1:0] older [ENTRIES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (allocate[i]) begin
          older[i][j] <= 1'b1;
        end else if (allocate[j]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // SELECT
  logic [ENTRIES-1:0] blocked;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) begin
          blocked[i] = blocked[i] | (ready[j] & older[i][j]);
        end else if (j < i) begin
          blocked[i] = blocked[i] | (ready[j] & ~older[j][i]);
        end
      end
      select[i] = ready[i] & ~blocked[i];
    end
  end

endmodule
