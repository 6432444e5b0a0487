// ============================================================================
// macro_pins_tb.sv
// Scan patterns through the partition macros' functional pins
// ============================================================================

`timescale 1ns/100fs

// Clock half periods in ns of the 117.6 MHz part, unless the make include
// gives those of a speed grade
`ifndef GATES_CLK_HALF
`define GATES_CLK_HALF 4.2515
`endif

module macro_pins_tb;

  // ----------------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------------

  localparam int  CHAINS         = 4;
  localparam int  MACROS         = 4;
  localparam real CLK_HALF       = `GATES_CLK_HALF;
  localparam real SHIFT_PERIOD   = 40.0;
  localparam real RESET_LENGTH   = 400.0;
  localparam int  CAPTURE_PULSES = 3;
  localparam int  REPORT_LIMIT   = 8;

  // ----------------------------------------------------------------------------
  // Partition
  // ----------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;

  wire         bucket_eoe;
  wire         bucket_valid;
  wire         busy;
  wire         spill_valid;
  wire [5:0]   bucket_count;
  wire [127:0] bucket_data;
  wire [1:0]   hit_ready;
  wire [1:0]   layer_eoe;
  wire [1:0]   layer_open;
  wire [3:0]   mbist_fail;
  wire [35:0]  mbist_fail_addr;
  wire [1:0]   range_error;
  wire [1:0]   spill_created;
  wire [7:0]   spill_created_tag;
  wire [28:0]  spill_data;

  // Functional inputs stay quiet, so every pattern comes from the chains.
  layer_pair dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .hit_valid         (2'b00),
    .hit_ready         (hit_ready),
    .hit_data          (50'd0),
    .hit_hold          (1'b0),
    .state_clear       (1'b0),
    .eoe_hold          (2'b00),
    .layer_eoe         (layer_eoe),
    .layer_open        (layer_open),
    .spill_created     (spill_created),
    .spill_created_tag (spill_created_tag),
    .road_valid        (1'b0),
    .road_eoe          (1'b0),
    .road_page         (1'b0),
    .road_ssid         (16'd0),
    .stall             (1'b0),
    .bucket_valid      (bucket_valid),
    .bucket_eoe        (bucket_eoe),
    .bucket_data       (bucket_data),
    .bucket_count      (bucket_count),
    .spill_valid       (spill_valid),
    .spill_ready       (1'b0),
    .spill_data        (spill_data),
    .busy              (busy),
    .mbist_cmd         (21'd0),
    .mbist_fail        (mbist_fail),
    .mbist_fail_addr   (mbist_fail_addr),
    .range_error       (range_error)
  );

  // ----------------------------------------------------------------------------
  // Macro pins
  // ----------------------------------------------------------------------------

  wire [MACROS-1:0] a_men_pin;
  wire [8:0]        a_addr_pin [MACROS];
  wire [31:0]       a_din_pin [MACROS];
  wire [31:0]       a_bm_pin [MACROS];
  wire [MACROS-1:0] b_men_pin;
  wire [8:0]        b_addr_pin [MACROS];

  assign a_men_pin[0]  = dut.\u_sram_l0_0.u_macro .A_MEN;
  assign a_addr_pin[0] = dut.\u_sram_l0_0.u_macro .A_ADDR;
  assign a_din_pin[0]  = dut.\u_sram_l0_0.u_macro .A_DIN;
  assign a_bm_pin[0]   = dut.\u_sram_l0_0.u_macro .A_BM;
  assign b_men_pin[0]  = dut.\u_sram_l0_0.u_macro .B_MEN;
  assign b_addr_pin[0] = dut.\u_sram_l0_0.u_macro .B_ADDR;

  assign a_men_pin[1]  = dut.\u_sram_l0_1.u_macro .A_MEN;
  assign a_addr_pin[1] = dut.\u_sram_l0_1.u_macro .A_ADDR;
  assign a_din_pin[1]  = dut.\u_sram_l0_1.u_macro .A_DIN;
  assign a_bm_pin[1]   = dut.\u_sram_l0_1.u_macro .A_BM;
  assign b_men_pin[1]  = dut.\u_sram_l0_1.u_macro .B_MEN;
  assign b_addr_pin[1] = dut.\u_sram_l0_1.u_macro .B_ADDR;

  assign a_men_pin[2]  = dut.\u_sram_l1_0.u_macro .A_MEN;
  assign a_addr_pin[2] = dut.\u_sram_l1_0.u_macro .A_ADDR;
  assign a_din_pin[2]  = dut.\u_sram_l1_0.u_macro .A_DIN;
  assign a_bm_pin[2]   = dut.\u_sram_l1_0.u_macro .A_BM;
  assign b_men_pin[2]  = dut.\u_sram_l1_0.u_macro .B_MEN;
  assign b_addr_pin[2] = dut.\u_sram_l1_0.u_macro .B_ADDR;

  assign a_men_pin[3]  = dut.\u_sram_l1_1.u_macro .A_MEN;
  assign a_addr_pin[3] = dut.\u_sram_l1_1.u_macro .A_ADDR;
  assign a_din_pin[3]  = dut.\u_sram_l1_1.u_macro .A_DIN;
  assign a_bm_pin[3]   = dut.\u_sram_l1_1.u_macro .A_BM;
  assign b_men_pin[3]  = dut.\u_sram_l1_1.u_macro .B_MEN;
  assign b_addr_pin[3] = dut.\u_sram_l1_1.u_macro .B_ADDR;

  typedef struct {
    logic        a_men;
    logic [8:0]  a_addr;
    logic [31:0] a_din;
    logic [31:0] a_bm;
    logic        b_men;
    logic [8:0]  b_addr;
  } pins_t;

  // ----------------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------------

  logic [3:0] loads [];
  logic [7:0] expect_bits [];
  logic [3:0] response [];
  logic [3:0] good [];
  pins_t      intended [][MACROS];
  int         patterns;
  int         load_cycles;
  bit         fault_run;
  int         failures = 0;

  task automatic read_patterns();
    string path;
    int    file;
    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("load_cycles=%d", load_cycles)) begin
      $fatal(1, "no pattern count or load length given");
    end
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
      for (int macro = 0; macro < MACROS; macro++) begin
        pins_t pins;
        if ($fscanf(file, "%h %h %h %h %h %h", pins.a_men, pins.a_addr, pins.a_din, pins.a_bm,
                    pins.b_men, pins.b_addr) != 6) begin
          $fatal(1, "%s: pattern %0d is incomplete", path, pattern);
        end
        intended[pattern][macro] = pins;
      end
    end
    $fclose(file);

    // A faulty copy is compared with the good machine's response.
    fault_run = $value$plusargs("good=%s", path);
    if (fault_run) begin
      good = new[(patterns + 1) * load_cycles];
      foreach (good[index]) good[index] = 'z;
      $readmemb(path, good);
      foreach (good[index]) begin
        if (good[index] === 4'bzzzz) $fatal(1, "%s: line %0d is missing", path, index + 1);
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

  task automatic compare(int pattern, int pulse, int macro, string pin, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) begin
      report($sformatf("pattern %0d pulse %0d macro %0d: %s is %h, intended %h", pattern, pulse, macro, pin,
                       seen, wanted));
    end
  endtask

  // Port A writes at the first pulse, port B reads at the second, and the
  // third captures B_DOUT.
  task automatic check_pins(int pattern, int pulse);
    for (int macro = 0; macro < MACROS; macro++) begin
      pins_t pins;
      pins = intended[pattern][macro];
      compare(pattern, pulse, macro, "A_MEN", 32'(a_men_pin[macro]), pulse == 1 ? 32'(pins.a_men) : 0);
      compare(pattern, pulse, macro, "B_MEN", 32'(b_men_pin[macro]), pulse == 2 ? 32'(pins.b_men) : 0);
      if (pulse == 1) begin
        compare(pattern, pulse, macro, "A_ADDR", 32'(a_addr_pin[macro]), 32'(pins.a_addr));
        compare(pattern, pulse, macro, "A_DIN", a_din_pin[macro], pins.a_din);
        compare(pattern, pulse, macro, "A_BM", a_bm_pin[macro], pins.a_bm);
      end
      if (pulse == 2) begin
        compare(pattern, pulse, macro, "B_ADDR", 32'(b_addr_pin[macro]), 32'(pins.b_addr));
      end
    end
  endtask

  task automatic check_response();
    int known = 0;
    for (int index = load_cycles; index < (patterns + 1) * load_cycles; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expect_bits[index][4 + chain]) begin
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
    string path;
    int    file;
    int    background;
    read_patterns();

    // The model's read latches are unknown until the first read, so a macro
    // that never reads would show unknowns instead of its constant. They start
    // at the background, 0 unless given, and the array starts unknown or at
    // the background. A fault that keeps a cell at its start value is then
    // seen under one background or the other.
    background = 0;
    if ($value$plusargs("background=%d", background)) begin
      for (int address = 0; address < 512; address++) begin
        dut.\u_sram_l0_0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = {32{background[0]}};
        dut.\u_sram_l0_1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = {32{background[0]}};
        dut.\u_sram_l1_0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = {32{background[0]}};
        dut.\u_sram_l1_1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = {32{background[0]}};
      end
    end
    dut.\u_sram_l0_0.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r = {32{background[0]}};
    dut.\u_sram_l0_0.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_b_r = {32{background[0]}};
    dut.\u_sram_l0_1.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r = {32{background[0]}};
    dut.\u_sram_l0_1.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_b_r = {32{background[0]}};
    dut.\u_sram_l1_0.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r = {32{background[0]}};
    dut.\u_sram_l1_0.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_b_r = {32{background[0]}};
    dut.\u_sram_l1_1.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r = {32{background[0]}};
    dut.\u_sram_l1_1.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_b_r = {32{background[0]}};

    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(SHIFT_PERIOD);

    for (int load = 0; load <= patterns; load++) begin
      for (int cycle = 0; cycle < load_cycles; cycle++) begin
        scan_in = loads[load * load_cycles + cycle];
        #(SHIFT_PERIOD / 2 - 2.0);
        response[load * load_cycles + cycle] = scan_out;
        #2.0;
        clk = 1'b1;
        #(SHIFT_PERIOD / 2);
        clk = 1'b0;
      end
      if (load == patterns) break;

      // Capture
      scan_in = '0;
      #(SHIFT_PERIOD);
      scan_en = 1'b0;
      #(SHIFT_PERIOD);
      for (int pulse = 1; pulse <= CAPTURE_PULSES; pulse++) begin
        #(CLK_HALF);
        if (!fault_run) check_pins(load, pulse);
        clk = 1'b1;
        #(CLK_HALF);
        clk = 1'b0;
      end
      #(SHIFT_PERIOD);
      scan_en = 1'b1;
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
        $display("MACRO PINS PASS");
      end else begin
        $display("MACRO PINS FAIL: %0d findings", failures);
      end
    end
    $finish;
  end

endmodule
