// Four-state reset testbench

`timescale 1ns/1ps

module afd_xprop_tb;

  localparam realtime PLL_PERIOD = 12.345;
  localparam realtime XTAL_PERIOD = 37.037;
  localparam realtime SMP_PERIOD = 37.037;
  localparam realtime AXI_PERIOD = 24.691;
  localparam realtime SCAN_PERIOD = 50.0;

  // Minimum reset lengths of the specification
  localparam realtime DET_RESET_LENGTH = 2 * 37.037;
  localparam realtime SMP_RESET_LENGTH = 2 * 37.037;
  localparam realtime AXI_RESET_LENGTH = 2 * 24.691;

  localparam logic [31:0] ID_VALUE = 32'h41464401;
  localparam logic [31:0] CTRL_VALUE = 32'h00000001;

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

  int errors = 0;
  int samples = 0;
  int unknown_dec = 0;
  int unknown_axi = 0;
  int unknown_scan = 0;
  bit checking = 0;
  string phase = "power-up";

  afd_top dut (.*);

  // Run the clocks
  // Each clock starts at its own random phase, so that no two edges line up by construction.
  task automatic run_clock(ref logic clk, input realtime period);
    realtime high;
    high = period / 2.0;
    clk = 1'b0;
    #(($urandom % 1000) * period / 1000.0);
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(period - high);
    end
  endtask

  initial run_clock(pll_clk, PLL_PERIOD);
  initial run_clock(xtal_clk, XTAL_PERIOD);
  initial run_clock(smp_clk, SMP_PERIOD);
  initial run_clock(axi_clk, AXI_PERIOD);
  initial run_clock(scan_clk, SCAN_PERIOD);

  // Drive random samples
  always @(posedge smp_clk) begin
    smp_data <= {$urandom, $urandom, $urandom};
    smp_valid <= 8'hff;
  end

  // Check the control outputs
  // Sampling at the falling edges keeps the checks away from the rising edges where the outputs change.
  task automatic check_outputs(input string clock_name);
    if (!checking) begin
      return;
    end
    samples++;
    if ($isunknown({dec_format, dec_locked, dec_line_lock_en, dec_burst_lock_en})) begin
      unknown_dec++;
      report_unknown(clock_name, "dec_*", {dec_format, dec_locked, dec_line_lock_en, dec_burst_lock_en});
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      unknown_axi++;
      report_unknown(clock_name, "s_axi ready/valid",
        {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid});
    end
    if ($isunknown(scan_out)) begin
      unknown_scan++;
      report_unknown(clock_name, "scan_out", scan_out);
    end
  endtask

  task automatic report_unknown(input string clock_name, input string group, input logic [63:0] value);
    errors++;
    if (errors <= 20) begin
      $display("XPROP: %0.3f ns %s: %s unknown (%b) at %s fall", $realtime, phase, group, value, clock_name);
    end
  endtask

  always @(negedge pll_clk) check_outputs("pll_clk");
  always @(negedge xtal_clk) check_outputs("xtal_clk");
  always @(negedge axi_clk) check_outputs("axi_clk");

  // Read one register over AXI
  task automatic axi_read(input logic [15:0] address, input string name, input bit exact, input logic [31:0] expected);
    int cycles;
    @(posedge axi_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
      if ($isunknown(s_axi_arready)) begin
        $display("XPROP: read of %s: arready unknown", name);
        errors++;
        s_axi_arvalid <= 1'b0;
        return;
      end
    end while (!s_axi_arready && cycles < 200);
    s_axi_arvalid <= 1'b0;
    if (!s_axi_arready) begin
      $display("XPROP: read of %s: not accepted in 200 axi_clk cycles", name);
      errors++;
      return;
    end
    s_axi_rready <= 1'b1;
    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
    end while (s_axi_rvalid !== 1'b1 && cycles < 200);
    s_axi_rready <= 1'b0;
    if (s_axi_rvalid !== 1'b1) begin
      $display("XPROP: read of %s: no response in 200 axi_clk cycles", name);
      errors++;
    end else if ($isunknown({s_axi_rdata, s_axi_rresp})) begin
      $display("XPROP: read of %s: data %h response %b unknown", name, s_axi_rdata, s_axi_rresp);
      errors++;
    end else if (s_axi_rresp != 2'b00) begin
      $display("XPROP: read of %s: response %b, expected OKAY", name, s_axi_rresp);
      errors++;
    end else if (exact && s_axi_rdata != expected) begin
      $display("XPROP: read of %s: data %h, expected %h", name, s_axi_rdata, expected);
      errors++;
    end else begin
      $display("XPROP: %s %s reads %h", phase, name, s_axi_rdata);
    end
  endtask

  task automatic read_registers();
    axi_read(16'h0000, "ID", 1, ID_VALUE);
    axi_read(16'h0004, "CTRL", 1, CTRL_VALUE);
    axi_read(16'h0080, "MODE", 0, '0);
  endtask

  // Let the design run after a release
  task automatic settle(input int cycles);
    repeat (cycles) @(posedge xtal_clk);
  endtask

  // Apply the resets and read back
  // Every reset is held for exactly its minimum length, first all together from the unknown power-up state, then
  // each alone while samples flow. The RTL's assertions are not disabled before the first reset, so the resets start
  // at time 0.
  initial begin
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    clk_sel = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // assert every reset from power-up
    phase = "all resets";
    $display("XPROP: %0.3f ns assert all resets", $realtime);
    fork
      begin det_rst_n = 1'b0; #(DET_RESET_LENGTH); det_rst_n = 1'b1; end
      begin smp_rst_n = 1'b0; #(SMP_RESET_LENGTH); smp_rst_n = 1'b1; end
      begin axi_rst_n = 1'b0; #(AXI_RESET_LENGTH); axi_rst_n = 1'b1; end
      begin #(AXI_RESET_LENGTH); checking = 1; end
    join
    $display("XPROP: %0.3f ns all resets released, checking the outputs from now on", $realtime);
    settle(20);
    read_registers();
    settle(40);

    phase = "det_rst_n alone";
    $display("XPROP: %0.3f ns assert det_rst_n alone", $realtime);
    det_rst_n = 1'b0;
    #(DET_RESET_LENGTH);
    det_rst_n = 1'b1;
    settle(20);
    read_registers();
    settle(40);

    phase = "smp_rst_n alone";
    $display("XPROP: %0.3f ns assert smp_rst_n alone", $realtime);
    smp_rst_n = 1'b0;
    #(SMP_RESET_LENGTH);
    smp_rst_n = 1'b1;
    settle(20);
    read_registers();
    settle(40);

    phase = "axi_rst_n alone";
    $display("XPROP: %0.3f ns assert axi_rst_n alone", $realtime);
    axi_rst_n = 1'b0;
    #(AXI_RESET_LENGTH);
    axi_rst_n = 1'b1;
    settle(20);
    read_registers();
    settle(40);

    $display("XPROP: %0d output samples checked, unknown in dec_* %0d, s_axi ready/valid %0d, scan_out %0d",
      samples, unknown_dec, unknown_axi, unknown_scan);
    $display("XPROP: %0d errors", errors);
    if (samples == 0) begin
      $display("XPROP: no output was sampled");
      errors++;
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP: %0d unknown outputs or failed reads", errors);
      $display("XPROP FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200us;
    $display("XPROP: watchdog expired in phase %s", phase);
    $display("XPROP FAIL");
    $error("XPROP: watchdog");
    $finish;
  end

endmodule
