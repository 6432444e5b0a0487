// ============================================================================
// reset_x_tb.sv
// Control outputs known after reset, flat final netlist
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

module reset_x_tb;

  // ----------------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------------

  localparam real CLK_HALF      = `GATES_CLK_HALF;
  localparam real PCLK_HALF     = `GATES_PCLK_HALF;
  localparam real TCK_HALF      = `GATES_TCK_HALF;
  localparam real RESET_LENGTH  = 400.0;
  localparam real TRST_LENGTH   = 1600.0;
  localparam int  CYCLES_AFTER  = 50;
  localparam real SAMPLE_MARGIN = 10.0;
  localparam int  REPORT_LIMIT  = 10;

  // ----------------------------------------------------------------------------
  // Clocks and ports
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;
  always #(TCK_HALF) tck = ~tck;

  // Every input is held at its idle value, and every register starts unknown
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
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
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
  wire         tap_tdo;
  wire         tap_tdo_en;
  wire [15:0]  scan_out;

  hitorg dut (.*);

  // ----------------------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------------------

  localparam int OUTPUTS = 16;

  string names [OUTPUTS] = '{
    "hit_ready[0]", "hit_ready[1]", "hit_ready[2]", "hit_ready[3]",
    "hit_ready[4]", "hit_ready[5]", "hit_ready[6]", "hit_ready[7]",
    "road_ready", "spill_valid", "pkt_valid", "pkt_eoe",
    "apb_pready", "apb_pslverr", "tap_tdo_en", "tap_tdo"
  };

  wire [OUTPUTS-1:0] control = {tap_tdo, tap_tdo_en, apb_pslverr, apb_pready,
                                pkt_eoe, pkt_valid, spill_valid, road_ready, hit_ready};

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  // All three resets start together and each is released at its minimum
  // length. Outputs are sampled on every falling clk edge from just before
  // the end of the shortest reset to 50 cycles after the last release.
  int unknown_samples [OUTPUTS];
  int first_unknown [OUTPUTS];
  int samples = 0;
  int reported = 0;
  int failures = 0;
  bit sampling = 1'b0;

  initial begin
    #(RESET_LENGTH - SAMPLE_MARGIN);
    sampling = 1'b1;
    #(SAMPLE_MARGIN);
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(TRST_LENGTH - RESET_LENGTH);
    trst_n = 1'b1;
    repeat (CYCLES_AFTER) @(posedge clk);
    @(negedge clk);
    sampling = 1'b0;
    #1.0;
    report();
    $finish;
  end

  // The SRAM model's read register has no reset, so an unknown value there
  // shows that the run is in four states from an unknown start.
  initial begin
    #1.0;
    if (!$isunknown(dut.\u_spill_arbiter.u_store.u_macro .A_DOUT)) begin
      $error("spill store read data %h at the start, expected unknown", dut.\u_spill_arbiter.u_store.u_macro .A_DOUT);
      failures++;
    end
  end

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_samples[index] = 0;
      first_unknown[index]   = -1;
    end
  end

  always @(negedge clk) begin
    if (sampling) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[index])) begin
          unknown_samples[index]++;
          if (first_unknown[index] < 0) first_unknown[index] = samples;
          if (reported < REPORT_LIMIT) begin
            $display("  %0.1f ns: %s is %b", $realtime, names[index], control[index]);
            reported++;
          end
        end
      end
      samples++;
    end
  end

`ifdef SPARE_FLOPS
  // ----------------------------------------------------------------------------
  // Spare flops
  // ----------------------------------------------------------------------------

  `include "spare_flops.svh"

  // A spare flop's clock, data and reset are all on its group's tie-low net,
  // which no reset port drives, so it is held in reset from time 0 and never
  // clocked. It must read 0 from the first clk edge on, through the resets
  // and after them. A reset pin that is not low leaves it unknown for good.
  int spare_samples = 0;
  int spare_wrong [SPARE_COUNT];

  always @(negedge clk) begin
    for (int index = 0; index < SPARE_COUNT; index++) begin
      if (spare_q[index] !== 1'b0) spare_wrong[index]++;
    end
    spare_samples++;
  end

  task automatic report_spares();
    int wrong = 0;
    for (int index = 0; index < SPARE_COUNT; index++) begin
      if (spare_wrong[index] != 0) begin
        if (wrong < REPORT_LIMIT) begin
          $error("spare flop %s Q is %b in %0d of %0d samples", spare_names[index], spare_q[index],
                 spare_wrong[index], spare_samples);
        end
        wrong++;
      end
    end
    $display("spare flops %0d, %0d not 0, %0d samples from the first clk edge", SPARE_COUNT, wrong, spare_samples);
    if (SPARE_COUNT == 0 || spare_samples == 0) begin
      $error("no spare flop sampled");
      failures++;
    end
    failures += wrong;
  endtask

`endif
  // ----------------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------------

  task automatic report();
    $display("output        final  unknown samples  first unknown sample");
    for (int index = 0; index < OUTPUTS; index++) begin
      string name = names[index];
      while (name.len() < 12) name = {name, " "};
      $display("%s  %5s  %15d  %20d", name, $sformatf("%b", control[index]),
               unknown_samples[index], first_unknown[index]);
      if (unknown_samples[index] != 0) begin
        $error("%s is unknown in %0d of %0d samples after reset", names[index],
               unknown_samples[index], samples);
        failures++;
      end
    end
    $display("samples %0d, from %0.1f ns to %0.1f ns", samples, RESET_LENGTH - SAMPLE_MARGIN, $realtime - 1.0);
    if (samples == 0) begin
      $error("no samples taken");
      failures++;
    end
`ifdef SPARE_FLOPS
    report_spares();
`endif
    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d findings", failures);
    end
  endtask

endmodule
