// Leading-edge fraction divider

module edge_fraction (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [9:0]  sample_before,
  input  logic [9:0]  sample_after,
  input  logic [10:0] slice,
  input  logic [23:0] count,
  input  logic        skip,
  output logic        busy,
  output logic        result_valid,
  output logic [23:0] result_base,
  output logic        result_skip,
  output logic [3:0]  result_fraction
);

  // Take one restoring-division step
  function automatic logic [10:0] divide_step(input logic [9:0] remainder, input logic [9:0] divisor);
    logic [10:0] shifted;
    shifted = {remainder, 1'b0};
    if (shifted >= {1'b0, divisor}) begin
      divide_step = {1'b1, 10'(shifted - {1'b0, divisor})};
    end else begin
      divide_step = {1'b0, shifted[9:0]};
    end
  endfunction

  logic        valid_1;
  logic        valid_2;
  logic [9:0]  numerator_1;
  logic [9:0]  denominator_1;
  logic [23:0] base_1;
  logic        skip_1;
  logic [9:0]  remainder_2;
  logic [9:0]  denominator_2;
  logic [1:0]  quotient_2;
  logic [23:0] base_2;
  logic        skip_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid_1 <= start;
      valid_2 <= valid_1;
      result_valid <= valid_2;
    end
  end

  assign busy = valid_1 | valid_2;

  // Form the distances from the earlier sample
  always_ff @(posedge clk) begin
    if (start) begin
      numerator_1 <= 10'({1'b0, sample_before} - slice);
      denominator_1 <= sample_before - sample_after;
      base_1 <= count - (skip ? 24'd2 : 24'd1);
      skip_1 <= skip;
    end
  end

  // Find the two upper quotient bits
  logic [10:0] step_a;
  logic [10:0] step_b;

  assign step_a = divide_step(numerator_1, denominator_1);
  assign step_b = divide_step(step_a[9:0], denominator_1);

  always_ff @(posedge clk) begin
    if (valid_1) begin
      remainder_2 <= step_b[9:0];
      quotient_2 <= {step_a[10], step_b[10]};
      denominator_2 <= denominator_1;
      base_2 <= base_1;
      skip_2 <= skip_1;
    end
  end

  // Find the two lower quotient bits
  logic [10:0] step_c;
  logic        last_bit;

  assign step_c = divide_step(remainder_2, denominator_2);
  assign last_bit = ({step_c[9:0], 1'b0} >= {1'b0, denominator_2});

  always_ff @(posedge clk) begin
    if (valid_2) begin
      result_fraction <= {quotient_2, step_c[10], last_bit};
      result_base <= base_2;
      result_skip <= skip_2;
    end
  end

endmodule
