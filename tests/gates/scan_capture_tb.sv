// ============================================================================
// scan_capture_tb.sv
// Scan load, capture and unload with the macros' BIST pins watched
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

module scan_capture_tb;

  // ----------------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------------

  localparam int  CHAINS         = 16;
  localparam int  MACROS         = 17;
  localparam real CLK_HALF       = `GATES_CLK_HALF;
  localparam real PCLK_HALF      = `GATES_PCLK_HALF;
  localparam real TCK_HALF       = `GATES_TCK_HALF;
  localparam real SHIFT_PERIOD   = 40.0;
  localparam real RESET_LENGTH   = 400.0;
  localparam real TRST_LENGTH    = 1600.0;
  localparam int  MAX_LENGTH     = 4096;
  localparam int  CAPTURE_PULSES = 3;

  localparam logic [3:0] IR_SCAN_MODE = 4'b1010;
  localparam logic [3:0] IR_CAPTURE   = 4'b0101;

  // ----------------------------------------------------------------------------
  // Clocks and ports
  // ----------------------------------------------------------------------------

  // Each clock is its free-running wave or the scan pulses, never both.
  bit   clk_free  = 1'b1;
  bit   pclk_free = 1'b1;
  logic clk_wave  = 1'b0;
  logic pclk_wave = 1'b0;
  logic scan_clock = 1'b0;
  logic tck = 1'b0;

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
  // Watched state
  // ----------------------------------------------------------------------------

  // Every macro carries a bist_pin_monitor, which reads these.
  bit    in_test;
  string phase = "reset";
  int    monitors = 0;
  int    violations = 0;

  assign in_test = dut.\u_tap_controller.test_mode_q  === 1'b1;

  // BIST enable and MEN registers of each collar, pair n at bits 2n and 2n+1
  wire [2*MACROS-1:0] enable_q;

  assign enable_q[0]  = dut.u_pair0.\g_collar[0].u_collar.en_q ;
  assign enable_q[1]  = dut.u_pair0.\g_collar[0].u_collar.men_q ;
  assign enable_q[2]  = dut.u_pair0.\g_collar[1].u_collar.en_q ;
  assign enable_q[3]  = dut.u_pair0.\g_collar[1].u_collar.men_q ;
  assign enable_q[4]  = dut.u_pair0.\g_collar[2].u_collar.en_q ;
  assign enable_q[5]  = dut.u_pair0.\g_collar[2].u_collar.men_q ;
  assign enable_q[6]  = dut.u_pair0.\g_collar[3].u_collar.en_q ;
  assign enable_q[7]  = dut.u_pair0.\g_collar[3].u_collar.men_q ;
  assign enable_q[8]  = dut.u_pair1.\g_collar[0].u_collar.en_q ;
  assign enable_q[9]  = dut.u_pair1.\g_collar[0].u_collar.men_q ;
  assign enable_q[10] = dut.u_pair1.\g_collar[1].u_collar.en_q ;
  assign enable_q[11] = dut.u_pair1.\g_collar[1].u_collar.men_q ;
  assign enable_q[12] = dut.u_pair1.\g_collar[2].u_collar.en_q ;
  assign enable_q[13] = dut.u_pair1.\g_collar[2].u_collar.men_q ;
  assign enable_q[14] = dut.u_pair1.\g_collar[3].u_collar.en_q ;
  assign enable_q[15] = dut.u_pair1.\g_collar[3].u_collar.men_q ;
  assign enable_q[16] = dut.u_pair2.\g_collar[0].u_collar.en_q ;
  assign enable_q[17] = dut.u_pair2.\g_collar[0].u_collar.men_q ;
  assign enable_q[18] = dut.u_pair2.\g_collar[1].u_collar.en_q ;
  assign enable_q[19] = dut.u_pair2.\g_collar[1].u_collar.men_q ;
  assign enable_q[20] = dut.u_pair2.\g_collar[2].u_collar.en_q ;
  assign enable_q[21] = dut.u_pair2.\g_collar[2].u_collar.men_q ;
  assign enable_q[22] = dut.u_pair2.\g_collar[3].u_collar.en_q ;
  assign enable_q[23] = dut.u_pair2.\g_collar[3].u_collar.men_q ;
  assign enable_q[24] = dut.u_pair3.\g_collar[0].u_collar.en_q ;
  assign enable_q[25] = dut.u_pair3.\g_collar[0].u_collar.men_q ;
  assign enable_q[26] = dut.u_pair3.\g_collar[1].u_collar.en_q ;
  assign enable_q[27] = dut.u_pair3.\g_collar[1].u_collar.men_q ;
  assign enable_q[28] = dut.u_pair3.\g_collar[2].u_collar.en_q ;
  assign enable_q[29] = dut.u_pair3.\g_collar[2].u_collar.men_q ;
  assign enable_q[30] = dut.u_pair3.\g_collar[3].u_collar.en_q ;
  assign enable_q[31] = dut.u_pair3.\g_collar[3].u_collar.men_q ;
  assign enable_q[32] = dut.\u_spill_arbiter.u_collar.en_q ;
  assign enable_q[33] = dut.\u_spill_arbiter.u_collar.men_q ;

  string collar [MACROS] = '{
    "u_pair0.g_collar[0]",
    "u_pair0.g_collar[1]",
    "u_pair0.g_collar[2]",
    "u_pair0.g_collar[3]",
    "u_pair1.g_collar[0]",
    "u_pair1.g_collar[1]",
    "u_pair1.g_collar[2]",
    "u_pair1.g_collar[3]",
    "u_pair2.g_collar[0]",
    "u_pair2.g_collar[1]",
    "u_pair2.g_collar[2]",
    "u_pair2.g_collar[3]",
    "u_pair3.g_collar[0]",
    "u_pair3.g_collar[1]",
    "u_pair3.g_collar[2]",
    "u_pair3.g_collar[3]",
    "u_spill_arbiter"
  };

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  logic [CHAINS-1:0] load [];
  logic [3:0]        ir_captured;
  string             load_file;
  int                load_cycles;
  int                failures = 0;

  task automatic scan_cycle(input logic [CHAINS-1:0] value);
    scan_in = value;
    #(SHIFT_PERIOD / 2);
    scan_clock = 1'b1;
    #(SHIFT_PERIOD / 2);
    scan_clock = 1'b0;
  endtask

  task automatic check_enables(input logic expected, input string when);
    for (int index = 0; index < 2 * MACROS; index++) begin
      if (enable_q[index] !== expected) begin
        $error("collar %s: %s is %b %s, expected %b", collar[index / 2],
               index % 2 ? "men_q" : "en_q", enable_q[index], when, expected);
        failures++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("collar_load=%s", load_file) || !$value$plusargs("load_cycles=%d", load_cycles)) begin
      $fatal(1, "no collar load given");
    end
    if (load_cycles < 1 || load_cycles > MAX_LENGTH) begin
      $fatal(1, "load of %0d cycles out of range", load_cycles);
    end
    load = new[load_cycles];
    for (int cycle = 0; cycle < load_cycles; cycle++) load[cycle] = 'x;
    $readmemh(load_file, load);
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      if ($isunknown(load[cycle])) $fatal(1, "%s: cycle %0d of the load is missing", load_file, cycle);
    end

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
    phase = "test mode entry";
    u_tap.reset_to_idle();
    u_tap.shift_ir(IR_SCAN_MODE, ir_captured);
    if (ir_captured !== IR_CAPTURE) begin
      $error("instruction register captured %b, expected %b", ir_captured, IR_CAPTURE);
      failures++;
    end
    repeat (2) @(posedge tck);
    if (!in_test) begin
      $error("test_mode is %b after SCAN_MODE", dut.\u_tap_controller.test_mode_q );
      failures++;
    end

    // Load
    phase   = "shift";
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      scan_cycle(load[cycle]);
    end
    check_enables(1'b1, "after the load");

    // Capture at the clk period. The collars then hold the controller's idle
    // command, so their enables must read 0.
    phase   = "capture";
    scan_in = '0;
    #(SHIFT_PERIOD);
    scan_en = 1'b0;
    #(SHIFT_PERIOD);
    repeat (CAPTURE_PULSES) begin
      scan_clock = 1'b1;
      #(CLK_HALF);
      scan_clock = 1'b0;
      #(CLK_HALF);
    end
    #(SHIFT_PERIOD);
    check_enables(1'b0, "after the capture");
    scan_en = 1'b1;

    // Unload
    phase = "shift";
    #(SHIFT_PERIOD);
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      scan_cycle('0);
    end
    scan_en = 1'b0;
    #(SHIFT_PERIOD);

    if (monitors != MACROS) begin
      $error("%0d macros watched, expected %0d", monitors, MACROS);
      failures++;
    end
    $display("macros watched %0d, BIST pin violations %0d, capture pulses %0d",
             monitors, violations, CAPTURE_PULSES);
    if (failures == 0 && violations == 0) begin
      $display("SCAN CAPTURE PASS");
    end else begin
      $display("SCAN CAPTURE FAIL: %0d findings", failures + violations);
    end
    $finish;
  end

endmodule
