// Scan shift testbench: a pattern through all 16 chains of the placed netlist.
module automatic scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "xbar_ports.svh"

  localparam int CHAINS = 16;
  localparam int COMPARED = 256;   // pattern bits that must come out of each chain
  localparam real HALF_PERIOD = 5.0;

  fibrolite_xbar dut (.*);

  // SHIFT CLOCKS
  // Both clocks run at 10 ns and in phase, so each chain moves one bit a
  // cycle whatever its domain.
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) mgmt_clk = ~mgmt_clk;

  int length [CHAINS];
  int inverting [CHAINS];
  logic [CHAINS - 1:0] stimulus [];
  logic [CHAINS - 1:0] response [];

  // CHAIN TABLE
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverting;
    int count = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan shift: cannot open %s", path);
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverting) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1)
        $fatal(1, "scan shift: bad row for chain %0d in %s", chain, path);
      length[chain] = chain_length;
      inverting[chain] = chain_inverting;
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "scan shift: %s holds %0d chains, not %0d", path, count, CHAINS);
  endtask

  // PATTERN
  // A 32-bit xorshift fills all chains at once, so each chain gets its own
  // irregular stream of ones and zeros.
  function automatic logic [31:0] next_word(logic [31:0] word);
    word ^= word << 13;
    word ^= word >> 17;
    word ^= word << 5;
    return word;
  endfunction

  initial begin
    int longest = 0;
    int cycles;
    logic [31:0] word = 32'h1f2e3d4c;
    int passing = 0;

    read_chains();
    foreach (length[chain])
      longest = (length[chain] > longest) ? length[chain] : longest;
    cycles = longest + COMPARED;
    stimulus = new[cycles + 1];
    response = new[cycles];
    foreach (stimulus[cycle]) begin
      word = next_word(word);
      stimulus[cycle] = word[CHAINS - 1:0] ^ word[31:32 - CHAINS];
    end

    // WATCHDOG
    fork
      begin
        #(HALF_PERIOD * 2 * (cycles + 100));
        $fatal(1, "scan shift: watchdog expired");
      end
    join_none

    // SHIFT
    // scan_in is set half a cycle ahead of each rising edge, and scan_out is
    // read half a cycle after it.
    scan_en = 1'b1;
    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      response[cycle] = scan_out;
      scan_in = stimulus[cycle + 1];
    end

    // COMPARE
    // Bit b entering at edge t leaves at edge t + length - 1, inverted once a
    // flip-flop and once an inverter on the way.
    foreach (length[chain]) begin
      int wrong = 0;
      int unknown = 0;
      int first_wrong = -1;
      int compared = 0;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        logic expected;
        logic seen;
        expected = stimulus[cycle - length[chain] + 1][chain] ^ inverting[chain][0];
        seen = response[cycle][chain];
        compared++;
        if ($isunknown(seen))
          unknown++;
        if (seen !== expected) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = cycle;
        end
      end
      if (wrong == 0) begin
        passing++;
        $display("scan chain %0d: PASS, length %0d, inverting %0d, %0d bits compared",
                 chain, length[chain], inverting[chain], compared);
      end else begin
        $display("scan chain %0d: FAIL, length %0d, inverting %0d, %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
                 chain, length[chain], inverting[chain], wrong, compared, unknown, first_wrong);
      end
    end
    $display("scan shift: %0d of %0d chains passing", passing, CHAINS);
    $finish;
  end

endmodule
