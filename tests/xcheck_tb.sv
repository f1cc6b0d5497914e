// Unknown-state testbench: control outputs after reset with idle inputs.
module automatic xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "xbar_ports.svh"

  localparam int CONTROLS = 82;
  localparam int RESET_CYCLES = 12;     // management cycles with both resets low
  localparam int ACTED_CYCLES = 8;      // of those, before the outputs are judged
  localparam int IDLE_CYCLES = 300;     // management cycles after the release
  localparam real CLK_HIGH = 0.455;
  localparam real CLK_LOW = 0.454;
  localparam real MGMT_HALF = 2.5;
  localparam real MGMT_OFFSET = 1.317;  // keeps mgmt_clk edges off the clk grid

  fibrolite_xbar dut (.*);

  // CLOCKS
  initial forever begin
    #(CLK_LOW) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  initial begin
    #(MGMT_OFFSET);
    forever #(MGMT_HALF) mgmt_clk = ~mgmt_clk;
  end

  // JUDGEMENT
  bit     judging = 1'b0;
  int     samples = 0;
  int     unknown_samples [CONTROLS];
  realtime first_unknown [CONTROLS];

  task automatic judge();
    if (!judging)
      return;
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control_outputs[index])) begin
        if (unknown_samples[index] == 0)
          first_unknown[index] = $realtime;
        unknown_samples[index]++;
      end
    end
  endtask

  always @(negedge clk) judge();
  always @(negedge mgmt_clk) judge();

  // RESET AND IDLE RUN
  initial begin
    int unknown_outputs = 0;
    int unknown_data_bits;

    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (ACTED_CYCLES) @(posedge mgmt_clk);
    judging = 1'b1;
    repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge mgmt_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge mgmt_clk);
    @(negedge mgmt_clk);

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        unknown_outputs++;
        $display("xcheck unknown: %s in %0d of %0d samples, first at %0.3f ns",
                 control_output_name(index), unknown_samples[index], samples, first_unknown[index]);
      end
    end

    // Data outputs are only counted. They may hold unknown bits while their
    // valid is low.
    unknown_data_bits = $countbits({egress0_flit, egress1_flit, egress2_flit, egress3_flit,
                                    egress4_flit, egress5_flit, egress6_flit, egress7_flit,
                                    mgmt_rsp_data, scan_out}, 1'bx, 1'bz);
    $display("xcheck data: %0d of %0d data output bits unknown at the end", unknown_data_bits,
             8 * 72 + 16 + 16);
    $display("xcheck: %0d of %0d control outputs unknown after reset, %0d samples",
             unknown_outputs, CONTROLS, samples);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2 * MGMT_HALF * (RESET_CYCLES + IDLE_CYCLES + 100));
    $fatal(1, "xcheck: watchdog expired");
  end

endmodule
