// ============================================================================
// scan_flush_tb.sv
// Scan chain flush on the flat final netlist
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

module scan_flush_tb;

  // ----------------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------------

  localparam int  CHAINS       = 16;
  localparam real CLK_HALF     = `GATES_CLK_HALF;
  localparam real PCLK_HALF    = `GATES_PCLK_HALF;
  localparam real TCK_HALF     = `GATES_TCK_HALF;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real RESET_LENGTH = 400.0;
  localparam real TRST_LENGTH  = 1600.0;
  localparam int  MAX_LENGTH   = 4096;
  localparam int  REPORT_LIMIT = 4;

  localparam logic [3:0] IR_SCAN_MODE = 4'b1010;
  localparam logic [3:0] IR_CAPTURE   = 4'b0101;

  // ----------------------------------------------------------------------------
  // Clocks and ports
  // ----------------------------------------------------------------------------

  // Each clock is its free-running wave or the shift pulses, never both.
  bit   clk_free  = 1'b1;
  bit   pclk_free = 1'b1;
  logic clk_wave  = 1'b0;
  logic pclk_wave = 1'b0;
  logic shift_clock = 1'b0;
  logic tck = 1'b0;

  always #(CLK_HALF) clk_wave = clk_free ? ~clk_wave : 1'b0;
  always #(PCLK_HALF) pclk_wave = pclk_free ? ~pclk_wave : 1'b0;
  always #(TCK_HALF) tck = ~tck;

  wire clk  = clk_wave | shift_clock;
  wire pclk = pclk_wave | shift_clock;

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
  // Chain patterns
  // ----------------------------------------------------------------------------

  // Zeros to flush the chain, a single one at a cycle of its own in each
  // chain, then 0011 with a phase and polarity of its own. No two chains carry
  // the same sequence, so a chain that reads another's bits is seen.
  int length [CHAINS];
  int longest;
  int flush_cycles;
  int one_cycle [CHAINS];
  int pattern_start;
  int pattern_cycles;
  int total_cycles;

  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle == one_cycle[chain]) begin
      return 1'b1;
    end
    if (cycle >= pattern_start && cycle < pattern_start + pattern_cycles) begin
      return logic'(((cycle - pattern_start + chain) % 4) >= 2) ^ logic'((chain / 4) % 2);
    end
    return 1'b0;
  endfunction

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  logic [CHAINS-1:0] observed [];
  logic [3:0]        ir_captured;
  int                failures = 0;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no expected length for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: expected length %0d out of range", chain, length[chain]);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    flush_cycles   = longest + 8;
    for (int chain = 0; chain < CHAINS; chain++) begin
      one_cycle[chain] = flush_cycles + 2 * chain;
    end
    pattern_start  = flush_cycles + 2 * CHAINS + 8;
    pattern_cycles = longest + 8;
    total_cycles   = pattern_start + pattern_cycles + longest + 8;
    observed       = new[total_cycles];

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
    if (ir_captured !== IR_CAPTURE) begin
      $error("instruction register captured %b, expected %b", ir_captured, IR_CAPTURE);
      failures++;
    end
    repeat (2) @(posedge tck);
    if (dut.\u_tap_controller.test_mode_q  !== 1'b1) begin
      $error("test_mode is %b after SCAN_MODE", dut.\u_tap_controller.test_mode_q );
      failures++;
    end

    // Shift: scan_in is set while both clocks are low and scan_out is read
    // just before the rising edge, so a chain of L flops shows a bit exactly
    // L cycles after it was applied. The lockup latches pass while their
    // clock is low and add no cycle.
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(SHIFT_PERIOD / 2 - 2.0);
      observed[cycle] = scan_out;
      #2.0;
      shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2);
      shift_clock = 1'b0;
    end
    scan_en = 1'b0;

    check_chains();
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  task automatic check_chains();
    int measured [CHAINS];
    int shortest_measured;
    int longest_measured;
    $display("chain  expected  measured  mismatches  first mismatch");
    shortest_measured = MAX_LENGTH;
    longest_measured  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches = 0;
      int first = -1;
      int reported = 0;

      // Length: the cycle at which the walking one leaves the chain
      measured[chain] = -1;
      for (int cycle = flush_cycles; cycle < total_cycles; cycle++) begin
        if (observed[cycle][chain] === 1'b1) begin
          measured[chain] = cycle - one_cycle[chain];
          break;
        end
      end

      // Content: every bit out after exactly the expected length
      for (int cycle = length[chain]; cycle < total_cycles; cycle++) begin
        logic expected;
        expected = pattern_bit(chain, cycle - length[chain]);
        if (observed[cycle][chain] !== expected) begin
          mismatches++;
          if (first < 0) first = cycle;
          if (reported < REPORT_LIMIT) begin
            $display("  chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the input)",
                     chain, cycle, observed[cycle][chain], expected, cycle - length[chain]);
            reported++;
          end
        end
      end

      $display("%5d  %8d  %8d  %10d  %14d", chain, length[chain], measured[chain], mismatches, first);
      if (measured[chain] != length[chain]) begin
        $error("chain %0d: length %0d, expected %0d", chain, measured[chain], length[chain]);
        failures++;
      end
      if (mismatches != 0) begin
        $error("chain %0d: %0d bits differ from the pattern", chain, mismatches);
        failures++;
      end
      if (measured[chain] > 0 && measured[chain] < shortest_measured) shortest_measured = measured[chain];
      if (measured[chain] > longest_measured) longest_measured = measured[chain];
    end

    // Lengths within 5% of each other
    if (shortest_measured > 0 && (longest_measured - shortest_measured) * 100 > 5 * shortest_measured) begin
      $error("chain lengths %0d to %0d differ by more than 5%%", shortest_measured, longest_measured);
      failures++;
    end

    $display("shift cycles %0d, chains %0d to %0d flops", total_cycles, shortest_measured, longest_measured);
    if (failures == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL: %0d findings", failures);
    end
  endtask

endmodule
