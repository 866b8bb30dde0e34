// Glitch-free clock multiplexer

module clk_mux_glitchfree (
  input  logic pll_clk,
  input  logic xtal_clk,
  input  logic sel,
  input  logic rst_n,
  output logic pll_active,
  output logic clk_out
);

  logic [1:0] pll_en_q;
  logic [1:0] xtal_en_q;
  logic       pll_gated_n;
  logic       xtal_gated_n;

  // Each pair is clocked on the falling edge of its own leg, so an enable
  // changes only while that leg is low. The first stage also absorbs the
  // asynchronous select, the other leg's enable and the reset release.
  always_ff @(negedge pll_clk or negedge rst_n) begin
    if (!rst_n) begin
      pll_en_q <= 2'b00;
    end else begin
      pll_en_q <= {pll_en_q[0], sel & ~xtal_en_q[1]};
    end
  end

  always_ff @(negedge xtal_clk or negedge rst_n) begin
    if (!rst_n) begin
      xtal_en_q <= 2'b00;
    end else begin
      xtal_en_q <= {xtal_en_q[0], ~sel & ~pll_en_q[1]};
    end
  end

  // gate each leg
  sky130_fd_sc_hd__nand2_2 u_gate_pll (
    .A (pll_clk),
    .B (pll_en_q[1]),
    .Y (pll_gated_n)
  );

  sky130_fd_sc_hd__nand2_2 u_gate_xtal (
    .A (xtal_clk),
    .B (xtal_en_q[1]),
    .Y (xtal_gated_n)
  );

  // combine the legs
  sky130_fd_sc_hd__nand2_2 u_nand_out (
    .A (pll_gated_n),
    .B (xtal_gated_n),
    .Y (clk_out)
  );

  assign pll_active = pll_en_q[1];

endmodule
