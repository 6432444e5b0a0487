diff --git a/design.json b/design.json
index 55c2091..bbaa09b 100644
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
@@ -60,10 +60,10 @@
     "top": "hitorg_tb",
     "files": [
       "tb/hitorg_rng.sv",
-      "tb/hitorg_model.sv",
+      "build/eco_spill_count/src/tb/hitorg_model.sv",
       "tb/hitorg_apb_master.sv",
       "tb/hitorg_tap_master.sv",
-      "tb/hitorg_tb.sv"
+      "build/eco_spill_count/src/tb/hitorg_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -85,7 +85,7 @@
     "timescale": "1ns/1ps"
   },
   "spec": "doc/specification.rst",
-  "model": "tb/hitorg_model.sv",
+  "model": "build/eco_spill_count/src/tb/hitorg_model.sv",
   "macros": [
     "RM_IHPSG13_2P_512x32_c2_bm_bist",
     "layer_pair"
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
diff --git a/tb/hitorg_model.sv b/tb/hitorg_model.sv
index 570f8b6..458630c 100644
--- a/tb/hitorg_model.sv
+++ b/tb/hitorg_model.sv
@@ -18,6 +18,12 @@ package hitorg_model;
   localparam logic [11:0] REG_MBIST_ADDR  = 12'h010;
   localparam logic [11:0] REG_ERROR_COUNT = 12'h060;
   localparam logic [11:0] REG_EVENT_COUNT = 12'h064;
+  localparam logic [11:0] REG_SPILL_COUNT = 12'h068;
+
+  // Release 1.1 reports its own revision; hitorg_pkg keeps release 1.0's codes
+  // because the partition shares that package.
+  localparam logic [31:0] REVISION_ID     = 32'h4849_0002;
+  localparam logic [31:0] REVISION_IDCODE = 32'h2048_4001;
 
   localparam int STATUS_BUSY         = 0;
   localparam int STATUS_DONE         = 1;
@@ -153,6 +159,11 @@ package hitorg_model;
     int error_count;
     int events_done;
 
+    // SPILL_COUNT lies between the words delivered and the spilled hits accepted,
+    // both since rst_n and modulo 2^32
+    logic [31:0] spill_count;
+    logic [31:0] spill_words_out;
+
     // statistics
     int hits_total;
     int spills_total;
@@ -177,6 +188,8 @@ package hitorg_model;
       undelivered.delete();
       error_count = 0;
       events_done = 0;
+      spill_count = '0;
+      spill_words_out = '0;
       newest_delivered = 0;
     endfunction
 
@@ -228,6 +241,7 @@ package hitorg_model;
       else undelivered[event_no] = 1;
       spill_q[layer].push_back(entry);
       spills_total++;
+      spill_count++;
     endfunction
 
     // the oldest expected word of one layer leaves the block
@@ -241,6 +255,23 @@ package hitorg_model;
       end
       undelivered[entry.event_no]--;
       if (undelivered[entry.event_no] == 0) undelivered.delete(entry.event_no);
+      spill_words_out++;
+    endfunction
+
+    // both counts start from a value loaded into the block's counter at idle
+    function void preset_spill_count(logic [31:0] value);
+      spill_count     = value;
+      spill_words_out = value;
+    endfunction
+
+    // a SPILL_COUNT read against the words delivered before its setup phase and the
+    // spilled hits accepted before apb_pready, each taken modulo 2^32
+    function bit spill_count_within(logic [31:0] value, logic [31:0] low, logic [31:0] high);
+      logic [31:0] above_low;
+      logic [31:0] window;
+      above_low = value - low;
+      window    = high - low;
+      return above_low <= window;
     endfunction
 
     function int spills_pending();
diff --git a/tb/hitorg_spill_wrap_tb.sv b/tb/hitorg_spill_wrap_tb.sv
new file mode 100644
index 0000000..e298600
--- /dev/null
+++ b/tb/hitorg_spill_wrap_tb.sv
@@ -0,0 +1,22 @@
+// ============================================================================
+// hitorg_spill_wrap_tb.sv
+// Spill counter preset for the wrap run
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module hitorg_spill_wrap_tb;
+
+  hitorg_tb bench ();
+
+  // The counter is written directly on a falling clk edge at idle, so no count is
+  // lost. A force and release would not do: Verilator returns the flop to its
+  // old value at the release, while IEEE 1800 keeps the forced one.
+  always @(negedge bench.clk) begin
+    if (bench.preset_wanted) begin
+      bench.dut.u_spill_arbiter.spill_count_q = bench.spill_preset;
+      bench.preset_wanted = 0;
+    end
+  end
+
+endmodule
diff --git a/tb/hitorg_tb.sv b/tb/hitorg_tb.sv
index 0f637fb..daf9846 100644
--- a/tb/hitorg_tb.sv
+++ b/tb/hitorg_tb.sv
@@ -233,6 +233,16 @@ module hitorg_tb;
   localparam int SPILL_QUEUED   = 12;
   localparam int SPILL_PIPELINE = 16;
 
+  // longest run of spill words on consecutive cycles
+  int spill_run = 0;
+  int spill_run_max = 0;
+
+  always @(posedge clk) begin
+    if (spill_valid === 1'b1 && spill_ready === 1'b1) spill_run++;
+    else spill_run = 0;
+    if (spill_run > spill_run_max) spill_run_max = spill_run;
+  end
+
   // hit_ready must stay high while no page is busy and no spill word waits
   bit     ready_hold_check = 0;
 
@@ -849,7 +859,7 @@ module hitorg_tb;
     word = addr & 12'hFFC;
     if (word == REG_CONTROL) return write;
     return word == REG_STATUS || word == REG_MBIST_FAIL || word == REG_ERROR_COUNT || word == REG_EVENT_COUNT
-           || (word >= REG_MBIST_ADDR && word < REG_MBIST_ADDR + 4 * NMACRO);
+           || word == REG_SPILL_COUNT || (word >= REG_MBIST_ADDR && word < REG_MBIST_ADDR + 4 * NMACRO);
   endfunction
 
   // presetn release time, for the hold-off of the first accesses after it
@@ -907,6 +917,43 @@ module hitorg_tb;
     if (error) fail("STATUS read ended with pslverr");
   endtask
 
+  // spill counts at the setup phase and at apb_pready of the latest APB access
+  logic [31:0] spill_words_at_setup = '0;
+  logic [31:0] spill_accepted_at_ready = '0;
+  always @(posedge apb_psel) spill_words_at_setup = model.spill_words_out;
+  always @(u_apb.ended) spill_accepted_at_ready = model.spill_count;
+
+  int spill_reads_in_traffic = 0;
+  int spill_reads_across_wrap = 0;
+  int spill_read_window_max = 0;
+
+  // SPILL_COUNT within its bounds at the ports; a read cut by rst_n is not judged
+  task automatic read_spill_count(input string what, input bit error_allowed,
+                                  output logic [31:0] value, output bit error);
+    int generation;
+    int window;
+    generation = clk_resets;
+    apb_read(REG_SPILL_COUNT, value, error);
+    if (error) begin
+      if (!error_allowed) fail($sformatf("%s: SPILL_COUNT read ended with pslverr", what));
+      return;
+    end
+    if (generation != clk_resets) return;
+    window = int'(spill_accepted_at_ready - spill_words_at_setup);
+    if (!model.spill_count_within(value, spill_words_at_setup, spill_accepted_at_ready))
+      fail($sformatf("%s: SPILL_COUNT %h outside %h (words delivered before the setup phase) to %h (spilled hits accepted before apb_pready)",
+                     what, value, spill_words_at_setup, spill_accepted_at_ready));
+    if (window > 0) spill_reads_in_traffic++;
+    if (spill_accepted_at_ready < spill_words_at_setup) spill_reads_across_wrap++;
+    if (window > spill_read_window_max) spill_read_window_max = window;
+  endtask
+
+  // exact at idle
+  task automatic expect_spill_count(input string what);
+    if (model.spills_pending() > 0) fail($sformatf("%s: %0d spill words still in flight", what, model.spills_pending()));
+    expect_reg(REG_SPILL_COUNT, model.spill_count, '1, {what, ": SPILL_COUNT"});
+  endtask
+
   task automatic tap_idcode(output logic [31:0] idcode);
     logic [3:0]  captured;
     logic [63:0] data;
@@ -1111,6 +1158,7 @@ module hitorg_tb;
     if (rst_n === 1'b1 && presetn === 1'b1) begin
       expect_reg(REG_EVENT_COUNT, model.events_done, 32'h0000_FFFF, "end of run: EVENT_COUNT");
       expect_reg(REG_ERROR_COUNT, model.error_count, 32'h0000_FFFF, "end of run: ERROR_COUNT");
+      expect_spill_count("end of run");
     end
     if (!drivers_empty()) fail("end of run: stimulus left in the drivers");
     if (model.pkt_q.size() > 0) fail($sformatf("end of run: %0d packets never left", model.pkt_q.size()));
@@ -1512,8 +1560,10 @@ module hitorg_tb;
     if (!error) fail($sformatf("%s: CONTROL write while clk in reset ended without pslverr", what));
     apb_read(REG_EVENT_COUNT, data, error);
     if (!error || data !== 32'h0) fail($sformatf("%s: EVENT_COUNT read while clk in reset gave %h error %0b", what, data, error));
+    apb_read(REG_SPILL_COUNT, data, error);
+    if (!error || data !== 32'h0) fail($sformatf("%s: SPILL_COUNT read while clk in reset gave %h error %0b", what, data, error));
     apb_read(REG_ID, data, error);
-    if (error || data !== BLOCK_ID) fail($sformatf("%s: ID read while clk in reset gave %h error %0b", what, data, error));
+    if (error || data !== REVISION_ID) fail($sformatf("%s: ID read while clk in reset gave %h error %0b", what, data, error));
     apb_read(REG_CONTROL, data, error);
   endtask
 
@@ -1554,7 +1604,7 @@ module hitorg_tb;
         if (tap_value[TAP_STATUS_BUSY] || tap_value[TAP_STATUS_DONE] || tap_value[TAP_STATUS_PASS])
           fail($sformatf("rst_n: MBIST_STATUS %h through the TAP during clk reset", tap_value));
         tap_idcode(idcode);
-        if (idcode !== IDCODE) fail($sformatf("rst_n: IDCODE through the TAP during clk reset reads %h", idcode));
+        if (idcode !== REVISION_IDCODE) fail($sformatf("rst_n: IDCODE through the TAP during clk reset reads %h", idcode));
       end
     join
     traffic_background(2);
@@ -1565,7 +1615,7 @@ module hitorg_tb;
       end
       begin
         tap_idcode(idcode);
-        if (idcode !== IDCODE) fail($sformatf("rst_n: IDCODE just after clk reset reads %h", idcode));
+        if (idcode !== REVISION_IDCODE) fail($sformatf("rst_n: IDCODE just after clk reset reads %h", idcode));
       end
     join
     drain(20000, "after rst_n");
@@ -1607,7 +1657,7 @@ module hitorg_tb;
       begin
         pclk_reset(max_real(RESET_MIN_NS, RESET_MIN_CYC * PCLK_NS) + 200.0);
         apb_read(REG_ID, data, error);
-        if (error || data !== BLOCK_ID) fail($sformatf("presetn: ID read in the first cycle after reset gave %h error %0b", data, error));
+        if (error || data !== REVISION_ID) fail($sformatf("presetn: ID read in the first cycle after reset gave %h error %0b", data, error));
         apb_read(REG_STATUS, data, error);
         if (error) fail("presetn: STATUS read just after pclk reset ended with pslverr");
         else if (data[5:0] !== 6'h0) fail($sformatf("presetn: STATUS %h just after pclk reset", data));
@@ -1619,7 +1669,7 @@ module hitorg_tb;
       end
       begin
         tap_idcode(idcode);
-        if (idcode !== IDCODE) fail($sformatf("presetn: IDCODE during pclk reset reads %h", idcode));
+        if (idcode !== REVISION_IDCODE) fail($sformatf("presetn: IDCODE during pclk reset reads %h", idcode));
       end
     join
     drain(20000, "after presetn");
@@ -1650,11 +1700,11 @@ module hitorg_tb;
         tck_reset(max_real(RESET_MIN_NS, RESET_MIN_CYC * TCK_NS) + 300.0);
         u_tap.move(1'b0);
         u_tap.shift_dr(32, 64'h0, captured);
-        if (captured[31:0] !== IDCODE) fail($sformatf("trst_n: IDCODE in the first TCK cycles after reset reads %h", captured[31:0]));
+        if (captured[31:0] !== REVISION_IDCODE) fail($sformatf("trst_n: IDCODE in the first TCK cycles after reset reads %h", captured[31:0]));
       end
       begin
         apb_read(REG_ID, data, error);
-        if (error || data !== BLOCK_ID) fail($sformatf("trst_n: ID read during TAP reset gave %h", data));
+        if (error || data !== REVISION_ID) fail($sformatf("trst_n: ID read during TAP reset gave %h", data));
         read_status(data);
         if (data[5:0] !== 6'h0) fail($sformatf("trst_n: STATUS %h during TAP reset", data));
       end
@@ -1691,13 +1741,15 @@ module hitorg_tb;
     bit error;
     u_tap.reset_state();
     tap_idcode(idcode);
-    if (idcode !== IDCODE) fail($sformatf("%s: IDCODE %h", what, idcode));
-    expect_reg(REG_ID, BLOCK_ID, '1, {what, ": ID"});
+    if (idcode !== REVISION_IDCODE) fail($sformatf("%s: IDCODE %h", what, idcode));
+    expect_reg(REG_ID, REVISION_ID, '1, {what, ": ID"});
     expect_reg(REG_STATUS, 32'h0, 32'h3F, {what, ": STATUS"});
     expect_reg(REG_EVENT_COUNT, 32'h0, 32'hFFFF, {what, ": EVENT_COUNT"});
+    expect_reg(REG_SPILL_COUNT, 32'h0, '1, {what, ": SPILL_COUNT"});
     traffic_background(2);
     drain(20000, what);
     expect_reg(REG_EVENT_COUNT, model.events_done, 32'hFFFF, {what, ": EVENT_COUNT after traffic"});
+    expect_spill_count({what, ", after traffic"});
   endtask
 
   task automatic test_reset_all();
@@ -1774,7 +1826,7 @@ module hitorg_tb;
     pclk_reset(max_real(RESET_MIN_NS, RESET_MIN_CYC * PCLK_NS));
     apb_read(REG_ID, data, error);
     waits = u_apb.waits;
-    if (error || data !== BLOCK_ID) fail($sformatf("ID read right after presetn gave %h error %0b", data, error));
+    if (error || data !== REVISION_ID) fail($sformatf("ID read right after presetn gave %h error %0b", data, error));
   endtask
 
   // --------------------------------------------------------------------------
@@ -1783,20 +1835,22 @@ module hitorg_tb;
   task automatic test_apb();
     logic [31:0] data;
     logic [31:0] status;
-    logic [11:0] unmapped [8] = '{12'h014 + 12'h040, 12'h058, 12'h05C, 12'h068, 12'h06C, 12'h100, 12'h7FC, 12'hFFC};
+    // 0x0E8 differs from SPILL_COUNT only above the clk side's 5-bit word number
+    logic [11:0] unmapped [9] = '{12'h014 + 12'h040, 12'h058, 12'h05C, 12'h06C, 12'h070, 12'h0E8, 12'h100, 12'h7FC, 12'hFFC};
     bit error;
     longint start;
     int cycles;
 
     // values after reset; address bits 1:0 are ignored
-    expect_reg(REG_ID, BLOCK_ID, '1, "ID");
-    for (int b = 1; b < 4; b++) expect_reg(REG_ID + 12'(b), BLOCK_ID, '1, "ID at an unaligned address");
+    expect_reg(REG_ID, REVISION_ID, '1, "ID");
+    for (int b = 1; b < 4; b++) expect_reg(REG_ID + 12'(b), REVISION_ID, '1, "ID at an unaligned address");
     expect_reg(REG_STATUS + 12'h3, 32'h0, 32'hFFFF_FFFF, "STATUS at an unaligned address");
     expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
     expect_reg(REG_MBIST_FAIL, 32'h0, 32'hFFFF_FFFF, "MBIST_FAIL after reset");
     for (int m = 0; m < NMACRO; m++) expect_reg(REG_MBIST_ADDR + 12'(4 * m), 32'h0, 32'h1FF, $sformatf("MBIST_ADDR[%0d] after reset", m));
     expect_reg(REG_ERROR_COUNT, 32'h0, 32'hFFFF, "ERROR_COUNT after reset");
     expect_reg(REG_EVENT_COUNT, 32'h0, 32'hFFFF, "EVENT_COUNT after reset");
+    expect_reg(REG_SPILL_COUNT, 32'h0, '1, "SPILL_COUNT after reset");
     apb_read(REG_CONTROL, data, error);
     if (error) fail("CONTROL read ended with pslverr");
 
@@ -1806,12 +1860,14 @@ module hitorg_tb;
     expect_write_ok(REG_MBIST_ADDR + 12'h8, 32'hFFFF_FFFF, "MBIST_ADDR write");
     expect_write_ok(REG_ERROR_COUNT, 32'hFFFF_FFFF, "ERROR_COUNT write");
     expect_write_ok(REG_EVENT_COUNT, 32'hFFFF_FFFF, "EVENT_COUNT write");
+    expect_write_ok(REG_SPILL_COUNT, 32'hFFFF_FFFF, "SPILL_COUNT write");
     expect_write_ok(REG_STATUS, 32'hFFFF_FFE7, "STATUS write of read-only bits");
-    expect_reg(REG_ID, BLOCK_ID, '1, "ID after write");
+    expect_reg(REG_ID, REVISION_ID, '1, "ID after write");
     expect_reg(REG_MBIST_FAIL, 32'h0, 32'h1FFFF, "MBIST_FAIL after write");
     expect_reg(REG_MBIST_ADDR + 12'h8, 32'h0, 32'h1FF, "MBIST_ADDR after write");
     expect_reg(REG_ERROR_COUNT, 32'h0, 32'hFFFF, "ERROR_COUNT after write");
     expect_reg(REG_EVENT_COUNT, 32'h0, 32'hFFFF, "EVENT_COUNT after write");
+    expect_reg(REG_SPILL_COUNT, 32'h0, '1, "SPILL_COUNT after write");
     expect_reg(REG_STATUS, 32'h0, 32'h3F, "STATUS after write");
 
     // unmapped: read zero, writes ignored, no error
@@ -1824,6 +1880,11 @@ module hitorg_tb;
     traffic_background(3);
     drain(20000, "apb traffic");
     expect_reg(REG_EVENT_COUNT, 32'd3, 32'hFFFF, "EVENT_COUNT after three events");
+    if (model.spill_count == 0) fail("apb: three events gave no spill word");
+    expect_spill_count("after three events");
+    expect_reg(REG_SPILL_COUNT + 12'h3, model.spill_count, '1, "SPILL_COUNT at an unaligned address");
+    expect_write_ok(REG_SPILL_COUNT, 32'h0, "SPILL_COUNT write of 0");
+    expect_spill_count("after a write of 0");
 
     // start_rejected, set by a start in mid-traffic, clears only on a write of 1
     traffic_background(3);
@@ -1846,6 +1907,7 @@ module hitorg_tb;
     if (!status[STATUS_IGNORED]) fail($sformatf("second start not flagged as ignored (STATUS %h)", status));
     if (status[STATUS_PASS] !== expect_pass()) fail($sformatf("MBIST pass bit wrong (STATUS %h)", status));
     mbist_check_result("apb run");
+    expect_spill_count("after the apb run");
     begin
       logic [63:0] tap_value;
       tap_status(tap_value);
@@ -1877,6 +1939,7 @@ module hitorg_tb;
     wait_cycles(300);
     expect_reg(REG_STATUS, 32'h0, 32'h3F, "STATUS after clk reset");
     expect_reg(REG_EVENT_COUNT, 32'h0, 32'hFFFF, "EVENT_COUNT after clk reset");
+    expect_reg(REG_SPILL_COUNT, 32'h0, '1, "SPILL_COUNT after clk reset");
     traffic_background(2);
     drain(20000, "apb after reset");
     final_checks();
@@ -2140,9 +2203,9 @@ module hitorg_tb;
     // IDCODE straight after reset, and after loading the instruction
     u_tap.reset_state();
     u_tap.shift_dr(32, 64'h0, tap_value);
-    if (tap_value[31:0] !== IDCODE) fail($sformatf("IDCODE after reset reads %h", tap_value[31:0]));
+    if (tap_value[31:0] !== REVISION_IDCODE) fail($sformatf("IDCODE after reset reads %h", tap_value[31:0]));
     tap_idcode(idcode);
-    if (idcode !== IDCODE) fail($sformatf("IDCODE instruction reads %h", idcode));
+    if (idcode !== REVISION_IDCODE) fail($sformatf("IDCODE instruction reads %h", idcode));
 
     // BYPASS and unused codes: one-bit register that captures 0
     foreach (bypass_codes[i]) begin
@@ -2162,7 +2225,7 @@ module hitorg_tb;
     u_tap.shift_ir_paused(IR_IDCODE, 2, captured);
     if (captured !== IR_CAPTURE) fail($sformatf("IR capture %b through Pause-IR", captured));
     u_tap.shift_dr_paused(32, 13, 64'h0, tap_value);
-    if (tap_value[31:0] !== IDCODE) fail($sformatf("IDCODE through Pause-DR reads %h", tap_value[31:0]));
+    if (tap_value[31:0] !== REVISION_IDCODE) fail($sformatf("IDCODE through Pause-DR reads %h", tap_value[31:0]));
     u_tap.capture_only_then_update();
     pattern[39:0] = 40'h5A_C3A5_0F96;
     u_tap.shift_dr(40, pattern, tap_value);
@@ -2476,6 +2539,235 @@ module hitorg_tb;
     final_checks();
   endtask
 
+  // ==========================================================================
+  // SPILL_COUNT
+  // ==========================================================================
+
+  // Layer l sends 5 + l hits to one superstrip, so the event spills 36 words.
+  task automatic spill_count_known(input string what);
+    logic [31:0] start_count;
+    int ssid [NLAYER];
+    int expected;
+    expect_spill_count({what, ", before"});
+    start_count = model.spill_count;
+    expected = 0;
+    for (int l = 0; l < NLAYER; l++) begin
+      for (int k = 0; k < 5 + l; k++) push_hit(l, 11, next_coord());
+      push_eoe(l);
+      expected += 1 + l;
+      ssid[l] = 11;
+    end
+    push_road(ssid);
+    push_road_eoe();
+    drain(5000, what);
+    if (model.spill_count - start_count != 32'(expected))
+      fail($sformatf("%s: the model counts %0d spills, the stimulus %0d", what, model.spill_count - start_count, expected));
+    expect_reg(REG_SPILL_COUNT, start_count + 32'(expected), '1, $sformatf("%s: SPILL_COUNT after %0d spills", what, expected));
+  endtask
+
+  // Every layer sends a long run to its own superstrip, so the store is written once
+  // per cycle while it has room, and SPILL_COUNT is read back to back meanwhile.
+  task automatic spill_count_sustained(input string what, input int per_layer, input int ready_pct);
+    logic [31:0] value;
+    bit error;
+    int ssid [NLAYER];
+    int reads_before;
+    spill_ready_pct = ready_pct;
+    for (int l = 0; l < NLAYER; l++) begin
+      for (int k = 0; k < 4 + per_layer; k++) push_hit(l, 12 + l, next_coord());
+      push_eoe(l);
+      ssid[l] = 12 + l;
+    end
+    push_road(ssid);
+    push_road_eoe();
+    reads_before = spill_reads_in_traffic;
+    fork
+      drain(2 * NLAYER * per_layer + 20000, what);
+      while (work_pending()) read_spill_count(what, 0, value, error);
+    join
+    spill_ready_pct = 100;
+    expect_spill_count(what);
+    if (spill_reads_in_traffic - reads_before < 5)
+      fail($sformatf("%s: only %0d SPILL_COUNT reads met spill words in flight", what, spill_reads_in_traffic - reads_before));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // spill run: known counts at idle, reads under one spill per cycle
+  // --------------------------------------------------------------------------
+  task automatic spill_count_traffic();
+    spill_count_known("known spills");
+    spill_run_max = 0;
+    spill_count_sustained("one spill per cycle", 150, 100);
+    if (spill_run_max < 100)
+      fail($sformatf("one spill per cycle: at most %0d spill words on consecutive cycles", spill_run_max));
+    spill_count_sustained("random spill_ready", 100, 50);
+
+    // past 2^16 spill words, so the upper half of the read path carries a 1
+    spill_count_sustained("past 2^16", 8200, 100);
+    if (model.spill_count < 32'h0001_0000)
+      fail($sformatf("past 2^16: only %0d spill words since rst_n", model.spill_count));
+    note($sformatf("SPILL_COUNT: %0d reads under traffic, widest window %0d words, %0d spill words back to back",
+                   spill_reads_in_traffic, spill_read_window_max, spill_run_max));
+    final_checks();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // resets run: rst_n alone clears the count, presetn and trst_n alone keep it
+  // --------------------------------------------------------------------------
+  task automatic spill_count_resets();
+    logic [31:0] value;
+    logic [31:0] before_reset;
+    int waiting;
+    bit error;
+    int tries;
+    real clk_ns;
+    real pclk_ns;
+    real tck_ns;
+    clk_ns  = max_real(RESET_MIN_NS, RESET_MIN_CYC * period_ns);
+    pclk_ns = max_real(RESET_MIN_NS, RESET_MIN_CYC * PCLK_NS);
+    tck_ns  = max_real(RESET_MIN_NS, RESET_MIN_CYC * TCK_NS);
+
+    // rst_n with words waiting in the store, then reads from the first pclk cycle
+    // after the release until the clk side answers
+    spill_ready_pct = 0;
+    traffic_background(2);
+    wait_cycles(600);
+    read_spill_count("before rst_n", 0, before_reset, error);
+    waiting = model.spills_pending();
+    if (before_reset == 0 || waiting == 0)
+      fail($sformatf("rst_n: SPILL_COUNT %0d with %0d words waiting before the reset", before_reset, waiting));
+    clk_reset(clk_ns);
+    spill_ready_pct = 100;
+    traffic_background(2);
+    tries = 0;
+    do begin
+      read_spill_count("first reads after rst_n", 1, value, error);
+      tries++;
+    end while (error && tries < 8);
+    if (error) fail("rst_n: SPILL_COUNT still ends with pslverr 8 reads after the release");
+    note($sformatf("SPILL_COUNT rst_n: %0d before the reset with %0d words waiting, %0d after it at read %0d",
+                   before_reset, waiting, value, tries));
+    drain(20000, "SPILL_COUNT after rst_n");
+    expect_spill_count("after rst_n");
+
+    // presetn in mid-traffic, a read in its first cycle after it, and presetn
+    // cutting a SPILL_COUNT read
+    spill_ready_pct = 50;
+    traffic_background(2);
+    wait_cycles(300);
+    pclk_reset(pclk_ns);
+    read_spill_count("first read after presetn", 0, value, error);
+    for (int offset = 0; offset < 3; offset++) begin
+      fork
+        begin
+          bit cut_error;
+          bit timeout;
+          u_apb.access(1'b0, REG_SPILL_COUNT, 32'h0, value, cut_error, timeout);
+        end
+        begin
+          wait (apb_psel === 1'b1);
+          #(offset * 2.0 * PCLK_NS + 5.0);
+          pclk_reset(pclk_ns);
+        end
+      join
+      read_spill_count($sformatf("after presetn cut a read at %0d", offset), 0, value, error);
+    end
+    drain(20000, "SPILL_COUNT after presetn");
+    spill_ready_pct = 100;
+    if (model.spill_count == 0) fail("presetn: no spill word since rst_n");
+    expect_spill_count("after presetn");
+    note($sformatf("SPILL_COUNT presetn: %0d kept", model.spill_count));
+
+    // trst_n in mid-traffic
+    traffic_background(1);
+    wait_cycles(100);
+    tck_reset(tck_ns);
+    u_tap.reset_state();
+    read_spill_count("after trst_n", 0, value, error);
+    drain(20000, "SPILL_COUNT after trst_n");
+    expect_spill_count("after trst_n");
+    final_checks();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // mbist_apb run: the count is kept through a run with hits waiting for its end
+  // --------------------------------------------------------------------------
+  task automatic spill_count_mbist();
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [31:0] start_count;
+    longint start;
+    int cycles;
+    bit error;
+    int ssid [NLAYER];
+    spill_count_known("before MBIST");
+    start_count = model.spill_count;
+    mbist_start_apb(start);
+    mbist_guard_start = start;
+    wait_cycles(100);
+    push_spill_meet(0);
+    push_eoe_all();
+    foreach (ssid[l]) ssid[l] = 9;
+    push_road(ssid);
+    push_road_eoe();
+    mbist_wait_done(start, 20000, status, cycles);
+    if (status[5:0] !== (6'h02 | 6'(expect_pass()) << 2))
+      fail($sformatf("MBIST for SPILL_COUNT: STATUS %h", status));
+    read_spill_count("first read after MBIST", 0, value, error);
+    drain(20000, "SPILL_COUNT after MBIST");
+    if (model.spill_count - start_count != 32'(NLAYER))
+      fail($sformatf("after MBIST: the model counts %0d new spills, the stimulus %0d", model.spill_count - start_count, NLAYER));
+    expect_spill_count("after MBIST");
+    note($sformatf("SPILL_COUNT MBIST: %0d before the run, %0d at the first read after it, %0d after %0d more spills",
+                   start_count, value, model.spill_count, NLAYER));
+    final_checks();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // spill_wrap: SPILL_COUNT across 2^32, run under the hitorg_spill_wrap_tb top
+  // --------------------------------------------------------------------------
+  // Traffic cannot reach 2^32 spill words, so that top writes the counter to
+  // spill_preset at idle and clears preset_wanted. Under hitorg_tb alone the
+  // preset never comes and the run fails.
+  bit          preset_wanted = 0;
+  logic [31:0] spill_preset = '0;
+
+  task automatic preset_spill_count(input logic [31:0] value);
+    if (model.spills_pending() > 0 || !drivers_empty()) fail("SPILL_COUNT preset with traffic in flight");
+    spill_preset  = value;
+    preset_wanted = 1;
+    repeat (20) if (preset_wanted) @(posedge clk);
+    if (preset_wanted) begin
+      fail("SPILL_COUNT preset not applied: the spill_wrap run needs the hitorg_spill_wrap_tb top");
+      preset_wanted = 0;
+      return;
+    end
+    model.preset_spill_count(value);
+  endtask
+
+  task automatic test_spill_wrap();
+    logic [31:0] presets [3] = '{32'hAAAA_AAAA, 32'h5555_5555, 32'hFFFF_FF00};
+    spill_count_known("from rst_n");
+    foreach (presets[i]) begin
+      preset_spill_count(presets[i]);
+      expect_spill_count($sformatf("preset %h", presets[i]));
+      spill_count_sustained($sformatf("from %h", presets[i]), 60, 70);
+    end
+    expect_reg(REG_SPILL_COUNT, 32'hFFFF_FF00 + 32'(NLAYER * 60), '1, "across 2^32: SPILL_COUNT");
+    if (spill_reads_across_wrap == 0) fail("no SPILL_COUNT read had its bounds on both sides of 2^32");
+
+    // rst_n clears every bit
+    preset_spill_count(32'hFFFF_FFFF);
+    expect_spill_count("preset FFFFFFFF");
+    clk_reset(max_real(RESET_MIN_NS, RESET_MIN_CYC * period_ns));
+    wait_cycles(40);
+    expect_reg(REG_SPILL_COUNT, 32'h0, '1, "after rst_n from FFFFFFFF: SPILL_COUNT");
+    spill_count_known("after rst_n from FFFFFFFF");
+    note($sformatf("spill_wrap: %0d reads under traffic, %0d of them across 2^32, widest window %0d words",
+                   spill_reads_in_traffic, spill_reads_across_wrap, spill_read_window_max));
+    final_checks();
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2551,21 +2843,31 @@ module hitorg_tb;
     case (test_name)
       "workload":         test_workload();
       "buckets":          test_buckets();
-      "spill":            test_spill();
+      // the run list is held to twelve runs, so the SPILL_COUNT phases follow
+      // release 1.0's tests in the spill, resets and mbist_apb runs
+      "spill": begin
+        test_spill();
+        spill_count_traffic();
+      end
       "stall":            test_stall();
       "events":           test_events();
       // the run list is held to twelve runs, so resets also takes tap_status_reset
       "resets": begin
         test_resets();
         test_tap_status_reset();
+        spill_count_resets();
       end
       "reset_all":        test_reset_all();
       "apb":              test_apb();
-      "mbist_apb":        test_mbist_apb();
+      "mbist_apb": begin
+        test_mbist_apb();
+        spill_count_mbist();
+      end
       "mbist_tap":        test_mbist_tap();
       "tap_status_reset": test_tap_status_reset();
       "range":            test_range();
       "random":           test_random();
+      "spill_wrap":       test_spill_wrap();
       default:            fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
