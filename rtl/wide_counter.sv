// Wrapping event counter

module wide_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             count,
  output logic [WIDTH-1:0] value
);

  localparam int LOW = WIDTH / 2;

  logic [LOW-1:0]       low;
  logic [WIDTH-LOW-1:0] high;
  logic                 low_full;

  // Keep a registered flag for a full lower half, so that the upper half
  // steps at the same edge as the wrap without a carry chain across both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else if (count) begin
      low <= low + 1'b1;
      low_full <= (low == {{(LOW-1){1'b1}}, 1'b0});
      if (low_full) begin
        high <= high + 1'b1;
      end
    end
  end

  assign value = {high, low};

endmodule
