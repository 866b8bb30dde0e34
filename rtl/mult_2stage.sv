// Two-stage signed multiplier

module mult_2stage (
  input  logic               clk,
  input  logic signed [10:0] multiplicand,
  input  logic signed [7:0]  multiplier,
  output logic signed [18:0] product
);

  logic signed [15:0] low_partial;
  logic signed [14:0] high_partial;

  // Form the low and high nibble products
  always_ff @(posedge clk) begin
    low_partial <= multiplicand * $signed({1'b0, multiplier[3:0]});
    high_partial <= multiplicand * $signed(multiplier[7:4]);
  end

  // Add them with the high nibble weighted by 16
  always_ff @(posedge clk) begin
    product <= 19'(low_partial) + (19'(high_partial) <<< 4);
  end

endmodule
