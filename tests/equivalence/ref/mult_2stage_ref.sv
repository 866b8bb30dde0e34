// Two-stage signed multiplier with load enable
// Reference for the gating proof: rtl/mult_2stage.sv of release 1.0.1 (commit 30212f6) with both stages
// loaded on an enable, for burst_corr_ref, whose multipliers run on the bank gate in the RTL.

module mult_2stage_ref (
  input  logic               clk,
  input  logic               enable,
  input  logic signed [10:0] multiplicand,
  input  logic signed [7:0]  multiplier,
  output logic signed [18:0] product
);

  logic signed [15:0] low_partial;
  logic signed [14:0] high_partial;

  // Form the low and high nibble products
  always_ff @(posedge clk) begin
    if (enable) begin
      low_partial <= multiplicand * $signed({1'b0, multiplier[3:0]});
      high_partial <= multiplicand * $signed(multiplier[7:4]);
    end
  end

  // Add them with the high nibble weighted by 16
  always_ff @(posedge clk) begin
    if (enable) begin
      product <= 19'(low_partial) + (19'(high_partial) <<< 4);
    end
  end

endmodule
