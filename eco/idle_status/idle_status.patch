diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -16,10 +16,10 @@
     "rtl/packet_assembly.sv",
     "rtl/event_sequencer.sv",
     "build/eco_spill_count/src/rtl/spill_arbiter.sv",
-    "build/eco_spill_count/src/rtl/apb_registers.sv",
+    "build/idle_status/src/rtl/apb_registers.sv",
     "rtl/mbist_controller.sv",
-    "build/eco_spill_count/src/rtl/tap_controller.sv",
-    "build/eco_spill_count/src/rtl/hitorg.sv"
+    "build/idle_status/src/rtl/tap_controller.sv",
+    "build/idle_status/src/rtl/hitorg.sv"
   ],
   "inc": [],
   "clocks": [
@@ -60,10 +60,10 @@
     "top": "hitorg_tb",
     "files": [
       "tb/hitorg_rng.sv",
-      "build/eco_spill_count/src/tb/hitorg_model.sv",
+      "build/idle_status/src/tb/hitorg_model.sv",
       "tb/hitorg_apb_master.sv",
       "tb/hitorg_tap_master.sv",
-      "build/eco_spill_count/src/tb/hitorg_tb.sv"
+      "build/idle_status/src/tb/hitorg_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -85,7 +85,7 @@
     "timescale": "1ns/1ps"
   },
   "spec": "doc/specification.rst",
-  "model": "build/eco_spill_count/src/tb/hitorg_model.sv",
+  "model": "build/idle_status/src/tb/hitorg_model.sv",
   "macros": [
     "RM_IHPSG13_2P_512x32_c2_bm_bist",
     "layer_pair"
diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -33,7 +33,8 @@
   input  logic [17*ADDR_W-1:0] mbist_fail_addr,
   input  logic [15:0]          error_count,
   input  logic [15:0]          event_count,
-  input  logic [31:0]          spill_count
+  input  logic [31:0]          spill_count,
+  input  logic                 idle
 );
 
   // ----------------------------------------------------------------------------
@@ -50,9 +51,9 @@
   localparam logic [9:0] WORD_EVENT_COUNT = 10'd25;
   localparam logic [9:0] WORD_SPILL_COUNT = 10'd26;
 
-  // Release 1.1 marks its revision here, not in hitorg_pkg, which the
+  // Release 1.3 marks its revision here, not in hitorg_pkg, which the
   // partition shares.
-  localparam logic [31:0] REVISION_ID = 32'h4849_0002;
+  localparam logic [31:0] REVISION_ID = 32'h4849_0003;
 
   // ----------------------------------------------------------------------------
   // Reset state of the other domain
@@ -175,10 +176,11 @@
   assign start_write = req_write_q & (req_word_q == WORD_CONTROL[4:0]) & req_wdata_q[0];
   assign status_read = ~req_write_q & (req_word_q == WORD_STATUS[4:0]);
 
-  // STATUS bit 5 is the pclk side's own view of the clk reset.
+  // STATUS bit 5 is the pclk side's own view of the clk reset; bit 6, idle,
+  // is the clk side's.
   assign error_data = (word == WORD_STATUS) ? 32'h0000_0020 : 32'd0;
   assign clk_data   = status_read
-                    ? {26'd0, clk_in_reset, read_data_q[4:1], read_data_q[0] | start_pending_q}
+                    ? {25'd0, read_data_q[6], clk_in_reset, read_data_q[4:1], read_data_q[0] | start_pending_q}
                     : read_data_q;
 
   always_ff @(posedge pclk or negedge presetn) begin
@@ -271,6 +273,7 @@
     read_value = '0;
     if (req_word_q == WORD_STATUS[4:0]) begin
       read_value[4:0] = {start_rejected, start_ignored, mbist_pass, mbist_done, mbist_busy};
+      read_value[6]   = idle;
     end else if (req_word_q == WORD_FAIL[4:0]) begin
       read_value[16:0] = mbist_fail;
     end else if (req_word_q == WORD_ERROR_COUNT[4:0]) begin
diff --git a/rtl/hitorg.sv b/rtl/hitorg.sv
--- a/rtl/hitorg.sv
+++ b/rtl/hitorg.sv
@@ -443,7 +443,8 @@
     .mbist_fail_addr (mbist_fail_addr),
     .error_count     (error_count),
     .event_count     (event_count),
-    .spill_count     (spill_count)
+    .spill_count     (spill_count),
+    .idle            (block_idle)
   );
 
   tap_controller u_tap_controller (
diff --git a/rtl/tap_controller.sv b/rtl/tap_controller.sv
--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -38,9 +38,9 @@
   localparam logic [3:0] IR_SCAN_MODE    = 4'b1010;
   localparam logic [3:0] IR_CAPTURE      = 4'b0101;
 
-  // Release 1.1's version field; hitorg_pkg keeps release 1.0's code, since
+  // Release 1.3's version field; hitorg_pkg keeps release 1.0's code, since
   // the partition shares that package.
-  localparam logic [31:0] REVISION_IDCODE = 32'h2048_4001;
+  localparam logic [31:0] REVISION_IDCODE = 32'h3048_4001;
 
   localparam int STATUS_W = 36;
 
diff --git a/tb/hitorg_model.sv b/tb/hitorg_model.sv
--- a/tb/hitorg_model.sv
+++ b/tb/hitorg_model.sv
@@ -20,10 +20,10 @@
   localparam logic [11:0] REG_EVENT_COUNT = 12'h064;
   localparam logic [11:0] REG_SPILL_COUNT = 12'h068;
 
-  // Release 1.1 reports its own revision; hitorg_pkg keeps release 1.0's codes
+  // Release 1.3 reports its own revision; hitorg_pkg keeps release 1.0's codes
   // because the partition shares that package.
-  localparam logic [31:0] REVISION_ID     = 32'h4849_0002;
-  localparam logic [31:0] REVISION_IDCODE = 32'h2048_4001;
+  localparam logic [31:0] REVISION_ID     = 32'h4849_0003;
+  localparam logic [31:0] REVISION_IDCODE = 32'h3048_4001;
 
   localparam int STATUS_BUSY         = 0;
   localparam int STATUS_DONE         = 1;
@@ -31,6 +31,16 @@
   localparam int STATUS_IGNORED      = 3;
   localparam int STATUS_REJECTED     = 4;
   localparam int STATUS_CLK_IN_RESET = 5;
+  localparam int STATUS_IDLE         = 6;
+
+  // STATUS at rest, and after a passing run at rest
+  localparam logic [31:0] STATUS_REST   = 32'h0000_0040;
+  localparam logic [31:0] STATUS_PASSED = 32'h0000_0046;
+
+  // The idle flag follows the ports a few clk cycles late, so a read is judged
+  // only when the ports have been at rest, or busy, for this many cycles before
+  // its setup phase and stay so until apb_pready.
+  localparam int IDLE_SETTLE_CYCLES = 16;
 
   localparam int NMACRO = 17;
 
@@ -50,6 +60,7 @@
   localparam int TAP_STATUS_IGNORED      = 20;
   localparam int TAP_STATUS_REJECTED     = 21;
   localparam int TAP_STATUS_CLK_IN_RESET = 22;
+  localparam int TAP_STATUS_RESERVED     = 23;
   localparam int TAP_STATUS_FIRST_MACRO  = 24;
   localparam int TAP_STATUS_FIRST_ADDR   = 32;
 
@@ -116,6 +127,15 @@
     logic [ROAD_W-1:0] data;
   } road_t;
 
+  // the ports' rest or busy stretch as an APB access sees it
+  typedef struct {
+    bit     busy;
+    longint since;
+    bit     from_reset;
+    int     resets;
+    longint cycle;
+  } idle_view_t;
+
   // ==========================================================================
   // Buckets of one layer and one event
   // ==========================================================================
@@ -140,6 +160,16 @@
     int road_event;
     int road_in_list;
 
+    // a layer has taken a hit since its last end-of-event beat
+    bit layer_open [NLAYER];
+
+    // present stretch of the ports: busy or at rest, since which clk cycle, and
+    // whether a rest began at rst_n; resets counts the clk resets
+    bit     busy_now;
+    longint stretch_since;
+    bit     rest_from_reset;
+    int     resets;
+
     // Event n uses page n mod 2, so a layer's beats of event road_event + 2 find their page
     // busy; the input skid buffer may take two of them before hit_ready falls.
     int busy_page_beats [NLAYER];
@@ -178,6 +208,11 @@
 
     function void reset();
       foreach (layer_event[l]) layer_event[l] = 0;
+      foreach (layer_open[l]) layer_open[l] = 0;
+      busy_now        = 0;
+      stretch_since   = 0;
+      rest_from_reset = 1;
+      resets++;
       foreach (busy_page_beats[l]) busy_page_beats[l] = 0;
       road_event   = 0;
       road_in_list = 0;
@@ -206,6 +241,7 @@
       int ssid;
       int n;
       if (layer_event[layer] >= road_event + 2) busy_page_beats[layer]++;
+      layer_open[layer] = !beat[24];
       if (beat[24]) begin
         layer_event[layer]++;
         settle();
@@ -350,10 +386,39 @@
 
     // whether nothing is open, unread or in flight
     function bit idle();
-      foreach (layer_event[l]) if (layer_event[l] != road_event) return 0;
+      foreach (layer_event[l]) if (layer_event[l] != road_event || layer_open[l]) return 0;
       return road_wait.size() == 0 && pkt_q.size() == 0 && spills_pending() == 0;
     endfunction
 
+    // once per clk cycle, after that cycle's transfers
+    function void tick(longint cycle);
+      if (busy_now == idle()) begin
+        busy_now        = !busy_now;
+        stretch_since   = cycle;
+        rest_from_reset = 0;
+      end
+    endfunction
+
+    function idle_view_t view(longint cycle);
+      idle_view_t seen;
+      seen.busy       = busy_now;
+      seen.since      = stretch_since;
+      seen.from_reset = rest_from_reset;
+      seen.resets     = resets;
+      seen.cycle      = cycle;
+      return seen;
+    endfunction
+
+    // STATUS.idle of a read from its views at the setup phase and at apb_pready:
+    // 1 at rest, 0 wholly within traffic, -1 where the ports leave it open. A rest
+    // that began at rst_n needs no settling, because the pclk side answers with
+    // pslverr until the clk side has left reset.
+    function int idle_expected(idle_view_t setup, idle_view_t ready);
+      if (setup.resets != ready.resets || setup.busy != ready.busy || setup.since != ready.since) return -1;
+      if (!(setup.from_reset && !setup.busy) && setup.cycle - setup.since < IDLE_SETTLE_CYCLES) return -1;
+      return setup.busy ? 0 : 1;
+    endfunction
+
   endclass
 
   // ==========================================================================
diff --git a/tb/hitorg_tb.sv b/tb/hitorg_tb.sv
--- a/tb/hitorg_tb.sv
+++ b/tb/hitorg_tb.sv
@@ -435,6 +435,7 @@
         fail($sformatf("spill tag alias: %s", model.alias_text));
         model.alias_errors = 0;
       end
+      model.tick(cycle);
     end
   end
 
@@ -877,6 +878,46 @@
       fail($sformatf("APB %s of clk-side %h took %0d wait states", write ? "write" : "read", addr, u_apb.waits));
   endfunction
 
+  // the ports' stretch at the setup phase and at apb_pready of the latest APB access
+  idle_view_t idle_at_setup;
+  idle_view_t idle_at_ready;
+  always @(posedge apb_psel) idle_at_setup = model.view(cycle);
+  always @(u_apb.ended) idle_at_ready = model.view(cycle);
+
+  // verdict on idle of the latest STATUS read (-1 open), and the reads judged 0 and 1
+  int idle_last = -1;
+  int idle_reads [2] = '{0, 0};
+
+  // every STATUS read that ends without pslverr
+  function automatic void check_idle(logic [31:0] status);
+    string state;
+    idle_last = model.idle_expected(idle_at_setup, idle_at_ready);
+    if (idle_last < 0) return;
+    idle_reads[idle_last]++;
+    state = (idle_last == 1) ? "at rest" : "busy";
+    if (status[STATUS_IDLE] !== 1'(idle_last))
+      fail($sformatf("STATUS %h: idle should read %0d, the ports being %s from %0d cycles before the setup phase to apb_pready",
+                     status, idle_last, state, idle_at_setup.cycle - idle_at_setup.since));
+  endfunction
+
+  // the latest STATUS read was judged, with the given idle
+  function automatic void expect_idle(int expected, string what);
+    if (idle_last != expected)
+      fail($sformatf("%s: the ports left idle %s where %0d was meant to be checked", what,
+                     idle_last < 0 ? "open" : $sformatf("at %0d", idle_last), expected));
+  endfunction
+
+  // A STATUS value against its expected flags, bit 6 taken from the verdict. Idle
+  // is masked only where the read overlaps the start or end of a busy stretch,
+  // where the ports leave it open.
+  function automatic bit status_is(logic [31:0] status, logic [31:0] flags);
+    logic [31:0] mask;
+    logic [31:0] expected;
+    mask     = (idle_last < 0) ? ~(32'h1 << STATUS_IDLE) : '1;
+    expected = flags | ((idle_last == 1) ? 32'h1 << STATUS_IDLE : 32'h0);
+    return (status & mask) === (expected & mask);
+  endfunction
+
   task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit error);
     bit timeout;
     u_apb.access(1'b0, addr, 32'h0, data, error, timeout);
@@ -885,6 +926,10 @@
     else check_waits(addr, 0);
     if ((addr & 12'hFFC) == REG_CONTROL && (error || data !== 32'h0))
       fail($sformatf("CONTROL read gave %h error %0b", data, error));
+    if ((addr & 12'hFFC) == REG_STATUS) begin
+      idle_last = -1;
+      if (!error && !timeout) check_idle(data);
+    end
   endtask
 
   task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output bit error);
@@ -1068,7 +1113,8 @@
     end
     if (value[TAP_STATUS_FAIL +: NMACRO] !== fault_expect || value[TAP_STATUS_PASS] !== expect_pass()
         || value[TAP_STATUS_DONE] !== 1'b1 || value[TAP_STATUS_BUSY] !== 1'b0
-        || value[TAP_STATUS_FIRST_MACRO +: 5] !== first_macro || value[TAP_STATUS_FIRST_ADDR +: 9] !== first_addr)
+        || value[TAP_STATUS_FIRST_MACRO +: 5] !== first_macro || value[TAP_STATUS_FIRST_ADDR +: 9] !== first_addr
+        || value[TAP_STATUS_RESERVED] !== 1'b0 || value[31:29] !== 3'b0 || value[63:41] !== 23'b0)
       fail($sformatf("%s: MBIST_STATUS %h, expected fail flags %h, pass %0b, first macro %0d at address %0d",
                      what, value, fault_expect, expect_pass(), first_macro, first_addr));
   endfunction
@@ -1198,6 +1244,7 @@
     finished = 1;
     $display("NOTE %s: %0d hits, %0d spills, %0d roads accepted; %0d packet beats, %0d spill words seen; %0d cycles",
              test_name, model.hits_total, model.spills_total, roads_accepted, packets_seen, spills_seen, cycle);
+    note($sformatf("STATUS.idle judged in %0d reads at 1 and %0d at 0", idle_reads[1], idle_reads[0]));
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
     $finish;
@@ -1660,7 +1707,7 @@
         if (error || data !== REVISION_ID) fail($sformatf("presetn: ID read in the first cycle after reset gave %h error %0b", data, error));
         apb_read(REG_STATUS, data, error);
         if (error) fail("presetn: STATUS read just after pclk reset ended with pslverr");
-        else if (data[5:0] !== 6'h0) fail($sformatf("presetn: STATUS %h just after pclk reset", data));
+        else if (!status_is(data, 32'h0)) fail($sformatf("presetn: STATUS %h just after pclk reset", data));
       end
       begin
         #(30.0);
@@ -1706,7 +1753,7 @@
         apb_read(REG_ID, data, error);
         if (error || data !== REVISION_ID) fail($sformatf("trst_n: ID read during TAP reset gave %h", data));
         read_status(data);
-        if (data[5:0] !== 6'h0) fail($sformatf("trst_n: STATUS %h during TAP reset", data));
+        if (!status_is(data, 32'h0)) fail($sformatf("trst_n: STATUS %h during TAP reset", data));
       end
       begin
         #(200.0);
@@ -1743,7 +1790,8 @@
     tap_idcode(idcode);
     if (idcode !== REVISION_IDCODE) fail($sformatf("%s: IDCODE %h", what, idcode));
     expect_reg(REG_ID, REVISION_ID, '1, {what, ": ID"});
-    expect_reg(REG_STATUS, 32'h0, 32'h3F, {what, ": STATUS"});
+    expect_reg(REG_STATUS, STATUS_REST, '1, {what, ": STATUS"});
+    expect_idle(1, {what, ": STATUS"});
     expect_reg(REG_EVENT_COUNT, 32'h0, 32'hFFFF, {what, ": EVENT_COUNT"});
     expect_reg(REG_SPILL_COUNT, 32'h0, '1, {what, ": SPILL_COUNT"});
     traffic_background(2);
@@ -1844,8 +1892,9 @@
     // values after reset; address bits 1:0 are ignored
     expect_reg(REG_ID, REVISION_ID, '1, "ID");
     for (int b = 1; b < 4; b++) expect_reg(REG_ID + 12'(b), REVISION_ID, '1, "ID at an unaligned address");
-    expect_reg(REG_STATUS + 12'h3, 32'h0, 32'hFFFF_FFFF, "STATUS at an unaligned address");
-    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
+    expect_reg(REG_STATUS + 12'h3, STATUS_REST, '1, "STATUS at an unaligned address");
+    expect_reg(REG_STATUS, STATUS_REST, '1, "STATUS after reset");
+    expect_idle(1, "STATUS after reset");
     expect_reg(REG_MBIST_FAIL, 32'h0, 32'hFFFF_FFFF, "MBIST_FAIL after reset");
     for (int m = 0; m < NMACRO; m++) expect_reg(REG_MBIST_ADDR + 12'(4 * m), 32'h0, 32'h1FF, $sformatf("MBIST_ADDR[%0d] after reset", m));
     expect_reg(REG_ERROR_COUNT, 32'h0, 32'hFFFF, "ERROR_COUNT after reset");
@@ -1868,7 +1917,12 @@
     expect_reg(REG_ERROR_COUNT, 32'h0, 32'hFFFF, "ERROR_COUNT after write");
     expect_reg(REG_EVENT_COUNT, 32'h0, 32'hFFFF, "EVENT_COUNT after write");
     expect_reg(REG_SPILL_COUNT, 32'h0, '1, "SPILL_COUNT after write");
-    expect_reg(REG_STATUS, 32'h0, 32'h3F, "STATUS after write");
+    expect_reg(REG_STATUS, STATUS_REST, '1, "STATUS after write");
+    expect_write_ok(REG_STATUS, STATUS_REST, "STATUS write of 1 to idle");
+    expect_reg(REG_STATUS, STATUS_REST, '1, "STATUS after a write of 1 to idle");
+    expect_write_ok(REG_STATUS, 32'hFFFF_FFA7, "STATUS write of 0 to idle");
+    expect_reg(REG_STATUS, STATUS_REST, '1, "STATUS after a write of 0 to idle");
+    expect_idle(1, "STATUS after a write of 0 to idle");
 
     // unmapped: read zero, writes ignored, no error
     foreach (unmapped[i]) begin
@@ -1886,6 +1940,8 @@
     expect_write_ok(REG_SPILL_COUNT, 32'h0, "SPILL_COUNT write of 0");
     expect_spill_count("after a write of 0");
 
+    idle_traffic();
+
     // start_rejected, set by a start in mid-traffic, clears only on a write of 1
     traffic_background(3);
     wait_cycles(200);
@@ -1894,11 +1950,11 @@
     if (!status[STATUS_REJECTED]) fail($sformatf("start in mid-traffic not rejected (STATUS %h)", status));
     drain(20000, "apb rejected start");
     expect_write_ok(REG_STATUS, 32'h0, "STATUS write of 0");
-    expect_reg(REG_STATUS, 32'h10, 32'h18, "STATUS after a write of 0");
+    expect_reg(REG_STATUS, STATUS_REST | 32'h10, '1, "STATUS after a write of 0");
     expect_write_ok(REG_STATUS, 32'h8, "STATUS write of bit 3");
-    expect_reg(REG_STATUS, 32'h10, 32'h18, "STATUS bit 4 after a write to bit 3");
+    expect_reg(REG_STATUS, STATUS_REST | 32'h10, '1, "STATUS bit 4 after a write to bit 3");
     expect_write_ok(REG_STATUS, 32'h10, "STATUS write of bit 4");
-    expect_reg(REG_STATUS, 32'h0, 32'h18, "STATUS bit 4 after its W1C write");
+    expect_reg(REG_STATUS, STATUS_REST, '1, "STATUS bit 4 after its W1C write");
 
     // start_ignored, set by a second start during a run
     mbist_start_apb(start);
@@ -1914,9 +1970,9 @@
       tap_check_result(tap_value, "apb run through the TAP");
     end
     expect_write_ok(REG_STATUS, 32'h7, "STATUS write of done and pass");
-    expect_reg(REG_STATUS, 32'h0A | 32'(expect_pass()) << 2, 32'h1F, "STATUS after a write to done and pass");
+    expect_reg(REG_STATUS, STATUS_REST | 32'h0A | 32'(expect_pass()) << 2, '1, "STATUS after a write to done and pass");
     expect_write_ok(REG_STATUS, 32'h18, "STATUS write of bits 3 and 4");
-    expect_reg(REG_STATUS, 32'h02 | 32'(expect_pass()) << 2, 32'h1F, "STATUS after clearing bit 3");
+    expect_reg(REG_STATUS, STATUS_REST | 32'h02 | 32'(expect_pass()) << 2, '1, "STATUS after clearing bit 3");
 
     // clk domain in reset: clk-side fields answer with pslverr and do nothing
     fork
@@ -1937,7 +1993,7 @@
       end
     join
     wait_cycles(300);
-    expect_reg(REG_STATUS, 32'h0, 32'h3F, "STATUS after clk reset");
+    expect_reg(REG_STATUS, STATUS_REST, '1, "STATUS after clk reset");
     expect_reg(REG_EVENT_COUNT, 32'h0, 32'hFFFF, "EVENT_COUNT after clk reset");
     expect_reg(REG_SPILL_COUNT, 32'h0, '1, "SPILL_COUNT after clk reset");
     traffic_background(2);
@@ -1946,6 +2002,96 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // apb run: STATUS.idle in traffic and at its edges
+  // --------------------------------------------------------------------------
+  // whether only spill words (0) or only packets (1) are left in the block
+  function automatic bit queue_alone(int queue);
+    if (!drivers_empty() || model.road_wait.size() > 0) return 0;
+    foreach (hit_q[l]) if (model.layer_open[l] || model.layer_event[l] != model.road_event) return 0;
+    if (queue == 0) return model.pkt_q.size() == 0 && model.spills_pending() > 0;
+    return model.pkt_q.size() > 0 && model.spills_pending() == 0;
+  endfunction
+
+  task automatic idle_traffic();
+    logic [31:0] status;
+    longint accepted;
+    longint begin_cycle;
+    int first_zero;
+    int first_one;
+
+    // A road list of 1,200 cycles: reads wholly within it read 0, and a write of 1
+    // to bit 6 changes nothing.
+    gen_event(60, 2, 6, 1200, 85);
+    wait_cycles(IDLE_SETTLE_CYCLES + 40);
+    for (int k = 0; k < 3; k++) begin
+      read_status(status);
+      if (status !== 32'h0) fail($sformatf("STATUS %h within an event's traffic, read %0d", status, k));
+      expect_idle(0, $sformatf("STATUS within an event's traffic, read %0d", k));
+      if (k == 0) expect_write_ok(REG_STATUS, STATUS_REST, "STATUS write of 1 to idle in traffic");
+    end
+    drain(20000, "idle in traffic");
+    expect_reg(REG_STATUS, STATUS_REST, '1, "STATUS after an event's traffic");
+    expect_idle(1, "STATUS after an event's traffic");
+
+    // Each output queue alone keeps the block busy: spill words held by spill_ready,
+    // and packets held by pkt_ready.
+    for (int queue = 0; queue < 2; queue++) begin
+      string what;
+      what = (queue == 0) ? "spill words held" : "packets held";
+      if (queue == 0) begin
+        spill_ready_pct = 0;
+        gen_event(20, 1, 6, 4, 90);
+      end else begin
+        pkt_ready_pct = 0;
+        gen_event(10, 0, 0, 6, 90);
+      end
+      begin_cycle = cycle;
+      while (!queue_alone(queue) && cycle < begin_cycle + 3000) @(posedge clk);
+      wait_cycles(IDLE_SETTLE_CYCLES + 20);
+      if (!queue_alone(queue)) fail($sformatf("idle: %s is not the only work in the block", what));
+      read_status(status);
+      if (status !== 32'h0) fail($sformatf("STATUS %h with %s", status, what));
+      expect_idle(0, {"STATUS with ", what});
+      spill_ready_pct = 100;
+      pkt_ready_pct   = 100;
+      drain(5000, what);
+      expect_reg(REG_STATUS, STATUS_REST, '1, {"STATUS after ", what});
+    end
+
+    // One hit at rest leaves its layer open, and STATUS is read from a chosen number
+    // of cycles after it. Reads nearer to the hit than the settling time are not
+    // judged; the first that reads 0 is reported.
+    first_zero = -1;
+    for (int offset = 0; offset < IDLE_SETTLE_CYCLES + 8 && first_zero < 0; offset += 2) begin
+      push_hit(3, 40 + offset, next_coord());
+      accepted = hits_accepted;
+      while (hits_accepted == accepted) @(posedge clk);
+      #(offset * period_ns);
+      read_status(status);
+      if (status[STATUS_IDLE] === 1'b0 && idle_at_setup.busy) first_zero = int'(idle_at_setup.cycle - idle_at_setup.since);
+      push_eoe_all();
+      push_road_eoe();
+      drain(5000, "idle after one hit");
+    end
+    if (first_zero < 0) fail("idle never read 0 after one hit at rest");
+
+    // STATUS back to back across the end of a short event; the first that reads 1
+    // is reported, counted from the last transfer to its setup phase
+    first_one = -999;
+    gen_event(20, 1, 5, 60, 90);
+    wait_cycles(30);
+    begin_cycle = cycle;
+    while (first_one == -999 && cycle < begin_cycle + 5000) begin
+      read_status(status);
+      if (status[STATUS_IDLE] === 1'b1 && !idle_at_ready.busy) first_one = int'(idle_at_setup.cycle - idle_at_ready.since);
+    end
+    if (first_one == -999) fail("idle never read 1 after a short event");
+    drain(5000, "idle after a short event");
+    note($sformatf("idle: first read of 0 with its setup phase %0d cycles after a hit at rest, first read of 1 %0d cycles after the last transfer",
+                   first_zero, first_one));
+  endtask
+
+  // --------------------------------------------------------------------------
   // mbist_apb: rejected in traffic, runs at idle, repeat starts, stale status
   // --------------------------------------------------------------------------
   task automatic test_mbist_apb();
@@ -1971,7 +2117,7 @@
     read_status(status);
     if (!status[STATUS_BUSY]) fail($sformatf("STATUS %h right after a start does not show busy", status));
     do read_status(status); while (status[STATUS_BUSY] && cycle - start < 3000);
-    if (status[5:0] !== 6'h10)
+    if (!status_is(status, 32'h10))
       fail($sformatf("start in mid-traffic: STATUS %h, expected rejected alone", status));
     drain(30000, "traffic after a rejected start");
     expect_write_ok(REG_STATUS, 32'h10, "clear start_rejected");
@@ -1983,19 +2129,28 @@
     drain(20000, "before MBIST at idle");
     check_skids_filled("MBIST at idle");
     if (spills_seen != spills_before) fail("spill words between the order probe and the run");
+
+    // a start written after a read of idle with no traffic in between is accepted
+    expect_reg(REG_STATUS, STATUS_REST, '1, "STATUS before MBIST at idle");
+    expect_idle(1, "STATUS before MBIST at idle");
     mbist_start_apb(start);
     mbist_guard_start = start;
     read_status(status);
-    if (!status[STATUS_BUSY] || status[STATUS_DONE])
-      fail($sformatf("STATUS %h right after a start, expected busy and not done", status));
+    if (status !== (STATUS_REST | 32'h1))
+      fail($sformatf("STATUS %h right after a start at idle, expected busy and idle alone", status));
     wait_cycles(100);
     arm_spill_order();
     push_spill_meet(0);
     gen_sweep_event();
+
+    // the run holds every port, so the block stays idle while it is busy
+    read_status(status);
+    if (status !== (STATUS_REST | 32'h1)) fail($sformatf("STATUS %h during MBIST at idle", status));
+    expect_idle(1, "STATUS during MBIST at idle");
     mbist_wait_done(start, 20000, status, cycles);
     $display("FIGURE mbist_cycles %0d", cycles);
     single = cycles;
-    if (status[STATUS_PASS] !== expect_pass() || status[STATUS_IGNORED] || status[STATUS_REJECTED])
+    if (!status_is(status, 32'h02 | 32'(expect_pass()) << 2))
       fail($sformatf("MBIST at idle: STATUS %h", status));
     mbist_check_result("MBIST at idle");
     begin
@@ -2015,23 +2170,25 @@
     gen_skid_fill();
     drain(20000, "before the second run");
     check_skids_filled("second run");
+    // the second start follows a read of idle, and is ignored because a run is in progress
     mbist_start_apb(start);
     read_status(status);
-    if (!status[STATUS_BUSY] || status[STATUS_DONE])
-      fail($sformatf("STATUS %h right after a start shows the previous result", status));
+    if (status !== (STATUS_REST | 32'h1))
+      fail($sformatf("STATUS %h right after a start shows the previous result, or not idle", status));
+    expect_idle(1, "STATUS before the second start");
     mbist_guard_start = start;
     expect_write_ok(REG_CONTROL, 32'h1, "second start");
     wait_cycles(200);
     gen_sweep_event();
     mbist_wait_done(start, 20000, status, cycles);
-    if (!status[STATUS_IGNORED] || status[STATUS_PASS] !== expect_pass())
-      fail($sformatf("two starts: STATUS %h, expected pass and ignored", status));
+    if (!status_is(status, 32'h0A | 32'(expect_pass()) << 2))
+      fail($sformatf("two starts: STATUS %h, expected done, pass and ignored", status));
     mbist_check_result("second run");
     wait_drivers(20000);
     drain(20000, "event after the second run");
     if (cycles > single + single / 2) fail($sformatf("two starts took %0d cycles against %0d for one run", cycles, single));
     expect_write_ok(REG_STATUS, 32'h08, "clear start_ignored");
-    expect_reg(REG_STATUS, 32'h02 | 32'(expect_pass()) << 2, 32'h1F, "STATUS after clearing start_ignored");
+    expect_reg(REG_STATUS, STATUS_REST | 32'h02 | 32'(expect_pass()) << 2, '1, "STATUS after clearing start_ignored");
 
     // a normal event with every layer and spills
     traffic_background(2);
@@ -2152,7 +2309,8 @@
         paired_start(offset, 2.0 * window + 0.2, 2.0 * window + 1.8, start, phase);
         wait_cycles(80);
         do read_status(status); while (status[STATUS_BUSY] && cycle - start < 2000);
-        if (!status[STATUS_REJECTED] || (status & 32'h27) != 0)
+        // start_ignored is the probe's outcome
+        if (!status_is(status & ~(32'h1 << STATUS_IGNORED), 32'h10))
           fail($sformatf("paired starts on a busy block: STATUS %h, expected rejected", status));
         if (!status[STATUS_IGNORED]) begin
           same_offset = offset;
@@ -2236,6 +2394,7 @@
     gen_skid_fill();
     drain(20000, "before the TAP run");
     check_skids_filled("TAP run");
+    expect_reg(REG_STATUS, STATUS_REST, '1, "STATUS before the TAP run");
     fork
       tap_start();
       measure_hold(held_single);
@@ -2250,6 +2409,9 @@
         join_none
         #(3.0 * TCK_NS);
         gen_sweep_event();
+        read_status(status);
+        if (status !== (STATUS_REST | 32'h1)) fail($sformatf("APB STATUS %h during the TAP run", status));
+        expect_idle(1, "APB STATUS during the TAP run");
       end
     join
     tap_wait_done(start, 200, tap_value, cycles);
@@ -2259,7 +2421,7 @@
     if (tap_value[TAP_STATUS_REJECTED] || tap_value[TAP_STATUS_IGNORED] || tap_value[TAP_STATUS_CLK_IN_RESET])
       fail($sformatf("MBIST through the TAP: status %h", tap_value));
     read_status(status);
-    if (!status[STATUS_DONE] || status[STATUS_PASS] !== expect_pass()) fail($sformatf("APB STATUS %h after the TAP run", status));
+    if (!status_is(status, 32'h02 | 32'(expect_pass()) << 2)) fail($sformatf("APB STATUS %h after the TAP run", status));
     mbist_check_result("TAP run");
     wait_drivers(20000);
     drain(20000, "event after the TAP run");
@@ -2294,7 +2456,8 @@
     end else begin
       mbist_start_apb(start);
       mbist_wait_done(start, 20000, status, cycles);
-      if (status[5:0] !== 6'h06) fail($sformatf("%s: STATUS %h after the run", what, status));
+      if (status !== STATUS_PASSED) fail($sformatf("%s: STATUS %h after the run", what, status));
+      expect_idle(1, {what, ": STATUS after the run"});
       tap_status(tap_value);
     end
     tap_check_result(tap_value, what);
@@ -2367,7 +2530,8 @@
         end
       join
       do read_status(status); while (status[STATUS_BUSY] && cycle - start < 2000);
-      if (status[5:0] !== 6'h10) fail($sformatf("cadence probe %0d: STATUS %h, expected rejected alone", trial, status));
+      if (status !== 32'h10) fail($sformatf("cadence probe %0d: STATUS %h, expected rejected alone", trial, status));
+      expect_idle(0, $sformatf("cadence probe %0d", trial));
       after_ns = capture_ns - rise_ns;
       if (after_ns < 3.0 * TCK_NS) begin
         early++;
@@ -2425,7 +2589,7 @@
       // settled: zero until a new run
       tap_status(value);
       if (value !== 64'h0) fail($sformatf("%s: MBIST_STATUS %h well after the reset", what, value));
-      expect_reg(REG_STATUS, 32'h0, 32'h3F, {what, ": STATUS after the reset"});
+      expect_reg(REG_STATUS, STATUS_REST, '1, {what, ": STATUS after the reset"});
     end
     start_then_clk_reset();
     final_checks();
@@ -2440,7 +2604,7 @@
     wait_cycles(200);
     clk_reset(max_real(RESET_MIN_NS, RESET_MIN_CYC * period_ns));
     wait_cycles(64);
-    expect_reg(REG_STATUS, 32'h0, 32'h1F, "start then rst_n: STATUS after the release");
+    expect_reg(REG_STATUS, STATUS_REST, '1, "start then rst_n: STATUS after the release");
     expect_no_mbist("start then rst_n");
   endtask
 
@@ -2690,6 +2854,64 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // resets run: STATUS.idle across each reset alone
+  // --------------------------------------------------------------------------
+  task automatic idle_resets();
+    logic [31:0] status;
+    bit error;
+    int reads;
+    real clk_ns;
+    real pclk_ns;
+    real tck_ns;
+    clk_ns  = max_real(RESET_MIN_NS, RESET_MIN_CYC * period_ns);
+    pclk_ns = max_real(RESET_MIN_NS, RESET_MIN_CYC * PCLK_NS);
+    tck_ns  = max_real(RESET_MIN_NS, RESET_MIN_CYC * TCK_NS);
+    expect_reg(REG_STATUS, STATUS_REST, '1, "idle before the resets: STATUS");
+
+    // rst_n alone in mid-traffic, then STATUS from the first pclk cycle after the
+    // release: 0x20 with pslverr until the clk side answers, then at rest
+    gen_event(40, 1, 5, 1200, 85);
+    wait_cycles(IDLE_SETTLE_CYCLES + 40);
+    read_status(status);
+    if (status !== 32'h0) fail($sformatf("STATUS %h in traffic before rst_n", status));
+    expect_idle(0, "STATUS in traffic before rst_n");
+    clk_reset(clk_ns);
+    reads = 0;
+    do begin
+      apb_read(REG_STATUS, status, error);
+      reads++;
+      if (error && status !== 32'h20) fail($sformatf("STATUS %h with pslverr just after rst_n", status));
+    end while (error && reads < 8);
+    if (error) begin
+      fail("STATUS still ends with pslverr 8 reads after rst_n");
+    end else begin
+      if (status !== STATUS_REST) fail($sformatf("STATUS %h at the first answer after rst_n in traffic", status));
+      expect_idle(1, "STATUS after rst_n in traffic");
+    end
+    note($sformatf("idle: STATUS answered at read %0d after rst_n", reads));
+
+    // presetn alone at rest and in traffic: the clk side keeps idle, and the
+    // first read after the release sees it
+    pclk_reset(pclk_ns);
+    expect_reg(REG_STATUS, STATUS_REST, '1, "STATUS just after presetn at rest");
+    expect_idle(1, "STATUS just after presetn at rest");
+    gen_event(40, 1, 5, 1200, 85);
+    wait_cycles(IDLE_SETTLE_CYCLES + 40);
+    pclk_reset(pclk_ns);
+    read_status(status);
+    if (status !== 32'h0) fail($sformatf("STATUS %h just after presetn in traffic", status));
+    expect_idle(0, "STATUS just after presetn in traffic");
+    drain(20000, "idle after presetn");
+    expect_reg(REG_STATUS, STATUS_REST, '1, "STATUS after presetn and the traffic");
+
+    // trst_n alone at rest
+    tck_reset(tck_ns);
+    u_tap.reset_state();
+    expect_reg(REG_STATUS, STATUS_REST, '1, "STATUS after trst_n at rest");
+    final_checks();
+  endtask
+
+  // --------------------------------------------------------------------------
   // mbist_apb run: the count is kept through a run with hits waiting for its end
   // --------------------------------------------------------------------------
   task automatic spill_count_mbist();
@@ -2711,7 +2933,7 @@
     push_road(ssid);
     push_road_eoe();
     mbist_wait_done(start, 20000, status, cycles);
-    if (status[5:0] !== (6'h02 | 6'(expect_pass()) << 2))
+    if (!status_is(status, 32'h02 | 32'(expect_pass()) << 2))
       fail($sformatf("MBIST for SPILL_COUNT: STATUS %h", status));
     read_spill_count("first read after MBIST", 0, value, error);
     drain(20000, "SPILL_COUNT after MBIST");
@@ -2856,6 +3078,7 @@
         test_resets();
         test_tap_status_reset();
         spill_count_resets();
+        idle_resets();
       end
       "reset_all":        test_reset_all();
       "apb":              test_apb();
