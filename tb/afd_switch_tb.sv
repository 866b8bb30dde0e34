// Sardine-AFD clock source switching bench

`timescale 1ns/1ps

// The det_clk root: the output of the det_clk test mux. A netlist run sets its own path.
`ifndef AFD_DET_CLK_ROOT
`define AFD_DET_CLK_ROOT dut.u_clocks.det_clk
`endif

module afd_switch_tb;

`include "afd_bench.svh"

  localparam real MIN_PHASE_NS = 6.1;

  initial begin
    automatic int limit_us = 20000;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us", limit_us);
    $finish;
  end

  // Measure every det_clk phase at the root

  bit measuring = 0;
  realtime last_edge = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  int phases = 0;
  int rising_edges = 0;
  wire det_clk_root = `AFD_DET_CLK_ROOT;

  // Each phase also counts toward the direction of the last switch, from its clk_sel change to the next one.
  int direction = -1;
  realtime switch_high[2] = '{1.0e9, 1.0e9};
  realtime switch_low[2] = '{1.0e9, 1.0e9};
  int switch_phases[2] = '{0, 0};

  always @(det_clk_root) begin
    realtime now;
    realtime width;
    now = $realtime;
    if (det_clk_root === 1'b1)
      rising_edges++;
    if (measuring && last_edge >= 0.0 && (det_clk_root === 1'b0 || det_clk_root === 1'b1)) begin
      width = now - last_edge;
      phases++;
      if (det_clk_root === 1'b0 && width < shortest_high)
        shortest_high = width;
      if (det_clk_root === 1'b1 && width < shortest_low)
        shortest_low = width;
      if (direction >= 0) begin
        switch_phases[direction]++;
        if (det_clk_root === 1'b0 && width < switch_high[direction])
          switch_high[direction] = width;
        if (det_clk_root === 1'b1 && width < switch_low[direction])
          switch_low[direction] = width;
      end
      if (width < MIN_PHASE_NS)
        fail($sformatf("det_clk %s phase of %0.3f ns, at least %0.1f ns required",
                       det_clk_root ? "low" : "high", width, MIN_PHASE_NS));
    end
    if (det_clk_root !== 1'b0 && det_clk_root !== 1'b1 && measuring)
      fail($sformatf("det_clk root is %b", det_clk_root));
    last_edge = now;
  end

  // Decisions must hold while the sources switch

  bit outputs_frozen = 0;
  logic [55:0] frozen_outputs;

  always @(dec_format or dec_locked or dec_line_lock_en or dec_burst_lock_en)
    if (outputs_frozen && {dec_format, dec_locked, dec_line_lock_en, dec_burst_lock_en} !== frozen_outputs)
      fail("dec_* changed during switching");

  task automatic switch_to(logic select);
    int edges;
    realtime limit;
    #($urandom_range(0, 37036) / 1000.0);
    clk_sel = select;
    direction = select;
    edges = rising_edges;
    limit = $realtime + 3000.0;
    while (rising_edges < edges + 4 && $realtime < limit)
      #1;
    if (rising_edges < edges + 4)
      fail($sformatf("det_clk did not run within 3 us of clk_sel = %0d", select));
  endtask

  initial begin
    logic [31:0] slips_before[8];
    logic [31:0] slips_after[8];
    logic [31:0] status_before[8];
    logic [31:0] data;
    automatic int switches = 100;
    automatic int ppm = 200;
    int finished;
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("ppm=%d", ppm));
    smp_period = SMP_PERIOD * (1.0 - ppm * 1.0e-6);
    #1;
    note($sformatf("switching bench, seed %0d, %0d switches each way, smp_clk at %0d ppm", seed, switches, ppm));
    note($sformatf("det_clk phases of at least %0.3f ns required", MIN_PHASE_NS));

    // lock every channel first
    power_on(8, 1);
    axi_write(16'h0004, 32'h1 | (6 << 4));
    axi_write(16'h000C, 32'h0F8);
    axi_write(16'h0030, 32'h4000);
    for (int c = 0; c < 8; c++) begin
      source[c] = new(c % 3 == 0 ? 2 : c % 3 == 1 ? 4 : 6);
      source_index[c] = $urandom_range(0, 5000);
    end
    measuring = 1;
    repeat (4) begin
      wait_group_end(finished, 3000);
      if (finished >= 0)
        check_group(finished);
    end
    for (int c = 0; c < 8; c++) begin
      axi_read(16'h0040 + 16'(4 * c), status_before[c]);
      axi_read(16'h0060 + 16'(4 * c), slips_before[c]);
      if (!state[c].locked())
        fail($sformatf("ch%0d not locked before switching", c));
    end

    // switch back and forth at random phases
    frozen_outputs = {dec_format, dec_locked, dec_line_lock_en, dec_burst_lock_en};
    outputs_frozen = 1;
    check_latency = 0;
    for (int i = 0; i < switches; i++) begin
      switch_to(0);
      if (i % 10 == 0)
        expect_read(16'h000C, 32'h0F8, '1, "SYNC on the crystal");
      switch_to(1);
      if (i % 10 == 5)
        expect_read(16'h0030, 32'h4000, '1, "NCO_INC4 on the PLL");
    end
    check_latency = 1;
    direction = -1;
    note($sformatf("%0d phases measured, shortest high %0.3f ns, shortest low %0.3f ns",
                   phases, shortest_high, shortest_low));
    note($sformatf("switching to the crystal: %0d phases measured, shortest high %0.3f ns, shortest low %0.3f ns",
                   switch_phases[0], switch_high[0], switch_low[0]));
    note($sformatf("switching to the PLL: %0d phases measured, shortest high %0.3f ns, shortest low %0.3f ns",
                   switch_phases[1], switch_high[1], switch_low[1]));

    // check that no state was lost
    foreach (registers.value[address])
      expect_read(16'(address), registers.value[address], '1, "register after switching");
    for (int c = 0; c < 8; c++) begin
      axi_read(16'h0060 + 16'(4 * c), slips_after[c]);
      if (slips_after[c][31:16] != slips_before[c][31:16])
        fail($sformatf("ch%0d LOST entries went from %0d to %0d", c, slips_before[c][31:16], slips_after[c][31:16]));
      note($sformatf("ch%0d SKIPPED entries during switching: %0d", c,
                     16'(slips_after[c][15:0] - slips_before[c][15:0])));
      expect_read(16'h0040 + 16'(4 * c), status_before[c], '1, "STATUS after switching");
    end
    outputs_frozen = 0;

    // decisions after switching
    repeat (4) begin
      wait_group_end(finished, 3000);
      if (finished >= 0)
        check_group(finished);
    end
    note($sformatf("%0d phases measured in all, shortest high %0.3f ns, shortest low %0.3f ns",
                   phases, shortest_high, shortest_low));
    finish_bench();
  end

endmodule
