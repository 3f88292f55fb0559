--- a/rtl/common/pbe_pkg.sv
+++ b/rtl/common/pbe_pkg.sv
@@ -147,6 +147,7 @@
   // STATUS BITS
   localparam int STATUS_PARK_FULL = 0;     // 4 bits, live
   localparam int STATUS_L2_ERROR = 8;      // sticky, write one to clear
+  localparam int STATUS_PARK_FULL_SEEN = 9; // sticky, write one to clear
   localparam int STATUS_RS_BUSY = 16;      // live
 
 endpackage
--- a/rtl/top/csr_block.sv
+++ b/rtl/top/csr_block.sv
@@ -35,10 +35,12 @@
   output logic                 rs_request,        // level until the core acknowledges
   input  logic                 rs_done,           // core_clk level
   output logic                 status_clear_request,
+  output logic                 park_clear_request, // level while a clearing write's response is held
 
   // STATUS, CORE_CLK
   input  logic [PARTS-1:0]     park_full,
   input  logic                 l2_error,
+  input  logic                 park_full_seen,
   input  logic [15:0]          tiles_done
 );
 
@@ -160,6 +162,12 @@
     end
   end
 
+  // PARK_FULL_SEEN CLEAR
+  // Taken from the registers of the performed write, not from write_go, because they hold for
+  // a whole cfg_clk cycle or more. write_go can rise inside a cycle when rs_done falls.
+  assign park_clear_request = csr_bvalid & write_word == CSR_STATUS[11:2] & write_strobe[1]
+                              & write_data[STATUS_PARK_FULL_SEEN];
+
   // READ
   // A read waits out a write in the same cycle, so it returns the written value.
   logic read_go;
@@ -174,6 +182,7 @@
       CSR_STATUS[11:2]: begin
         read_value[STATUS_PARK_FULL +: PARTS] = park_full;
         read_value[STATUS_L2_ERROR] = l2_error;
+        read_value[STATUS_PARK_FULL_SEEN] = park_full_seen;
         read_value[STATUS_RS_BUSY] = rs_request;
       end
       CSR_TILES_DONE[11:2]: read_value[15:0] = tiles_done;
--- a/rtl/top/menorca_pbe.sv
+++ b/rtl/top/menorca_pbe.sv
@@ -365,8 +365,8 @@
   );
 
   // STATUS NETS
-  // Both nets are kept by name for the later sticky park-full bit: park_full_any sets it and
-  // status_clear_strobe, the core_clk pulse of a write of one to STATUS bit 8, clears it.
+  // park_full_any sets the sticky park-full bit. status_clear_strobe, the core_clk pulse of a
+  // write of one to STATUS bit 8, clears L2_ERROR only, and the park-full bit has its own.
   (* keep *) logic park_full_any;
   (* keep *) logic status_clear_strobe;
   logic status_clear_request;
@@ -386,6 +386,27 @@
     end
   end
 
+  // PARK_FULL_SEEN
+  // The request is combinational from cfg_clk registers that hold it for two core_clk cycles
+  // or more, so the seen register turns its first cycle into the strobe. A set wins over the
+  // clear in the same cycle.
+  logic park_clear_request;
+  logic park_clear_seen;
+  logic park_clear_strobe;
+  logic park_full_seen;
+
+  assign park_clear_strobe = park_clear_request & ~park_clear_seen;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_logic_rst_n) begin
+      park_clear_seen <= 1'b0;
+      park_full_seen <= 1'b0;
+    end else begin
+      park_clear_seen <= park_clear_request;
+      park_full_seen <= park_full_any | (park_full_seen & ~park_clear_strobe);
+    end
+  end
+
   l2_writer u_l2 (
     .clk          (core_clk),
     .rst_n        (core_logic_rst_n),
@@ -446,8 +467,10 @@
     .rs_request           (rs_request),
     .rs_done              (rs_done),
     .status_clear_request (status_clear_request),
+    .park_clear_request   (park_clear_request),
     .park_full            (park_full),
     .l2_error             (l2_error),
+    .park_full_seen       (park_full_seen),
     .tiles_done           (tiles_done)
   );
 
