// Clock gate cell for the gating proof
// The latch is transparent while CLK is low and holds GATE or SCE from the last low phase, and GCLK is CLK
// ANDed with it, as in the cell's functional model in the kit.

module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
