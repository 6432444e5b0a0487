// ============================================================================
// spill_pins_tb.sv
// Scan patterns through the spill store's functional pins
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

module spill_pins_tb;

  // ----------------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------------

  localparam int  CHAINS         = 16;
  localparam real CLK_HALF       = `GATES_CLK_HALF;
  localparam real PCLK_HALF      = `GATES_PCLK_HALF;
  localparam real TCK_HALF       = `GATES_TCK_HALF;
  localparam real SHIFT_PERIOD   = 40.0;
  localparam real RESET_LENGTH   = 400.0;
  localparam real TRST_LENGTH    = 1600.0;
  localparam int  MAX_LENGTH     = 4096;
  localparam int  CAPTURE_PULSES = 3;
  localparam int  REPORT_LIMIT   = 8;

  localparam logic [3:0] IR_SCAN_MODE = 4'b1010;
  localparam logic [3:0] IR_CAPTURE   = 4'b0101;

  // ----------------------------------------------------------------------------
  // Clocks and ports
  // ----------------------------------------------------------------------------

  // Each clock is its free-running wave or the scan pulses, never both.
  bit   clk_free   = 1'b1;
  bit   pclk_free  = 1'b1;
  logic clk_wave   = 1'b0;
  logic pclk_wave  = 1'b0;
  logic scan_clock = 1'b0;
  logic tck        = 1'b0;

  always #(CLK_HALF) clk_wave = clk_free ? ~clk_wave : 1'b0;
  always #(PCLK_HALF) pclk_wave = pclk_free ? ~pclk_wave : 1'b0;
  always #(TCK_HALF) tck = ~tck;

  wire clk  = clk_wave | scan_clock;
  wire pclk = pclk_wave | scan_clock;

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         trst_n = 1'b0;
  logic [7:0]   hit_valid = '0;
  logic [199:0] hit_data = '0;
  logic         spill_ready = 1'b0;
  logic         road_valid = 1'b0;
  logic         road_eoe = 1'b0;
  logic [79:0]  road_data = '0;
  logic         pkt_ready = 1'b0;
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
  // Spill store pins
  // ----------------------------------------------------------------------------

  wire        a_men_pin  = dut.\u_spill_arbiter.u_store.u_macro .A_MEN;
  wire        a_wen_pin  = dut.\u_spill_arbiter.u_store.u_macro .A_WEN;
  wire [8:0]  a_addr_pin = dut.\u_spill_arbiter.u_store.u_macro .A_ADDR;
  wire [31:0] a_din_pin  = dut.\u_spill_arbiter.u_store.u_macro .A_DIN;
  wire [31:0] a_bm_pin   = dut.\u_spill_arbiter.u_store.u_macro .A_BM;
  wire        b_men_pin  = dut.\u_spill_arbiter.u_store.u_macro .B_MEN;
  wire [8:0]  b_addr_pin = dut.\u_spill_arbiter.u_store.u_macro .B_ADDR;

  typedef struct {
    logic        a_men;
    logic [8:0]  a_addr;
    logic [31:0] a_din;
    logic        b_men;
    logic [8:0]  b_addr;
    logic        spill_ready;
  } pins_t;

  // ----------------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------------

  logic [CHAINS-1:0]   loads [];
  logic [2*CHAINS-1:0] expect_bits [];
  logic [CHAINS-1:0]   response [];
  logic [CHAINS-1:0]   good [];
  pins_t               intended [];
  int                  patterns;
  int                  load_cycles;
  bit                  fault_run;
  int                  failures = 0;

  task automatic read_patterns();
    string path;
    int    file;
    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("load_cycles=%d", load_cycles)) begin
      $fatal(1, "no pattern count or load length given");
    end
    if (load_cycles < 1 || load_cycles > MAX_LENGTH) $fatal(1, "load of %0d cycles out of range", load_cycles);
    loads       = new[(patterns + 1) * load_cycles];
    expect_bits = new[(patterns + 1) * load_cycles];
    response    = new[(patterns + 1) * load_cycles];
    intended    = new[patterns];
    foreach (loads[index]) begin
      loads[index]       = 'x;
      expect_bits[index] = 'x;
    end

    if (!$value$plusargs("loads=%s", path)) $fatal(1, "no loads given");
    $readmemh(path, loads);
    if (!$value$plusargs("expect=%s", path)) $fatal(1, "no expected response given");
    $readmemh(path, expect_bits);
    foreach (loads[index]) begin
      if ($isunknown(loads[index]) || $isunknown(expect_bits[index])) begin
        $fatal(1, "line %0d of the loads or the expected response is missing", index + 1);
      end
    end

    if (!$value$plusargs("pins=%s", path)) $fatal(1, "no intended pin values given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "%s cannot be read", path);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      pins_t pins;
      if ($fscanf(file, "%h %h %h %h %h %h", pins.a_men, pins.a_addr, pins.a_din, pins.b_men, pins.b_addr,
                  pins.spill_ready) != 6) begin
        $fatal(1, "%s: pattern %0d is incomplete", path, pattern);
      end
      intended[pattern] = pins;
    end
    $fclose(file);

    // A faulty copy is compared with the good machine's response.
    fault_run = $value$plusargs("good=%s", path);
    if (fault_run) begin
      good = new[(patterns + 1) * load_cycles];
      foreach (good[index]) good[index] = 'z;
      $readmemb(path, good);
      foreach (good[index]) begin
        if (good[index] === {CHAINS{1'bz}}) $fatal(1, "%s: line %0d is missing", path, index + 1);
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  task automatic report(string message);
    if (failures < REPORT_LIMIT) $error("%s", message);
    failures++;
  endtask

  task automatic compare(int pattern, int pulse, string pin, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) begin
      report($sformatf("pattern %0d pulse %0d: %s is %h, intended %h", pattern, pulse, pin, seen, wanted));
    end
  endtask

  // Port A writes at the first pulse, port B reads at the second, and the
  // third captures B_DOUT.
  task automatic check_pins(int pattern, int pulse);
    pins_t pins;
    pins = intended[pattern];
    compare(pattern, pulse, "A_MEN", 32'(a_men_pin), pulse == 1 ? 32'(pins.a_men) : 0);
    compare(pattern, pulse, "B_MEN", 32'(b_men_pin), pulse == 2 ? 32'(pins.b_men) : 0);
    if (pulse == 1) begin
      compare(pattern, pulse, "A_WEN", 32'(a_wen_pin), 1);
      compare(pattern, pulse, "A_ADDR", 32'(a_addr_pin), 32'(pins.a_addr));
      compare(pattern, pulse, "A_DIN", a_din_pin, pins.a_din);
      compare(pattern, pulse, "A_BM", a_bm_pin, 32'hffff_ffff);
    end
    if (pulse == 2) begin
      compare(pattern, pulse, "B_ADDR", 32'(b_addr_pin), 32'(pins.b_addr));
    end
  endtask

  task automatic check_response();
    int known = 0;
    for (int index = load_cycles; index < (patterns + 1) * load_cycles; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expect_bits[index][CHAINS + chain]) begin
          known++;
          if (response[index][chain] !== expect_bits[index][chain]) begin
            report($sformatf("pattern %0d chain %0d unload cycle %0d: scan_out %b, expected %b",
                             index / load_cycles - 1, chain, index % load_cycles, response[index][chain],
                             expect_bits[index][chain]));
          end
        end
      end
    end
    $display("captured read bits checked %0d", known);
  endtask

  task automatic compare_with_good();
    int definite = 0;
    int unknown = 0;
    int first = -1;
    for (int index = load_cycles; index < (patterns + 1) * load_cycles; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!$isunknown(good[index][chain]) && response[index][chain] !== good[index][chain]) begin
          if ($isunknown(response[index][chain])) begin
            unknown++;
          end else begin
            if (first < 0) first = index * CHAINS + chain;
            definite++;
          end
        end
      end
    end
    if (definite > 0) begin
      $display("FAULT RESULT detected %0d unknown %0d first pattern %0d chain %0d", definite, unknown,
               first / CHAINS / load_cycles - 1, first % CHAINS);
    end else begin
      $display("FAULT RESULT missed 0 unknown %0d", unknown);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    string      path;
    int         file;
    int         background;
    logic [3:0] ir_captured;
    read_patterns();

    // The array and the read latches start at the background, 0 unless
    // given, so a fault that keeps a word at its start value is seen under
    // one background or the other.
    background = 0;
    void'($value$plusargs("background=%d", background));
    for (int address = 0; address < 512; address++) begin
      dut.\u_spill_arbiter.u_store.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = {32{background[0]}};
    end
    dut.\u_spill_arbiter.u_store.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r = {32{background[0]}};
    dut.\u_spill_arbiter.u_store.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_b_r = {32{background[0]}};

    // Resets at their minimum lengths, with every clock running
    #(RESET_LENGTH);
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(TRST_LENGTH - RESET_LENGTH);
    trst_n = 1'b1;
    #200;

    // test_mode may change only while clk and pclk are stopped
    clk_free  = 1'b0;
    pclk_free = 1'b0;
    #100;
    u_tap.reset_to_idle();
    u_tap.shift_ir(IR_SCAN_MODE, ir_captured);
    if (ir_captured !== IR_CAPTURE) report($sformatf("instruction register captured %b", ir_captured));
    repeat (2) @(posedge tck);
    if (dut.\u_tap_controller.test_mode_q  !== 1'b1) report("test_mode is not 1 after SCAN_MODE");

    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    for (int load = 0; load <= patterns; load++) begin
      for (int cycle = 0; cycle < load_cycles; cycle++) begin
        scan_in = loads[load * load_cycles + cycle];
        #(SHIFT_PERIOD / 2 - 2.0);
        response[load * load_cycles + cycle] = scan_out;
        #2.0;
        scan_clock = 1'b1;
        #(SHIFT_PERIOD / 2);
        scan_clock = 1'b0;
      end
      if (load == patterns) break;

      // Capture at the clk period, with spill_ready as the pattern gives it
      scan_in = '0;
      #(SHIFT_PERIOD);
      scan_en     = 1'b0;
      spill_ready = intended[load].spill_ready;
      #(SHIFT_PERIOD);
      for (int pulse = 1; pulse <= CAPTURE_PULSES; pulse++) begin
        #(CLK_HALF);
        if (!fault_run) check_pins(load, pulse);
        scan_clock = 1'b1;
        #(CLK_HALF);
        scan_clock = 1'b0;
      end
      #(SHIFT_PERIOD);
      spill_ready = 1'b0;
      scan_en     = 1'b1;
      #(SHIFT_PERIOD);
    end

    if (fault_run) begin
      compare_with_good();
    end else begin
      check_response();
      if ($value$plusargs("response=%s", path)) begin
        file = $fopen(path, "w");
        foreach (response[index]) $fwrite(file, "%b\n", response[index]);
        $fclose(file);
      end
      $display("patterns %0d, capture pulses %0d, findings %0d", patterns, CAPTURE_PULSES, failures);
      if (failures == 0) begin
        $display("SPILL PINS PASS");
      end else begin
        $display("SPILL PINS FAIL: %0d findings", failures);
      end
    end
    $finish;
  end

endmodule
