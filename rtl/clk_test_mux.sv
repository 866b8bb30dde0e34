// Clock test multiplexer

module clk_test_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;
  logic func_n;
  logic test_n;

  sky130_fd_sc_hd__inv_2 u_inv_sel (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // Matched NAND stages keep rise and fall delays equal, so the duty cycle survives.
  sky130_fd_sc_hd__nand2_2 u_nand_func (
    .A (clk_func),
    .B (test_mode_n),
    .Y (func_n)
  );

  sky130_fd_sc_hd__nand2_2 u_nand_test (
    .A (clk_test),
    .B (test_mode),
    .Y (test_n)
  );

  sky130_fd_sc_hd__nand2_2 u_nand_out (
    .A (func_n),
    .B (test_n),
    .Y (clk_out)
  );

endmodule
