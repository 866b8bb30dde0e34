// Scan shift testbench

`timescale 1ns/1ps

module afd_scan_tb;

  localparam realtime SCAN_PERIOD = 50.0;
  localparam realtime INPUT_DELAY = 5.0;
  localparam realtime STROBE_AHEAD = 5.0;
  localparam int CHAINS = 8;
  localparam int WALKING_BITS = 64;
  localparam int MAX_CYCLES = 20000;
  localparam int SRAM_MACROS = 8;

  logic [79:0] smp_data;
  logic [7:0]  smp_valid;
  logic [31:0] dec_format;
  logic [7:0]  dec_locked;
  logic [7:0]  dec_line_lock_en;
  logic [7:0]  dec_burst_lock_en;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        pll_clk;
  logic        xtal_clk;
  logic        smp_clk;
  logic        axi_clk;
  logic        scan_clk;
  logic        clk_sel;
  logic        det_rst_n;
  logic        smp_rst_n;
  logic        axi_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  int latency [CHAINS];
  int pattern_bits;
  int cycles;
  bit stream [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int probed = 0;
  int probe_errors = 0;
  int shift_cycle = -1;
  bit shifting = 0;
  int sram_clock_pins;
  int sram_select_pins;
  int sram_errors = 0;
  int sram_faults [string];

  afd_top dut (.*);

  // Keep the functional clocks running
  // The test muxes must hide them in shift, so they toggle at their own periods throughout.
  always #(12.345 / 2) pll_clk = !pll_clk;
  always #(37.037 / 2) xtal_clk = !xtal_clk;
  always #(37.037 / 2) smp_clk = !smp_clk;
  always #(24.691 / 2) axi_clk = !axi_clk;

  // Compare one chain at its expected latency
  // Returns the number of mismatches and reports the first few.
  function automatic int compare_chain(int chain, int offset, bit quiet);
    int mismatches = 0;
    for (int k = 0; k < pattern_bits; k++) begin
      if (observed[chain][k + offset] !== logic'(stream[chain][k])) begin
        mismatches++;
        if (!quiet && mismatches <= 5) begin
          $display("SCAN: chain %0d bit %0d: scan_out %b in cycle %0d, expected %b", chain, k,
            observed[chain][k + offset], k + offset, stream[chain][k]);
        end
      end
    end
    return mismatches;
  endfunction

  // Compare one flop with the bit that the shift left in it
  // A bit applied in cycle k reaches the flop at half-cycle time 2k + time_in_chain, and the shift stops after the
  // falling edge of its last cycle.
  task automatic probe(int chain, int position, int time_in_chain, logic value);
    int index;
    index = (2 * cycles - 1 - time_in_chain) / 2;
    probed++;
    if (index < 0 || value !== logic'(stream[chain][index])) begin
      probe_errors++;
      if (probe_errors <= 10) begin
        $display("SCAN: chain %0d position %0d holds %b, expected bit %0d (%b)", chain, position, value, index,
          index < 0 ? 1'bx : stream[chain][index]);
      end
    end
  endtask

  task automatic check_contents();
`include "probes.svh"
  endtask

  // Report an SRAM clock or select pin that moves in shift
  // The scan enable closes every SRAM clock gate and deselects both ports, so any change here is a fault.
  function automatic void sram_pin_moved(string macro, string pin, logic value);
    if (!shifting) begin
      return;
    end
    sram_errors++;
    sram_faults[{macro, " ", pin}]++;
    if (sram_errors <= 5) begin
      $display("SCAN: sram %s %s changed to %b at %0.1f ns in shift cycle %0d", macro, pin, value, $realtime,
        shift_cycle);
    end
  endfunction

  // Check that a clock pin is known and a select pin high
  function automatic void sram_clock_level(string macro, string pin, logic value);
    sram_clock_pins++;
    if ($isunknown(value)) begin
      sram_errors++;
      sram_faults[{macro, " ", pin}]++;
      $display("SCAN: sram %s %s is %b %s", macro, pin, value, shifting ? "as shift starts" : "after shift");
    end
  endfunction

  function automatic void sram_select_level(string macro, string pin, logic value);
    sram_select_pins++;
    if (value !== 1'b1) begin
      sram_errors++;
      sram_faults[{macro, " ", pin}]++;
      $display("SCAN: sram %s %s is %b %s", macro, pin, value, shifting ? "as shift starts" : "after shift");
    end
  endfunction

  // Count the pins watched and check their levels
  function automatic void sram_levels();
    sram_clock_pins = 0;
    sram_select_pins = 0;
    check_sram_levels();
    if (sram_clock_pins != 2 * SRAM_MACROS || sram_select_pins != 2 * SRAM_MACROS) begin
      sram_errors++;
      $display("SCAN: sram: %0d clock pins and %0d select pins found, expected %0d of each", sram_clock_pins,
        sram_select_pins, 2 * SRAM_MACROS);
    end
  endfunction

`include "srams.svh"

  initial begin
    int errors = 0;
    int longest = 0;

    // read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", chain), latency[chain])) begin
        $display("SCAN: no +latency%0d given", chain);
        $display("SCAN FAIL");
        $error("SCAN: missing plusarg");
        $finish;
      end
      longest = latency[chain] > longest ? latency[chain] : longest;
    end
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
      pattern_bits = longest + 256;
    end
    cycles = longest + pattern_bits + 1;
    if (pattern_bits <= longest || cycles > MAX_CYCLES) begin
      $display("SCAN: pattern of %0d bits does not fit a %0d-cycle chain", pattern_bits, longest);
      $display("SCAN FAIL");
      $error("SCAN: bad pattern length");
      $finish;
    end

    // make a walking one, then random bits
    // Chain c has its one at bit c of every byte in the walking part, so crossed scan pins show.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k < cycles; k++) begin
        stream[chain][k] = k < WALKING_BITS ? (k % 8 == chain) : $urandom_range(1, 0);
      end
    end

    // enter shift
    pll_clk = 0;
    xtal_clk = 0;
    smp_clk = 0;
    axi_clk = 0;
    scan_clk = 0;
    smp_data = '0;
    smp_valid = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    clk_sel = 1;
    det_rst_n = 1;
    smp_rst_n = 1;
    axi_rst_n = 1;
    test_mode = 1;
    scan_en = 1;
    scan_in = '0;
    $display("SCAN: %0d shift cycles, %0d pattern bits, longest chain %0d cycles", cycles, pattern_bits, longest);

    // shift
    // Each cycle starts at a rising edge of scan_clk. scan_in changes just after it and scan_out is strobed just
    // ahead of the next one, as a tester would.
    #(SCAN_PERIOD);
    shifting = 1;
    sram_levels();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift_cycle = cycle;
      scan_clk = 1;
      #(INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(SCAN_PERIOD / 2 - INPUT_DELAY);
      scan_clk = 0;
      #(SCAN_PERIOD / 2 - STROBE_AHEAD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #(STROBE_AHEAD);
      if (cycle % 500 == 0) begin
        $display("SCAN: cycle %0d of %0d", cycle, cycles);
      end
    end
    shifting = 0;
    sram_levels();

    // check the SRAM pins
    if (sram_errors == 0) begin
      $display("SCAN: sram: %0d macros, %0d clock pins and %0d select pins held in shift", SRAM_MACROS,
        sram_clock_pins, sram_select_pins);
    end else begin
      errors++;
      foreach (sram_faults[pin]) begin
        $display("SCAN: sram %s: %0d faults in shift", pin, sram_faults[pin]);
      end
    end

    // check what each flop holds
    check_contents();
    $display("SCAN: %0d flops probed, %0d hold the wrong bit", probed, probe_errors);
    if (probed == 0 || probe_errors > 0) begin
      errors++;
    end

    // compare each chain, and find where a wrong one came out
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int found = -1;
      mismatches = compare_chain(chain, latency[chain], 0);
      if (mismatches == 0) begin
        $display("SCAN: chain %0d: %0d bits out of scan_out[%0d] after %0d cycles as expected", chain, pattern_bits,
          chain, latency[chain]);
      end else begin
        errors++;
        for (int offset = 0; offset <= longest + 1 && found < 0; offset++) begin
          if (compare_chain(chain, offset, 1) == 0) begin
            found = offset;
          end
        end
        if (found >= 0) begin
          $display("SCAN: chain %0d: %0d of %0d bits wrong after %0d cycles; the pattern came out after %0d", chain,
            mismatches, pattern_bits, latency[chain], found);
        end else begin
          $display("SCAN: chain %0d: %0d of %0d bits wrong after %0d cycles; the pattern came out at no offset",
            chain, mismatches, pattern_bits, latency[chain]);
        end
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN: %0d chains failed", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
