--- a/tb/menorca_pbe_tb.sv
+++ b/tb/menorca_pbe_tb.sv
@@ -295,6 +295,7 @@
         end
     shader.step({at_ret_ready[1] === 1'b1, at_ret_ready[0] === 1'b1}, !at_core_rst_n);
     raster.step(at_disp_ready === 1'b1, !at_core_rst_n);
+    sb.track_parks();
 
     if (cycle > watchdog) begin
       fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, watchdog));
@@ -315,8 +316,10 @@
                csr.requests.size(), csr.write_busy + csr.read_busy);
     if (errors == 0)
       $display("BENCH PASS");
-    else
+    else begin
       $display("BENCH FAIL (%0d errors)", errors);
+      $fatal(1, "run %s failed", test_name);
+    end
     $finish;
   endfunction
 
@@ -1658,6 +1661,494 @@
     close_tile(0);
   endtask
 
+  // B STEPPING CASES
+  // Each case prints its own verdict, and any failed check also fails the run.
+  string case_name;
+  int case_errors;
+
+  task automatic case_start(input string name);
+    case_name = name;
+    case_errors = errors;
+  endtask
+
+  task automatic case_end();
+    if (errors == case_errors)
+      $display("CASE %s PASS", case_name);
+    else
+      $display("CASE %s FAIL (%0d errors)", case_name, errors - case_errors);
+  endtask
+
+  // DRAIN TURN
+  // Slots that the drain of one partition's quarter takes when blends are ready at the first
+  // boundaries, under the model's rule.
+  localparam int DRAIN_READS = 256 / PARTS / 2;
+
+  function automatic int drain_slots(input revision_t stepping, input int blends);
+    bank_slots slots;
+    int reads;
+    int count;
+    slots = new(stepping);
+    reads = DRAIN_READS;
+    count = 0;
+    while (reads > 0) begin
+      case (slots.grant(blends > 0, 1'b1))
+        SLOT_DRAIN: reads--;
+        SLOT_BLEND: blends--;
+        default: ;
+      endcase
+      count++;
+    end
+    return count;
+  endfunction
+
+  // A quad of partition 0 is the whole of tile 0. Tile 1 holds partition 0's park full: five
+  // quads stay in the shader and 30 that depend on them park, and 224 independent single-pixel
+  // quads are then returned at once, so a blend is ready at every slot boundary and a quad is
+  // taken at the pins only when one issues. Tile 0's quad is returned at the head of that stream,
+  // and its drain then competes with the blends. A slot that goes to the drain shows at the pins
+  // as a slot in which partition 0 takes no quad.
+  localparam int STREAM = 224;
+
+  task automatic give_back_first(input longint seq);
+    foreach (shader.kept[i])
+      if (shader.kept[i] == seq) begin
+        shader.kept.delete(i);
+        shader.pool.push_front(seq);
+        return;
+      end
+    fail($sformatf("bench: quad %0d is not kept in the shader", seq));
+  endtask
+
+  task automatic test_drain_turn();
+    revision_t stepping;
+    longint drain_quad;
+    longint roots;
+    longint stream;
+    longint taken_at;
+    longint previous;
+    int missing [$];
+    int blends;
+    watchdog = 8000;
+    stepping = revision();
+    shader.manual = 1;
+    shader.in_order = 1;
+    shader.draws = {0};
+    raster.single_percent = 0;
+    l2.response_max = 2;
+    power_up();
+    csr_write(CSR_FB_BASE, 32'h0d00_0000);
+    csr_write(CSR_CLEAR_COLOR, 32'h1122_3344);
+    rs_write(0, blend_state(BF_SRC_ALPHA, BF_ONE_MINUS_SRC_ALPHA, BOP_ADD));
+    csr_wait();
+
+    case_start("drain_turn");
+    drain_quad = raster.next_seq;
+    raster.script.push_back(part_quad(0, 5, 4'hf));
+    raster.script.push_back(tile_end(0));
+    raster_idle();
+    hold_park(0, roots);
+    stream = raster.next_seq;
+    for (int i = 0; i < STREAM; i++)
+      raster.script.push_back(part_quad(0, 8 + i / 4, 4'(1 << (i % 4))));
+    for (int i = 0; i < STREAM; i++)
+      wait_ordinal(stream + i, 400, "drain_turn stream");
+    for (int i = 0; i < STREAM; i++)
+      shader.give_back(stream + i);
+    wait_return(stream + 39, 400, "drain_turn stream");
+    give_back_first(drain_quad);
+    wait_return(drain_quad, 100, "drain_turn, tile 0");
+    wait_return(stream + STREAM - 1, 1000, "drain_turn stream");
+    close_tile(1);
+
+    // slots in which partition 0 took no quad, after tile 0's quad
+    taken_at = sb.notes[sb.slot(drain_quad)].return_cycle;
+    previous = taken_at;
+    blends = 0;
+    for (int i = 0; i < STREAM; i++) begin
+      longint at;
+      at = sb.notes[sb.slot(stream + i)].return_cycle;
+      if (at <= taken_at)
+        continue;
+      if ((at - previous) % 2 != 0 || at - previous < 2)
+        fail($sformatf("partition 0 took stream quads %0d cycles apart, off its two-cycle slots", at - previous));
+      for (int gap = 2; gap < at - previous; gap += 2)
+        missing.push_back(blends);
+      previous = at;
+      blends++;
+    end
+    check_drain_turn(stepping, missing, blends);
+    if (sb.first_beat_cycle.size() > 0) begin
+      $display("tile 0 reached the L2 %0d cycles after its quad was taken", sb.first_beat_cycle[0] - taken_at);
+      $display("FIGURE drain_turn_wait_cycles %0d", sb.first_beat_cycle[0] - taken_at);
+    end else
+      fail("bench: tile 0 never reached the L2");
+    case_end();
+  endtask
+
+  // The model gives the blends ahead of each drain slot from the drain's first request, when a
+  // blend is ready at every boundary until the stream ends. The request comes a few slots after
+  // tile 0's quad is taken, so the first drain slot fixes the offset.
+  function automatic void model_drains(input revision_t stepping, input int blends, output int positions [$],
+                                       output int slots);
+    bank_slots model;
+    int reads;
+    int done;
+    model = new(stepping);
+    reads = DRAIN_READS;
+    done = 0;
+    slots = 0;
+    positions.delete();
+    while (reads > 0) begin
+      case (model.grant(done < blends, 1'b1))
+        SLOT_DRAIN: begin
+          reads--;
+          positions.push_back(done);
+        end
+        SLOT_BLEND: done++;
+        default: ;
+      endcase
+      slots++;
+    end
+  endfunction
+
+  function automatic void check_drain_turn(input revision_t stepping, input int missing [$], input int blends);
+    int positions [$];
+    int seen [$];
+    int offset;
+    int slots;
+    int base_slots;
+    int b_slots;
+    string spacing;
+    string after;
+    bit same;
+    model_drains(stepping, blends, positions, slots);
+    offset = 0;
+    if (missing.size() > 0 && missing[0] > positions[0])
+      offset = missing[0] - positions[0];
+    model_drains(stepping, blends - offset, positions, slots);
+    model_drains(REVISION_BASE, blends - offset, seen, base_slots);
+    model_drains(REVISION_B, blends - offset, seen, b_slots);
+
+    // drain slots that fall inside the stream are the ones the pins show
+    seen.delete();
+    foreach (positions[i])
+      if (positions[i] + offset < blends)
+        seen.push_back(positions[i] + offset);
+    spacing = "";
+    after = "";
+    foreach (missing[i]) begin
+      after = {after, $sformatf(" %0d", missing[i])};
+      if (i > 0)
+        spacing = {spacing, $sformatf(" %0d", missing[i] - missing[i - 1])};
+    end
+    $display("drain slots seen in the stream of %0d quads: %0d, after quads%s", blends, missing.size(), after);
+    $display("blends between drain slots:%s", spacing);
+    if (missing.size() > 0)
+      $display("drain wait from its first request to its last slot: %0d slots (%0d cycles)",
+               missing[missing.size() - 1] - offset + missing.size(),
+               2 * (missing[missing.size() - 1] - offset + missing.size()));
+    $display("model, from the first request with %0d quads ready behind it: B %0d slots (%0d cycles), base %0d slots (%0d cycles)",
+             blends - offset, b_slots, 2 * b_slots, base_slots, 2 * base_slots);
+    $display("FIGURE drain_turn_slots_b %0d", b_slots);
+    $display("FIGURE drain_turn_slots_base %0d", base_slots);
+    $display("FIGURE drain_slots_seen %0d", missing.size());
+    same = missing.size() == seen.size();
+    foreach (missing[i])
+      if (same && missing[i] != seen[i])
+        same = 0;
+    if (!same) begin
+      after = "";
+      foreach (seen[i])
+        after = {after, $sformatf(" %0d", seen[i])};
+      fail($sformatf("%0d drain slots in the stream, expected%s%s under the %s rule", missing.size(),
+                     seen.size() == 0 ? " none" : " after quads", after, stepping == REVISION_B ? "B" : "base"));
+    end
+  endfunction
+
+  // PARK_FULL_SEEN
+  task automatic read_seen(input bit expected, input string what);
+    csr_read(CSR_STATUS);
+    csr_wait();
+    if (csr.read_value[status_b::PARK_FULL_SEEN] !== expected)
+      fail($sformatf("%s: STATUS reads %h, PARK_FULL_SEEN expected %b", what, csr.read_value, expected));
+  endtask
+
+  task automatic write_status(input logic [31:0] data, input logic [3:0] strobe);
+    csr_write(CSR_STATUS, data, strobe);
+    csr_wait();
+  endtask
+
+  // Five quads held in the shader and 30 quads that depend on them take every credit and park.
+  task automatic hold_park(input int part, output longint base);
+    base = raster.next_seq;
+    for (int q = 0; q < 5; q++)
+      raster.script.push_back(part_quad(part, q, 4'hf));
+    for (int i = 0; i < PARK_CREDITS; i++)
+      raster.script.push_back(part_quad(part, i % 5, 4'(1 << ((i / 5) % 4))));
+    for (int i = 0; i < 5 + PARK_CREDITS; i++)
+      wait_ordinal(base + i, 200, "parked dependents");
+    for (int i = 5; i < 5 + PARK_CREDITS; i++)
+      shader.give_back(base + i);
+    for (int i = 5; i < 5 + PARK_CREDITS; i++)
+      wait_return(base + i, 200, "parked dependents");
+  endtask
+
+  // Tile A is one quad of the partition, and tile B holds the partition's park with 30 parked
+  // dependents. Independent single-pixel quads of tile B are then returned at once behind tile
+  // A's quad, so tile A's drain competes with their blends. Each slot that goes to the drain leaves
+  // a quad in the park while the lanes keep bringing more, so the park fills.
+  task automatic start_fill(input int part, input int tile, input int count, output longint stream);
+    longint drain_quad;
+    longint roots;
+    raster_idle();
+    drain_quad = raster.next_seq;
+    raster.script.push_back(part_quad(part, 5, 4'hf));
+    raster.script.push_back(tile_end(tile));
+    raster_idle();
+    wait_ordinal(drain_quad, 200, "park fill, tile A");
+    hold_park(part, roots);
+    stream = raster.next_seq;
+    for (int i = 0; i < count; i++)
+      raster.script.push_back(part_quad(part, 8 + i / 4, 4'(1 << (i % 4))));
+    for (int i = 0; i < count; i++)
+      wait_ordinal(stream + i, 200, "park fill, independent quads");
+    @(posedge cfg_clk);
+    for (int i = 0; i < count; i++)
+      shader.give_back(stream + i);
+    give_back_first(drain_quad);
+  endtask
+
+  localparam int FILL = 48;
+
+  task automatic fill_park(input int part, input int tile);
+    longint stream;
+    start_fill(part, tile, FILL, stream);
+    for (int i = 0; i < 32; i++) begin
+      csr_read(CSR_STATUS, 1, 0);
+      cycles(2);
+    end
+    for (int i = 0; i < FILL; i++)
+      wait_return(stream + i, 300, "park fill, independent quads");
+    csr_wait();
+    close_tile(tile + 1);
+  endtask
+
+  // CLEAR SWEEP
+  // A clearing write and a STATUS read go out together at every other core_clk offset from a
+  // short burst that fills one partition's park, so the clear moves through the cycles in which
+  // the park is full to after them. The clear acts at the core_clk edge after a cfg_clk edge, and
+  // a set at that edge wins, so the bit stays set exactly when the clear's edge is at or before
+  // the burst's last full edge.
+  //
+  // The read beside each clear is performed at the cfg_clk edge after the clear's, and its
+  // PARK_FULL bits show the cycle that ends at that edge. These reads sample every other edge of
+  // the fill, so the sweep runs at both phases of the bank slots against cfg_clk, which a core
+  // reset alone sets. We assume that phase 1 moves the end of the fill one cycle later against
+  // the clears, and check it from the burst's last return. Its reads then sample the edges
+  // between, and when both phases last show PARK_FULL at the same offset, the last full edge is
+  // the one that phase 0 samples there. The bit must then read set after the clears up to that
+  // offset at phase 0 and up to the next at phase 1, whose clear meets the last full edge, and
+  // clear after them. A clear that acts early leaves the bit set past that offset at phase 0,
+  // one a cycle late clears it one offset too soon at phase 1, and one two or more cycles late
+  // does so at both.
+  //
+  // The offsets run from 14 to 30, four steps either side of the last full edge, which falls at
+  // offset 22 in every partition, to keep the run short.
+  localparam int SWEEP_FIRST = 14;
+  localparam int SWEEP_STEPS = 9;
+
+  // A core_rst_n alone, released where phase 0 gives the bank slots the phase that they take
+  // after power-up and phase 1 one core_clk cycle later.
+  task automatic slot_phase(input int phase);
+    @(posedge cfg_clk);
+    pulse_reset(1, 0, 17 - phase);
+    cycles(8);
+    rs_write(0, blank_state());
+    csr_wait();
+  endtask
+
+  task automatic clear_sweep(input int part);
+    string outcomes [2];
+    string expected [2];
+    int last_full_read [2];                // last offset whose read beside the clear showed PARK_FULL
+    longint return_delay [2][SWEEP_STEPS]; // burst's last return after the clear
+    bit moved;
+    case_start($sformatf("seen_clear_sweep_partition_%0d", part));
+    for (int phase = 0; phase < 2; phase++) begin
+      slot_phase(phase);
+      outcomes[phase] = "";
+      last_full_read[phase] = -1;
+      for (int step = 0; step < SWEEP_STEPS; step++) begin
+        int offset;
+        int tile;
+        longint stream;
+        logic [31:0] together;
+        longint clear_edge;
+        longint read_edge;
+        longint last_return;
+        offset = SWEEP_FIRST + 2 * step;
+        tile = 1000 + 200 * part + 100 * phase + 2 * step;
+        write_status(32'h0000_0200, 4'b0010);
+        read_seen(0, $sformatf("partition %0d, phase %0d, offset %0d, before the burst", part, phase, offset));
+        start_fill(part, tile, 12, stream);
+        cycles(offset);
+        csr_write(CSR_STATUS, 32'h0000_0200, 4'b0010, 2'd0, 0, 0);
+        csr_read(CSR_STATUS, 0, 0);
+        csr_wait();
+        together = csr.read_value;
+        clear_edge = csr.response_edge + 1;
+        read_edge = csr.read_edge;
+        for (int i = 0; i < 12; i++)
+          wait_return(stream + i, 300, "park fill, independent quads");
+        cycles(40);
+        csr_read(CSR_STATUS);
+        csr_wait();
+
+        last_return = 0;
+        for (int i = 0; i < 12; i++)
+          if (sb.notes[sb.slot(stream + i)].return_cycle > last_return)
+            last_return = sb.notes[sb.slot(stream + i)].return_cycle;
+        return_delay[phase][step] = last_return - clear_edge;
+        $display("partition %0d, phase %0d, offset %0d: clear at edge %0d, last return at edge %0d, read at edge %0d reads %h, next read %h",
+                 part, phase, offset, clear_edge, last_return, read_edge, together, csr.read_value);
+        if (read_edge != clear_edge + 1)
+          fail($sformatf("bench: partition %0d, phase %0d, offset %0d, the read beside the clear was performed at edge %0d, not at the cfg_clk edge after the clear's edge %0d",
+                         part, phase, offset, read_edge, clear_edge));
+
+        if (together[STATUS_PARK_FULL +: PARTS] != 0) begin
+          last_full_read[phase] = offset;
+          if (!csr.read_value[status_b::PARK_FULL_SEEN])
+            fail($sformatf("partition %0d, phase %0d, offset %0d: a read performed at or after the clearing write showed PARK_FULL %b, and the next read shows PARK_FULL_SEEN clear",
+                           part, phase, offset, together[STATUS_PARK_FULL +: PARTS]));
+        end
+        outcomes[phase] = {outcomes[phase], csr.read_value[status_b::PARK_FULL_SEEN] ? "1" : "0"};
+        close_tile(tile + 1);
+      end
+      $display("partition %0d, phase %0d, PARK_FULL_SEEN after the clear, by offset from %0d in steps of 2: %s",
+               part, phase, SWEEP_FIRST, outcomes[phase]);
+    end
+    $display("partition %0d: the reads beside the clears last showed PARK_FULL at offset %0d at phase 0 and %0d at phase 1",
+             part, last_full_read[0], last_full_read[1]);
+
+    // fill timing against the clears
+    moved = 1;
+    for (int phase = 0; phase < 2; phase++)
+      for (int step = 0; step < SWEEP_STEPS; step++)
+        if (moved && return_delay[phase][step] != return_delay[0][0] + phase - 2 * step) begin
+          moved = 0;
+          fail($sformatf("partition %0d, phase %0d, offset %0d: the burst's last return was taken %0d cycles after the clear, expected %0d, so the fill did not move by exactly one core_clk cycle between the phases",
+                         part, phase, SWEEP_FIRST + 2 * step, return_delay[phase][step], return_delay[0][0] + phase - 2 * step));
+        end
+
+    // the last full edge, from the reads beside the clears
+    if (last_full_read[0] != last_full_read[1])
+      fail($sformatf("partition %0d: the reads beside the clears last showed PARK_FULL at different offsets in the two phases, so the last full edge is not one that phase 0 samples",
+                     part));
+    else if (last_full_read[0] < 0 || last_full_read[0] + 4 > SWEEP_FIRST + 2 * (SWEEP_STEPS - 1))
+      fail($sformatf("partition %0d: the offsets do not reach the last full edge and two offsets after it", part));
+    else begin
+      for (int phase = 0; phase < 2; phase++) begin
+        expected[phase] = "";
+        for (int step = 0; step < SWEEP_STEPS; step++)
+          expected[phase] = {expected[phase], SWEEP_FIRST + 2 * step <= last_full_read[0] + 2 * phase ? "1" : "0"};
+        if (outcomes[phase] != expected[phase])
+          fail($sformatf("partition %0d, phase %0d: PARK_FULL_SEEN after the clear reads %s by offset, expected %s from the last full edge at offset %0d",
+                         part, phase, outcomes[phase], expected[phase], last_full_read[0]));
+      end
+    end
+    case_end();
+  endtask
+
+  task automatic test_park_seen();
+    watchdog = 150000;
+    shader.manual = 1;
+    shader.in_order = 1;
+    shader.draws = {0};
+    raster.single_percent = 0;
+    l2.response_max = 2;
+    power_up();
+    csr_write(CSR_FB_BASE, 32'h0e00_0000);
+    rs_write(0, blank_state());
+    csr_wait();
+
+    case_start("seen_clear_after_reset");
+    read_seen(0, "after power-up");
+    case_end();
+
+    // each partition alone sets the bit, which stays once its park has emptied
+    for (int part = 0; part < PARTS; part++) begin
+      case_start($sformatf("seen_set_by_partition_%0d", part));
+      write_status(32'h0000_0200, 4'b0010);
+      read_seen(0, $sformatf("partition %0d, before its park fills", part));
+      sb.park_full_read = 0;
+      fill_park(part, 2 * part);
+      if ((sb.park_full_read & ~(4'b0001 << part)) != 0)
+        fail($sformatf("PARK_FULL read %b while only partition %0d's park filled", sb.park_full_read, part));
+      read_seen(1, $sformatf("partition %0d, after its park filled and emptied", part));
+      if (csr.read_value[STATUS_PARK_FULL +: PARTS] !== '0)
+        fail($sformatf("STATUS reads %h with every park empty", csr.read_value));
+      case_end();
+    end
+
+    case_start("seen_kept_by_other_writes");
+    write_status(32'h0000_0000, 4'b0010);
+    read_seen(1, "after a write of 0 to bit 9");
+    write_status(32'h0000_0200, 4'b1101);
+    read_seen(1, "after a write of 1 to bit 9 with csr_wstrb[1] low");
+    write_status(32'h0000_0100, 4'b0010);
+    read_seen(1, "after a write of 1 to L2_ERROR alone");
+    write_status(32'hffff_fdff, 4'b1111);
+    read_seen(1, "after a write of 1 to every bit but 9");
+    case_end();
+
+    case_start("seen_cleared_by_write_of_one");
+    write_status(32'h0000_0200, 4'b0010);
+    read_seen(0, "after a write of 1 to bit 9");
+    fill_park(0, 8);
+    read_seen(1, "after partition 0 filled again");
+    write_status(32'h0000_0300, 4'b0010);
+    read_seen(0, "after a write of 0x300");
+    case_end();
+
+    for (int part = 0; part < PARTS; part++)
+      clear_sweep(part);
+
+    // each reset alone
+    case_start("seen_core_reset_alone");
+    fill_park(1, 100);
+    read_seen(1, "before core_rst_n");
+    pulse_reset(1, 0, 16);
+    cycles(8);
+    read_seen(0, "after core_rst_n alone");
+    case_end();
+
+    case_start("seen_cfg_reset_alone");
+    fill_park(2, 102);
+    read_seen(1, "before cfg_rst_n");
+    pulse_reset(0, 1, 16);
+    cycles(8);
+    read_seen(1, "after cfg_rst_n alone");
+    write_status(32'h0000_0200, 4'b0010);
+    read_seen(0, "after a write of 1 to bit 9");
+    case_end();
+
+    case_start("seen_clear_cut_by_cfg_reset");
+    fill_park(3, 104);
+    read_seen(1, "before the cut write");
+    csr_write(CSR_STATUS, 32'h0000_0200, 4'b0010, 2'd1);
+    while (!csr.write_busy)
+      @(posedge core_clk);
+    csr.data_delay = 60;
+    while (!csr.address_taken)
+      @(posedge core_clk);
+    if (csr.data_taken || csr.wvalid)
+      fail("bench: the clearing write's data went out before the cfg_rst_n");
+    pulse_reset(0, 1, 16);
+    cycles(8);
+    read_seen(1, "after a clearing write cut by cfg_rst_n before its data");
+    case_end();
+  endtask
+
   initial begin
     int seed_value;
     seed_value = 1;
@@ -1683,6 +2174,8 @@
       "l2_reset": test_l2_reset();
       "ordering": test_ordering();
       "age_pairs": test_age_pairs();
+      "drain_turn": test_drain_turn();
+      "park_seen": test_park_seen();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     finish();
--- a/tb/pbe_tb_pkg.sv
+++ b/tb/pbe_tb_pkg.sv
@@ -179,9 +179,22 @@
     longint w1c_start [$];
     longint w1c_end [$];
 
+    // PARK_FULL_SEEN in the revision under test
+    status_b status_model;
+    longint full_possible_last = -1;       // last cycle in which a park could be full
+    longint seen_clear_edges [$];          // edges that performed a clearing write of bit 9
+    longint seen_maybe_clear_edges [$];    // those and the ones a cfg_rst_n may have cut after that
+    longint full_witness_edge = -1;        // latest read edge that showed a PARK_FULL bit
+    logic [PARTS-1:0] park_full_read = 0;  // PARK_FULL bits seen by reads
+
+    // The revision is read ahead of the constructor call, because Verilator 5.046 read the
+    // plusarg as absent when revision() was the constructor's argument.
     function new();
+      revision_t stepping;
       regs = new();
       regs_before = new();
+      stepping = revision();
+      status_model = new(stepping);
       foreach (draw_state[d]) begin
         draw_state[d][0] = -1;
         draw_state[d][1] = -1;
@@ -229,6 +242,7 @@
       error_cycles.delete();
       first_beat_cycle.delete();
       core_reset_cycle = cycle;
+      full_witness_edge = -1;
       // a write of the copies cut by the reset may or may not have taken place
       foreach (draw_pending[d])
         if (draw_pending[d] >= 0) begin
@@ -649,13 +663,51 @@
       return count;
     endfunction
 
+    // PARKS THAT COULD BE FULL, once a cycle
+    function void track_parks();
+      foreach (parked_bound[p])
+        if (parked_bound[p] >= PARK_DEPTH)
+          full_possible_last = cycle;
+    endfunction
+
+    // The bit must read 0 when no park could be full since the core reset or since a clearing
+    // write performed at or before the read's edge, and 1 when an earlier read showed a PARK_FULL
+    // bit and no clearing write was performed after that read.
+    function void check_park_full_seen(input logic [31:0] value, input longint read_start, input longint read_edge);
+      bit seen;
+      bit must_set;
+      bit must_clear;
+      seen = value[status_b::PARK_FULL_SEEN];
+      if (status_model.stepping == REVISION_B && core_reset_cycle < read_start - SLACK) begin
+        must_clear = full_possible_last < core_reset_cycle;
+        foreach (seen_clear_edges[i])
+          if (seen_clear_edges[i] > full_possible_last + SLACK && seen_clear_edges[i] <= read_edge)
+            must_clear = 1;
+        must_set = full_witness_edge >= 0 && full_witness_edge < read_edge;
+        foreach (seen_maybe_clear_edges[i])
+          if (seen_maybe_clear_edges[i] > full_witness_edge && seen_maybe_clear_edges[i] <= read_edge)
+            must_set = 0;
+        if (must_clear && seen)
+          fail($sformatf("STATUS.PARK_FULL_SEEN set with no park full since the core reset or the last clearing write (STATUS %h)", value));
+        if (must_set && !seen)
+          fail($sformatf("STATUS.PARK_FULL_SEEN clear after a read at edge %0d showed PARK_FULL set, with no clearing write since (STATUS %h)",
+                         full_witness_edge, value));
+      end
+      if (value[STATUS_PARK_FULL +: PARTS] != 0) begin
+        park_full_read |= value[STATUS_PARK_FULL +: PARTS];
+        if (read_edge > full_witness_edge)
+          full_witness_edge = read_edge;
+      end
+    endfunction
+
     function void check_status(input logic [31:0] value, input longint read_start, input longint read_end,
-                               input int park_bound [4]);
+                               input longint read_edge, input int park_bound [4]);
       longint last_error;
       bit must_set;
       bit must_clear;
-      if ((value & ~32'h0001_010f) != 0)
+      if ((value & ~status_model.defined_bits()) != 0)
         fail($sformatf("STATUS reads %h, with bits set outside its fields", value));
+      check_park_full_seen(value, read_start, read_edge);
       for (int p = 0; p < 4; p++)
         if (value[STATUS_PARK_FULL + p] && park_bound[p] < PARK_DEPTH)
           fail($sformatf("STATUS.PARK_FULL[%0d] set while at most %0d quads of that partition are parked",
@@ -1164,6 +1216,7 @@
     csr_request_t write_request;
     longint write_start = 0;
     longint response_edge = -1;            // core_clk edge at which csr_bvalid last rose
+    longint read_edge = -1;                // and csr_rvalid
     bit read_busy = 0;
     bit read_waiting = 0;
     csr_request_t read_request;
@@ -1222,6 +1275,9 @@
           sb.w1c_start.push_back(write_start);
           sb.w1c_end.push_back(cycle + 4);
         end
+        if (write_waiting && !last_bvalid
+            && sb.status_model.clears(write_request.address, write_request.data, write_request.strobe))
+          sb.seen_maybe_clear_edges.push_back(cycle);
       end
       write_busy = 0;
       write_waiting = 0;
@@ -1299,7 +1355,7 @@
       bit match;
       word = {read_request.address[11:2], 2'b00};
       if (word == CSR_STATUS) begin
-        sb.check_status(value, read_start, cycle, park_bound);
+        sb.check_status(value, read_start, cycle, read_edge, park_bound);
         return;
       end
       if (word == CSR_TILES_DONE) begin
@@ -1352,8 +1408,15 @@
       if (rvalid && !read_waiting)
         fail("csr_rvalid with no read outstanding");
       // The pins seen at this cfg_clk edge were set at the one before, two core_clk edges back.
-      if (bvalid && !last_bvalid)
+      if (bvalid && !last_bvalid) begin
         response_edge = cycle - 2;
+        if (write_waiting && sb.status_model.clears(write_request.address, write_request.data, write_request.strobe)) begin
+          sb.seen_clear_edges.push_back(response_edge);
+          sb.seen_maybe_clear_edges.push_back(response_edge);
+        end
+      end
+      if (rvalid && !last_rvalid)
+        read_edge = cycle - 2;
       last_bvalid = bvalid;
       last_bready = bready;
       last_rvalid = rvalid;
