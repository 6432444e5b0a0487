// ============================================================================
// mbist_gates_tb.sv
// MBIST from APB and the TAP on the flat final netlist
// ============================================================================

`timescale 1ns/100fs

// Clock half periods in ns of the 117.6 MHz part, unless the make include
// gives those of a speed grade
`ifndef GATES_CLK_HALF
`define GATES_CLK_HALF 4.2515
`endif
`ifndef GATES_PCLK_HALF
`define GATES_PCLK_HALF 10.0
`endif
`ifndef GATES_TCK_HALF
`define GATES_TCK_HALF 50.0
`endif

module mbist_gates_tb;

  // ----------------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------------

  localparam real CLK_HALF      = `GATES_CLK_HALF;
  localparam real PCLK_HALF     = `GATES_PCLK_HALF;
  localparam real TCK_HALF      = `GATES_TCK_HALF;
  localparam real RESET_LENGTH  = 400.0;
  localparam real TRST_LENGTH   = 1600.0;
  localparam int  CYCLE_LIMIT   = 12000;
  localparam int  POLL_LIMIT    = 2 * CYCLE_LIMIT;
  localparam int  ACCESS_LIMIT  = 64;
  localparam int  MACROS        = 17;
  localparam int  LAYERS        = 8;
  localparam int  TRAFFIC_LEAD  = 16;

  // Registers
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h00C;
  localparam logic [11:0] REG_MBIST_ADDR = 12'h010;

  // STATUS bit 6 is idle from release 1.3 on and reads 0 before it
  localparam logic [31:0] STATUS_IDLE    = 32'h0000_0040;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE      = 4'b0101;

  // MBIST_STATUS data register fields
  localparam int TAP_BUSY     = 17;
  localparam int TAP_DONE     = 18;
  localparam int TAP_PASS     = 19;
  localparam int TAP_IGNORED  = 20;
  localparam int TAP_REJECTED = 21;

  // ----------------------------------------------------------------------------
  // Clocks and ports
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;
  always #(TCK_HALF) tck = ~tck;

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         trst_n = 1'b0;
  logic [7:0]   hit_valid = '0;
  logic [199:0] hit_data = '0;
  logic         spill_ready = 1'b1;
  logic         road_valid = 1'b0;
  logic         road_eoe = 1'b0;
  logic [79:0]  road_data = '0;
  logic         pkt_ready = 1'b1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  wire [7:0]   hit_ready;
  wire         spill_valid;
  wire [31:0]  spill_data;
  wire         road_ready;
  wire         pkt_valid;
  wire         pkt_eoe;
  wire [551:0] pkt_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         tap_tms;
  wire         tap_tdi;
  wire         tap_tdo;
  wire         tap_tdo_en;
  wire [15:0]  scan_out;

  hitorg dut (.*);

  gate_tap u_tap (
    .tck (tck),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );

  // ----------------------------------------------------------------------------
  // clk cycle count
  // ----------------------------------------------------------------------------

  // No rising clk edge meets a pclk or tck edge at these periods, so a count
  // read at either edge is the number of clk cycles before it.
  longint clk_count = 0;

  always @(posedge clk) clk_count++;

  // clk counts at the TAP's Update-DR and Capture-DR edges
  longint update_count;
  longint capture_count;

  always @(u_tap.update_edge) update_count = clk_count;
  always @(u_tap.capture_edge) capture_count = clk_count;

  // ----------------------------------------------------------------------------
  // APB
  // ----------------------------------------------------------------------------

  int failures = 0;

  // One transfer from the falling edge before its setup phase to the rising
  // edge that ends it. A following call makes the next transfer back to back.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output longint end_count);
    int waited = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      #(PCLK_HALF - 1.0);
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) begin
        $error("apb_pready is %b at 0x%03h", apb_pready, address);
        failures++;
      end
      waited++;
      if (waited > ACCESS_LIMIT) begin
        $fatal(1, "APB access to 0x%03h did not end in %0d cycles", address, ACCESS_LIMIT);
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    end_count = clk_count;
  endtask

  task automatic apb_idle();
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name,
                            output logic [31:0] data);
    logic   error;
    longint unused;
    apb_access(1'b0, address, '0, data, error, unused);
    apb_idle();
    $display("%s (0x%03h) 0x%08h", name, address, data);
    if (error !== 1'b0 || data !== expected) begin
      $error("%s (0x%03h) read 0x%08h, error %b, expected 0x%08h", name, address, data, error, expected);
      failures++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Expected identification and STATUS
  // ----------------------------------------------------------------------------

  // Each release's top has its own ID, IDCODE and STATUS at rest and after a
  // passing run, so the make include passes the values of the netlist under
  // test.
  logic [31:0] expected_id;
  logic [31:0] expected_idcode;
  logic [31:0] expected_rest;
  logic [31:0] expected_passed;

  task automatic read_expected_values();
    if (!$value$plusargs("block_id=%h", expected_id) || !$value$plusargs("idcode=%h", expected_idcode)) begin
      $fatal(1, "no expected ID and IDCODE given (+block_id=, +idcode=)");
    end
    if (!$value$plusargs("status_rest=%h", expected_rest)
        || !$value$plusargs("status_passed=%h", expected_passed)) begin
      $fatal(1, "no expected STATUS given (+status_rest=, +status_passed=)");
    end
    if ($isunknown(expected_id) || $isunknown(expected_idcode)) begin
      $fatal(1, "expected ID 0x%08h or IDCODE 0x%08h unreadable", expected_id, expected_idcode);
    end
    if ($isunknown(expected_rest) || $isunknown(expected_passed)) begin
      $fatal(1, "expected STATUS 0x%08h or 0x%08h unreadable", expected_rest, expected_passed);
    end
    $display("expected ID 0x%08h, IDCODE 0x%08h", expected_id, expected_idcode);
    $display("expected STATUS 0x%08h at rest, 0x%08h after a passing run", expected_rest, expected_passed);
  endtask

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------

  longint apb_cycles = -1;
  longint tap_cycles = -1;
  logic [31:0] idcode_read;
  logic [31:0] id_read;
  logic [31:0] rest_read;
  logic [31:0] apb_read;
  logic [31:0] tap_read;
  logic [31:0] traffic_read;

  task automatic read_idcode();
    logic [3:0]  captured_ir;
    logic [63:0] captured;
    u_tap.reset_to_idle();
    u_tap.shift_ir(IR_IDCODE, captured_ir);
    if (captured_ir !== IR_CAPTURE) begin
      $error("instruction register captured %b, expected %b", captured_ir, IR_CAPTURE);
      failures++;
    end
    u_tap.shift_dr(32, '0, captured);
    idcode_read = captured[31:0];
    $display("IDCODE 0x%08h", idcode_read);
    if (idcode_read !== expected_idcode) begin
      $error("IDCODE read 0x%08h, expected 0x%08h", idcode_read, expected_idcode);
      failures++;
    end
  endtask

  task automatic results_by_apb(input string run);
    logic [31:0] fail_flags;
    logic [31:0] address;
    logic        error;
    longint      unused;
    apb_access(1'b0, REG_MBIST_FAIL, '0, fail_flags, error, unused);
    $display("%s: MBIST_FAIL 0x%08h", run, fail_flags);
    if (error !== 1'b0 || fail_flags !== 32'h0) begin
      $error("%s: MBIST_FAIL 0x%08h, error %b, expected 0", run, fail_flags, error);
      failures++;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      apb_access(1'b0, REG_MBIST_ADDR + 12'(4 * macro), '0, address, error, unused);
      if (error !== 1'b0 || address !== 32'h0) begin
        $error("%s: MBIST_ADDR[%0d] 0x%08h, error %b, expected 0 (macro %s)", run, macro, address,
               error, macro < 16 ? $sformatf("u_pair%0d.u_sram_l%0d_%0d", macro / 4, (macro / 2) % 2,
               macro % 2) : "u_spill_arbiter.u_store");
        failures++;
      end
    end
    apb_idle();
  endtask

  task automatic run_from_apb();
    logic [31:0] status;
    logic        error;
    longint      start_count;
    longint      end_count;
    int          polls = 0;

    apb_expect(REG_ID, expected_id, "ID", id_read);
    apb_expect(REG_STATUS, expected_rest, "STATUS at rest", rest_read);

    apb_access(1'b1, REG_CONTROL, 32'h1, status, error, start_count);
    if (error !== 1'b0) begin
      $error("CONTROL write ended with an error");
      failures++;
    end

    // STATUS back to back until busy clears
    forever begin
      apb_access(1'b0, REG_STATUS, '0, status, error, end_count);
      polls++;
      if (error !== 1'b0) begin
        $error("STATUS read ended with an error during the run");
        failures++;
      end
      if (status[0] === 1'b0 && status[1] === 1'b1) break;
      if (end_count - start_count > POLL_LIMIT) begin
        $error("APB run: no done after %0d cycles, STATUS 0x%08h", end_count - start_count, status);
        failures++;
        break;
      end
    end
    apb_idle();
    apb_cycles = end_count - start_count;
    apb_read   = status;
    $display("APB run: STATUS 0x%08h after %0d clk cycles, %0d reads", status, apb_cycles, polls);
    if (status !== expected_passed) begin
      $error("APB run: STATUS 0x%08h, expected 0x%08h", status, expected_passed);
      failures++;
    end
    if (apb_cycles > CYCLE_LIMIT) begin
      $error("APB run: %0d clk cycles, limit %0d", apb_cycles, CYCLE_LIMIT);
      failures++;
    end
    results_by_apb("APB run");
  endtask

  task automatic run_from_tap();
    logic [3:0]  captured_ir;
    logic [63:0] status;
    longint      start_count;
    longint      end_count;
    bit          seen_busy = 1'b0;
    int          scans = 0;

    u_tap.shift_ir(IR_MBIST_CTRL, captured_ir);
    if (captured_ir !== IR_CAPTURE) begin
      $error("instruction register captured %b, expected %b", captured_ir, IR_CAPTURE);
      failures++;
    end
    u_tap.shift_dr(1, 64'h1, status);
    start_count = update_count;
    u_tap.shift_ir(IR_MBIST_STATUS, captured_ir);

    // MBIST_STATUS back to back until done is captured. The previous run's
    // done may still be held on the TCK side at the first capture, so a
    // capture with busy must come first.
    forever begin
      u_tap.shift_dr(64, '0, status);
      end_count = capture_count;
      scans++;
      if (status[TAP_BUSY] === 1'b1) seen_busy = 1'b1;
      if (seen_busy && status[TAP_BUSY] === 1'b0 && status[TAP_DONE] === 1'b1) break;
      if (end_count - start_count > POLL_LIMIT) begin
        $error("TAP run: no done after %0d cycles, MBIST_STATUS 0x%016h", end_count - start_count, status);
        failures++;
        break;
      end
    end
    tap_cycles = end_count - start_count;
    $display("TAP run: MBIST_STATUS 0x%016h after %0d clk cycles, %0d scans", status, tap_cycles, scans);
    if (status[TAP_PASS] !== 1'b1 || status[16:0] !== '0 || status[TAP_IGNORED] !== 1'b0
        || status[TAP_REJECTED] !== 1'b0) begin
      $error("TAP run: pass %b, fail flags 0x%05h, start_ignored %b, start_rejected %b",
             status[TAP_PASS], status[16:0], status[TAP_IGNORED], status[TAP_REJECTED]);
      failures++;
    end
    if (tap_cycles > CYCLE_LIMIT) begin
      $error("TAP run: %0d clk cycles, limit %0d", tap_cycles, CYCLE_LIMIT);
      failures++;
    end
    apb_expect(REG_STATUS, expected_passed, "STATUS after the TAP run", tap_read);
    results_by_apb("TAP run");
  endtask

  // ----------------------------------------------------------------------------
  // STATUS under traffic
  // ----------------------------------------------------------------------------

  // Every layer takes a hit in each cycle that it is ready, each to its own
  // superstrip and with no end of event, so the event stays open.
  bit traffic = 1'b0;
  int beats [LAYERS] = '{default: 0};
  int accepted = 0;

  always @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (hit_valid[layer] === 1'b1 && hit_ready[layer] === 1'b1) begin
        beats[layer]++;
        accepted++;
      end
    end
  end

  always @(negedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      hit_valid[layer]          = traffic;
      hit_data[25*layer +: 25] = {1'b0, 8'(beats[layer] % 128), 16'(beats[layer])};
    end
  end

  // STATUS reads as after the TAP run with idle 0. The read comes after both
  // runs, since a start during the open event would be rejected.
  task automatic read_under_traffic();
    int hits_before;
    int hits_during;
    traffic = 1'b1;
    repeat (TRAFFIC_LEAD) @(posedge clk);
    hits_before = accepted;
    apb_expect(REG_STATUS, expected_passed & ~STATUS_IDLE, "STATUS under traffic", traffic_read);
    hits_during = accepted - hits_before;
    traffic = 1'b0;
    @(negedge clk);
    $display("traffic: %0d hits before the STATUS read, %0d during it", hits_before, hits_during);
    if (hits_before == 0 || hits_during == 0) begin
      $error("traffic: %0d hits before the STATUS read and %0d during it, expected some in both",
             hits_before, hits_during);
      failures++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    read_expected_values();
    #(RESET_LENGTH);
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(TRST_LENGTH - RESET_LENGTH);
    trst_n = 1'b1;
    repeat (8) @(posedge pclk);

    read_idcode();
    run_from_apb();
    run_from_tap();
    read_under_traffic();

    $display("IDCODE 0x%08h, APB run %0d clk cycles, TAP run %0d clk cycles, limit %0d",
             idcode_read, apb_cycles, tap_cycles, CYCLE_LIMIT);
    $display("ID 0x%08h, STATUS 0x%08h at rest, 0x%08h after the APB run, 0x%08h after the TAP run, %s",
             id_read, rest_read, apb_read, tap_read, $sformatf("0x%08h under traffic", traffic_read));
    if (failures == 0) begin
      $display("MBIST GATES PASS");
    end else begin
      $display("MBIST GATES FAIL: %0d findings", failures);
    end
    $finish;
  end

endmodule
