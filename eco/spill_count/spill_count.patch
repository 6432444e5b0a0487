diff --git a/design.json b/design.json
index 55c2091..1994ad5 100644
--- a/design.json
+++ b/design.json
@@ -15,11 +15,11 @@
     "rtl/road_intake.sv",
     "rtl/packet_assembly.sv",
     "rtl/event_sequencer.sv",
-    "rtl/spill_arbiter.sv",
-    "rtl/apb_registers.sv",
+    "build/eco_spill_count/src/rtl/spill_arbiter.sv",
+    "build/eco_spill_count/src/rtl/apb_registers.sv",
     "rtl/mbist_controller.sv",
-    "rtl/tap_controller.sv",
-    "rtl/hitorg.sv"
+    "build/eco_spill_count/src/rtl/tap_controller.sv",
+    "build/eco_spill_count/src/rtl/hitorg.sv"
   ],
   "inc": [],
   "clocks": [
diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index 72a14e8..ae833af 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -32,7 +32,8 @@ module apb_registers
   input  logic [16:0]          mbist_fail,
   input  logic [17*ADDR_W-1:0] mbist_fail_addr,
   input  logic [15:0]          error_count,
-  input  logic [15:0]          event_count
+  input  logic [15:0]          event_count,
+  input  logic [31:0]          spill_count
 );
 
   // ----------------------------------------------------------------------------
@@ -47,6 +48,11 @@ module apb_registers
   localparam logic [9:0] WORD_ADDR_LAST   = 10'd20;
   localparam logic [9:0] WORD_ERROR_COUNT = 10'd24;
   localparam logic [9:0] WORD_EVENT_COUNT = 10'd25;
+  localparam logic [9:0] WORD_SPILL_COUNT = 10'd26;
+
+  // Release 1.1 marks its revision here, not in hitorg_pkg, which the
+  // partition shares.
+  localparam logic [31:0] REVISION_ID = 32'h4849_0002;
 
   // ----------------------------------------------------------------------------
   // Reset state of the other domain
@@ -163,8 +169,9 @@ module apb_registers
   assign access      = apb_psel & apb_penable;
   assign clk_field   = (word == WORD_CONTROL && apb_pwrite)
                      | (word >= WORD_STATUS && word <= WORD_ADDR_LAST)
-                     | (word == WORD_ERROR_COUNT) | (word == WORD_EVENT_COUNT);
-  assign local_data  = (!apb_pwrite && word == WORD_ID) ? BLOCK_ID : 32'd0;
+                     | (word == WORD_ERROR_COUNT) | (word == WORD_EVENT_COUNT)
+                     | (word == WORD_SPILL_COUNT);
+  assign local_data  = (!apb_pwrite && word == WORD_ID) ? REVISION_ID : 32'd0;
   assign start_write = req_write_q & (req_word_q == WORD_CONTROL[4:0]) & req_wdata_q[0];
   assign status_read = ~req_write_q & (req_word_q == WORD_STATUS[4:0]);
 
@@ -270,6 +277,8 @@ module apb_registers
       read_value[15:0] = error_count;
     end else if (req_word_q == WORD_EVENT_COUNT[4:0]) begin
       read_value[15:0] = event_count;
+    end else if (req_word_q == WORD_SPILL_COUNT[4:0]) begin
+      read_value = spill_count;
     end
     for (int macro = 0; macro < 17; macro++) begin
       if (req_word_q == WORD_ADDR_FIRST[4:0] + 5'(macro)) begin
diff --git a/rtl/hitorg.sv b/rtl/hitorg.sv
index 7684010..b70bf90 100644
--- a/rtl/hitorg.sv
+++ b/rtl/hitorg.sv
@@ -352,6 +352,8 @@ module hitorg
   // Spill
   // ----------------------------------------------------------------------------
 
+  logic [31:0] spill_count;
+
   spill_arbiter u_spill_arbiter (
     .clk               (clk),
     .rst_n             (rst_clk_n),
@@ -374,6 +376,7 @@ module hitorg
     .mbist_cmd         (mbist_cmd),
     .mbist_fail        (collar_fail[16]),
     .mbist_fail_addr   (collar_fail_addr[16*ADDR_W +: ADDR_W]),
+    .spill_count       (spill_count),
     .empty             (spill_empty)
   );
 
@@ -439,7 +442,8 @@ module hitorg
     .mbist_fail      (mbist_fail),
     .mbist_fail_addr (mbist_fail_addr),
     .error_count     (error_count),
-    .event_count     (event_count)
+    .event_count     (event_count),
+    .spill_count     (spill_count)
   );
 
   tap_controller u_tap_controller (
diff --git a/rtl/spill_arbiter.sv b/rtl/spill_arbiter.sv
index cf8f2c6..8a51322 100644
--- a/rtl/spill_arbiter.sv
+++ b/rtl/spill_arbiter.sv
@@ -38,6 +38,9 @@ module spill_arbiter
   output logic                     mbist_fail,
   output logic [ADDR_W-1:0]        mbist_fail_addr,
 
+  // spill words written into the store since reset
+  output logic [31:0]              spill_count,
+
   output logic                     empty
 );
 
@@ -171,6 +174,20 @@ module spill_arbiter
     end
   end
 
+  // Every write of port A counts. state_clear leaves the count, so it is kept
+  // through MBIST, and it wraps at 2^32.
+  logic [31:0] spill_count_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      spill_count_q <= '0;
+    end else if (write_valid_q) begin
+      spill_count_q <= spill_count_q + 32'd1;
+    end
+  end
+
+  assign spill_count = spill_count_q;
+
   // ----------------------------------------------------------------------------
   // Store pointers
   // ----------------------------------------------------------------------------
diff --git a/rtl/tap_controller.sv b/rtl/tap_controller.sv
index c8ac93c..5f4a812 100644
--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -38,6 +38,10 @@ module tap_controller
   localparam logic [3:0] IR_SCAN_MODE    = 4'b1010;
   localparam logic [3:0] IR_CAPTURE      = 4'b0101;
 
+  // Release 1.1's version field; hitorg_pkg keeps release 1.0's code, since
+  // the partition shares that package.
+  localparam logic [31:0] REVISION_IDCODE = 32'h2048_4001;
+
   localparam int STATUS_W = 36;
 
   // ----------------------------------------------------------------------------
@@ -339,7 +343,7 @@ module tap_controller
     if (!trst_n) begin
       dr_q <= '0;
     end else if (tap_state_q == TS_CAPTURE_DR && select_idcode) begin
-      dr_q <= {32'd0, IDCODE};
+      dr_q <= {32'd0, REVISION_IDCODE};
     end else if (tap_state_q == TS_CAPTURE_DR && select_status) begin
       dr_q <= status_word;
     end else if (tap_state_q == TS_SHIFT_DR && select_status) begin
