// Clock multiplexers and test multiplexers

module afd_clocks (
  input  logic pll_clk,
  input  logic xtal_clk,
  input  logic smp_clk_in,
  input  logic axi_clk_in,
  input  logic scan_clk,
  input  logic clk_sel,
  input  logic test_mode,
  input  logic det_rst_n,
  input  logic det_reset_n,
  output logic det_clk,
  output logic smp_clk,
  output logic axi_clk,
  output logic mode_mon
);

  logic pll_leg;
  logic xtal_leg;
  logic mux_clk;
  logic pll_active;
  logic pll_active_seen;

  // put scan_clk on each leg, ahead of the enable pairs
  clk_test_mux u_pll_tmux (
    .clk_func  (pll_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pll_leg)
  );

  clk_test_mux u_xtal_tmux (
    .clk_func  (xtal_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (xtal_leg)
  );

  // The pin reset clears both enables at once. det_clk then stops, which is
  // safe because every det_clk register is in reset as well.
  clk_mux_glitchfree u_det_mux (
    .pll_clk    (pll_leg),
    .xtal_clk   (xtal_leg),
    .sel        (clk_sel),
    .rst_n      (det_rst_n),
    .pll_active (pll_active),
    .clk_out    (mux_clk)
  );

  // drive the det_clk root
  clk_test_mux u_det_tmux (
    .clk_func  (mux_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (det_clk)
  );

  clk_test_mux u_smp_tmux (
    .clk_func  (smp_clk_in),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (smp_clk)
  );

  clk_test_mux u_axi_tmux (
    .clk_func  (axi_clk_in),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (axi_clk)
  );

  // follow the active leg in det_clk
  sync_bit u_pll_active_sync (
    .clk   (det_clk),
    .rst_n (det_reset_n),
    .d     (pll_active),
    .q     (pll_active_seen)
  );

  assign mode_mon = !pll_active_seen;

endmodule
