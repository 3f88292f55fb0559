// Park: shaded quad places, park entries, wakeup and oldest-ready issue.
module part_park
  import pbe_pkg::*;
#(
  parameter int DEPTH = PARK_DEPTH
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    quad_valid,
  input  logic [QUAD_BITS-1:0]    quad_quad,
  input  logic                    quad_buf,
  input  logic [ORD_BITS-1:0]     quad_ordinal,
  input  logic                    quad_credit,
  input  logic [3:0]              quad_cover,
  input  logic [3:0]              quad_live,
  input  logic [4*DEPTH_BITS-1:0] quad_depth,
  input  logic [255:0]            quad_color,
  input  logic [CONTROL_BITS-1:0] quad_control,
  output logic                    quad_free,

  output logic [QUAD_BITS:0]      arrival_index,
  input  logic [ORD_BITS-1:0]     arrival_retire,

  input  logic                    release_valid,
  input  logic                    release_buf,
  input  logic [QUAD_BITS-1:0]    release_quad,
  input  logic [3:0]              release_cover,
  input  logic [ORD_BITS-1:0]     release_ordinal,

  output logic                    ready_any,
  input  logic                    blend_grant,

  output logic                    issue_valid,
  output logic                    issue_buf,
  output logic [QUAD_BITS-1:0]    issue_quad,
  output logic [ORD_BITS-1:0]     issue_ordinal,
  output logic                    issue_credit,
  output logic [3:0]              issue_cover,
  output logic [3:0]              issue_live,
  output logic [4*DEPTH_BITS-1:0] issue_depth,
  output logic [CONTROL_BITS-1:0] issue_control,
  output logic [255:0]            park_color,

  output logic                    park_full
);

  localparam int INDEX_BITS = 6;               // park macro address
  localparam int SKID = QUAD_PLACES - 1;       // places behind the input register

  typedef struct packed {
    logic                    buffer;
    logic [QUAD_BITS-1:0]    quad;
    logic [ORD_BITS-1:0]     ordinal;
    logic                    credit;
    logic [3:0]              coverage;
    logic [3:0]              live;
    logic [4*DEPTH_BITS-1:0] depth;
    logic [CONTROL_BITS-1:0] control;
  } fields_t;

  // INPUT REGISTER
  // The input register is the partition's boundary register and one of the
  // quad places. It holds its quad only while both skid places stay full, and
  // then the top has no place left to send into.
  logic    in_valid;
  fields_t in_fields;
  logic    [255:0] in_color;
  logic    in_hold;
  logic    in_clk;

  clock_gate u_in_gate (
    .clk       (clk),
    .enable    (~in_hold),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_fields.buffer <= quad_buf;
    in_fields.quad <= quad_quad;
    in_fields.ordinal <= quad_ordinal;
    in_fields.credit <= quad_credit;
    in_fields.coverage <= quad_cover;
    in_fields.live <= quad_live;
    in_fields.depth <= quad_depth;
    in_fields.control <= quad_control;
    in_color <= quad_color;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_hold | quad_valid;
    end
  end

  // SKID PLACES
  localparam int COUNT_BITS = $clog2(SKID + 1);

  fields_t                 skid_fields [SKID];
  logic [255:0]            skid_color [SKID];
  logic [COUNT_BITS-1:0]   skid_count;
  logic [COUNT_BITS-1:0]   skid_left;
  logic                    skid_pop;
  logic                    in_taken;
  logic                    in_move;
  logic [SKID-1:0]         skid_load;
  logic [SKID-1:0]         skid_clk;

  // PARK WRITE
  logic                    candidate_valid;
  fields_t                 candidate_fields;
  logic [255:0]            candidate_color;
  logic                    write_go;
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        allocate;
  logic [INDEX_BITS-1:0]   free_index;
  logic [3:0]              arrival_satisfied;

  assign candidate_valid = (skid_count != '0) | in_valid;
  assign candidate_fields = (skid_count != '0) ? skid_fields[0] : in_fields;
  assign candidate_color = (skid_count != '0) ? skid_color[0] : in_color;

  assign skid_pop = write_go & (skid_count != '0);
  assign in_taken = write_go & (skid_count == '0);
  assign skid_left = skid_count - skid_pop;
  assign in_move = in_valid & ~in_taken & (skid_left != COUNT_BITS'(SKID));
  assign in_hold = in_valid & ~in_taken & ~in_move;

  always_comb begin
    for (int k = 0; k < SKID; k++) begin
      skid_load[k] = (in_move & (skid_left == COUNT_BITS'(k))) | (skid_pop & (k < SKID - 1) & (skid_count > COUNT_BITS'(k + 1)));
    end
  end

  for (genvar k = 0; k < SKID; k++) begin : g_skid
    fields_t      stored_fields;
    logic [255:0] stored_color;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (skid_load[k]),
      .scan_en   (scan_en),
      .gated_clk (skid_clk[k])
    );

    // A place either shifts toward the head or takes the input register.
    if (k < SKID - 1) begin : g_shift
      logic shift;

      assign shift = skid_pop & (skid_count > COUNT_BITS'(k + 1));

      always_ff @(posedge skid_clk[k]) begin
        if (shift) begin
          stored_fields <= skid_fields[k + 1];
          stored_color <= skid_color[k + 1];
        end else begin
          stored_fields <= in_fields;
          stored_color <= in_color;
        end
      end
    end else begin : g_tail
      always_ff @(posedge skid_clk[k]) begin
        stored_fields <= in_fields;
        stored_color <= in_color;
      end
    end

    assign skid_fields[k] = stored_fields;
    assign skid_color[k] = stored_color;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_left + in_move;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_free <= 1'b0;
    end else begin
      quad_free <= write_go;
    end
  end

  // FREE ENTRY
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] valid_below;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      valid_below[i] = &(entry_valid | ~((DEPTH'(1) << i) - DEPTH'(1)));
    end
    free_first = ~entry_valid & valid_below;
    free_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      free_index = free_index | ({INDEX_BITS{free_first[i]}} & INDEX_BITS'(i));
    end
  end

  // The port serves the read in the cycle after an issue, so a write waits then.
  assign write_go = candidate_valid & ~issue_valid & ~(&entry_valid);
  assign allocate = free_first & {DEPTH{write_go}};

  // ARRIVAL CHECK
  // The retire counts come with any release of this cycle already applied. A
  // copy of the skid-not-empty bit steers the few fields of this path, so the
  // table read does not wait for the wide candidate multiplexer.
  logic                 arrival_from_skid;
  logic [3:0]           arrival_cover;
  logic [ORD_BITS-1:0]  arrival_ordinal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_from_skid <= 1'b0;
    end else begin
      arrival_from_skid <= (skid_left + in_move) != '0;
    end
  end

  always_comb begin
    if (arrival_from_skid) begin
      arrival_index = {skid_fields[0].buffer, skid_fields[0].quad};
      arrival_cover = skid_fields[0].coverage;
      arrival_ordinal = skid_fields[0].ordinal;
    end else begin
      arrival_index = {in_fields.buffer, in_fields.quad};
      arrival_cover = in_fields.coverage;
      arrival_ordinal = in_fields.ordinal;
    end
    for (int p = 0; p < 4; p++) begin
      arrival_satisfied[p] = ~arrival_cover[p] | (arrival_retire[2*p +: 2] == arrival_ordinal[2*p +: 2]);
    end
  end

  // ENTRIES
  fields_t            entry [DEPTH];
  logic [3:0]         satisfied [DEPTH];
  logic [DEPTH-1:0]   ready;
  logic [DEPTH-1:0]   select;
  logic [DEPTH-1:0]   entry_clk;
  logic [ORD_BITS-1:0] release_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      release_next[2*p +: 2] = release_ordinal[2*p +: 2] + 2'd1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    fields_t stored;
    logic    release_hit;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= candidate_fields;
    end

    assign entry[i] = stored;

    assign release_hit = release_valid & (entry[i].buffer == release_buf) & (entry[i].quad == release_quad);

    // WAKEUP
    always_ff @(posedge clk) begin
      if (allocate[i]) begin
        satisfied[i] <= arrival_satisfied;
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (release_hit && release_cover[p] && entry[i].ordinal[2*p +: 2] == release_next[2*p +: 2]) begin
            satisfied[i][p] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (allocate[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (blend_grant && select[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end

    assign ready[i] = entry_valid[i] & (&satisfied[i]);
  end

  assign ready_any = |ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_full <= 1'b0;
    end else begin
      park_full <= &entry_valid;
    end
  end

  // SELECT
  age_matrix #(
    .ENTRIES (DEPTH)
  ) u_age (
    .clk      (clk),
    .allocate (allocate),
    .ready    (ready),
    .select   (select)
  );

  // ISSUE
  // Only the one-hot select is registered at the issue edge. The entry keeps its
  // fields until it is written again, which is at s+2 at the earliest because the
  // port reads at s+1, so the bundle is taken from the entry through a one-hot
  // multiplexer. This keeps the wide multiplexer out of the select cycle.
  logic [DEPTH-1:0]      issue_select;
  logic [INDEX_BITS-1:0] issue_index;
  fields_t               issue_fields;
  logic                  issue_clk;

  clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (blend_grant | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_select <= select & {DEPTH{rst_n}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= blend_grant;
    end
  end

  always_comb begin
    issue_fields = '0;
    issue_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      issue_fields = issue_fields | ({$bits(fields_t){issue_select[i]}} & entry[i]);
      issue_index = issue_index | ({INDEX_BITS{issue_select[i]}} & INDEX_BITS'(i));
    end
  end

  assign issue_buf = issue_fields.buffer;
  assign issue_quad = issue_fields.quad;
  assign issue_ordinal = issue_fields.ordinal;
  assign issue_credit = issue_fields.credit;
  assign issue_cover = issue_fields.coverage;
  assign issue_live = issue_fields.live;
  assign issue_depth = issue_fields.depth;
  assign issue_control = issue_fields.control;

  // PARK MACRO
  park_ram u_ram (
    .clk        (clk),
    .read       (issue_valid),
    .write      (write_go),
    .address    (issue_valid ? issue_index : free_index),
    .write_data (candidate_color),
    .read_data  (park_color)
  );

  // CHECKS
  logic checks_off;

  check_hold u_check_hold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .checks_off (checks_off)
  );

  place_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) !(quad_valid && in_hold));
  skid_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) skid_count <= COUNT_BITS'(SKID));
  write_to_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) (allocate & entry_valid) == '0);
  select_onehot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) $onehot0(select));
  select_when_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) ready_any == (select != '0));
  issue_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) (select & ~ready) == '0);
  arrival_copy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) arrival_from_skid == (skid_count != '0));
  grant_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) !(blend_grant && !ready_any));

endmodule
